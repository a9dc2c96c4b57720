// Block pipeline control. Complete blocks wait in the staging ring with one record
// each; the search stage takes them in order (register-file load, then the four
// engines and the noise estimator), and the filter stage takes searched blocks in
// order (commit point, weight step, filter) into the output slot ring. The strip
// ring and the arbitration of the single-port memories are kept here as well.
module mctf_sequencer (
  input  logic                  clk,
  input  logic                  rst_n,

  // Fill events and ring state
  input  logic                  block_complete,
  input  logic                  block_row_start,
  input  logic                  row_close,
  output logic [1:0]            stage_head,
  output logic                  stage_free,
  output logic [2:0]            strip_head,
  output logic [2:0]            strip_held,

  // Register-file load
  input  logic [63:0]           stage_rdata,
  output logic                  rf_wr_en,
  output logic [3:0]            rf_wr_row,
  output logic [127:0]          rf_wr_data,

  // Search units
  output logic                  search_start,
  output logic [2:0]            search_base,
  input  logic [3:0]            engine_done,
  input  logic [3:0][5:0]       engine_vx,
  input  logic [3:0][4:0]       engine_vy,
  input  logic [3:0][15:0]      engine_sad,
  input  logic                  noise_done,
  input  logic [15:0]           noise,

  // Filter stage
  output logic                  commit_allow,
  output logic                  weight_start,
  input  logic                  weight_done,
  output logic                  filter_start,
  input  logic                  filter_done,
  output logic [3:0][5:0]       block_vx,
  output logic [3:0][4:0]       block_vy,
  output logic [3:0][15:0]      block_sad,
  output logic [15:0]           block_noise,
  output logic [2:0]            block_strip_base,
  output logic                  block_row_start_flag,
  output logic [1:0]            filter_stage_slot,
  output logic                  filter_out_slot,

  // Output slots
  output logic [1:0]            pixel_full,
  output logic [1:0]            motion_full,
  output logic [1:0]            slot_row_start,
  output logic                  motion_load,
  input  logic                  pixel_done,
  input  logic                  motion_done,

  // Memory requests
  input  logic [3:0]            engine_win_rd,
  input  logic [3:0][7:0]       engine_win_addr,
  input  logic [3:0]            filter_luma_req,
  input  logic [3:0][7:0]       filter_luma_addr,
  output logic [3:0]            filter_luma_gnt,
  input  logic                  filter_cb_req,
  input  logic [7:0]            filter_cb_addr,
  output logic                  filter_cb_gnt,
  input  logic                  filter_cr_req,
  input  logic [7:0]            filter_cr_addr,
  output logic                  filter_cr_gnt,
  input  logic                  filter_stage_req,
  input  logic [7:0]            filter_stage_addr,
  output logic                  filter_stage_gnt,
  input  logic                  filter_out_we,
  input  logic [7:0]            filter_out_addr,
  input  logic                  fill_stage_req,
  input  logic [7:0]            fill_stage_addr,
  output logic                  fill_stage_gnt,
  input  logic [3:0]            fill_luma_req,
  input  logic                  fill_cb_req,
  input  logic                  fill_cr_req,
  input  logic [7:0]            fill_window_addr,
  output logic [3:0]            fill_luma_gnt,
  output logic                  fill_cb_gnt,
  output logic                  fill_cr_gnt,
  input  logic                  read_req,
  input  logic [7:0]            read_addr,
  output logic                  read_gnt,

  // Macro pins
  output logic [3:0]            luma_ram_ce,
  output logic [3:0]            luma_ram_we,
  output logic [3:0][7:0]       luma_ram_addr,
  output logic                  cb_ram_ce,
  output logic                  cb_ram_we,
  output logic [7:0]            cb_ram_addr,
  output logic                  cr_ram_ce,
  output logic                  cr_ram_we,
  output logic [7:0]            cr_ram_addr,
  output logic                  stage_ram_ce,
  output logic                  stage_ram_we,
  output logic [7:0]            stage_ram_addr,
  output logic                  outbuf_ram_ce,
  output logic                  outbuf_ram_we,
  output logic [7:0]            outbuf_ram_addr
);

  // Block records, one per staging slot
  logic [2:0]            record_row_start;
  logic [2:0]            record_last_of_row;
  logic [2:0][2:0]       record_strip_base;
  logic [2:0][3:0][5:0]  record_vx;
  logic [2:0][3:0][4:0]  record_vy;
  logic [2:0][3:0][15:0] record_sad;
  logic [2:0][15:0]      record_noise;

  // Ring pointers and counts
  logic [1:0] stage_tail;
  logic [1:0] stage_held;
  logic [1:0] search_slot;
  logic [1:0] unsearched;
  logic [1:0] searched;
  logic       out_head;
  logic       pixel_tail;
  logic       motion_tail;

  // Stage events
  logic search_begin;
  logic search_end;
  logic filter_begin;
  logic filter_end;

  function automatic logic [1:0] next_stage_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  assign stage_free = (stage_held != 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_head <= 2'd0;
      stage_tail <= 2'd0;
      stage_held <= 2'd0;
      search_slot <= 2'd0;
      unsearched <= 2'd0;
      searched <= 2'd0;
    end else begin
      if (block_complete) begin
        stage_head <= next_stage_slot(stage_head);
      end
      if (filter_end) begin
        stage_tail <= next_stage_slot(stage_tail);
      end
      if (search_end) begin
        search_slot <= next_stage_slot(search_slot);
      end
      stage_held <= stage_held + 2'(block_complete) - 2'(filter_end);
      unsearched <= unsearched + 2'(block_complete) - 2'(search_begin);
      searched <= searched + 2'(search_end) - 2'(filter_begin);
    end
  end

  // Strip ring
  logic       close_now;
  logic       release_all;
  logic [2:0] strip_added;
  logic [2:0] strip_kept;
  logic [3:0] head_sum;
  logic [2:0] complete_base;
  logic [1:0] newest_slot;

  // The last block of a closed row releases every strip, at once if it has
  // already left the filter stage, else when its filter ends.
  assign close_now = row_close && ((stage_held == 2'd0) || ((stage_held == 2'd1) && filter_end));
  assign release_all = close_now || (filter_end && record_last_of_row[stage_tail]);
  assign strip_added = block_complete ? (block_row_start ? 3'd5 : 3'd1) : 3'd0;
  assign strip_kept = release_all ? 3'd0 : strip_held - 3'(filter_end);
  assign head_sum = {1'b0, strip_head} + {1'b0, strip_added};
  assign complete_base = block_row_start ? strip_head : ((strip_head >= 3'd4) ? strip_head - 3'd4 : strip_head + 3'd3);
  assign newest_slot = (stage_head == 2'd0) ? 2'd2 : stage_head - 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_head <= 3'd0;
      strip_held <= 3'd0;
    end else begin
      strip_head <= (head_sum >= 4'd7) ? 3'(head_sum - 4'd7) : head_sum[2:0];
      strip_held <= strip_kept + strip_added;
    end
  end

  always_ff @(posedge clk) begin
    if (block_complete) begin
      record_row_start[stage_head] <= block_row_start;
      record_strip_base[stage_head] <= complete_base;
      record_last_of_row[stage_head] <= 1'b0;
    end else if (row_close && !close_now) begin
      record_last_of_row[newest_slot] <= 1'b1;
    end
  end

  // Search stage
  typedef enum logic [1:0] {
    SEARCH_IDLE,
    SEARCH_LOAD,
    SEARCH_RUN
  } search_state_t;

  search_state_t search_state;
  logic          load_read;
  logic [4:0]    load_word;
  logic          load_valid;
  logic          load_odd;
  logic [3:0]    load_row;
  logic [4:0]    done_seen;
  logic [4:0]    done_now;

  assign search_begin = (search_state == SEARCH_IDLE) && (unsearched != 2'd0);
  assign done_now = done_seen | {noise_done, engine_done};
  assign search_end = (search_state == SEARCH_RUN) && (&done_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_state <= SEARCH_IDLE;
      load_read <= 1'b0;
      load_word <= 5'd0;
      load_valid <= 1'b0;
      rf_wr_en <= 1'b0;
      search_start <= 1'b0;
      done_seen <= 5'd0;
    end else begin
      search_start <= 1'b0;
      load_valid <= load_read;
      rf_wr_en <= load_valid && load_odd;
      if (load_read) begin
        load_word <= load_word + 5'd1;
        load_read <= (load_word != 5'd31);
      end
      case (search_state)
        SEARCH_IDLE: begin
          if (search_begin) begin
            search_state <= SEARCH_LOAD;
            load_read <= 1'b1;
            load_word <= 5'd0;
          end
        end
        SEARCH_LOAD: begin
          if (rf_wr_en && (rf_wr_row == 4'd15)) begin
            search_state <= SEARCH_RUN;
            search_start <= 1'b1;
            done_seen <= 5'd0;
          end
        end
        default: begin
          done_seen <= done_now;
          if (search_end) begin
            search_state <= SEARCH_IDLE;
          end
        end
      endcase
    end
  end

  // Staging words 2r and 2r+1 form register-file row r
  always_ff @(posedge clk) begin
    load_odd <= load_word[0];
    load_row <= load_word[4:1];
    rf_wr_row <= load_row;
    if (load_valid) begin
      rf_wr_data <= {stage_rdata, rf_wr_data[127:64]};
    end
    if (search_begin) begin
      search_base <= record_strip_base[search_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (search_end) begin
      record_vx[search_slot] <= engine_vx;
      record_vy[search_slot] <= engine_vy;
      record_sad[search_slot] <= engine_sad;
      record_noise[search_slot] <= noise;
    end
  end

  // Filter stage
  typedef enum logic [1:0] {
    FILTER_IDLE,
    FILTER_COMMIT,
    FILTER_WEIGHT,
    FILTER_RUN
  } filter_state_t;

  filter_state_t filter_state;

  assign filter_begin = (filter_state == FILTER_IDLE) && (searched != 2'd0)
                      && !pixel_full[out_head] && !motion_full[out_head];
  assign filter_end = (filter_state == FILTER_RUN) && filter_done;
  assign commit_allow = (filter_state == FILTER_IDLE) || (filter_state == FILTER_COMMIT);
  assign motion_load = filter_end;
  assign filter_stage_slot = stage_tail;
  assign filter_out_slot = out_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_state <= FILTER_IDLE;
      weight_start <= 1'b0;
      filter_start <= 1'b0;
    end else begin
      weight_start <= 1'b0;
      filter_start <= 1'b0;
      case (filter_state)
        FILTER_IDLE: begin
          if (filter_begin) begin
            filter_state <= FILTER_COMMIT;
          end
        end
        FILTER_COMMIT: begin
          filter_state <= FILTER_WEIGHT;
          weight_start <= 1'b1;
        end
        FILTER_WEIGHT: begin
          if (weight_done) begin
            filter_state <= FILTER_RUN;
            filter_start <= 1'b1;
          end
        end
        default: begin
          if (filter_done) begin
            filter_state <= FILTER_IDLE;
          end
        end
      endcase
    end
  end

  // Local copy of the block record keeps the record mux out of the unit paths
  always_ff @(posedge clk) begin
    if (filter_begin) begin
      block_vx <= record_vx[stage_tail];
      block_vy <= record_vy[stage_tail];
      block_sad <= record_sad[stage_tail];
      block_noise <= record_noise[stage_tail];
      block_strip_base <= record_strip_base[stage_tail];
      block_row_start_flag <= record_row_start[stage_tail];
    end
  end

  // Output slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_head <= 1'b0;
      pixel_tail <= 1'b0;
      motion_tail <= 1'b0;
      pixel_full <= 2'b00;
      motion_full <= 2'b00;
    end else begin
      if (filter_end) begin
        out_head <= !out_head;
        pixel_full[out_head] <= 1'b1;
        motion_full[out_head] <= 1'b1;
      end
      if (pixel_done) begin
        pixel_tail <= !pixel_tail;
        pixel_full[pixel_tail] <= 1'b0;
      end
      if (motion_done) begin
        motion_tail <= !motion_tail;
        motion_full[motion_tail] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (filter_end) begin
      slot_row_start[out_head] <= block_row_start_flag;
    end
  end

  // Window macros: engine, then filter, then fill
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      filter_luma_gnt[k] = filter_luma_req[k] && !engine_win_rd[k];
      fill_luma_gnt[k] = fill_luma_req[k] && !engine_win_rd[k] && !filter_luma_req[k];
      luma_ram_ce[k] = engine_win_rd[k] || filter_luma_req[k] || fill_luma_req[k];
      luma_ram_we[k] = fill_luma_gnt[k];
      luma_ram_addr[k] = engine_win_rd[k] ? engine_win_addr[k]
                       : (filter_luma_req[k] ? filter_luma_addr[k] : fill_window_addr);
    end
  end

  assign filter_cb_gnt = filter_cb_req;
  assign fill_cb_gnt = fill_cb_req && !filter_cb_req;
  assign cb_ram_ce = filter_cb_req || fill_cb_req;
  assign cb_ram_we = fill_cb_gnt;
  assign cb_ram_addr = filter_cb_req ? filter_cb_addr : fill_window_addr;

  assign filter_cr_gnt = filter_cr_req;
  assign fill_cr_gnt = fill_cr_req && !filter_cr_req;
  assign cr_ram_ce = filter_cr_req || fill_cr_req;
  assign cr_ram_we = fill_cr_gnt;
  assign cr_ram_addr = filter_cr_req ? filter_cr_addr : fill_window_addr;

  // Staging: register-file load, then filter, then fill
  assign filter_stage_gnt = filter_stage_req && !load_read;
  assign fill_stage_gnt = fill_stage_req && !load_read && !filter_stage_req;
  assign stage_ram_ce = load_read || filter_stage_req || fill_stage_req;
  assign stage_ram_we = fill_stage_gnt;
  assign stage_ram_addr = load_read ? {search_slot, 1'b0, load_word}
                        : (filter_stage_req ? filter_stage_addr : fill_stage_addr);

  // Output buffer: filter writes, then stream reads
  assign read_gnt = read_req && !filter_out_we;
  assign outbuf_ram_ce = filter_out_we || read_req;
  assign outbuf_ram_we = filter_out_we;
  assign outbuf_ram_addr = filter_out_we ? filter_out_addr : read_addr;

endmodule
