// APB register block and commit handshake. Software writes the shadow registers and
// table in the pclk domain and requests a commit; the core copies every shadow value
// into its active registers in one clk cycle when the sequencer allows it, and
// acknowledges. Each access is decoded at the setup edge, so PRDATA and PSLVERR
// come from registers in the access phase.
module mctf_apb (
  input  logic            pclk,
  input  logic            apb_rst_n,
  // Byte lanes and upper data bits are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]     paddr,
  input  logic            psel,
  input  logic            penable,
  input  logic            pwrite,
  input  logic [31:0]     pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]     prdata,
  output logic            pready,
  output logic            pslverr,

  input  logic            clk,
  input  logic            rst_n,
  input  logic            commit_allow,
  input  logic            input_error,
  output logic [5:0]      center_weight,
  output logic [7:0]      index_scale,
  output logic [15:0]     noise_floor,
  output logic [63:0][5:0] weight_table
);

  // Core status into pclk
  logic ack;
  logic ack_seen;
  logic core_running;
  logic error_seen;

  mctf_sync #(
    .WIDTH(3)
  ) u_sync_status (
    .clk(pclk),
    .d  ({ack, rst_n, input_error}),
    .q  ({ack_seen, core_running, error_seen})
  );

  // Shadow registers
  logic [5:0]       shadow_center_weight;
  logic [7:0]       shadow_index_scale;
  logic [15:0]      shadow_noise_floor;
  logic [63:0][5:0] shadow_table;
  logic             request;
  logic             pending;

  assign pending = request || ack_seen;

  // Address decode
  logic [9:0]  word;
  logic        select_center_weight;
  logic        select_index_scale;
  logic        select_noise_floor;
  logic        select_commit;
  logic        select_status;
  logic        select_table;
  logic        select_shadow;
  logic        access_error;
  logic [31:0] read_value;

  assign word = paddr[11:2];
  assign select_center_weight = (word == 10'h000);
  assign select_index_scale = (word == 10'h001);
  assign select_noise_floor = (word == 10'h002);
  assign select_commit = (word == 10'h003);
  assign select_status = (word == 10'h004);
  assign select_table = (word[9:6] == 4'h1);
  assign select_shadow = select_center_weight || select_index_scale || select_noise_floor || select_table;

  always_comb begin
    access_error = 1'b0;
    if (!(select_shadow || select_commit || select_status)) begin
      access_error = 1'b1;
    end else if (pwrite) begin
      access_error = select_status
                  || (select_shadow && pending)
                  || (select_commit && pwdata[0] && (pending || !core_running));
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (select_center_weight) begin
      read_value[5:0] = shadow_center_weight;
    end
    if (select_index_scale) begin
      read_value[7:0] = shadow_index_scale;
    end
    if (select_noise_floor) begin
      read_value[15:0] = shadow_noise_floor;
    end
    if (select_commit) begin
      read_value[0] = pending;
    end
    if (select_status) begin
      read_value[2:0] = {!core_running, error_seen, pending};
    end
    if (select_table) begin
      read_value[5:0] = shadow_table[word[5:0]];
    end
  end

  // Access phase
  logic waking;
  logic decode;
  logic write;

  // PREADY stays low for one cycle after the APB reset, so a transfer that
  // started during the reset is decoded before it completes.
  assign pready = apb_rst_n && !waking;
  assign decode = psel && (!penable || waking);
  assign write = psel && penable && pwrite && pready && !pslverr;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      waking <= 1'b1;
      pslverr <= 1'b0;
    end else begin
      waking <= 1'b0;
      pslverr <= decode && access_error;
    end
  end

  always_ff @(posedge pclk) begin
    if (decode) begin
      prdata <= read_value;
    end
  end

  always_ff @(posedge pclk) begin
    if (write && select_center_weight) begin
      shadow_center_weight <= pwdata[5:0];
    end
    if (write && select_index_scale) begin
      shadow_index_scale <= pwdata[7:0];
    end
    if (write && select_noise_floor) begin
      shadow_noise_floor <= pwdata[15:0];
    end
    if (write && select_table) begin
      shadow_table[word[5:0]] <= pwdata[5:0];
    end
  end

  // Commit request
  // A core reset keeps the request, so the core copies the shadow values once it leaves reset.
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
    end else if (ack_seen) begin
      request <= 1'b0;
    end else if (write && select_commit && pwdata[0]) begin
      request <= 1'b1;
    end
  end

  // Core side
  logic request_seen;
  logic core_ready;
  logic take;

  mctf_sync u_sync_request (
    .clk(clk),
    .d  (request),
    .q  (request_seen)
  );

  // The copy waits for a registered rst_n. The reset asserts between edges, and gated directly it could
  // reach the enables of some active registers before an edge and miss others, leaving a partial copy.
  always_ff @(posedge clk) begin
    core_ready <= rst_n;
  end

  assign take = core_ready && request_seen && !ack && commit_allow;

  // Ack has no core reset. It rises only with a copy and falls only after the core has seen the request
  // low, and the shadow registers unlock only after ack has fallen, so no copy can follow the unlock.
  // Clearing ack in reset could unlock them while request_seen is still high.
  always_ff @(posedge clk) begin
    if (!request_seen) begin
      ack <= 1'b0;
    end else if (take) begin
      ack <= 1'b1;
    end
  end

  // The shadow values are static while a request is pending, so they are
  // sampled directly in the clk domain.
  always_ff @(posedge clk) begin
    if (take) begin
      center_weight <= shadow_center_weight;
      index_scale <= shadow_index_scale;
      noise_floor <= shadow_noise_floor;
      weight_table <= shadow_table;
    end
  end

endmodule
