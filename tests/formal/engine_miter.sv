// Search engine against a mutated copy on the same inputs and one register file
module engine_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [2:0]   base_slot,
  input  logic [127:0] win_rdata,
  input  logic         rf_wr_en,
  input  logic [3:0]   rf_wr_row,
  input  logic [127:0] rf_wr_data
);

  logic [4:0]        rd_load;
  logic [4:0][3:0]   rd_next_row;
  logic [4:0][127:0] rd_data;

  logic              gold_done;
  logic signed [5:0] gold_vx;
  logic signed [4:0] gold_vy;
  logic [15:0]       gold_sad;
  logic              gold_win_rd;
  logic [7:0]        gold_win_addr;
  logic              mutant_done;
  logic signed [5:0] mutant_vx;
  logic signed [4:0] mutant_vy;
  logic [15:0]       mutant_sad;
  logic              mutant_win_rd;
  logic [7:0]        mutant_win_addr;

  // Gold on read port 0, mutant on port 1
  mctf_regfile regfile (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .wr_en      (rf_wr_en),
    .wr_row     (rf_wr_row),
    .wr_data    (rf_wr_data),
    .rd_load    (rd_load),
    .rd_next_row(rd_next_row),
    .rd_data    (rd_data)
  );

  assign rd_load[4:2] = '0;
  assign rd_next_row[4:2] = '0;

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
    .rf_load    (rd_load[0]),
    .rf_next_row(rd_next_row[0]),
    .rf_data    (rd_data[0]),
    .win_rd     (gold_win_rd),
    .win_addr   (gold_win_addr),
    .win_rdata  (win_rdata)
  );

  mctf_sad_engine_mutant mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (start),
    .base_slot  (base_slot),
    .done       (mutant_done),
    .best_vx    (mutant_vx),
    .best_vy    (mutant_vy),
    .best_sad   (mutant_sad),
    .rf_load    (rd_load[1]),
    .rf_next_row(rd_next_row[1]),
    .rf_data    (rd_data[1]),
    .win_rd     (mutant_win_rd),
    .win_addr   (mutant_win_addr),
    .win_rdata  (win_rdata)
  );

  `define START_INPUT
  `include "environment.svh"

  `define FACT assume
  `include "engine_facts.svh"

  `define SAME(name) (gold.name == mutant.name)
  `define SAME_SELECT(slice) (regfile.g_port[0].g_slice[slice].select == regfile.g_port[1].g_slice[slice].select)
  `define SAME_SELECTS (`SAME_SELECT(0) && `SAME_SELECT(1) && `SAME_SELECT(2) && `SAME_SELECT(3))

  // Start only while idle (sequencer_start.sby)
`ifdef EARLY_DONE
  always_comb begin
    if (age != 2'd0) begin
      assume (!start || gold_idle);
    end
  end
`endif

  // Same state after the first reset edge
  always_comb begin
    if (age == 2'd1) begin
      `include "engine_init.svh"
      assume (`SAME_SELECTS);
    end
  end

`ifdef LOCKSTEP
  // Every register
  always_comb begin
    if (age != 2'd0) begin
      `include "engine_equal.svh"
      assert (`SAME_SELECTS);
    end
  end
`else
  // Registers that may drift while idle
  // The mutant's clock runs on while idle (97), or the mutant leaves DRAIN a cycle early
  // (110). Start rewinds the counters, and the first COARSE cycle reloads both rows.
  logic running;
  logic settled;

  assign running = mutant.state != 3'd0;
  assign settled = running && !(gold.state == 3'd1 && gold.prolog && gold.slot == 4'd0);

  always_comb begin
    if (age != 2'd0) begin
`ifdef EARLY_DONE
      assert (`SAME(state) || (gold.state == 3'd4 && mutant.state == 3'd0 && gold.done && mutant.done));
`else
      assert (`SAME(state) && `SAME(done));
`endif
      assert (`SAME(row_index) && `SAME(dy_index) && `SAME(prolog) && `SAME(coarse_mode));
      assert (`SAME(strip_address) && `SAME(coarse_vx) && `SAME(coarse_vy));
      assert (`SAME(fine_strip) && `SAME(fine_shift) && `SAME(fine_row_base));
      assert (`SAME(win_rd) && `SAME(capture_valid) && `SAME(word0) && `SAME(word1) && `SAME(word2));
      assert (`SAME(valid0) && `SAME(valid1) && `SAME(valid2) && `SAME(valid3) && `SAME(valid4) && `SAME(valid5));
      assert (`SAME(accumulator_a) && `SAME(accumulator_b) && `SAME(sad_a) && `SAME(sad_b));
      assert (`SAME(final4) && `SAME(has_b4) && `SAME(coarse4) && `SAME(vx4) && `SAME(vy4));
      assert (`SAME(pair_sad) && `SAME(pair_best_vx) && `SAME(pair_best_vy));
      assert (`SAME(pair_best_final) && `SAME(pair_best_coarse));
      assert (`SAME(coarse_done) && `SAME(best_sad) && `SAME(best_vx) && `SAME(best_vy));
      if (running) begin
`ifdef EARLY_DONE
        assert (mutant.done == gold_early_done);
`endif
        assert (`SAME(slot) && `SAME(slot_zero) && `SAME(center_load) && `SAME_SELECTS);
      end
      if (settled) begin
        assert (`SAME(reference) && `SAME(center));
      end
      if (gold.win_rd) begin
        assert (`SAME(win_addr) && `SAME(fetch_word));
      end
      if (gold.capture_valid) begin
        assert (`SAME(capture_word));
      end
      if (gold.valid0) begin
        assert (`SAME(tag0) && `SAME(phase0));
      end
      if (gold.valid1) begin
        assert (`SAME(tag1) && `SAME(difference_a) && `SAME(difference_b));
      end
      if (gold.valid2) begin
        assert (`SAME(tag2) && `SAME(quarter_a) && `SAME(quarter_b));
      end
      if (gold.valid3) begin
        assert (`SAME(tag3) && `SAME(row_sum_a) && `SAME(row_sum_b) && `SAME(previous_a) && `SAME(previous_b));
      end
    end
  end
`endif

  // Outputs
  // The window address counts only with its read, and the early done needs only to
  // cover the gold done (sequencer_miter.sby).
  always_comb begin
    if (age != 2'd0) begin
      assert (gold_vx == mutant_vx);
      assert (gold_vy == mutant_vy);
      assert (gold_sad == mutant_sad);
      assert (gold_win_rd == mutant_win_rd);
      assert (!gold_win_rd || gold_win_addr == mutant_win_addr);
`ifdef EARLY_DONE
      assert (!gold_done || mutant_done);
`else
      assert (gold_done == mutant_done);
`endif
    end
  end

endmodule
