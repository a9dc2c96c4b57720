// Sequencer of the gold block against that of a block whose engine 1 may report done early
module sequencer_miter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             engine_done_0,
  input  logic             mutant_done_1,
  input  logic [3:2]       engine_done_high,
  input  logic             block_complete,
  input  logic             block_row_start,
  input  logic             row_close,
  input  logic [63:0]      stage_rdata,
  input  logic [3:0][5:0]  engine_vx,
  input  logic [3:0][4:0]  engine_vy,
  input  logic [3:0][15:0] engine_sad,
  input  logic             noise_done,
  input  logic [15:0]      noise,
  input  logic             weight_done,
  input  logic             filter_done,
  input  logic             pixel_done,
  input  logic             motion_done,
  input  logic [3:0]       engine_win_rd,
  input  logic [3:0][7:0]  engine_win_addr,
  input  logic [3:0]       filter_luma_req,
  input  logic [3:0][7:0]  filter_luma_addr,
  input  logic             filter_cb_req,
  input  logic [7:0]       filter_cb_addr,
  input  logic             filter_cr_req,
  input  logic [7:0]       filter_cr_addr,
  input  logic             filter_stage_req,
  input  logic [7:0]       filter_stage_addr,
  input  logic             filter_out_we,
  input  logic [7:0]       filter_out_addr,
  input  logic             fill_stage_req,
  input  logic [7:0]       fill_stage_addr,
  input  logic [3:0]       fill_luma_req,
  input  logic             fill_cb_req,
  input  logic             fill_cr_req,
  input  logic [7:0]       fill_window_addr,
  input  logic             read_req,
  input  logic [7:0]       read_addr
);

  logic [1:0]       gold_stage_head;
  logic             gold_stage_free;
  logic [2:0]       gold_strip_head;
  logic [2:0]       gold_strip_held;
  logic             gold_rf_wr_en;
  logic [3:0]       gold_rf_wr_row;
  logic [127:0]     gold_rf_wr_data;
  logic             gold_search_start;
  logic [2:0]       gold_search_base;
  logic             gold_commit_allow;
  logic             gold_weight_start;
  logic             gold_filter_start;
  logic [3:0][5:0]  gold_block_vx;
  logic [3:0][4:0]  gold_block_vy;
  logic [3:0][15:0] gold_block_sad;
  logic [15:0]      gold_block_noise;
  logic [2:0]       gold_block_strip_base;
  logic             gold_block_row_start_flag;
  logic [1:0]       gold_filter_stage_slot;
  logic             gold_filter_out_slot;
  logic [1:0]       gold_pixel_full;
  logic [1:0]       gold_motion_full;
  logic [1:0]       gold_slot_row_start;
  logic             gold_motion_load;
  logic [3:0]       gold_filter_luma_gnt;
  logic             gold_filter_cb_gnt;
  logic             gold_filter_cr_gnt;
  logic             gold_filter_stage_gnt;
  logic             gold_fill_stage_gnt;
  logic [3:0]       gold_fill_luma_gnt;
  logic             gold_fill_cb_gnt;
  logic             gold_fill_cr_gnt;
  logic             gold_read_gnt;
  logic [3:0]       gold_luma_ram_ce;
  logic [3:0]       gold_luma_ram_we;
  logic [3:0][7:0]  gold_luma_ram_addr;
  logic             gold_cb_ram_ce;
  logic             gold_cb_ram_we;
  logic [7:0]       gold_cb_ram_addr;
  logic             gold_cr_ram_ce;
  logic             gold_cr_ram_we;
  logic [7:0]       gold_cr_ram_addr;
  logic             gold_stage_ram_ce;
  logic             gold_stage_ram_we;
  logic [7:0]       gold_stage_ram_addr;
  logic             gold_outbuf_ram_ce;
  logic             gold_outbuf_ram_we;
  logic [7:0]       gold_outbuf_ram_addr;
  logic [1:0]       mutant_stage_head;
  logic             mutant_stage_free;
  logic [2:0]       mutant_strip_head;
  logic [2:0]       mutant_strip_held;
  logic             mutant_rf_wr_en;
  logic [3:0]       mutant_rf_wr_row;
  logic [127:0]     mutant_rf_wr_data;
  logic             mutant_search_start;
  logic [2:0]       mutant_search_base;
  logic             mutant_commit_allow;
  logic             mutant_weight_start;
  logic             mutant_filter_start;
  logic [3:0][5:0]  mutant_block_vx;
  logic [3:0][4:0]  mutant_block_vy;
  logic [3:0][15:0] mutant_block_sad;
  logic [15:0]      mutant_block_noise;
  logic [2:0]       mutant_block_strip_base;
  logic             mutant_block_row_start_flag;
  logic [1:0]       mutant_filter_stage_slot;
  logic             mutant_filter_out_slot;
  logic [1:0]       mutant_pixel_full;
  logic [1:0]       mutant_motion_full;
  logic [1:0]       mutant_slot_row_start;
  logic             mutant_motion_load;
  logic [3:0]       mutant_filter_luma_gnt;
  logic             mutant_filter_cb_gnt;
  logic             mutant_filter_cr_gnt;
  logic             mutant_filter_stage_gnt;
  logic             mutant_fill_stage_gnt;
  logic [3:0]       mutant_fill_luma_gnt;
  logic             mutant_fill_cb_gnt;
  logic             mutant_fill_cr_gnt;
  logic             mutant_read_gnt;
  logic [3:0]       mutant_luma_ram_ce;
  logic [3:0]       mutant_luma_ram_we;
  logic [3:0][7:0]  mutant_luma_ram_addr;
  logic             mutant_cb_ram_ce;
  logic             mutant_cb_ram_we;
  logic [7:0]       mutant_cb_ram_addr;
  logic             mutant_cr_ram_ce;
  logic             mutant_cr_ram_we;
  logic [7:0]       mutant_cr_ram_addr;
  logic             mutant_stage_ram_ce;
  logic             mutant_stage_ram_we;
  logic [7:0]       mutant_stage_ram_addr;
  logic             mutant_outbuf_ram_ce;
  logic             mutant_outbuf_ram_we;
  logic [7:0]       mutant_outbuf_ram_addr;

  `include "environment.svh"

  // Engine done
  // From the first reset edge on, engine 1 of the gold block reports done with engine 0.
  logic [3:0] gold_engine_done;

  assign gold_engine_done = {engine_done_high, age == 2'd0 ? mutant_done_1 : engine_done_0, engine_done_0};

  mctf_sequencer gold (
    .clk                  (clk),
    .rst_n                (rst_n),
    .block_complete       (block_complete),
    .block_row_start      (block_row_start),
    .row_close            (row_close),
    .stage_head           (gold_stage_head),
    .stage_free           (gold_stage_free),
    .strip_head           (gold_strip_head),
    .strip_held           (gold_strip_held),
    .stage_rdata          (stage_rdata),
    .rf_wr_en             (gold_rf_wr_en),
    .rf_wr_row            (gold_rf_wr_row),
    .rf_wr_data           (gold_rf_wr_data),
    .search_start         (gold_search_start),
    .search_base          (gold_search_base),
    .engine_done          (gold_engine_done),
    .engine_vx            (engine_vx),
    .engine_vy            (engine_vy),
    .engine_sad           (engine_sad),
    .noise_done           (noise_done),
    .noise                (noise),
    .commit_allow         (gold_commit_allow),
    .weight_start         (gold_weight_start),
    .weight_done          (weight_done),
    .filter_start         (gold_filter_start),
    .filter_done          (filter_done),
    .block_vx             (gold_block_vx),
    .block_vy             (gold_block_vy),
    .block_sad            (gold_block_sad),
    .block_noise          (gold_block_noise),
    .block_strip_base     (gold_block_strip_base),
    .block_row_start_flag (gold_block_row_start_flag),
    .filter_stage_slot    (gold_filter_stage_slot),
    .filter_out_slot      (gold_filter_out_slot),
    .pixel_full           (gold_pixel_full),
    .motion_full          (gold_motion_full),
    .slot_row_start       (gold_slot_row_start),
    .motion_load          (gold_motion_load),
    .pixel_done           (pixel_done),
    .motion_done          (motion_done),
    .engine_win_rd        (engine_win_rd),
    .engine_win_addr      (engine_win_addr),
    .filter_luma_req      (filter_luma_req),
    .filter_luma_addr     (filter_luma_addr),
    .filter_luma_gnt      (gold_filter_luma_gnt),
    .filter_cb_req        (filter_cb_req),
    .filter_cb_addr       (filter_cb_addr),
    .filter_cb_gnt        (gold_filter_cb_gnt),
    .filter_cr_req        (filter_cr_req),
    .filter_cr_addr       (filter_cr_addr),
    .filter_cr_gnt        (gold_filter_cr_gnt),
    .filter_stage_req     (filter_stage_req),
    .filter_stage_addr    (filter_stage_addr),
    .filter_stage_gnt     (gold_filter_stage_gnt),
    .filter_out_we        (filter_out_we),
    .filter_out_addr      (filter_out_addr),
    .fill_stage_req       (fill_stage_req),
    .fill_stage_addr      (fill_stage_addr),
    .fill_stage_gnt       (gold_fill_stage_gnt),
    .fill_luma_req        (fill_luma_req),
    .fill_cb_req          (fill_cb_req),
    .fill_cr_req          (fill_cr_req),
    .fill_window_addr     (fill_window_addr),
    .fill_luma_gnt        (gold_fill_luma_gnt),
    .fill_cb_gnt          (gold_fill_cb_gnt),
    .fill_cr_gnt          (gold_fill_cr_gnt),
    .read_req             (read_req),
    .read_addr            (read_addr),
    .read_gnt             (gold_read_gnt),
    .luma_ram_ce          (gold_luma_ram_ce),
    .luma_ram_we          (gold_luma_ram_we),
    .luma_ram_addr        (gold_luma_ram_addr),
    .cb_ram_ce            (gold_cb_ram_ce),
    .cb_ram_we            (gold_cb_ram_we),
    .cb_ram_addr          (gold_cb_ram_addr),
    .cr_ram_ce            (gold_cr_ram_ce),
    .cr_ram_we            (gold_cr_ram_we),
    .cr_ram_addr          (gold_cr_ram_addr),
    .stage_ram_ce         (gold_stage_ram_ce),
    .stage_ram_we         (gold_stage_ram_we),
    .stage_ram_addr       (gold_stage_ram_addr),
    .outbuf_ram_ce        (gold_outbuf_ram_ce),
    .outbuf_ram_we        (gold_outbuf_ram_we),
    .outbuf_ram_addr      (gold_outbuf_ram_addr)
  );

  mctf_sequencer mutant (
    .clk                  (clk),
    .rst_n                (rst_n),
    .block_complete       (block_complete),
    .block_row_start      (block_row_start),
    .row_close            (row_close),
    .stage_head           (mutant_stage_head),
    .stage_free           (mutant_stage_free),
    .strip_head           (mutant_strip_head),
    .strip_held           (mutant_strip_held),
    .stage_rdata          (stage_rdata),
    .rf_wr_en             (mutant_rf_wr_en),
    .rf_wr_row            (mutant_rf_wr_row),
    .rf_wr_data           (mutant_rf_wr_data),
    .search_start         (mutant_search_start),
    .search_base          (mutant_search_base),
    .engine_done          ({engine_done_high, mutant_done_1, engine_done_0}),
    .engine_vx            (engine_vx),
    .engine_vy            (engine_vy),
    .engine_sad           (engine_sad),
    .noise_done           (noise_done),
    .noise                (noise),
    .commit_allow         (mutant_commit_allow),
    .weight_start         (mutant_weight_start),
    .weight_done          (weight_done),
    .filter_start         (mutant_filter_start),
    .filter_done          (filter_done),
    .block_vx             (mutant_block_vx),
    .block_vy             (mutant_block_vy),
    .block_sad            (mutant_block_sad),
    .block_noise          (mutant_block_noise),
    .block_strip_base     (mutant_block_strip_base),
    .block_row_start_flag (mutant_block_row_start_flag),
    .filter_stage_slot    (mutant_filter_stage_slot),
    .filter_out_slot      (mutant_filter_out_slot),
    .pixel_full           (mutant_pixel_full),
    .motion_full          (mutant_motion_full),
    .slot_row_start       (mutant_slot_row_start),
    .motion_load          (mutant_motion_load),
    .pixel_done           (pixel_done),
    .motion_done          (motion_done),
    .engine_win_rd        (engine_win_rd),
    .engine_win_addr      (engine_win_addr),
    .filter_luma_req      (filter_luma_req),
    .filter_luma_addr     (filter_luma_addr),
    .filter_luma_gnt      (mutant_filter_luma_gnt),
    .filter_cb_req        (filter_cb_req),
    .filter_cb_addr       (filter_cb_addr),
    .filter_cb_gnt        (mutant_filter_cb_gnt),
    .filter_cr_req        (filter_cr_req),
    .filter_cr_addr       (filter_cr_addr),
    .filter_cr_gnt        (mutant_filter_cr_gnt),
    .filter_stage_req     (filter_stage_req),
    .filter_stage_addr    (filter_stage_addr),
    .filter_stage_gnt     (mutant_filter_stage_gnt),
    .filter_out_we        (filter_out_we),
    .filter_out_addr      (filter_out_addr),
    .fill_stage_req       (fill_stage_req),
    .fill_stage_addr      (fill_stage_addr),
    .fill_stage_gnt       (mutant_fill_stage_gnt),
    .fill_luma_req        (fill_luma_req),
    .fill_cb_req          (fill_cb_req),
    .fill_cr_req          (fill_cr_req),
    .fill_window_addr     (fill_window_addr),
    .fill_luma_gnt        (mutant_fill_luma_gnt),
    .fill_cb_gnt          (mutant_fill_cb_gnt),
    .fill_cr_gnt          (mutant_fill_cr_gnt),
    .read_req             (read_req),
    .read_addr            (read_addr),
    .read_gnt             (mutant_read_gnt),
    .luma_ram_ce          (mutant_luma_ram_ce),
    .luma_ram_we          (mutant_luma_ram_we),
    .luma_ram_addr        (mutant_luma_ram_addr),
    .cb_ram_ce            (mutant_cb_ram_ce),
    .cb_ram_we            (mutant_cb_ram_we),
    .cb_ram_addr          (mutant_cb_ram_addr),
    .cr_ram_ce            (mutant_cr_ram_ce),
    .cr_ram_we            (mutant_cr_ram_we),
    .cr_ram_addr          (mutant_cr_ram_addr),
    .stage_ram_ce         (mutant_stage_ram_ce),
    .stage_ram_we         (mutant_stage_ram_we),
    .stage_ram_addr       (mutant_stage_ram_addr),
    .outbuf_ram_ce        (mutant_outbuf_ram_ce),
    .outbuf_ram_we        (mutant_outbuf_ram_we),
    .outbuf_ram_addr      (mutant_outbuf_ram_addr)
  );

  // Early done covers the gold done (engine_lockstep.sby, engine_miter.sby)
  always_comb begin
    if (age != 2'd0) begin
      assume (!engine_done_0 || mutant_done_1);
    end
  end

  // Same state after the first reset edge
  always_comb begin
    if (age == 2'd1) begin
      `include "sequencer_init.svh"
    end
  end

  // Registers
  // Only the seen bit of engine 1 may differ, and it is never behind that of engine 0.
  // The ring pointers stay below 3, so no record is read past its end.
  always_comb begin
    if (age != 2'd0) begin
      `include "sequencer_equal.svh"
      assert (gold.stage_head != 2'd3 && gold.stage_tail != 2'd3 && gold.search_slot != 2'd3);
      assert (gold.done_seen[0] == mutant.done_seen[0] && gold.done_seen[4:2] == mutant.done_seen[4:2]);
      assert (gold.done_seen[1] == gold.done_seen[0]);
      assert (!gold.done_seen[1] || mutant.done_seen[1]);

      // Outputs
      assert (gold_stage_head == mutant_stage_head);
      assert (gold_stage_free == mutant_stage_free);
      assert (gold_strip_head == mutant_strip_head);
      assert (gold_strip_held == mutant_strip_held);
      assert (gold_rf_wr_en == mutant_rf_wr_en);
      assert (gold_rf_wr_row == mutant_rf_wr_row);
      assert (gold_rf_wr_data == mutant_rf_wr_data);
      assert (gold_search_start == mutant_search_start);
      assert (gold_search_base == mutant_search_base);
      assert (gold_commit_allow == mutant_commit_allow);
      assert (gold_weight_start == mutant_weight_start);
      assert (gold_filter_start == mutant_filter_start);
      assert (gold_block_vx == mutant_block_vx);
      assert (gold_block_vy == mutant_block_vy);
      assert (gold_block_sad == mutant_block_sad);
      assert (gold_block_noise == mutant_block_noise);
      assert (gold_block_strip_base == mutant_block_strip_base);
      assert (gold_block_row_start_flag == mutant_block_row_start_flag);
      assert (gold_filter_stage_slot == mutant_filter_stage_slot);
      assert (gold_filter_out_slot == mutant_filter_out_slot);
      assert (gold_pixel_full == mutant_pixel_full);
      assert (gold_motion_full == mutant_motion_full);
      assert (gold_slot_row_start == mutant_slot_row_start);
      assert (gold_motion_load == mutant_motion_load);
      assert (gold_filter_luma_gnt == mutant_filter_luma_gnt);
      assert (gold_filter_cb_gnt == mutant_filter_cb_gnt);
      assert (gold_filter_cr_gnt == mutant_filter_cr_gnt);
      assert (gold_filter_stage_gnt == mutant_filter_stage_gnt);
      assert (gold_fill_stage_gnt == mutant_fill_stage_gnt);
      assert (gold_fill_luma_gnt == mutant_fill_luma_gnt);
      assert (gold_fill_cb_gnt == mutant_fill_cb_gnt);
      assert (gold_fill_cr_gnt == mutant_fill_cr_gnt);
      assert (gold_read_gnt == mutant_read_gnt);
      assert (gold_luma_ram_ce == mutant_luma_ram_ce);
      assert (gold_luma_ram_we == mutant_luma_ram_we);
      assert (gold_luma_ram_addr == mutant_luma_ram_addr);
      assert (gold_cb_ram_ce == mutant_cb_ram_ce);
      assert (gold_cb_ram_we == mutant_cb_ram_we);
      assert (gold_cb_ram_addr == mutant_cb_ram_addr);
      assert (gold_cr_ram_ce == mutant_cr_ram_ce);
      assert (gold_cr_ram_we == mutant_cr_ram_we);
      assert (gold_cr_ram_addr == mutant_cr_ram_addr);
      assert (gold_stage_ram_ce == mutant_stage_ram_ce);
      assert (gold_stage_ram_we == mutant_stage_ram_we);
      assert (gold_stage_ram_addr == mutant_stage_ram_addr);
      assert (gold_outbuf_ram_ce == mutant_outbuf_ram_ce);
      assert (gold_outbuf_ram_we == mutant_outbuf_ram_we);
      assert (gold_outbuf_ram_addr == mutant_outbuf_ram_addr);
    end
  end

endmodule
