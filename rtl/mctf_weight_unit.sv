// Filter weights of one block. Each neighbor's SAD times index_scale is divided by noise plus the noise floor,
// the saturated quotient picks the neighbor weight from the table, and the reciprocal of the weight sum is
// divided out last. A single restoring divider does all five divisions (7 steps per index, 16 for the
// reciprocal), so a run takes 53 cycles from start to done.
module mctf_weight_unit (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 start,
  input  logic [3:0][15:0]     sad,
  input  logic [15:0]          noise,
  input  logic [5:0]           center_weight,
  input  logic [7:0]           index_scale,
  input  logic [15:0]          noise_floor,
  input  logic [63:0][5:0]     weight_table,
  output logic                 done,
  output logic [4:0][5:0]      weight,
  output logic [15:0]          recip,
  output logic [3:0]           shift_k
);

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    INDEX,
    SUM,
    SHIFT,
    RECIP
  } state_t;

  state_t      state;
  logic [2:0]  neighbor;
  logic [15:0] sad_selected;
  logic [23:0] product;
  logic [16:0] divisor;
  logic [15:0] floor_value;
  logic [5:0]  index;
  logic [8:0]  weight_sum;
  logic [8:0]  sum_minus_one;
  logic [3:0]  shift_next;
  logic [24:0] numerator;
  logic        divider_start;
  logic [4:0]  divider_steps;
  logic [16:0] numerator_high;
  logic [15:0] numerator_low;
  logic        divider_busy;
  logic [15:0] quotient;
  logic        gate_enable;
  logic        gclk;

  // Unit clock gate
  assign gate_enable = start | (state != IDLE) | ~rst_n;

  mctf_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Scaled SAD of the next division, two cycles after the neighbor advances
  always_ff @(posedge gclk) begin
    sad_selected <= sad[neighbor[1:0]];
    product <= sad_selected * index_scale;
  end

  // Index saturation and weight sum
  assign floor_value = (noise_floor == 16'd0) ? 16'd1 : noise_floor;
  assign index = quotient[6] ? 6'd63 : quotient[5:0];
  assign weight_sum = 9'(weight[0]) + 9'(weight[1]) + 9'(weight[2]) + 9'(weight[3]) + 9'(weight[4]);

  // Bit length of sum - 1
  assign sum_minus_one = divisor[8:0] - 9'd1;

  always_comb begin
    shift_next = 4'd0;
    for (int i = 0; i < 9; i++) begin
      if (sum_minus_one[i]) begin
        shift_next = 4'(i + 1);
      end
    end
  end

  assign numerator = 25'd1 << (5'd15 + 5'(shift_next));

  // Divider operands
  assign divider_start = ((state == INDEX) && !divider_busy && (neighbor != 3'd4)) || (state == SHIFT);
  assign divider_steps = (state == SHIFT) ? 5'd16 : 5'd7;
  assign numerator_high = (state == SHIFT) ? {8'd0, numerator[24:16]} : product[23:7];
  assign numerator_low = (state == SHIFT) ? numerator[15:0] : {product[6:0], 9'd0};

  mctf_divider u_divider (
    .clk            (gclk),
    .rst_n          (rst_n),
    .start          (divider_start),
    .steps          (divider_steps),
    .numerator_high (numerator_high),
    .numerator_low  (numerator_low),
    .divisor        (divisor),
    .busy           (divider_busy),
    .quotient       (quotient)
  );

  // Sequence
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state <= IDLE;
      neighbor <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          state <= INDEX;
        end
        INDEX: begin
          if (!divider_busy) begin
            if (neighbor == 3'd4) begin
              state <= SUM;
            end else begin
              neighbor <= neighbor + 3'd1;
            end
          end
        end
        SUM: begin
          state <= SHIFT;
        end
        SHIFT: begin
          state <= RECIP;
        end
        default: begin
          if (!divider_busy) begin
            state <= IDLE;
            neighbor <= 3'd0;
          end
        end
      endcase
    end
  end

  // Divisor, weights and shift
  always_ff @(posedge gclk) begin
    if ((state == IDLE) && start) begin
      divisor <= 17'(noise) + 17'(floor_value);
      weight[0] <= (center_weight == 6'd0) ? 6'd1 : center_weight;
    end

    if ((state == INDEX) && !divider_busy && (neighbor != 3'd0)) begin
      weight[neighbor] <= weight_table[index];
    end

    if (state == SUM) begin
      divisor <= 17'(weight_sum);
    end

    if (state == SHIFT) begin
      shift_k <= shift_next;
    end
  end

  assign done = (state == RECIP) && !divider_busy;
  assign recip = quotient;

endmodule
