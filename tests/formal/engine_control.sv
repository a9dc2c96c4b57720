// One search engine under the block's reset and start rules
module engine_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [2:0]   base_slot,
  input  logic [127:0] rf_data,
  input  logic [127:0] win_rdata
);

  logic              done;
  logic signed [5:0] best_vx;
  logic signed [4:0] best_vy;
  logic [15:0]       best_sad;
  logic              rf_load;
  logic [3:0]        rf_next_row;
  logic              win_rd;
  logic [7:0]        win_addr;

  mctf_sad_engine gold (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (start),
    .base_slot  (base_slot),
    .done       (done),
    .best_vx    (best_vx),
    .best_vy    (best_vy),
    .best_sad   (best_sad),
    .rf_load    (rf_load),
    .rf_next_row(rf_next_row),
    .rf_data    (rf_data),
    .win_rd     (win_rd),
    .win_addr   (win_addr),
    .win_rdata  (win_rdata)
  );

  `define START_INPUT
  `include "environment.svh"

  `define FACT assert
  `include "engine_facts.svh"

endmodule
