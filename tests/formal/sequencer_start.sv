// Search start of the sequencer against the state of one gold engine
module sequencer_start (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0]      power_up_done,
  input  logic [127:0]    rf_data,
  input  logic [127:0]    win_rdata,
  input  logic            block_complete,
  input  logic            block_row_start,
  input  logic            row_close,
  input  logic [63:0]     stage_rdata,
  input  logic            noise_done,
  input  logic [15:0]     noise,
  input  logic            weight_done,
  input  logic            filter_done,
  input  logic            pixel_done,
  input  logic            motion_done,
  input  logic [3:0]      filter_luma_req,
  input  logic [3:0][7:0] filter_luma_addr,
  input  logic            filter_cb_req,
  input  logic [7:0]      filter_cb_addr,
  input  logic            filter_cr_req,
  input  logic [7:0]      filter_cr_addr,
  input  logic            filter_stage_req,
  input  logic [7:0]      filter_stage_addr,
  input  logic            filter_out_we,
  input  logic [7:0]      filter_out_addr,
  input  logic            fill_stage_req,
  input  logic [7:0]      fill_stage_addr,
  input  logic [3:0]      fill_luma_req,
  input  logic            fill_cb_req,
  input  logic            fill_cr_req,
  input  logic [7:0]      fill_window_addr,
  input  logic            read_req,
  input  logic [7:0]      read_addr
);

  logic [1:0]       stage_head;
  logic             stage_free;
  logic [2:0]       strip_head;
  logic [2:0]       strip_held;
  logic             rf_wr_en;
  logic [3:0]       rf_wr_row;
  logic [127:0]     rf_wr_data;
  logic             search_start;
  logic [2:0]       search_base;
  logic             commit_allow;
  logic             weight_start;
  logic             filter_start;
  logic [3:0][5:0]  block_vx;
  logic [3:0][4:0]  block_vy;
  logic [3:0][15:0] block_sad;
  logic [15:0]      block_noise;
  logic [2:0]       block_strip_base;
  logic             block_row_start_flag;
  logic [1:0]       filter_stage_slot;
  logic             filter_out_slot;
  logic [1:0]       pixel_full;
  logic [1:0]       motion_full;
  logic [1:0]       slot_row_start;
  logic             motion_load;
  logic [3:0]       filter_luma_gnt;
  logic             filter_cb_gnt;
  logic             filter_cr_gnt;
  logic             filter_stage_gnt;
  logic             fill_stage_gnt;
  logic [3:0]       fill_luma_gnt;
  logic             fill_cb_gnt;
  logic             fill_cr_gnt;
  logic             read_gnt;
  logic [3:0]       luma_ram_ce;
  logic [3:0]       luma_ram_we;
  logic [3:0][7:0]  luma_ram_addr;
  logic             cb_ram_ce;
  logic             cb_ram_we;
  logic [7:0]       cb_ram_addr;
  logic             cr_ram_ce;
  logic             cr_ram_we;
  logic [7:0]       cr_ram_addr;
  logic             stage_ram_ce;
  logic             stage_ram_we;
  logic [7:0]       stage_ram_addr;
  logic             outbuf_ram_ce;
  logic             outbuf_ram_we;
  logic [7:0]       outbuf_ram_addr;

  logic              gold_done;
  logic signed [5:0] gold_vx;
  logic signed [4:0] gold_vy;
  logic [15:0]       gold_sad;
  logic              gold_rf_load;
  logic [3:0]        gold_rf_next_row;
  logic              gold_win_rd;
  logic [7:0]        gold_win_addr;

  `include "environment.svh"

  // Engine done
  // From the first reset edge on, all four engines report done together (engine_lockstep.sby).
  logic [3:0] engine_done;

  assign engine_done = age == 2'd0 ? power_up_done : {4{gold_done}};

  mctf_sequencer sequencer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .block_complete       (block_complete),
    .block_row_start      (block_row_start),
    .row_close            (row_close),
    .stage_head           (stage_head),
    .stage_free           (stage_free),
    .strip_head           (strip_head),
    .strip_held           (strip_held),
    .stage_rdata          (stage_rdata),
    .rf_wr_en             (rf_wr_en),
    .rf_wr_row            (rf_wr_row),
    .rf_wr_data           (rf_wr_data),
    .search_start         (search_start),
    .search_base          (search_base),
    .engine_done          (engine_done),
    .engine_vx            ({4{gold_vx}}),
    .engine_vy            ({4{gold_vy}}),
    .engine_sad           ({4{gold_sad}}),
    .noise_done           (noise_done),
    .noise                (noise),
    .commit_allow         (commit_allow),
    .weight_start         (weight_start),
    .weight_done          (weight_done),
    .filter_start         (filter_start),
    .filter_done          (filter_done),
    .block_vx             (block_vx),
    .block_vy             (block_vy),
    .block_sad            (block_sad),
    .block_noise          (block_noise),
    .block_strip_base     (block_strip_base),
    .block_row_start_flag (block_row_start_flag),
    .filter_stage_slot    (filter_stage_slot),
    .filter_out_slot      (filter_out_slot),
    .pixel_full           (pixel_full),
    .motion_full          (motion_full),
    .slot_row_start       (slot_row_start),
    .motion_load          (motion_load),
    .pixel_done           (pixel_done),
    .motion_done          (motion_done),
    .engine_win_rd        ({4{gold_win_rd}}),
    .engine_win_addr      ({4{gold_win_addr}}),
    .filter_luma_req      (filter_luma_req),
    .filter_luma_addr     (filter_luma_addr),
    .filter_luma_gnt      (filter_luma_gnt),
    .filter_cb_req        (filter_cb_req),
    .filter_cb_addr       (filter_cb_addr),
    .filter_cb_gnt        (filter_cb_gnt),
    .filter_cr_req        (filter_cr_req),
    .filter_cr_addr       (filter_cr_addr),
    .filter_cr_gnt        (filter_cr_gnt),
    .filter_stage_req     (filter_stage_req),
    .filter_stage_addr    (filter_stage_addr),
    .filter_stage_gnt     (filter_stage_gnt),
    .filter_out_we        (filter_out_we),
    .filter_out_addr      (filter_out_addr),
    .fill_stage_req       (fill_stage_req),
    .fill_stage_addr      (fill_stage_addr),
    .fill_stage_gnt       (fill_stage_gnt),
    .fill_luma_req        (fill_luma_req),
    .fill_cb_req          (fill_cb_req),
    .fill_cr_req          (fill_cr_req),
    .fill_window_addr     (fill_window_addr),
    .fill_luma_gnt        (fill_luma_gnt),
    .fill_cb_gnt          (fill_cb_gnt),
    .fill_cr_gnt          (fill_cr_gnt),
    .read_req             (read_req),
    .read_addr            (read_addr),
    .read_gnt             (read_gnt),
    .luma_ram_ce          (luma_ram_ce),
    .luma_ram_we          (luma_ram_we),
    .luma_ram_addr        (luma_ram_addr),
    .cb_ram_ce            (cb_ram_ce),
    .cb_ram_we            (cb_ram_we),
    .cb_ram_addr          (cb_ram_addr),
    .cr_ram_ce            (cr_ram_ce),
    .cr_ram_we            (cr_ram_we),
    .cr_ram_addr          (cr_ram_addr),
    .stage_ram_ce         (stage_ram_ce),
    .stage_ram_we         (stage_ram_we),
    .stage_ram_addr       (stage_ram_addr),
    .outbuf_ram_ce        (outbuf_ram_ce),
    .outbuf_ram_we        (outbuf_ram_we),
    .outbuf_ram_addr      (outbuf_ram_addr)
  );

  mctf_sad_engine gold (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (search_start),
    .base_slot  (search_base),
    .done       (gold_done),
    .best_vx    (gold_vx),
    .best_vy    (gold_vy),
    .best_sad   (gold_sad),
    .rf_load    (gold_rf_load),
    .rf_next_row(gold_rf_next_row),
    .rf_data    (rf_data),
    .win_rd     (gold_win_rd),
    .win_addr   (gold_win_addr),
    .win_rdata  (win_rdata)
  );

  logic start;

  assign start = search_start;

`ifdef START_RULE
  // Start low after a reset edge
  always_comb begin
    if (age != 2'd0 && !rst_n_q1) begin
      assert (!search_start);
    end
  end
`else
  `define FACT assume
  `include "engine_facts.svh"

  // Start only while idle
  // Search states: IDLE 0, LOAD 1, RUN 2
  always_comb begin
    if (age != 2'd0) begin
      if (sequencer.search_state != 2'd2) begin
        assert (gold_idle);
      end
      if (sequencer.search_state == 2'd2 && sequencer.done_seen[0]) begin
        assert (gold_idle);
      end
      assert (!search_start || gold_idle);
    end
  end
`endif

endmodule
