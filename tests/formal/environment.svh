// Cycle count and reset history
logic [1:0] age = 2'd0;
logic       rst_n_q1 = 1'b1;
logic       rst_n_q2 = 1'b1;

always_ff @(posedge clk) begin
  if (age != 2'd3) begin
    age <= age + 2'd1;
  end
  rst_n_q1 <= rst_n;
  rst_n_q2 <= rst_n_q1;
end

// Reset of two edges or more
// Cycle 0 is the first edge of the power-up reset. The synchronizer holds rst_sync_n
// low for at least two edges while test_mode is low.
always_comb begin
  if (age < 2'd2) begin
    assume (!rst_n);
  end
  if (age >= 2'd2 && rst_n && !rst_n_q1) begin
    assume (!rst_n_q2);
  end
end

// Start low after a reset edge
`ifdef START_INPUT
always_comb begin
  if (age != 2'd0 && !rst_n_q1) begin
    assume (!start);
  end
end
`endif
