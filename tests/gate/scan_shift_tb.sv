// Shift through the nine scan chains of the mctf gate netlist
module scan_shift_tb;

  localparam int Chains = 9;
  localparam int MaxCycles = 1 << 16;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;

  logic [127:0] s_axis_tdata = '0;
  logic [3:0]   s_axis_tdest = '0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [63:0]  mv_data;
  logic         mv_valid;
  logic         mv_ready = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  mctf dut (.*);

  logic [Chains-1:0] pattern [MaxCycles];

  // Both clocks at 10 ns, inputs driven and outputs sampled while they are low
  initial begin
    string pattern_file;
    string response_file;
    int cycles;
    int response;

    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MaxCycles) begin
      $fatal(1, "usage: +pattern=FILE +response=FILE +cycles=N, N at most %0d", MaxCycles);
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "cannot write %s", response_file);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2;
      $fwrite(response, "%03x\n", scan_out);
      scan_in = pattern[cycle];
      #3;
      clk = 1'b1;
      pclk = 1'b1;
      #5;
      clk = 1'b0;
      pclk = 1'b0;
    end
    $fclose(response);
    $finish;
  end

endmodule
