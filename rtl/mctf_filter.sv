// Motion-compensated filter of one block into an output slot, in 48 units of 8 pixels (32 luma half rows,
// then 8 Cb and 8 Cr rows). A unit's reads go out on the staging and window macros in parallel; every word is
// captured raw, byte-selected into the gather buffer a cycle later, and the complete unit moves into the feed
// register that the lanes drain FILTER_LANES pixels a cycle. The next unit's reads start as soon as the gather
// buffer is certain to be empty when their data lands. FILTER_LANES must be 1, 2 or 4.
module mctf_filter #(
  parameter int FILTER_LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic [4:0][5:0]       weight,
  input  logic [15:0]           recip,
  input  logic [3:0]            shift_k,
  input  logic [3:0][5:0]       vx,
  input  logic [3:0][4:0]       vy,
  input  logic [1:0]            stage_slot,
  input  logic [2:0]            strip_base,
  input  logic                  out_slot,
  output logic                  stage_req,
  output logic [7:0]            stage_addr,
  input  logic                  stage_gnt,
  input  logic [63:0]           stage_rdata,
  output logic [3:0]            luma_req,
  output logic [3:0][7:0]       luma_addr,
  input  logic [3:0]            luma_gnt,
  input  logic [3:0][127:0]     luma_rdata,
  output logic                  cb_req,
  output logic [7:0]            cb_addr,
  input  logic                  cb_gnt,
  input  logic [127:0]          cb_rdata,
  output logic                  cr_req,
  output logic [7:0]            cr_addr,
  input  logic                  cr_gnt,
  input  logic [127:0]          cr_rdata,
  output logic                  out_we,
  output logic [7:0]            out_addr,
  output logic [63:0]           out_wdata,
  output logic                  done
);

  localparam int FeedCycles = 8 / FILTER_LANES;
  localparam int FeedBits = 8 * FILTER_LANES;

  logic                         active;
  logic                         gate_enable;
  logic                         gclk;

  logic [3:0][3:0]              offset;
  logic [3:0][7:0]              base_first;
  logic [3:0][7:0]              base_second;
  logic [3:0]                   half_first;
  logic [3:0][7:0]              luma_base_first;
  logic [3:0][7:0]              luma_base_second;
  logic [3:0][7:0]              chroma_base_first;
  logic [3:0][7:0]              chroma_base_second;
  logic [3:0]                   chroma_half_first;

  logic [5:0]                   next_unit;
  logic                         units_left;
  logic                         luma_unit;
  logic                         unit_half;
  logic [3:0]                   unit_row;
  logic                         launch;
  logic                         issuing;
  logic                         reads_finishing;
  logic                         unit_issued;

  logic                         stage_grant;
  logic [3:0]                   luma_grant;
  logic [3:0]                   luma_finish;
  logic [3:0]                   luma_second;
  logic [3:0][7:0]              luma_second_addr;
  logic [3:0]                   luma_word;
  logic [3:0]                   luma_half;
  logic [3:0]                   luma_second_strip;
  logic [3:0]                   luma_two_reads;

  logic                         chroma_req;
  logic [7:0]                   chroma_addr;
  logic                         chroma_plane;
  logic [2:0]                   chroma_row;
  logic [1:0]                   chroma_neighbor;
  logic                         chroma_word;
  logic                         chroma_gnt;
  logic                         chroma_grant;
  logic [3:0]                   chroma_two_reads;
  logic                         chroma_more_words;
  logic                         chroma_last;
  logic                         chroma_finish;
  logic [1:0]                   chroma_next_neighbor;
  logic [3:0]                   chroma_next_row;
  logic [3:0]                   chroma_launch_row;
  logic [7:0]                   chroma_next_addr;
  logic [7:0]                   chroma_launch_addr;

  logic                         capture_center;
  logic                         extract_center;
  logic [63:0]                  raw_center;
  logic [3:0]                   capture_valid;
  logic [3:0]                   capture_word;
  logic [3:0]                   capture_luma;
  logic [3:0]                   capture_half;
  logic [3:0]                   capture_plane;
  logic [3:0]                   extract_valid;
  logic [3:0]                   extract_word;
  logic [3:0]                   extract_luma;
  logic [3:0]                   extract_half;
  logic [3:0][127:0]            raw;
  logic [4:0][63:0]             gather;

  logic [1:0]                   pending;
  logic [1:0]                   pending_after;
  logic                         issued_delay1;
  logic                         issued_delay2;
  logic                         gather_full;
  logic                         gather_full_next;
  logic                         gather_ready;
  logic                         transfer;
  logic [3:0]                   feed_left;
  logic [3:0]                   feed_next;
  logic [4:0][63:0]             feed;

  logic [FILTER_LANES-1:0]      lane_valid;
  logic [FILTER_LANES-1:0][7:0] lane_pixel;
  logic                         lanes_valid;
  logic [63:0]                  collect;
  logic [2:0]                   collect_count;
  logic [5:0]                   out_unit;

  // Unit clock gate
  assign gate_enable = start | active | ~rst_n;

  mctf_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Window bases per neighbor
  // Luma column 32 + vx and chroma column 16 + (vx >>> 1) fall in the same strip index, 2 + (vx >>> 4).
  for (genvar k = 0; k < 4; k++) begin : g_base
    logic [1:0] strip;
    logic [3:0] sum_first;
    logic [3:0] sum_second;
    logic [2:0] slot_first;
    logic [2:0] slot_second;
    logic [7:0] luma_row;
    logic [3:0] chroma_row_first;

    assign strip = {~vx[k][5], vx[k][4]};
    assign sum_first = {1'b0, strip_base} + {2'b00, strip};
    assign sum_second = sum_first + 4'd1;
    assign slot_first = (sum_first >= 4'd7) ? 3'(sum_first - 4'd7) : sum_first[2:0];
    assign slot_second = (sum_second >= 4'd7) ? 3'(sum_second - 4'd7) : sum_second[2:0];
    assign luma_row = 8'd9 + {{3{vy[k][4]}}, vy[k]};
    assign chroma_row_first = 4'(5'd5 + {vy[k][4], vy[k][4:1]});

    assign luma_base_first[k] = {slot_first, 5'd0} + {4'd0, slot_first, 1'b0} + luma_row;
    assign luma_base_second[k] = {slot_second, 5'd0} + {4'd0, slot_second, 1'b0} + luma_row;
    assign chroma_base_first[k] = 8'(63 * k) + {2'd0, slot_first, 3'd0} + {5'd0, slot_first} + {5'd0, chroma_row_first[3:1]};
    assign chroma_base_second[k] = 8'(63 * k) + {2'd0, slot_second, 3'd0} + {5'd0, slot_second} + {5'd0, chroma_row_first[3:1]};
    assign chroma_half_first[k] = chroma_row_first[0];
  end

  // Luma bases at start, chroma bases once the last luma unit is launched
  always_ff @(posedge gclk) begin
    if (start) begin
      offset <= {vx[3][3:0], vx[2][3:0], vx[1][3:0], vx[0][3:0]};
      base_first <= luma_base_first;
      base_second <= luma_base_second;
    end else if (launch && (next_unit == 6'd31)) begin
      base_first <= chroma_base_first;
      base_second <= chroma_base_second;
      half_first <= chroma_half_first;
    end
  end

  // Unit to launch
  assign units_left = next_unit != 6'd48;
  assign luma_unit = !next_unit[5];
  assign unit_half = next_unit[0];
  assign unit_row = next_unit[4:1];

  // Read completion per port
  assign stage_grant = stage_req & stage_gnt;

  for (genvar k = 0; k < 4; k++) begin : g_luma_port
    assign luma_grant[k] = luma_req[k] & luma_gnt[k];
    assign luma_finish[k] = !luma_req[k] | (luma_gnt[k] & !luma_second[k]);
    assign luma_second_strip[k] = offset[k][3] & unit_half;
    assign luma_two_reads[k] = (offset[k][3] ^ unit_half) & (offset[k][2:0] != 3'd0);
    assign chroma_two_reads[k] = offset[k][3:1] != 3'd0;
  end

  assign chroma_gnt = chroma_plane ? cr_gnt : cb_gnt;
  assign chroma_grant = chroma_req & chroma_gnt;
  assign chroma_more_words = !chroma_word & chroma_two_reads[chroma_neighbor];
  assign chroma_last = (chroma_neighbor == 2'd3) & !chroma_more_words;
  assign chroma_finish = !chroma_req | (chroma_gnt & chroma_last);

  assign issuing = stage_req | (luma_req != 4'd0) | chroma_req;
  assign reads_finishing = (!stage_req | stage_gnt) & (luma_finish == 4'hf) & chroma_finish;
  assign unit_issued = issuing & reads_finishing;

  // Gather buffer hazard
  // A unit launched now writes the gather buffer three cycles from now at the earliest, so the two older units
  // must both have left it by then. With two units waiting this is only possible when the lanes take 2 cycles.
  assign transfer = gather_full & (feed_left <= 4'd1);
  assign pending_after = pending - 2'(transfer);
  assign gather_full_next = (gather_full & !transfer) | issued_delay2;

  always_comb begin
    if (transfer) begin
      feed_next = 4'(FeedCycles);
    end else if (feed_left != 4'd0) begin
      feed_next = feed_left - 4'd1;
    end else begin
      feed_next = 4'd0;
    end
  end

  always_comb begin
    case (pending_after)
      2'd0: gather_ready = 1'b1;
      2'd1: gather_ready = feed_next <= 4'd3;
      2'd2: gather_ready = (FeedCycles == 2) && gather_full_next && (feed_next <= 4'd1);
      default: gather_ready = 1'b0;
    endcase
  end

  assign launch = active & units_left & reads_finishing & gather_ready;

  // Run control
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      active <= 1'b0;
      next_unit <= 6'd0;
      pending <= 2'd0;
      issued_delay1 <= 1'b0;
      issued_delay2 <= 1'b0;
      gather_full <= 1'b0;
      feed_left <= 4'd0;
      done <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
        next_unit <= 6'd0;
      end else if (done) begin
        active <= 1'b0;
      end else if (launch) begin
        next_unit <= next_unit + 6'd1;
      end
      pending <= pending_after + 2'(launch);
      issued_delay1 <= unit_issued;
      issued_delay2 <= issued_delay1;
      gather_full <= gather_full_next;
      feed_left <= feed_next;
      done <= out_we && (out_unit == 6'd47);
    end
  end

  // Staging port
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      stage_req <= 1'b0;
    end else if (launch) begin
      stage_req <= 1'b1;
    end else if (stage_gnt) begin
      stage_req <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (launch) begin
      stage_addr <= {stage_slot, next_unit};
    end
  end

  // Luma window ports, a second read when the 8 pixels cross a strip boundary
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      luma_req <= 4'd0;
      luma_second <= 4'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (launch) begin
          luma_req[k] <= luma_unit;
          luma_second[k] <= luma_two_reads[k];
        end else if (luma_grant[k]) begin
          luma_req[k] <= luma_second[k];
          luma_second[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 4; k++) begin
      if (launch) begin
        luma_addr[k] <= (luma_second_strip[k] ? base_second[k] : base_first[k]) + 8'(unit_row);
        luma_second_addr[k] <= base_second[k] + 8'(unit_row);
        luma_word[k] <= 1'b0;
        luma_half[k] <= unit_half;
      end else if (luma_grant[k]) begin
        luma_addr[k] <= luma_second_addr[k];
        luma_word[k] <= 1'b1;
      end
    end
  end

  // Chroma window port, neighbors 0..3 one after the other with one or two reads each
  assign chroma_next_neighbor = chroma_more_words ? chroma_neighbor : chroma_neighbor + 2'd1;
  assign chroma_next_row = {3'd0, half_first[chroma_next_neighbor]} + {1'b0, chroma_row};
  assign chroma_launch_row = {3'd0, half_first[0]} + {1'b0, next_unit[2:0]};
  assign chroma_next_addr = (chroma_more_words ? base_second[chroma_next_neighbor] : base_first[chroma_next_neighbor])
                          + 8'(chroma_next_row >> 1);
  assign chroma_launch_addr = base_first[0] + 8'(chroma_launch_row >> 1);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      chroma_req <= 1'b0;
      chroma_neighbor <= 2'd0;
      chroma_word <= 1'b0;
    end else if (launch) begin
      chroma_req <= !luma_unit;
      chroma_neighbor <= 2'd0;
      chroma_word <= 1'b0;
    end else if (chroma_grant) begin
      chroma_req <= !chroma_last;
      chroma_neighbor <= chroma_next_neighbor;
      chroma_word <= chroma_more_words;
    end
  end

  always_ff @(posedge gclk) begin
    if (launch) begin
      chroma_addr <= chroma_launch_addr;
      chroma_plane <= next_unit[3];
      chroma_row <= next_unit[2:0];
    end else if (chroma_grant) begin
      chroma_addr <= chroma_next_addr;
    end
  end

  assign cb_req = chroma_req & !chroma_plane;
  assign cr_req = chroma_req & chroma_plane;
  assign cb_addr = chroma_addr;
  assign cr_addr = chroma_addr;

  // Read tags
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      capture_center <= 1'b0;
      extract_center <= 1'b0;
      capture_valid <= 4'd0;
      extract_valid <= 4'd0;
    end else begin
      capture_center <= stage_grant;
      extract_center <= capture_center;
      for (int k = 0; k < 4; k++) begin
        capture_valid[k] <= luma_grant[k] | (chroma_grant && (chroma_neighbor == 2'(k)));
      end
      extract_valid <= capture_valid;
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 4; k++) begin
      if (luma_grant[k]) begin
        capture_word[k] <= luma_word[k];
        capture_luma[k] <= 1'b1;
        capture_half[k] <= luma_half[k];
      end else if (chroma_grant && (chroma_neighbor == 2'(k))) begin
        capture_word[k] <= chroma_word;
        capture_luma[k] <= 1'b0;
        capture_half[k] <= half_first[k] ^ chroma_row[0];
        capture_plane[k] <= chroma_plane;
      end
    end
    extract_word <= capture_word;
    extract_luma <= capture_luma;
    extract_half <= capture_half;
  end

  // Raw capture of read data
  always_ff @(posedge gclk) begin
    if (capture_center) begin
      raw_center <= stage_rdata;
    end
    for (int k = 0; k < 4; k++) begin
      if (capture_valid[k]) begin
        if (capture_luma[k]) begin
          raw[k] <= luma_rdata[k];
        end else if (capture_plane[k]) begin
          raw[k] <= cr_rdata;
        end else begin
          raw[k] <= cb_rdata;
        end
      end
    end
  end

  // Byte select into the gather buffer
  // Luma pixel i sits at byte offset + i of the first word, wrapping into the second word past byte 15.
  // Chroma rows are 8 bytes, so the wrap is at byte 7 and the row half selects the upper or lower 8 bytes.
  always_ff @(posedge gclk) begin
    if (extract_center) begin
      gather[0] <= raw_center;
    end
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 8; i++) begin
        logic [3:0] first_byte;
        logic [4:0] position;
        logic [3:0] source;
        logic       second_word;

        first_byte = extract_luma[k] ? {offset[k][3] ^ extract_half[k], offset[k][2:0]} : {1'b0, offset[k][3:1]};
        position = 5'(first_byte) + 5'(i);
        source = {extract_luma[k] ? position[3] : extract_half[k], position[2:0]};
        second_word = extract_luma[k] ? position[4] : position[3];
        if (extract_valid[k] && (second_word == extract_word[k])) begin
          gather[k + 1][8 * i +: 8] <= raw[k][8 * source +: 8];
        end
      end
    end
  end

  // Lane feed
  always_ff @(posedge gclk) begin
    if (transfer) begin
      feed <= gather;
    end else if (feed_left != 4'd0) begin
      for (int x = 0; x < 5; x++) begin
        feed[x] <= feed[x] >> FeedBits;
      end
    end
  end

  // Filter lanes
  for (genvar l = 0; l < FILTER_LANES; l++) begin : g_lane
    logic [4:0][7:0] pixel;

    for (genvar x = 0; x < 5; x++) begin : g_pixel
      assign pixel[x] = feed[x][8 * l +: 8];
    end

    mctf_filter_lane u_lane (
      .clk       (gclk),
      .rst_n     (rst_n),
      .in_valid  (feed_left != 4'd0),
      .pixel     (pixel),
      .weight    (weight),
      .recip     (recip),
      .shift_k   (shift_k),
      .out_valid (lane_valid[l]),
      .out_pixel (lane_pixel[l])
    );
  end

  // Output words
  assign lanes_valid = &lane_valid;

  always_ff @(posedge gclk) begin
    if (lanes_valid) begin
      collect <= {lane_pixel, collect[63:FeedBits]};
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      collect_count <= 3'd0;
      out_we <= 1'b0;
      out_unit <= 6'd0;
    end else begin
      if (lanes_valid) begin
        collect_count <= (collect_count == 3'(FeedCycles - 1)) ? 3'd0 : collect_count + 3'd1;
      end
      out_we <= lanes_valid && (collect_count == 3'(FeedCycles - 1));
      if (start) begin
        out_unit <= 6'd0;
      end else if (out_we) begin
        out_unit <= out_unit + 6'd1;
      end
    end
  end

  assign out_addr = {1'b0, out_slot, out_unit};
  assign out_wdata = collect;

endmodule
