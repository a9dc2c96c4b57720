// Input stream port. Each accepted beat waits in a one-beat holding register,
// behind a one-beat skid register that lets TREADY come straight from a flop,
// where it is checked against the expected unit and beat and then written to the
// staging slot (two 64-bit words) or to its window slot (one 128-bit word). A bad
// beat sets input_error, discards the block being filled and closes the row; the
// port then drops beats until a row-start center beat, as it does after reset.
module mctf_axis_in (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [127:0]       s_axis_tdata,
  input  logic [3:0]         s_axis_tdest,
  input  logic [0:0]         s_axis_tuser,
  input  logic               s_axis_tlast,
  input  logic               s_axis_tvalid,
  output logic               s_axis_tready,

  output logic               input_error,

  input  logic [1:0]         stage_head,
  input  logic               stage_free,
  input  logic [2:0]         strip_head,
  input  logic [2:0]         strip_held,

  output logic               block_complete,
  output logic               block_row_start,
  output logic               row_close,

  output logic               stage_req,
  output logic [7:0]         stage_addr,
  output logic [63:0]        stage_wdata,
  input  logic               stage_gnt,

  output logic [3:0]         luma_req,
  output logic               cb_req,
  output logic               cr_req,
  output logic [7:0]         window_addr,
  output logic [127:0]       window_wdata,
  input  logic [3:0]         luma_gnt,
  input  logic               cb_gnt,
  input  logic               cr_gnt
);

  // Holding register
  logic         hold_valid;
  logic [127:0] hold_data;
  logic [3:0]   hold_dest;
  logic         hold_user;
  logic         hold_last;

  // Fill state
  logic         dropping;
  logic [3:0]   expect_dest;
  logic [2:0]   strip;
  logic         row_start_block;
  logic [5:0]   beat;
  logic         half;

  // Beat classification
  logic       row_start_beat;
  logic       skip;
  logic [5:0] last_beat;
  logic       is_last;
  logic       beat_error;
  logic       is_center;
  logic       writable;
  logic       window_room;
  logic       is_cb;
  logic       is_cr;
  logic       write_done;
  logic       beat_done;
  logic       hold_done;
  logic       unit_end;
  logic       last_strip;

  assign row_start_beat = (hold_dest == 4'd0) && hold_user;
  assign skip = dropping && !row_start_beat;

  always_comb begin
    if (expect_dest == 4'd0) begin
      last_beat = 6'd23;
    end else if (expect_dest <= 4'd4) begin
      last_beat = 6'd33;
    end else begin
      last_beat = 6'd8;
    end
  end

  assign is_last = (beat == last_beat);
  assign beat_error = hold_valid && !skip && ((hold_dest != expect_dest) || (hold_last != is_last));
  assign writable = hold_valid && !skip && !beat_error;

  assign is_center = (expect_dest == 4'd0);
  assign is_cb = (expect_dest >= 4'd5) && (expect_dest <= 4'd8);
  assign is_cr = (expect_dest >= 4'd9);
  assign window_room = ({1'b0, strip} + {1'b0, strip_held}) < 4'd7;

  // Memory requests
  assign stage_req = writable && is_center && stage_free;
  assign stage_addr = {stage_head, beat[4:0], half};
  assign stage_wdata = half ? hold_data[127:64] : hold_data[63:0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      luma_req[k] = writable && window_room && (expect_dest == 4'(k + 1));
    end
  end

  assign cb_req = writable && window_room && is_cb;
  assign cr_req = writable && window_room && is_cr;
  assign window_wdata = hold_data;

  assign write_done = (stage_req && stage_gnt)
                    || (|(luma_req & luma_gnt))
                    || (cb_req && cb_gnt)
                    || (cr_req && cr_gnt);
  assign beat_done = write_done && (!is_center || half);
  assign hold_done = hold_valid && (skip || beat_error || beat_done);

  // Skid register
  // TREADY depends on the memory grants through the hold logic, which is too deep for the port budget.
  // A beat that arrives while the holding register is busy waits in the skid register, and TREADY is
  // registered as "skid register empty next cycle", so the port still takes a beat every cycle. After a
  // center beat TREADY drops for one cycle, since each center beat needs two staging writes.
  logic         ready_q;
  logic         accept;
  logic         hold_load;
  logic         skid_valid;
  logic         skid_valid_next;
  logic [127:0] skid_data;
  logic [3:0]   skid_dest;
  logic         skid_user;
  logic         skid_last;

  assign s_axis_tready = rst_n && ready_q;
  assign accept = s_axis_tvalid && s_axis_tready;
  assign hold_load = !hold_valid || hold_done;

  always_comb begin
    if (skid_valid) begin
      skid_valid_next = !hold_load;
    end else begin
      skid_valid_next = accept && !hold_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      if (hold_load) begin
        hold_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
      ready_q <= !skid_valid_next && !(accept && s_axis_tdest == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load && skid_valid) begin
      hold_data <= skid_data;
      hold_dest <= skid_dest;
      hold_user <= skid_user;
      hold_last <= skid_last;
    end else if (hold_load) begin
      hold_data <= s_axis_tdata;
      hold_dest <= s_axis_tdest;
      hold_user <= s_axis_tuser[0];
      hold_last <= s_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !hold_load) begin
      skid_data <= s_axis_tdata;
      skid_dest <= s_axis_tdest;
      skid_user <= s_axis_tuser[0];
      skid_last <= s_axis_tlast;
    end
  end

  // Unit sequence
  assign last_strip = !row_start_block || (strip == 3'd4);
  assign unit_end = beat_done && is_last;

  assign block_complete = unit_end && (expect_dest == 4'd12) && last_strip;
  assign block_row_start = row_start_block;
  assign row_close = beat_error || (write_done && is_center && !half && (beat == 6'd0) && hold_user);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= 1'b1;
      expect_dest <= 4'd0;
      strip <= 3'd0;
      row_start_block <= 1'b0;
      beat <= 6'd0;
      half <= 1'b0;
    end else if (beat_error) begin
      dropping <= 1'b1;
      expect_dest <= 4'd0;
      strip <= 3'd0;
      beat <= 6'd0;
      half <= 1'b0;
    end else if (write_done) begin
      half <= is_center && !half;
      if (is_center && !half && (beat == 6'd0)) begin
        dropping <= 1'b0;
        row_start_block <= hold_user;
      end
      if (beat_done) begin
        if (!is_last) begin
          beat <= beat + 6'd1;
        end else begin
          beat <= 6'd0;
          if (!is_center && !last_strip) begin
            strip <= strip + 3'd1;
          end else begin
            strip <= 3'd0;
            expect_dest <= (expect_dest == 4'd12) ? 4'd0 : expect_dest + 4'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_error <= 1'b0;
    end else if (beat_error) begin
      input_error <= 1'b1;
    end
  end

  // Window address of the next unit
  logic [3:0] next_dest;
  logic [2:0] next_strip;
  logic [3:0] slot_sum;
  logic [2:0] next_slot;
  logic [1:0] neighbor;
  logic [7:0] next_base;

  always_comb begin
    if (is_center) begin
      next_dest = 4'd1;
      next_strip = 3'd0;
    end else if (!last_strip) begin
      next_dest = expect_dest;
      next_strip = strip + 3'd1;
    end else begin
      next_dest = expect_dest + 4'd1;
      next_strip = 3'd0;
    end
  end

  assign slot_sum = {1'b0, strip_head} + {1'b0, next_strip};
  assign next_slot = (slot_sum >= 4'd7) ? 3'(slot_sum - 4'd7) : slot_sum[2:0];
  assign neighbor = 2'(next_dest - 4'd1);

  always_comb begin
    if (next_dest <= 4'd4) begin
      next_base = 8'd34 * {5'd0, next_slot};
    end else begin
      next_base = 8'd63 * {6'd0, neighbor} + 8'd9 * {5'd0, next_slot};
    end
  end

  // The address register is always loaded at the end of the center unit,
  // before the first window beat of a block, so it needs no reset.
  always_ff @(posedge clk) begin
    if (beat_done) begin
      if (is_last) begin
        window_addr <= next_base;
      end else begin
        window_addr <= window_addr + 8'd1;
      end
    end
  end

endmodule
