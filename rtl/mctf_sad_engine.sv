// Motion search of one block against one neighbor window.
// The coarse pass walks the 9 x 17 vectors of even dx and dy on 2:1 subsampled pixels. Each of its 72 steps
// pairs one window row with one center row and scores two candidates a cycle from a reference shift register.
// The refinement reads the 18 window rows around the coarse winner once each and scores the 3 x 3 full-resolution
// vectors from them. Both passes share the difference lanes, the accumulators and the running minimum.
module mctf_sad_engine (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  input  logic [2:0]        base_slot,
  output logic              done,
  output logic signed [5:0] best_vx,
  output logic signed [4:0] best_vy,
  output logic [15:0]       best_sad,
  output logic              rf_load,
  output logic [3:0]        rf_next_row,
  input  logic [127:0]      rf_data,
  output logic              win_rd,
  output logic [7:0]        win_addr,
  input  logic [127:0]      win_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    COARSE,
    WAIT_COARSE,
    FINE,
    DRAIN
  } state_t;

  state_t state;
  logic   clock_enable;
  logic   gclk;
  logic   coarse_done;

  // Unit clock gate
  assign clock_enable = start || state != IDLE || !rst_n;

  mctf_clock_gate u_gate (
    .clk     (clk),
    .en      (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Strip slot addresses
  function automatic logic [7:0] slot_address(input logic [2:0] base, input logic [2:0] strip);
    logic [3:0] slot;
    slot = 4'(base) + 4'(strip);
    if (slot >= 4'd7) begin
      slot = slot - 4'd7;
    end
    return 8'(slot) * 8'd34;
  endfunction

  logic [4:0][7:0] strip_address;

  always_ff @(posedge gclk) begin
    if (start && state == IDLE) begin
      for (int q = 0; q < 5; q++) begin
        strip_address[q] <= slot_address(base_slot, 3'(q));
      end
    end
  end

  // Refinement frame from the coarse winner
  logic signed [5:0] coarse_vx;
  logic signed [4:0] coarse_vy;
  logic [1:0]        fine_strip;
  logic [2:0]        fine_shift;
  logic [4:0]        fine_row_base;

  always_ff @(posedge gclk) begin
    if (state == WAIT_COARSE && coarse_done) begin
      logic [4:0] first_pair;
      first_pair = best_vx[5:1] + 5'd15;
      coarse_vx <= best_vx;
      coarse_vy <= best_vy;
      fine_strip <= first_pair[4:3];
      fine_shift <= first_pair[2:0];
      fine_row_base <= 5'(best_vy + 5'sd8);
    end
  end

  // Sequencer
  // In COARSE, slot counts the nine candidate pairs of a step, row_index is the center row pair i and
  // dy_index the vertical offset. In FINE, row_index is one plus the window row w of the refinement.
  // The counters always describe the evaluation of the next cycle. The first five slots of each pass
  // (prolog) only fetch.
  logic [3:0] slot;
  logic [4:0] row_index;
  logic [3:0] dy_index;
  logic       prolog;

  // Refinement rows 16 and 17 (row_index 17, 18) no longer pair with ey = -1 and ey = 0
  function automatic logic [1:0] fine_ey_low(input logic [4:0] index);
    case (index)
      5'd17: return 2'd1;
      5'd18: return 2'd2;
      default: return 2'd0;
    endcase
  endfunction

  logic       last_slot;
  logic       coarse_last_step;
  logic [1:0] fine_groups;

  always_comb begin
    coarse_last_step = dy_index == 4'd8 && row_index[2:0] == 3'd7;
    case (row_index)
      5'd0: fine_groups = 2'd0;
      5'd1: fine_groups = 2'd1;
      5'd2: fine_groups = 2'd2;
      5'd17: fine_groups = 2'd2;
      5'd18: fine_groups = 2'd1;
      default: fine_groups = 2'd3;
    endcase
    if (state == COARSE) begin
      last_slot = slot == (prolog ? 4'd4 : 4'd8);
    end else begin
      last_slot = slot == (fine_groups == 2'd3 ? 4'd5 : 4'd4);
    end
  end

  state_t     next_state;
  logic [3:0] next_slot;
  logic [4:0] next_row_index;
  logic [3:0] next_dy_index;
  logic       next_prolog;

  always_comb begin
    next_state = state;
    next_slot = slot + 4'd1;
    next_row_index = row_index;
    next_dy_index = dy_index;
    next_prolog = prolog;
    case (state)
      IDLE: begin
        if (start) begin
          next_state = COARSE;
          next_slot = 4'd0;
          next_row_index = 5'd0;
          next_dy_index = 4'd0;
          next_prolog = 1'b1;
        end
      end
      COARSE: begin
        if (last_slot) begin
          next_slot = 4'd0;
          next_prolog = 1'b0;
          if (!prolog) begin
            next_row_index = {2'd0, row_index[2:0] + 3'd1};
            if (row_index[2:0] == 3'd7) begin
              next_dy_index = dy_index + 4'd1;
            end
            if (coarse_last_step) begin
              next_state = WAIT_COARSE;
            end
          end
        end
      end
      WAIT_COARSE: begin
        if (coarse_done) begin
          next_state = FINE;
          next_slot = 4'd0;
          next_row_index = 5'd0;
        end
      end
      FINE: begin
        if (last_slot) begin
          next_slot = 4'd0;
          next_row_index = row_index + 5'd1;
          if (row_index == 5'd18) begin
            next_state = DRAIN;
          end
        end
      end
      DRAIN: begin
        if (done) begin
          next_state = IDLE;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= next_state;
    end
  end

  always_ff @(posedge gclk) begin
    slot <= next_slot;
    row_index <= next_row_index;
    dy_index <= next_dy_index;
    prolog <= next_prolog;
  end

  // Center row for the next cycle
  // A coarse step uses center row 2i. A refinement group pairs window row w with center row w - ey - 1.
  // The register file loads the row whenever our clock runs.
  logic [1:0] next_fine_ey;

  always_comb begin
    next_fine_ey = fine_ey_low(next_row_index) + next_slot[2:1];
    if (next_state == FINE) begin
      rf_next_row = 4'(next_row_index - 5'(next_fine_ey) - 5'd1);
    end else begin
      rf_next_row = {next_row_index[2:0], 1'b0};
    end
  end

  assign rf_load = clock_enable;

  // Window fetch
  // Slots 0..2 of every coarse step and refinement row read the three strips of the next row.
  logic       fetch;
  logic [2:0] fetch_strip;
  logic [5:0] fetch_row;
  logic [4:0] coarse_next_pair;

  always_comb begin
    coarse_next_pair = row_index[2:0] == 3'd7 ? 5'(dy_index) + 5'd1 : 5'(dy_index) + 5'(row_index[2:0]) + 5'd1;
    if (state == COARSE) begin
      fetch = slot < 4'd3 && (prolog || !coarse_last_step);
      fetch_strip = 3'd1 + 3'(slot);
      fetch_row = prolog ? 6'd1 : {coarse_next_pair, 1'b1};
    end else begin
      fetch = state == FINE && slot < 4'd3 && row_index < 5'd18;
      fetch_strip = 3'(fine_strip) + 3'(slot);
      fetch_row = 6'(fine_row_base) + 6'(row_index);
    end
  end

  logic       capture_valid;
  logic [1:0] fetch_word;
  logic [1:0] capture_word;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      win_rd <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      win_rd <= fetch;
      capture_valid <= win_rd;
    end
  end

  always_ff @(posedge gclk) begin
    win_addr <= strip_address[fetch_strip] + 8'(fetch_row);
    fetch_word <= slot[1:0];
    capture_word <= fetch_word;
  end

  // Read capture
  // The third word keeps only its even pixels, which is all the coarse pass needs, and the refinement
  // never reaches past its pixel 0.
  logic [15:0][7:0] word0;
  logic [15:0][7:0] word1;
  logic [7:0][7:0]  word2;

  always_ff @(posedge gclk) begin
    if (capture_valid && capture_word == 2'd0) begin
      word0 <= win_rdata;
    end
    if (capture_valid && capture_word == 2'd1) begin
      word1 <= win_rdata;
    end
    if (capture_valid && capture_word == 2'd2) begin
      for (int j = 0; j < 8; j++) begin
        word2[j] <= win_rdata[16 * j +: 8];
      end
    end
  end

  // Refinement alignment
  // The coarse dx is even, so the first refinement column 31 + bx is odd and the pixel offset is 2 * fine_shift + 1.
  logic [263:0]     fine_source;
  logic [17:0][7:0] fine_shifted;

  assign fine_source = {word2[0], word1, word0};
  assign fine_shifted = fine_source[{2'b00, fine_shift, 1'b1, 3'b000} +: 144];

  // Reference and center rows
  logic [23:0][7:0] reference;
  logic [15:0][7:0] center;
  logic             coarse_mode;
  logic             slot_zero;
  logic             center_load;

  // Row load enables
  // These fan out to several hundred flip-flops, so they are decoded a cycle early and registered.
  always_ff @(posedge gclk) begin
    coarse_mode <= next_state == COARSE;
    slot_zero <= next_slot == 4'd0;
    center_load <= next_state == COARSE ? next_slot == 4'd0 : !next_slot[0];
  end

  always_ff @(posedge gclk) begin
    if (coarse_mode && slot_zero) begin
      for (int j = 0; j < 8; j++) begin
        reference[j] <= word0[2 * j];
        reference[8 + j] <= word1[2 * j];
        reference[16 + j] <= word2[j];
      end
    end else if (coarse_mode) begin
      reference <= {16'd0, reference[23:2]};
    end else if (slot_zero) begin
      reference[17:0] <= fine_shifted;
    end
  end

  always_ff @(posedge gclk) begin
    if (center_load) begin
      for (int c = 0; c < 8; c++) begin
        center[c] <= coarse_mode ? rf_data[16 * c +: 8] : rf_data[8 * c +: 8];
      end
      center[15:8] <= rf_data[127:64];
    end
  end

  // Candidate tags
  // Lane a holds the earlier candidate of the pair, lane b the next one (dx + 2 in coarse, ex + 1 in refinement).
  logic              evaluate;
  logic [3:0]        pair_index;
  logic              pair_first;
  logic              pair_last;
  logic              pair_final;
  logic              pair_has_b;
  logic signed [5:0] pair_vx;
  logic signed [4:0] pair_vy;

  always_comb begin
    logic [1:0] ey;
    logic [4:0] fine_row;
    ey = fine_ey_low(row_index) + slot[2:1];
    fine_row = row_index - 5'(ey) - 5'd1;
    if (coarse_mode) begin
      evaluate = !prolog;
      pair_index = slot;
      pair_first = row_index[2:0] == 3'd0;
      pair_last = row_index[2:0] == 3'd7;
      pair_final = coarse_last_step && slot == 4'd8;
      pair_has_b = slot != 4'd8;
      pair_vx = 6'({slot, 2'b00}) - 6'sd16;
      pair_vy = 5'({dy_index, 1'b0}) - 5'sd8;
    end else begin
      evaluate = state == FINE && slot < {1'b0, fine_groups, 1'b0};
      pair_index = {1'b0, ey, slot[0]};
      pair_first = fine_row == 5'd0;
      pair_last = fine_row == 5'd15;
      pair_final = row_index == 5'd18 && slot[0];
      pair_has_b = !slot[0];
      pair_vx = coarse_vx - 6'sd1 + 6'({slot[0], 1'b0});
      pair_vy = coarse_vy + 5'(ey) - 5'sd1;
    end
  end

  typedef struct packed {
    logic [3:0]        index;
    logic              first;
    logic              last;
    logic              final_pair;
    logic              has_b;
    logic              coarse;
    logic signed [5:0] vx;
    logic signed [4:0] vy;
  } tag_t;

  tag_t tag0;
  tag_t tag1;
  tag_t tag2;
  tag_t tag3;
  logic valid0;
  logic valid1;
  logic valid2;
  logic valid3;
  logic phase0;

  always_ff @(posedge gclk) begin
    tag0 <= '{pair_index, pair_first, pair_last, pair_final, pair_has_b, coarse_mode, pair_vx, pair_vy};
    phase0 <= slot[0];
    tag1 <= tag0;
    tag2 <= tag1;
    tag3 <= tag2;
  end

  // Absolute differences
  // Coarse candidates use eight pixels, so lanes 8..15 are forced to zero there.
  logic [15:0][7:0] difference_a;
  logic [15:0][7:0] difference_b;

  function automatic logic [7:0] absolute_difference(input logic [7:0] x, input logic [7:0] y);
    logic [8:0] diff;
    diff = {1'b0, x} - {1'b0, y};
    return diff[8] ? 8'(-diff) : diff[7:0];
  endfunction

  always_ff @(posedge gclk) begin
    for (int c = 0; c < 16; c++) begin
      logic [7:0] reference_a;
      logic       lane_off;
      reference_a = (!tag0.coarse && phase0) ? reference[c + 2] : reference[c];
      lane_off = tag0.coarse && c >= 8;
      difference_a[c] <= lane_off ? 8'd0 : absolute_difference(center[c], reference_a);
      difference_b[c] <= lane_off ? 8'd0 : absolute_difference(center[c], reference[c + 1]);
    end
  end

  // Adder trees
  logic [3:0][9:0] quarter_a;
  logic [3:0][9:0] quarter_b;
  logic [11:0]     row_sum_a;
  logic [11:0]     row_sum_b;

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 4; k++) begin
      quarter_a[k] <= 10'(difference_a[4 * k]) + 10'(difference_a[4 * k + 1]) + 10'(difference_a[4 * k + 2]) + 10'(difference_a[4 * k + 3]);
      quarter_b[k] <= 10'(difference_b[4 * k]) + 10'(difference_b[4 * k + 1]) + 10'(difference_b[4 * k + 2]) + 10'(difference_b[4 * k + 3]);
    end
    row_sum_a <= 12'(quarter_a[0]) + 12'(quarter_a[1]) + 12'(quarter_a[2]) + 12'(quarter_a[3]);
    row_sum_b <= 12'(quarter_b[0]) + 12'(quarter_b[1]) + 12'(quarter_b[2]) + 12'(quarter_b[3]);
  end

  // Accumulators
  // The old value is read one stage ahead of its update to keep the select out of the adder path. This is
  // safe because a candidate pair comes back no sooner than five cycles later.
  logic [8:0][15:0] accumulator_a;
  logic [7:0][15:0] accumulator_b;
  logic [15:0]      previous_a;
  logic [15:0]      previous_b;
  logic [15:0]      sum_a;
  logic [15:0]      sum_b;
  logic [15:0]      sad_a;
  logic [15:0]      sad_b;
  logic              final4;
  logic              has_b4;
  logic              coarse4;
  logic signed [5:0] vx4;
  logic signed [4:0] vy4;
  logic              valid4;

  always_ff @(posedge gclk) begin
    previous_a <= accumulator_a[tag2.index];
    previous_b <= accumulator_b[tag2.index[2:0]];
  end

  assign sum_a = (tag3.first ? 16'd0 : previous_a) + 16'(row_sum_a);
  assign sum_b = (tag3.first ? 16'd0 : previous_b) + 16'(row_sum_b);

  always_ff @(posedge gclk) begin
    if (valid3) begin
      accumulator_a[tag3.index] <= sum_a;
    end
    if (valid3 && tag3.has_b) begin
      accumulator_b[tag3.index[2:0]] <= sum_b;
    end
    if (valid3 && tag3.last) begin
      sad_a <= sum_a;
      sad_b <= sum_b;
      final4 <= tag3.final_pair;
      has_b4 <= tag3.has_b;
      coarse4 <= tag3.coarse;
      vx4 <= tag3.vx;
      vy4 <= tag3.vy;
    end
  end

  // Pair compare
  logic              take_b;
  logic [15:0]       pair_sad;
  logic signed [5:0] pair_best_vx;
  logic signed [4:0] pair_best_vy;
  logic              pair_best_final;
  logic              pair_best_coarse;
  logic              valid5;

  assign take_b = has_b4 && sad_b < sad_a;

  always_ff @(posedge gclk) begin
    pair_sad <= take_b ? sad_b : sad_a;
    pair_best_vx <= take_b ? vx4 + (coarse4 ? 6'sd2 : 6'sd1) : vx4;
    pair_best_vy <= vy4;
    pair_best_final <= final4;
    pair_best_coarse <= coarse4;
  end

  // Running minimum
  // Reloading all ones before each pass lets the first candidate in, since no SAD reaches 65,535.
  always_ff @(posedge gclk) begin
    if ((start && state == IDLE) || (state == WAIT_COARSE && coarse_done)) begin
      best_sad <= 16'hffff;
    end else if (valid5 && pair_sad < best_sad) begin
      best_sad <= pair_sad;
      best_vx <= pair_best_vx;
      best_vy <= pair_best_vy;
    end
  end

  // Pipeline valids and completion
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      coarse_done <= 1'b0;
      done <= 1'b0;
    end else begin
      valid0 <= evaluate;
      valid1 <= valid0;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3 && tag3.last;
      valid5 <= valid4;
      coarse_done <= valid5 && pair_best_final && pair_best_coarse;
      done <= valid5 && pair_best_final && !pair_best_coarse;
    end
  end

endmodule
