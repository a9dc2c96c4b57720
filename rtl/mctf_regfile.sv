// Center luma register file, 16 rows of 128 flip-flops with five read ports
module mctf_regfile (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  wr_en,
  input  logic [3:0]            wr_row,
  input  logic [127:0]          wr_data,
  input  logic [4:0]            rd_load,
  input  logic [4:0][3:0]       rd_next_row,
  output logic [4:0][127:0]     rd_data
);

  logic [15:0][127:0] rows;

  // Rows, each behind its own clock gate
  for (genvar i = 0; i < 16; i++) begin : g_row
    logic         row_enable;
    logic         row_clk;
    logic [127:0] row_q;

    assign row_enable = (wr_en && wr_row == 4'(i)) || !rst_n;

    mctf_clock_gate u_gate (
      .clk     (clk),
      .en      (row_enable),
      .scan_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= wr_data;
    end

    assign rows[i] = row_q;
  end

  // Read ports
  // Each reader hands over its row a cycle ahead. We register the select one-hot and once per 32-bit
  // slice, so that no select flop drives more than one slice of the mux. Keep goes on the always_ff
  // because Yosys merges equal flops and respects keep only on the flop itself, not on its signal.
  for (genvar p = 0; p < 5; p++) begin : g_port
    logic [15:0] next_select;

    assign next_select = 16'd1 << rd_next_row[p];

    for (genvar s = 0; s < 4; s++) begin : g_slice
      logic [15:0] select;
      logic [31:0] data;

      (* keep *) always_ff @(posedge clk) begin
        if (rd_load[p]) begin
          select <= next_select;
        end
      end

      always_comb begin
        data = 32'd0;
        for (int i = 0; i < 16; i++) begin
          data |= rows[i][32 * s +: 32] & {32{select[i]}};
        end
      end

      assign rd_data[p][32 * s +: 32] = data;
    end
  end

endmodule
