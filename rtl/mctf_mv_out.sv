// Motion output stream, four beats a block from the motion record of each output slot
module mctf_mv_out (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            motion_load,
  input  logic            load_slot,
  input  logic [3:0][5:0] load_vx,
  input  logic [3:0][4:0] load_vy,
  input  logic [3:0][15:0] load_sad,
  input  logic [3:0][5:0] load_weight,
  input  logic            load_row_start,

  input  logic [1:0]      motion_full,
  output logic            motion_done,

  output logic [63:0]     mv_data,
  output logic            mv_valid,
  input  logic            mv_ready
);

  // Motion records
  logic [1:0][3:0][5:0]  record_vx;
  logic [1:0][3:0][4:0]  record_vy;
  logic [1:0][3:0][15:0] record_sad;
  logic [1:0][3:0][5:0]  record_weight;
  logic [1:0]            record_row_start;

  always_ff @(posedge clk) begin
    if (motion_load) begin
      record_vx[load_slot] <= load_vx;
      record_vy[load_slot] <= load_vy;
      record_sad[load_slot] <= load_sad;
      record_weight[load_slot] <= load_weight;
      record_row_start[load_slot] <= load_row_start;
    end
  end

  // Beat selection
  logic        slot;
  logic [1:0]  neighbor;
  logic        beat_valid;
  logic        pop;
  logic        advance;
  logic [5:0]  beat_vx;
  logic [4:0]  beat_vy;
  logic [41:0] beat_data;

  assign mv_valid = rst_n && beat_valid;
  assign pop = mv_valid && mv_ready;
  assign advance = motion_full[slot] && (!beat_valid || pop);
  assign motion_done = pop && beat_data[40];
  assign mv_data = {22'd0, beat_data};
  assign beat_vx = record_vx[slot][neighbor];
  assign beat_vy = record_vy[slot][neighbor];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 1'b0;
      neighbor <= 2'd0;
      beat_valid <= 1'b0;
    end else if (advance) begin
      beat_valid <= 1'b1;
      neighbor <= neighbor + 2'd1;
      if (neighbor == 2'd3) begin
        slot <= !slot;
      end
    end else if (pop) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      beat_data <= {record_row_start[slot],
                    (neighbor == 2'd3),
                    neighbor,
                    record_weight[slot][neighbor],
                    record_sad[slot][neighbor],
                    {{3{beat_vy[4]}}, beat_vy},
                    {{2{beat_vx[5]}}, beat_vx}};
    end
  end

endmodule
