// Motion-compensated temporal prefilter
module mctf #(
  parameter int FILTER_LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [127:0] s_axis_tdata,
  input  logic [3:0]   s_axis_tdest,
  input  logic [0:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic [0:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  output logic [63:0]  mv_data,
  output logic         mv_valid,
  input  logic         mv_ready,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  // Chains are stitched in the physical flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  assign scan_out = 9'd0;

  // Resets
  logic rst_sync_n;
  logic apb_rst_sync_n;

  mctf_reset_sync u_rst_sync_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(rst_sync_n)
  );

  mctf_reset_sync u_rst_sync_apb (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst_sync_n(apb_rst_sync_n)
  );

  // Ring state and events
  logic [1:0] stage_head;
  logic       stage_free;
  logic [2:0] strip_head;
  logic [2:0] strip_held;
  logic       block_complete;
  logic       block_row_start;
  logic       row_close;
  logic       input_error;

  // Fill requests
  logic         fill_stage_req;
  logic [7:0]   fill_stage_addr;
  logic [63:0]  fill_stage_wdata;
  logic         fill_stage_gnt;
  logic [3:0]   fill_luma_req;
  logic         fill_cb_req;
  logic         fill_cr_req;
  logic [7:0]   fill_window_addr;
  logic [127:0] fill_window_wdata;
  logic [3:0]   fill_luma_gnt;
  logic         fill_cb_gnt;
  logic         fill_cr_gnt;

  mctf_axis_in u_axis_in (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tdest   (s_axis_tdest),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .input_error    (input_error),
    .stage_head     (stage_head),
    .stage_free     (stage_free),
    .strip_head     (strip_head),
    .strip_held     (strip_held),
    .block_complete (block_complete),
    .block_row_start(block_row_start),
    .row_close      (row_close),
    .stage_req      (fill_stage_req),
    .stage_addr     (fill_stage_addr),
    .stage_wdata    (fill_stage_wdata),
    .stage_gnt      (fill_stage_gnt),
    .luma_req       (fill_luma_req),
    .cb_req         (fill_cb_req),
    .cr_req         (fill_cr_req),
    .window_addr    (fill_window_addr),
    .window_wdata   (fill_window_wdata),
    .luma_gnt       (fill_luma_gnt),
    .cb_gnt         (fill_cb_gnt),
    .cr_gnt         (fill_cr_gnt)
  );

  // Search units
  logic              rf_wr_en;
  logic [3:0]        rf_wr_row;
  logic [127:0]      rf_wr_data;
  logic [4:0]        rf_rd_load;
  logic [4:0][3:0]   rf_rd_next_row;
  logic [4:0][127:0] rf_rd_data;
  logic              search_start;
  logic [2:0]        search_base;
  logic [3:0]        engine_done;
  logic [3:0][5:0]   engine_vx;
  logic [3:0][4:0]   engine_vy;
  logic [3:0][15:0]  engine_sad;
  logic [3:0]        engine_rf_load;
  logic [3:0][3:0]   engine_rf_next_row;
  logic [3:0]        engine_win_rd;
  logic [3:0][7:0]   engine_win_addr;
  logic              noise_done;
  logic [15:0]       noise;
  logic              noise_rf_load;
  logic [3:0]        noise_rf_next_row;
  logic [3:0][127:0] luma_rdata;

  assign rf_rd_load = {noise_rf_load, engine_rf_load};
  assign rf_rd_next_row = {noise_rf_next_row, engine_rf_next_row};

  mctf_regfile u_regfile (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .wr_en      (rf_wr_en),
    .wr_row     (rf_wr_row),
    .wr_data    (rf_wr_data),
    .rd_load    (rf_rd_load),
    .rd_next_row(rf_rd_next_row),
    .rd_data    (rf_rd_data)
  );

  mctf_sad_engine u_engine [3:0] (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .start      (search_start),
    .base_slot  (search_base),
    .done       (engine_done),
    .best_vx    (engine_vx),
    .best_vy    (engine_vy),
    .best_sad   (engine_sad),
    .rf_load    (engine_rf_load),
    .rf_next_row(engine_rf_next_row),
    .rf_data    (rf_rd_data[3:0]),
    .win_rd     (engine_win_rd),
    .win_addr   (engine_win_addr),
    .win_rdata  (luma_rdata)
  );

  mctf_noise_est u_noise (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .start      (search_start),
    .done       (noise_done),
    .noise      (noise),
    .rf_load    (noise_rf_load),
    .rf_next_row(noise_rf_next_row),
    .rf_data    (rf_rd_data[4])
  );

  // Filter stage
  logic              commit_allow;
  logic [5:0]        center_weight;
  logic [7:0]        index_scale;
  logic [15:0]       noise_floor;
  logic [63:0][5:0]  weight_table;
  logic              weight_start;
  logic              weight_done;
  logic [4:0][5:0]   weight;
  logic [15:0]       recip;
  logic [3:0]        shift_k;
  logic              filter_start;
  logic              filter_done;
  logic [3:0][5:0]   block_vx;
  logic [3:0][4:0]   block_vy;
  logic [3:0][15:0]  block_sad;
  logic [15:0]       block_noise;
  logic [2:0]        block_strip_base;
  logic              block_row_start_flag;
  logic [1:0]        filter_stage_slot;
  logic              filter_out_slot;
  logic              filter_stage_req;
  logic [7:0]        filter_stage_addr;
  logic              filter_stage_gnt;
  logic [63:0]       stage_rdata;
  logic [3:0]        filter_luma_req;
  logic [3:0][7:0]   filter_luma_addr;
  logic [3:0]        filter_luma_gnt;
  logic              filter_cb_req;
  logic [7:0]        filter_cb_addr;
  logic              filter_cb_gnt;
  logic [127:0]      cb_rdata;
  logic              filter_cr_req;
  logic [7:0]        filter_cr_addr;
  logic              filter_cr_gnt;
  logic [127:0]      cr_rdata;
  logic              filter_out_we;
  logic [7:0]        filter_out_addr;
  logic [63:0]       filter_out_wdata;

  mctf_weight_unit u_weight (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .start        (weight_start),
    .sad          (block_sad),
    .noise        (block_noise),
    .center_weight(center_weight),
    .index_scale  (index_scale),
    .noise_floor  (noise_floor),
    .weight_table (weight_table),
    .done         (weight_done),
    .weight       (weight),
    .recip        (recip),
    .shift_k      (shift_k)
  );

  mctf_filter #(
    .FILTER_LANES(FILTER_LANES)
  ) u_filter (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .start      (filter_start),
    .weight     (weight),
    .recip      (recip),
    .shift_k    (shift_k),
    .vx         (block_vx),
    .vy         (block_vy),
    .stage_slot (filter_stage_slot),
    .strip_base (block_strip_base),
    .out_slot   (filter_out_slot),
    .stage_req  (filter_stage_req),
    .stage_addr (filter_stage_addr),
    .stage_gnt  (filter_stage_gnt),
    .stage_rdata(stage_rdata),
    .luma_req   (filter_luma_req),
    .luma_addr  (filter_luma_addr),
    .luma_gnt   (filter_luma_gnt),
    .luma_rdata (luma_rdata),
    .cb_req     (filter_cb_req),
    .cb_addr    (filter_cb_addr),
    .cb_gnt     (filter_cb_gnt),
    .cb_rdata   (cb_rdata),
    .cr_req     (filter_cr_req),
    .cr_addr    (filter_cr_addr),
    .cr_gnt     (filter_cr_gnt),
    .cr_rdata   (cr_rdata),
    .out_we     (filter_out_we),
    .out_addr   (filter_out_addr),
    .out_wdata  (filter_out_wdata),
    .done       (filter_done)
  );

  // Output slots
  logic [1:0]  pixel_full;
  logic [1:0]  motion_full;
  logic [1:0]  slot_row_start;
  logic        motion_load;
  logic        pixel_done;
  logic        motion_done;
  logic        read_req;
  logic [7:0]  read_addr;
  logic        read_gnt;
  logic [63:0] outbuf_rdata;

  mctf_axis_out u_axis_out (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .pixel_full    (pixel_full),
    .slot_row_start(slot_row_start),
    .pixel_done    (pixel_done),
    .read_req      (read_req),
    .read_addr     (read_addr),
    .read_gnt      (read_gnt),
    .read_data     (outbuf_rdata),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  mctf_mv_out u_mv_out (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .motion_load   (motion_load),
    .load_slot     (filter_out_slot),
    .load_vx       (block_vx),
    .load_vy       (block_vy),
    .load_sad      (block_sad),
    .load_weight   (weight[4:1]),
    .load_row_start(block_row_start_flag),
    .motion_full   (motion_full),
    .motion_done   (motion_done),
    .mv_data       (mv_data),
    .mv_valid      (mv_valid),
    .mv_ready      (mv_ready)
  );

  // Memory pins
  logic [3:0]      luma_ram_ce;
  logic [3:0]      luma_ram_we;
  logic [3:0][7:0] luma_ram_addr;
  logic            cb_ram_ce;
  logic            cb_ram_we;
  logic [7:0]      cb_ram_addr;
  logic            cr_ram_ce;
  logic            cr_ram_we;
  logic [7:0]      cr_ram_addr;
  logic            stage_ram_ce;
  logic            stage_ram_we;
  logic [7:0]      stage_ram_addr;
  logic            outbuf_ram_ce;
  logic            outbuf_ram_we;
  logic [7:0]      outbuf_ram_addr;

  mctf_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .block_complete      (block_complete),
    .block_row_start     (block_row_start),
    .row_close           (row_close),
    .stage_head          (stage_head),
    .stage_free          (stage_free),
    .strip_head          (strip_head),
    .strip_held          (strip_held),
    .stage_rdata         (stage_rdata),
    .rf_wr_en            (rf_wr_en),
    .rf_wr_row           (rf_wr_row),
    .rf_wr_data          (rf_wr_data),
    .search_start        (search_start),
    .search_base         (search_base),
    .engine_done         (engine_done),
    .engine_vx           (engine_vx),
    .engine_vy           (engine_vy),
    .engine_sad          (engine_sad),
    .noise_done          (noise_done),
    .noise               (noise),
    .commit_allow        (commit_allow),
    .weight_start        (weight_start),
    .weight_done         (weight_done),
    .filter_start        (filter_start),
    .filter_done         (filter_done),
    .block_vx            (block_vx),
    .block_vy            (block_vy),
    .block_sad           (block_sad),
    .block_noise         (block_noise),
    .block_strip_base    (block_strip_base),
    .block_row_start_flag(block_row_start_flag),
    .filter_stage_slot   (filter_stage_slot),
    .filter_out_slot     (filter_out_slot),
    .pixel_full          (pixel_full),
    .motion_full         (motion_full),
    .slot_row_start      (slot_row_start),
    .motion_load         (motion_load),
    .pixel_done          (pixel_done),
    .motion_done         (motion_done),
    .engine_win_rd       (engine_win_rd),
    .engine_win_addr     (engine_win_addr),
    .filter_luma_req     (filter_luma_req),
    .filter_luma_addr    (filter_luma_addr),
    .filter_luma_gnt     (filter_luma_gnt),
    .filter_cb_req       (filter_cb_req),
    .filter_cb_addr      (filter_cb_addr),
    .filter_cb_gnt       (filter_cb_gnt),
    .filter_cr_req       (filter_cr_req),
    .filter_cr_addr      (filter_cr_addr),
    .filter_cr_gnt       (filter_cr_gnt),
    .filter_stage_req    (filter_stage_req),
    .filter_stage_addr   (filter_stage_addr),
    .filter_stage_gnt    (filter_stage_gnt),
    .filter_out_we       (filter_out_we),
    .filter_out_addr     (filter_out_addr),
    .fill_stage_req      (fill_stage_req),
    .fill_stage_addr     (fill_stage_addr),
    .fill_stage_gnt      (fill_stage_gnt),
    .fill_luma_req       (fill_luma_req),
    .fill_cb_req         (fill_cb_req),
    .fill_cr_req         (fill_cr_req),
    .fill_window_addr    (fill_window_addr),
    .fill_luma_gnt       (fill_luma_gnt),
    .fill_cb_gnt         (fill_cb_gnt),
    .fill_cr_gnt         (fill_cr_gnt),
    .read_req            (read_req),
    .read_addr           (read_addr),
    .read_gnt            (read_gnt),
    .luma_ram_ce         (luma_ram_ce),
    .luma_ram_we         (luma_ram_we),
    .luma_ram_addr       (luma_ram_addr),
    .cb_ram_ce           (cb_ram_ce),
    .cb_ram_we           (cb_ram_we),
    .cb_ram_addr         (cb_ram_addr),
    .cr_ram_ce           (cr_ram_ce),
    .cr_ram_we           (cr_ram_we),
    .cr_ram_addr         (cr_ram_addr),
    .stage_ram_ce        (stage_ram_ce),
    .stage_ram_we        (stage_ram_we),
    .stage_ram_addr      (stage_ram_addr),
    .outbuf_ram_ce       (outbuf_ram_ce),
    .outbuf_ram_we       (outbuf_ram_we),
    .outbuf_ram_addr     (outbuf_ram_addr)
  );

  mctf_apb u_apb (
    .pclk         (pclk),
    .apb_rst_n    (apb_rst_sync_n),
    .paddr        (apb_paddr),
    .psel         (apb_psel),
    .penable      (apb_penable),
    .pwrite       (apb_pwrite),
    .pwdata       (apb_pwdata),
    .prdata       (apb_prdata),
    .pready       (apb_pready),
    .pslverr      (apb_pslverr),
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .commit_allow (commit_allow),
    .input_error  (input_error),
    .center_weight(center_weight),
    .index_scale  (index_scale),
    .noise_floor  (noise_floor),
    .weight_table (weight_table)
  );

  // Memories
  mctf_sram_256x128 u_luma_win [3:0] (
    .clk  (clk),
    .ce   (luma_ram_ce),
    .we   (luma_ram_we),
    .addr (luma_ram_addr),
    .wdata(fill_window_wdata),
    .rdata(luma_rdata)
  );

  mctf_sram_256x128 u_cb_win (
    .clk  (clk),
    .ce   (cb_ram_ce),
    .we   (cb_ram_we),
    .addr (cb_ram_addr),
    .wdata(fill_window_wdata),
    .rdata(cb_rdata)
  );

  mctf_sram_256x128 u_cr_win (
    .clk  (clk),
    .ce   (cr_ram_ce),
    .we   (cr_ram_we),
    .addr (cr_ram_addr),
    .wdata(fill_window_wdata),
    .rdata(cr_rdata)
  );

  mctf_sram_256x64 u_stage (
    .clk  (clk),
    .ce   (stage_ram_ce),
    .we   (stage_ram_we),
    .addr (stage_ram_addr),
    .wdata(fill_stage_wdata),
    .rdata(stage_rdata)
  );

  mctf_sram_256x64 u_outbuf (
    .clk  (clk),
    .ce   (outbuf_ram_ce),
    .we   (outbuf_ram_we),
    .addr (outbuf_ram_addr),
    .wdata(filter_out_wdata),
    .rdata(outbuf_rdata)
  );

endmodule
