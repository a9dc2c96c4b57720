// Noise estimate of the center luma block.
// We read the 16 center rows in order through our own register-file port and keep the last three rows, so
// each row r = 1..14 gets its 14 Laplacian magnitudes one cycle after row r+1 arrives. The magnitudes go
// through a short adder pipeline into one accumulator, whose upper 16 bits are the noise output.
module mctf_noise_est (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  output logic         done,
  output logic [15:0]  noise,
  output logic         rf_load,
  output logic [3:0]   rf_next_row,
  input  logic [127:0] rf_data
);

  logic       gclk;
  logic       busy;
  logic       reading;
  logic [3:0] rf_row;

  // Unit clock gate
  mctf_clock_gate u_gate (
    .clk     (clk),
    .en      (start || busy || !rst_n),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Control
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      reading <= 1'b0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      reading <= 1'b1;
    end else begin
      if (done) begin
        busy <= 1'b0;
      end
      if (rf_row == 4'd15) begin
        reading <= 1'b0;
      end
    end
  end

  // Row counter, mirrored by the register-file select
  assign rf_load = (start && !busy) || reading;
  assign rf_next_row = (start && !busy) ? 4'd0 : rf_row + 4'd1;

  always_ff @(posedge gclk) begin
    if (rf_load) begin
      rf_row <= rf_next_row;
    end
  end

  // Row window
  logic [15:0][7:0] top;
  logic [15:0][7:0] middle;
  logic [15:0][7:0] bottom;
  logic             row_valid;
  logic             row_first;
  logic             row_last;

  always_ff @(posedge gclk) begin
    if (reading) begin
      top <= middle;
      middle <= bottom;
      bottom <= rf_data;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= reading && rf_row >= 4'd2;
    end
  end

  always_ff @(posedge gclk) begin
    row_first <= rf_row == 4'd2;
    row_last <= rf_row == 4'd15;
  end

  // Neighbor sums
  logic [13:0][9:0] neighbor_sum;
  logic [13:0][7:0] center;
  logic             sum_valid;
  logic             sum_first;
  logic             sum_last;

  always_ff @(posedge gclk) begin
    for (int c = 0; c < 14; c++) begin
      neighbor_sum[c] <= 10'({1'b0, top[c + 1]} + {1'b0, bottom[c + 1]}) + 10'({1'b0, middle[c]} + {1'b0, middle[c + 2]});
      center[c] <= middle[c + 1];
    end
    sum_first <= row_first;
    sum_last <= row_last;
  end

  // Laplacian magnitudes
  logic [13:0][9:0] magnitude;
  logic             magnitude_valid;
  logic             magnitude_first;
  logic             magnitude_last;

  always_ff @(posedge gclk) begin
    for (int c = 0; c < 14; c++) begin
      logic signed [10:0] laplacian;
      laplacian = signed'({1'b0, center[c], 2'b00}) - signed'({1'b0, neighbor_sum[c]});
      magnitude[c] <= laplacian[10] ? 10'(-laplacian) : laplacian[9:0];
    end
    magnitude_first <= sum_first;
    magnitude_last <= sum_last;
  end

  // Partial sums
  logic [3:0][11:0] partial;
  logic             partial_valid;
  logic             partial_first;
  logic             partial_last;

  always_ff @(posedge gclk) begin
    partial[0] <= 12'(magnitude[0]) + 12'(magnitude[1]) + 12'(magnitude[2]) + 12'(magnitude[3]);
    partial[1] <= 12'(magnitude[4]) + 12'(magnitude[5]) + 12'(magnitude[6]) + 12'(magnitude[7]);
    partial[2] <= 12'(magnitude[8]) + 12'(magnitude[9]) + 12'(magnitude[10]);
    partial[3] <= 12'(magnitude[11]) + 12'(magnitude[12]) + 12'(magnitude[13]);
    partial_first <= magnitude_first;
    partial_last <= magnitude_last;
  end

  // Block accumulator
  logic [17:0] total;

  always_ff @(posedge gclk) begin
    if (partial_valid) begin
      total <= (partial_first ? 18'd0 : total) + 18'(partial[0]) + 18'(partial[1]) + 18'(partial[2]) + 18'(partial[3]);
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      magnitude_valid <= 1'b0;
      partial_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      sum_valid <= row_valid;
      magnitude_valid <= sum_valid;
      partial_valid <= magnitude_valid;
      done <= partial_valid && partial_last;
    end
  end

  assign noise = total[17:2];

endmodule
