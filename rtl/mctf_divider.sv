// Restoring divider, one quotient bit a cycle.
// The partial remainder starts with the upper numerator bits. The lower bits shift out of the top of the
// quotient register into the remainder while the quotient bits shift in at the bottom, so after `steps`
// cycles the low `steps` bits of quotient hold the result.
module mctf_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [4:0]  steps,
  input  logic [16:0] numerator_high,
  input  logic [15:0] numerator_low,
  input  logic [16:0] divisor,
  output logic        busy,
  output logic [15:0] quotient
);

  logic [4:0]  count;
  logic [16:0] remainder;
  logic [17:0] partial;
  logic [16:0] difference;
  logic        borrow;
  logic        fits;

  assign busy = count != 5'd0;

  // Trial subtraction, a set partial[17] always fits because divisor is below 2^17
  assign partial = {remainder, quotient[15]};
  assign {borrow, difference} = {1'b0, partial[16:0]} - {1'b0, divisor};
  assign fits = partial[17] | !borrow;

  // Step counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 5'd0;
    end else if (start) begin
      count <= steps;
    end else if (busy) begin
      count <= count - 5'd1;
    end
  end

  // Remainder and quotient
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= numerator_high;
      quotient <= numerator_low;
    end else if (busy) begin
      remainder <= fits ? difference : partial[16:0];
      quotient <= {quotient[14:0], fits};
    end
  end

endmodule
