// Reset synchronizer, asynchronous assert and synchronous release
module mctf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_qn;
  logic second_qn;

  // First flop is preset (QN high) in reset and loads 0 after release, so the
  // second flop, cleared in reset, sees D low and its QN rises one cycle later.
  DFFASRHQNx1_ASAP7_75t_L u_first_flop (
    .CLK   (clk),
    .D     (1'b1),
    .SETN  (1'b1),
    .RESETN(rst_n),
    .QN    (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second_flop (
    .CLK   (clk),
    .D     (first_qn),
    .SETN  (rst_n),
    .RESETN(1'b1),
    .QN    (second_qn)
  );

  // Scan controls the reset directly
  assign rst_sync_n = test_mode ? rst_n : second_qn;

endmodule
