// Behavioral stand-in for the kit cell DFFASRHQNx1_ASAP7_75t_L in simulation
module DFFASRHQNx1_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  // SETN low clears QN and wins over RESETN, as in the Liberty
  always_ff @(posedge CLK or negedge SETN or negedge RESETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= ~D;
    end
  end

endmodule
