// Four-state reset check of the mctf outputs on the gate netlist
module reset_xsim_tb;

  localparam int ClockHalf = 5;
  localparam int ApbHalf = 25;
  localparam int ResetApbCycles = 10;
  localparam int CheckCycles = 64;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  // Idle inputs: no beats offered, both outputs ready, no APB access, functional mode
  logic [127:0] s_axis_tdata = '0;
  logic [3:0]   s_axis_tdest = '0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [127:0] m_axis_tdata;
  wire          m_axis_tuser;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  wire  [63:0]  mv_data;
  wire          mv_valid;
  logic         mv_ready = 1'b1;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;

  // Outputs are nets, so that a second driver inside the netlist shows as X
  mctf dut (.*);

  always #ClockHalf clk = !clk;

  initial begin
    #3;
    forever #ApbHalf pclk = !pclk;
  end

  // Unknown bits by output, counted from the last cycles of reset on
  localparam int Outputs = 10;
  localparam int DataOutputs = 4;
  int unknown [Outputs];
  int samples [Outputs];
  longint first [Outputs];
  logic checking = 1'b0;
  longint first_sample;

  function automatic string output_name(int index);
    case (index)
      0: return "m_axis_tdata";
      1: return "mv_data";
      2: return "apb_prdata";
      3: return "m_axis_tuser";
      4: return "m_axis_tvalid";
      5: return "m_axis_tlast";
      6: return "s_axis_tready";
      7: return "mv_valid";
      8: return "apb_pready";
      default: return "apb_pslverr";
    endcase
  endfunction

  task automatic sample(int index, logic [127:0] value, int width);
    logic [127:0] mask;
    mask = (128'd1 << width) - 128'd1;
    samples[index]++;
    if (^(value & mask) === 1'bx) begin
      if (unknown[index] == 0) begin
        first[index] = $time;
      end
      unknown[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      sample(0, m_axis_tdata, 128);
      sample(1, mv_data, 64);
      sample(3, m_axis_tuser, 1);
      sample(4, m_axis_tvalid, 1);
      sample(5, m_axis_tlast, 1);
      sample(6, s_axis_tready, 1);
      sample(7, mv_valid, 1);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      sample(2, apb_prdata, 32);
      sample(8, apb_pready, 1);
      sample(9, apb_pslverr, 1);
    end
  end

  // Both resets held for ResetApbCycles pclk cycles, which are many more clk cycles
  initial begin
    int failed;

    for (int index = 0; index < Outputs; index++) begin
      unknown[index] = 0;
      samples[index] = 0;
    end
    repeat (ResetApbCycles - 2) @(posedge pclk);
    checking = 1'b1;
    first_sample = $time;
    repeat (2) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("rst_n released at time %0t, outputs sampled from time %0t", $time, first_sample);
    repeat (CheckCycles) @(posedge pclk);
    checking = 1'b0;

    failed = 0;
    for (int index = 0; index < Outputs; index++) begin
      if (unknown[index] == 0) begin
        $display("PASS %-7s %-13s known in %0d samples", index < DataOutputs ? "payload" : "control",
                 output_name(index), samples[index]);
      end else begin
        $display("FAIL %-7s %-13s X or Z in %0d of %0d samples, first at time %0t", index < DataOutputs ? "payload" : "control",
                 output_name(index), unknown[index], samples[index], first[index]);
        failed++;
      end
    end
    $display("%0d outputs checked, %0d with X or Z", Outputs, failed);
    $finish;
  end

endmodule
