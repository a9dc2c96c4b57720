// Noise estimator against a mutated copy on the same inputs and one register file
module noise_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         rf_wr_en,
  input  logic [3:0]   rf_wr_row,
  input  logic [127:0] rf_wr_data
);

  logic [4:0]        rd_load;
  logic [4:0][3:0]   rd_next_row;
  logic [4:0][127:0] rd_data;
  logic              gold_done;
  logic [15:0]       gold_noise;
  logic              mutant_done;
  logic [15:0]       mutant_noise;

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

  mctf_noise_est gold (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (start),
    .done       (gold_done),
    .noise      (gold_noise),
    .rf_load    (rd_load[0]),
    .rf_next_row(rd_next_row[0]),
    .rf_data    (rd_data[0])
  );

  mctf_noise_est_mutant mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (start),
    .done       (mutant_done),
    .noise      (mutant_noise),
    .rf_load    (rd_load[1]),
    .rf_next_row(rd_next_row[1]),
    .rf_data    (rd_data[1])
  );

  `define START_INPUT
  `include "environment.svh"

  `define SAME(name) (gold.name == mutant.name)
  `define SAME_SELECT(slice) (regfile.g_port[0].g_slice[slice].select == regfile.g_port[1].g_slice[slice].select)
  `define SAME_SELECTS (`SAME_SELECT(0) && `SAME_SELECT(1) && `SAME_SELECT(2) && `SAME_SELECT(3))

  // Same state after the first reset edge
  always_comb begin
    if (age == 2'd1) begin
      `include "noise_init.svh"
      assume (`SAME_SELECTS);
    end
  end

  // Registers
  // The row counter drifts once reading stops, and the row flags behind it with it,
  // but every flag counts only with its valid.
  always_comb begin
    if (age != 2'd0) begin
      assert (`SAME(busy) && `SAME(reading) && `SAME(done) && `SAME_SELECTS);
      assert (`SAME(row_valid) && `SAME(sum_valid) && `SAME(magnitude_valid) && `SAME(partial_valid));
      assert (`SAME(top) && `SAME(middle) && `SAME(bottom) && `SAME(neighbor_sum) && `SAME(center));
      assert (`SAME(magnitude) && `SAME(partial) && `SAME(total));
      if (gold.reading) begin
        assert (`SAME(rf_row));
      end
      if (gold.row_valid) begin
        assert (`SAME(row_first) && `SAME(row_last));
      end
      if (gold.sum_valid) begin
        assert (`SAME(sum_first) && `SAME(sum_last));
      end
      if (gold.magnitude_valid) begin
        assert (`SAME(magnitude_first) && `SAME(magnitude_last));
      end
      if (gold.partial_valid) begin
        assert (`SAME(partial_first) && `SAME(partial_last));
      end
    end
  end

  // Outputs
  always_comb begin
    if (age != 2'd0) begin
      assert (gold_done == mutant_done);
      assert (gold_noise == mutant_noise);
    end
  end

endmodule
