// Pixel output stream. Output slots are read in order, two 64-bit words a beat,
// into a two-beat queue whose head drives m_axis; a beat is only requested when
// the queue has room for it. The slot's pixel part is released with TLAST.
module mctf_axis_out (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   pixel_full,
  input  logic [1:0]   slot_row_start,
  output logic         pixel_done,

  output logic         read_req,
  output logic [7:0]   read_addr,
  input  logic         read_gnt,
  input  logic [63:0]  read_data,

  output logic [127:0] m_axis_tdata,
  output logic [0:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  // Read issue
  logic       read_slot;
  logic [5:0] read_word;
  logic [1:0] credits;
  logic       read_issued;

  assign read_req = pixel_full[read_slot] && (read_word[0] || (credits != 2'd2));
  assign read_addr = {1'b0, read_slot, read_word};
  assign read_issued = read_req && read_gnt;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
      read_word <= 6'd0;
    end else if (read_issued) begin
      if (read_word == 6'd47) begin
        read_word <= 6'd0;
        read_slot <= !read_slot;
      end else begin
        read_word <= read_word + 6'd1;
      end
    end
  end

  // Read data
  logic         data_valid;
  logic         data_odd;
  logic         data_last;
  logic         data_first;
  logic [63:0]  low_word;
  logic         low_first;
  logic         push;
  logic [127:0] push_data;
  logic         push_user;
  logic         push_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    data_odd <= read_word[0];
    data_last <= (read_word == 6'd47);
    data_first <= (read_word == 6'd0) && slot_row_start[read_slot];
    if (data_valid && !data_odd) begin
      low_word <= read_data;
      low_first <= data_first;
    end
  end

  assign push = data_valid && data_odd;
  assign push_data = {read_data, low_word};
  assign push_user = low_first;
  assign push_last = data_last;

  // Two-beat queue
  logic         head_valid;
  logic         spare_valid;
  logic [127:0] spare_data;
  logic         spare_user;
  logic         spare_last;
  logic         pop;
  logic         head_load;

  assign m_axis_tvalid = rst_n && head_valid;
  assign pop = m_axis_tvalid && m_axis_tready;
  assign head_load = !head_valid || pop;
  assign pixel_done = pop && m_axis_tlast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      credits <= 2'd0;
    end else begin
      credits <= credits + 2'(read_issued && !read_word[0]) - 2'(pop);
      if (head_load) begin
        head_valid <= spare_valid || push;
        spare_valid <= spare_valid && push;
      end else begin
        spare_valid <= spare_valid || push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load && spare_valid) begin
      m_axis_tdata <= spare_data;
      m_axis_tuser <= spare_user;
      m_axis_tlast <= spare_last;
    end else if (head_load) begin
      m_axis_tdata <= push_data;
      m_axis_tuser <= push_user;
      m_axis_tlast <= push_last;
    end
    if (push && !(head_load && !spare_valid)) begin
      spare_data <= push_data;
      spare_user <= push_user;
      spare_last <= push_last;
    end
  end

endmodule
