// Latch-and-AND model of the ICG cell, which formalff -declockgate turns into a clock enable
module mctf_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = en | scan_en;
    end
  end

  assign gclk = clk & enable_latched;

endmodule
