// Two gold engines on the same control inputs but their own data and power-up state
module engine_lockstep (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [2:0]   base_slot,
  input  logic [127:0] rf_data,
  input  logic [127:0] win_rdata,
  input  logic [127:0] twin_rf_data,
  input  logic [127:0] twin_win_rdata
);

  logic              gold_done;
  logic signed [5:0] gold_vx;
  logic signed [4:0] gold_vy;
  logic [15:0]       gold_sad;
  logic              gold_rf_load;
  logic [3:0]        gold_rf_next_row;
  logic              gold_win_rd;
  logic [7:0]        gold_win_addr;
  logic              twin_done;
  logic signed [5:0] twin_vx;
  logic signed [4:0] twin_vy;
  logic [15:0]       twin_sad;
  logic              twin_rf_load;
  logic [3:0]        twin_rf_next_row;
  logic              twin_win_rd;
  logic [7:0]        twin_win_addr;

  mctf_sad_engine gold (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (start),
    .base_slot  (base_slot),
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

  mctf_sad_engine twin (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (start),
    .base_slot  (base_slot),
    .done       (twin_done),
    .best_vx    (twin_vx),
    .best_vy    (twin_vy),
    .best_sad   (twin_sad),
    .rf_load    (twin_rf_load),
    .rf_next_row(twin_rf_next_row),
    .rf_data    (twin_rf_data),
    .win_rd     (twin_win_rd),
    .win_addr   (twin_win_addr),
    .win_rdata  (twin_win_rdata)
  );

  `define START_INPUT
  `include "environment.svh"

  `define FACT assume
  `include "engine_facts.svh"

  `define SAME(name) (gold.name == twin.name)
  `define SAME_TAG(tag) (`SAME(tag.final_pair) && `SAME(tag.coarse) && `SAME(tag.last))

  // Control registers
  // Counters left over from before a start may differ, and so may tags that no valid covers.
  always_comb begin
    if (age != 2'd0) begin
      assert (`SAME(state) && `SAME(coarse_done) && `SAME(done));
      assert (`SAME(valid0) && `SAME(valid1) && `SAME(valid2) && `SAME(valid3) && `SAME(valid4) && `SAME(valid5));
      if (rst_n_q1 || !rst_n_q2) begin
        assert (`SAME(coarse_mode));
      end
      if (!gold_idle) begin
        assert (`SAME(slot) && `SAME(row_index) && `SAME(dy_index) && `SAME(prolog));
      end
      if (gold.valid0) begin
        assert (`SAME_TAG(tag0));
      end
      if (gold.valid1) begin
        assert (`SAME_TAG(tag1));
      end
      if (gold.valid2) begin
        assert (`SAME_TAG(tag2));
      end
      if (gold.valid3) begin
        assert (`SAME_TAG(tag3));
      end
      if (gold.valid4) begin
        assert (`SAME(final4) && `SAME(coarse4));
      end
      if (gold.valid5) begin
        assert (`SAME(pair_best_final) && `SAME(pair_best_coarse));
      end

      // Output
      assert (gold_done == twin_done);
    end
  end

endmodule
