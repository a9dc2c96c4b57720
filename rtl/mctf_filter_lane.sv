// One filter lane: weighted sum of five pixels, scaled by the reciprocal of the weight sum, six stages deep.
module mctf_filter_lane (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            in_valid,
  input  logic [4:0][7:0] pixel,
  input  logic [4:0][5:0] weight,
  input  logic [15:0]     recip,
  input  logic [3:0]      shift_k,
  output logic            out_valid,
  output logic [7:0]      out_pixel
);

  logic [4:0]       valid;
  logic [4:0][13:0] product;
  logic [16:0]      acc;
  logic [3:0][20:0] partial;
  logic [16:0]      pair_low;
  logic [24:0]      pair_high;
  logic [18:0]      scaled;
  logic [18:0]      shifted;
  logic [7:0]       rounded;

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 5'd0;
      out_valid <= 1'b0;
    end else begin
      valid <= {valid[3:0], in_valid};
      out_valid <= valid[4];
    end
  end

  // Weighted pixels
  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      product[i] <= weight[i] * pixel[i];
    end
  end

  // Weighted sum
  always_ff @(posedge clk) begin
    acc <= 17'(product[0]) + 17'(product[1]) + 17'(product[2]) + 17'(product[3]) + 17'(product[4]);
  end

  // Multiply by recip, one partial product per recip nibble
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      partial[j] <= 21'(acc) * 21'(recip[4 * j +: 4]);
    end
  end

  // Pairs of partial products; the low byte of the lower pair has no addend and cannot carry
  always_ff @(posedge clk) begin
    pair_low <= 17'((25'(partial[0]) + {partial[1], 4'd0}) >> 8);
    pair_high <= 25'(partial[2]) + {partial[3], 4'd0};
  end

  // Product bits 32:14
  always_ff @(posedge clk) begin
    scaled <= 19'((25'(pair_low) + pair_high) >> 6);
  end

  // Round at bit 14 + shift_k and clamp
  assign shifted = scaled >> shift_k;
  assign rounded = shifted[8:1] + 8'(shifted[0]);

  always_ff @(posedge clk) begin
    out_pixel <= (shifted >= 19'd511) ? 8'd255 : rounded;
  end

endmodule
