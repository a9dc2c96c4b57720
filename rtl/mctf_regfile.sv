// Center luma register file, 16 rows of 128 flip-flops with five read ports
module mctf_regfile (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  wr_en,
  input  logic [3:0]            wr_row,
  input  logic [127:0]          wr_data,
  input  logic [4:0][3:0]       rd_row,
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
  for (genvar p = 0; p < 5; p++) begin : g_port
    assign rd_data[p] = rows[rd_row[p]];
  end

endmodule
