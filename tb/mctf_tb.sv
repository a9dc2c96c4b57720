// Top-level testbench of mctf, checked beat by beat against the reference model
module mctf_tb;
  import mctf_model_pkg::*;

  // Register map
  localparam int ADDR_CENTER_WEIGHT = 'h000;
  localparam int ADDR_INDEX_SCALE = 'h004;
  localparam int ADDR_NOISE_FLOOR = 'h008;
  localparam int ADDR_COMMIT = 'h00C;
  localparam int ADDR_STATUS = 'h010;
  localparam int ADDR_TABLE = 'h100;

  // Output sink behaviour
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // Don't-care value for expected flags
  localparam int ANY = -1;

  // Longest spacing of m_axis block starts within a row, with no gaps at s_axis and both outputs
  // always ready
  localparam int BLOCK_INTERVAL = 820;

  // Trials of the input error sweep around the end of a filter
  localparam int ERROR_SWEEP = 10;

  // Configurations a run may commit, one bit each in a version set
  localparam int MAX_VERSIONS = 128;
  typedef bit [MAX_VERSIONS-1:0] version_set_t;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  int filter_lanes = 1;
  int reset_cycles = 8;
  real period_ns = 0.941;
  int clk_high_ps = 471;
  int clk_low_ps = 470;
  int cycle_limit = 60000;

  // Clocks, with edge counters that move just before each rising edge, so every process woken by
  // the edge sees the same value
  logic clk = 1'b0;
  logic pclk = 1'b0;
  int cycle = 0;
  int core_edges_since_release = 0;
  int apb_edges_since_release = 0;

  // DUT ports
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic [3:0] s_axis_tdest = '0;
  logic [0:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [0:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [63:0] mv_data;
  logic mv_valid;
  logic mv_ready = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  mctf dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tdest(s_axis_tdest),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .mv_data(mv_data),
    .mv_valid(mv_valid),
    .mv_ready(mv_ready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Failures

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s (test %s, cycle %0d, %0t)", message, test_name, cycle, $realtime);
    if (errors >= 5) begin
      $display("BENCH FAIL");
      $fatal(1, "too many failures");
    end
  endfunction

  function automatic void abort(string message);
    $display("BENCH FAIL: %s (test %s, cycle %0d, %0t)", message, test_name, cycle, $realtime);
    $display("BENCH FAIL");
    $fatal(1, message);
  endfunction

  // Each process has its own xorshift state, so stimulus depends neither on the order in which
  // processes run nor on the simulator's own seeding

  int unsigned content_random = 32'h1234_5678;
  int unsigned dma_random = 32'h2345_6789;
  int unsigned sink_random = 32'h3456_789A;
  int unsigned motion_sink_random = 32'h4567_89AB;
  int unsigned noise_random = 32'h5678_9ABC;
  int unsigned apb_random = 32'h6789_ABCD;

  function automatic int unsigned next_random(ref int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_range(ref int unsigned state, input int low, input int high);
    return low + int'(next_random(state) % (high - low + 1));
  endfunction

  function automatic bit chance(ref int unsigned state, input int percent);
    return int'(next_random(state) % 100) < percent;
  endfunction

  // Clocks

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    period_ps = int'(period_ns * 1000.0);
    clk_high_ps = period_ps - period_ps / 2;
    clk_low_ps = period_ps / 2;
    forever begin
      #(clk_low_ps * 1ps);
      core_edges_since_release = rst_n ? core_edges_since_release + 1 : 0;
      cycle++;
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #2500ps;
      apb_edges_since_release = presetn ? apb_edges_since_release + 1 : 0;
      pclk = 1'b1;
      #2500ps;
      pclk = 1'b0;
    end
  end

  // Blocks in flight

  typedef struct {
    logic [127:0] data;
    logic [3:0] dest;
    logic user;
    logic last;
    int job;
  } beat_t;

  class block_job;
    int id;
    int bx;
    int by;
    bit row_start;
    block_t block;
    int version_low;
    int version_high;
    result_t results [int];
    version_set_t pixel_match;
    version_set_t motion_match;
    int pinned_version = -1;
    bit check_distinct = 1'b0;
    bit pixel_done;
    bit motion_done;
    int input_start_cycle = -1;
    int output_start_cycle = -1;

    function new(int id, picture_set pictures, int bx, int by, bit row_start);
      this.id = id;
      this.bx = bx;
      this.by = by;
      this.row_start = row_start;
      pictures.extract(bx, by, block);
    endfunction

    // Beats of the block, with TUSER drawn at random where the port ignores it.
    // A method rather than a module function, so Verilator keeps one copy of the loop.
    function void build(ref beat_t beats [$], ref int unsigned random_state, input int user_percent,
                        input bit user_center);
      int units = row_start ? 1 + 5 * LAST_DEST : 1 + LAST_DEST;
      for (int unit = 0; unit < units; unit++) begin
        int dest = (unit == 0) ? 0 : row_start ? 1 + (unit - 1) / 5 : unit;
        int strip = (unit == 0) ? 0 : row_start ? (unit - 1) % 5 - 2 : 2;
        int count = mctf_model::unit_beats(dest);
        for (int index = 0; index < count; index++) begin
          beat_t beat;
          beat.data = mctf_model::input_beat(block, dest, strip, index);
          beat.dest = 4'(dest);
          if (dest == 0 && index == 0) begin
            beat.user = row_start;
          end else if (dest == 0 && !user_center) begin
            beat.user = 1'b0;
          end else begin
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 17);
            random_state = random_state ^ (random_state << 5);
            beat.user = int'(random_state % 100) < user_percent;
          end
          beat.last = (index == count - 1);
          beat.job = id;
          beats.push_back(beat);
        end
      end
    endfunction
  endclass

  block_job all_jobs [$];
  block_job expected [$];
  config_t versions [$];
  config_t shadow;

  // Configuration versions a block may have used
  int version_floor = 0;
  int active_low = 0;
  int active_high = 0;

  function automatic void job_result(block_job job, int version, output result_t res);
    if (!job.results.exists(version)) begin
      config_t cfg = versions[version];
      job.results[version] = mctf_model::filter_block(job.block, cfg);
    end
    res = job.results[version];
  endfunction

  // A test that knows which configuration a block must use pins it
  function automatic version_set_t candidate_versions(block_job job);
    version_set_t mask = '0;
    int low = (job.pinned_version >= 0) ? job.pinned_version : job.version_low;
    int high = (job.pinned_version >= 0) ? job.pinned_version : job.version_high;
    for (int v = low; v <= high; v++)
      if (v >= version_floor)
        mask[v] = 1'b1;
    return mask;
  endfunction

  function automatic int lowest_version(version_set_t mask);
    for (int v = 0; v < versions.size(); v++)
      if (mask[v])
        return v;
    return 0;
  endfunction

  // Input port reference

  bit port_dropping = 1'b1;
  int port_dest = 0;
  int port_strip = 0;
  int port_beat = 0;
  bit port_row_start = 1'b0;
  int port_job = 0;
  bit expected_input_error = 1'b0;
  int input_error_cycle = 0;
  int blocks_accepted = 0;
  int blocks_discarded = 0;

  // Slot accounting
  // A block holds a staging slot from its last input beat until its filter ends, and window slots until then
  // or until its row is closed. The ports show the end of a filter only as a bound, so each release is taken
  // at the earliest cycle it could have happened: after a register-file load and search of 32 + 648 + 96
  // cycles that follows the previous search, after the previous filter, after the output slot of the block
  // two ahead has been sent, and after 384 / FILTER_LANES cycles of filtering. TREADY must be low whenever
  // the head unit has no free slot even then.
  localparam int STAGING_SLOTS = 3;
  localparam int WINDOW_SLOTS = 7;
  localparam int SEARCH_CYCLES_MIN = 776;
  localparam int NEVER = 32'h3FFF_0000;
  int filter_cycles_min = 384;

  typedef struct {
    int complete;
    int row;
    bit row_start;
    int freed;
  } held_block_t;

  held_block_t held_blocks [$];
  int row_closed [$];
  int blocks_freed = 0;

  function automatic int latest(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic void clear_slots();
    held_blocks.delete();
    row_closed.delete();
    blocks_freed = 0;
  endfunction

  function automatic void close_row();
    if (row_closed.size() > 0 && row_closed[row_closed.size() - 1] == NEVER)
      row_closed[row_closed.size() - 1] = cycle;
  endfunction

  // Earliest cycle at which the filter of held block `last` can have ended
  function automatic int filter_end_bound(int last);
    int search_end = -NEVER;
    int filter_end = -NEVER;
    for (int n = 0; n <= last && n < held_blocks.size(); n++) begin
      int slot_free = (n < 2) ? -NEVER : held_blocks[n - 2].freed;
      search_end = latest(held_blocks[n].complete, search_end) + SEARCH_CYCLES_MIN;
      filter_end = latest(latest(search_end, filter_end), slot_free) + filter_cycles_min;
    end
    return filter_end;
  endfunction

  // Fewest staging and window slots that can still be held in this cycle
  function automatic void slots_held(output int staging, output int window);
    int search_end = -NEVER;
    int filter_end = -NEVER;
    staging = 0;
    window = 0;
    for (int n = 0; n < held_blocks.size(); n++) begin
      int slot_free = (n < 2) ? -NEVER : held_blocks[n - 2].freed;
      int row = held_blocks[n].row;
      bit last_of_row = (n == held_blocks.size() - 1) || held_blocks[n + 1].row != row;
      bit released;
      search_end = latest(held_blocks[n].complete, search_end) + SEARCH_CYCLES_MIN;
      filter_end = latest(latest(search_end, filter_end), slot_free) + filter_cycles_min;
      released = cycle >= filter_end;
      window += held_blocks[n].row_start ? 5 : 1;
      if (released)
        window--;
      else
        staging++;
      if (released && last_of_row && row_closed[row] <= cycle)
        window -= 4;
    end
  endfunction

  function automatic void input_error(string reason);
    if (port_dest != 0 || port_beat != 0)
      blocks_discarded++;
    close_row();
    expected_input_error = 1'b1;
    input_error_cycle = cycle;
    port_dropping = 1'b1;
    port_dest = 0;
    port_beat = 0;
    $display("note: input error expected at cycle %0d: %s", cycle, reason);
  endfunction

  function automatic void push_block();
    block_job job = all_jobs[port_job];
    job.version_low = active_low;
    job.version_high = active_high;
    job.pixel_done = 1'b0;
    job.motion_done = 1'b0;
    expected.push_back(job);
    held_blocks.push_back('{cycle, row_closed.size() - 1, port_row_start, NEVER});
    blocks_accepted++;
  endfunction

  // Returns 1 when the beat is stored as part of a block
  function automatic bit track_input(beat_t beat);
    bit last_position;
    if (port_dropping) begin
      if (beat.dest != 0 || !beat.user)
        return 1'b0;
      port_dropping = 1'b0;
      port_dest = 0;
      port_beat = 0;
    end

    if (port_dest == 0 && port_beat == 0 && beat.dest == 0) begin
      port_row_start = beat.user;
      port_job = beat.job;
      port_strip = 0;
      if (beat.user) begin
        close_row();
        row_closed.push_back(NEVER);
      end
    end

    if (int'(beat.dest) != port_dest) begin
      input_error($sformatf("TDEST %0d where %0d was due", beat.dest, port_dest));
      return 1'b0;
    end
    last_position = (port_beat == mctf_model::unit_beats(port_dest) - 1);
    if (beat.last != last_position) begin
      input_error($sformatf("TLAST %0d on beat %0d of TDEST %0d", beat.last, port_beat, port_dest));
      return 1'b0;
    end
    if (!last_position) begin
      port_beat++;
      return 1'b1;
    end

    port_beat = 0;
    if (port_dest == 0) begin
      port_dest = 1;
      port_strip = 0;
      return 1'b1;
    end
    port_strip++;
    if (port_row_start && port_strip < 5)
      return 1'b1;
    port_strip = 0;
    if (port_dest < LAST_DEST) begin
      port_dest++;
      return 1'b1;
    end
    port_dest = 0;
    push_block();
    return 1'b1;
  endfunction

  // Stream building

  int random_user_percent = 0;
  bit random_user_center = 1'b0;

  function automatic block_job new_job(picture_set pictures, int bx, int by, bit row_start);
    block_job job = new(all_jobs.size(), pictures, bx, by, row_start);
    all_jobs.push_back(job);
    return job;
  endfunction

  // A row-start block sends every TDEST five times, for strips -2 to +2
  function automatic void build_block(block_job job, ref beat_t beats [$]);
    job.build(beats, content_random, random_user_percent, random_user_center);
  endfunction

  // Position of beat `index` in the `occurrence`-th unit with TDEST dest
  function automatic int find_beat(ref beat_t beats [$], input int dest, input int occurrence, input int index);
    int seen = -1;
    for (int position = 0; position < beats.size(); position++) begin
      if (int'(beats[position].dest) == dest && (position == 0 || beats[position - 1].last || int'(beats[position - 1].dest) != dest))
        seen++;
      if (seen == occurrence && int'(beats[position].dest) == dest)
        return position + index;
    end
    return -1;
  endfunction

  beat_t dma_queue [$];

  function automatic void queue_beats(ref beat_t beats [$]);
    foreach (beats[i])
      dma_queue.push_back(beats[i]);
  endfunction

  function automatic void queue_block(picture_set pictures, int bx, int by, bit row_start);
    beat_t beats [$];
    block_job job = new_job(pictures, bx, by, row_start);
    build_block(job, beats);
    queue_beats(beats);
  endfunction

  function automatic int queue_row(picture_set pictures, int by, int first_bx, int count);
    int first_job = all_jobs.size();
    for (int i = 0; i < count; i++)
      queue_block(pictures, first_bx + i, by, i == 0);
    return first_job;
  endfunction

  // DMA model

  bit dma_paused = 1'b0;
  int dma_start_cycle = 0;
  int dma_gap_percent = 0;
  int dma_gap_max = 1;
  int dma_gap = 0;
  int presented_job = -1;
  int last_center_cycle = -10;
  int first_input_cycle = -1;
  int last_output_cycle = 0;
  int last_progress_cycle = 0;

  // Stimulus is computed on the rising edge and applied on the falling edge, so no input of the
  // DUT changes on an edge it samples
  logic [127:0] next_tdata = '0;
  logic [3:0] next_tdest = '0;
  logic next_tuser = 1'b0;
  logic next_tlast = 1'b0;
  logic next_tvalid = 1'b0;
  logic next_pixel_ready = 1'b0;
  logic next_motion_ready = 1'b0;

  // TREADY against the slot accounting, in the state of the port before this edge
  // The port may take two beats ahead of a free slot into its skid and holding registers. A smaller
  // +input_registers describes a port without them and serves as a failing case.
  int input_registers = 2;
  int beats_ahead = 0;

  function automatic void check_tready();
    int staging;
    int window;
    bit needs_staging;
    int strip = -1;
    if (!checks_enabled || core_edges_since_release <= 2) begin
      beats_ahead = 0;
      return;
    end
    if (s_axis_tready && last_center_cycle == cycle - 1)
      fail("s_axis_tready high in the cycle after a stored center beat");

    // Unit at the head, which needs no slot while the port drops beats
    if (port_dropping) begin
      needs_staging = s_axis_tvalid && s_axis_tdest == 4'd0 && s_axis_tuser[0];
    end else begin
      needs_staging = (port_dest == 0);
      if (port_dest > 0)
        strip = port_strip;
    end
    if (!needs_staging && strip < 0) begin
      beats_ahead = 0;
      return;
    end
    if (!s_axis_tready && beats_ahead == 0)
      return;

    slots_held(staging, window);
    if (needs_staging ? staging < STAGING_SLOTS : strip < WINDOW_SLOTS - window) begin
      beats_ahead = 0;
      return;
    end
    if (s_axis_tready && beats_ahead >= input_registers) begin
      if (needs_staging)
        fail($sformatf("s_axis_tready high for a center unit with at least %0d staging slots held (beats taken ahead: %0d)",
                       staging, beats_ahead));
      else
        fail($sformatf("s_axis_tready high for strip %0d of TDEST %0d with at least %0d window slots held (beats taken ahead: %0d)",
                       strip, port_dest, window, beats_ahead));
    end
    if (s_axis_tready && s_axis_tvalid)
      beats_ahead++;
  endfunction

  always @(posedge clk) begin
    bit presenting;
    beat_t beat;
    check_tready();
    presenting = s_axis_tvalid;
    if (s_axis_tvalid && s_axis_tready) begin
      if (first_input_cycle < 0)
        first_input_cycle = cycle;
      last_progress_cycle = cycle;
      beat = dma_queue.pop_front();
      if (all_jobs[beat.job].input_start_cycle < 0)
        all_jobs[beat.job].input_start_cycle = cycle;

      // Center beats that are stored take two staging writes each
      if (track_input(beat) && s_axis_tdest == 4'd0) begin
        if (last_center_cycle == cycle - 1)
          fail("stored center beats accepted in consecutive cycles");
        last_center_cycle = cycle;
      end
      presenting = 1'b0;
      if (dma_gap_percent > 0 && chance(dma_random, dma_gap_percent))
        dma_gap = random_range(dma_random, 1, dma_gap_max);
    end
    if (!presenting) begin
      if (dma_gap > 0) begin
        dma_gap--;
      end else if (dma_queue.size() > 0 && !dma_paused && cycle >= dma_start_cycle) begin
        next_tvalid = 1'b1;
        next_tdata = dma_queue[0].data;
        next_tdest = dma_queue[0].dest;
        next_tuser = dma_queue[0].user;
        next_tlast = dma_queue[0].last;
        presented_job = dma_queue[0].job;
        presenting = 1'b1;
      end
      if (!presenting) begin
        next_tvalid = 1'b0;
        next_tdata = {next_random(noise_random), next_random(noise_random), next_random(noise_random),
                      next_random(noise_random)};
        next_tdest = 4'(next_random(noise_random));
        next_tuser = 1'(next_random(noise_random));
        next_tlast = 1'(next_random(noise_random));
      end
    end
  end

  // Output sinks

  int pixel_ready_mode = READY_ALWAYS;
  int pixel_ready_percent = 100;
  int pixel_ready_burst = 0;
  int motion_ready_mode = READY_ALWAYS;
  int motion_ready_percent = 100;
  int motion_ready_burst = 0;

  always @(posedge clk) begin
    if (pixel_ready_mode == READY_ALWAYS) begin
      next_pixel_ready = 1'b1;
    end else if (pixel_ready_mode == READY_LOW) begin
      next_pixel_ready = 1'b0;
    end else if (pixel_ready_burst > 0) begin
      pixel_ready_burst--;
      next_pixel_ready = 1'b0;
    end else begin
      if (chance(sink_random, 1))
        pixel_ready_burst = random_range(sink_random, 20, 400);
      next_pixel_ready = chance(sink_random, pixel_ready_percent);
    end

    if (motion_ready_mode == READY_ALWAYS) begin
      next_motion_ready = 1'b1;
    end else if (motion_ready_mode == READY_LOW) begin
      next_motion_ready = 1'b0;
    end else if (motion_ready_burst > 0) begin
      motion_ready_burst--;
      next_motion_ready = 1'b0;
    end else begin
      if (chance(motion_sink_random, 1))
        motion_ready_burst = random_range(motion_sink_random, 20, 600);
      next_motion_ready = chance(motion_sink_random, motion_ready_percent);
    end
  end

  always @(negedge clk) begin
    s_axis_tvalid = next_tvalid;
    s_axis_tdata = next_tdata;
    s_axis_tdest = next_tdest;
    s_axis_tuser = next_tuser;
    s_axis_tlast = next_tlast;
    m_axis_tready = next_pixel_ready;
    mv_ready = next_motion_ready;
  end

  // Output monitors

  bit checks_enabled = 1'b0;
  int pixel_block = 0;
  int pixel_beat = 0;
  version_set_t pixel_mask = '0;
  int motion_block = 0;
  int motion_beat = 0;
  version_set_t motion_mask = '0;
  int pixel_blocks_done = 0;
  int motion_blocks_done = 0;
  bit pixel_waiting = 1'b0;
  logic [127:0] pixel_held_data = '0;
  logic pixel_held_user = 1'b0;
  logic pixel_held_last = 1'b0;
  bit motion_waiting = 1'b0;
  logic [63:0] motion_held_data = '0;

  // A block that pins a commit point must tell its configuration apart from the one committed just before
  // and just after it, on m_axis and on mv alike
  function automatic void check_distinct(block_job job, int version);
    result_t own;
    job_result(job, version, own);
    for (int other = version - 1; other <= version + 1; other += 2) begin
      result_t res;
      bit pixels_differ = 1'b0;
      bit motion_differ = 1'b0;
      if (other < 0 || other >= versions.size())
        continue;
      job_result(job, other, res);
      for (int beat = 0; beat < OUTPUT_BEATS; beat++)
        if (mctf_model::output_data(res, beat) !== mctf_model::output_data(own, beat))
          pixels_differ = 1'b1;
      for (int k = 0; k < MOTION_BEATS; k++)
        if (mctf_model::motion_data(res, k, job.row_start) !== mctf_model::motion_data(own, k, job.row_start))
          motion_differ = 1'b1;
      if (!pixels_differ || !motion_differ) begin
        string part = pixels_differ ? "motion record" : "pixels";
        fail($sformatf("block %0d gives the same %s under configurations %0d and %0d, so it does not pin the commit point",
                       job.id, part, version, other));
      end
    end
  endfunction

  function automatic void retire_blocks();
    while (expected.size() > 0 && expected[0].pixel_done && expected[0].motion_done) begin
      block_job job = expected.pop_front();
      version_set_t joint = job.pixel_match & job.motion_match;
      for (int v = 0; v < version_floor; v++)
        joint[v] = 1'b0;
      if (joint == 0)
        fail($sformatf("block %0d (bx %0d, by %0d): pixels and motion record fit different configurations (pixels %h, motion %h, floor %0d)",
                       job.id, job.bx, job.by, job.pixel_match, job.motion_match, version_floor));
      else
        version_floor = lowest_version(joint);
      if (joint != 0 && job.check_distinct)
        check_distinct(job, version_floor);
      if (blocks_freed < held_blocks.size())
        held_blocks[blocks_freed].freed = cycle;
      blocks_freed++;
      pixel_block--;
      motion_block--;
    end
  endfunction

  function automatic void report_pixel_mismatch(block_job job, int version);
    result_t res;
    logic [127:0] data;
    job_result(job, version, res);
    data = mctf_model::output_data(res, pixel_beat);
    fail($sformatf("m_axis block %0d (bx %0d, by %0d) beat %0d: expected %h user %0d last %0d, got %h user %0d last %0d (version %0d, vectors %0d,%0d %0d,%0d %0d,%0d %0d,%0d, weights %0d %0d %0d %0d %0d)",
                   job.id, job.bx, job.by, pixel_beat, data, mctf_model::output_user(job.row_start, pixel_beat),
                   mctf_model::output_last(pixel_beat), m_axis_tdata, m_axis_tuser, m_axis_tlast, version,
                   res.vx[0], res.vy[0], res.vx[1], res.vy[1], res.vx[2], res.vy[2], res.vx[3], res.vy[3],
                   res.weight[0], res.weight[1], res.weight[2], res.weight[3], res.weight[4]));
  endfunction

  function automatic void check_pixel_beat();
    block_job job = expected[pixel_block];
    version_set_t remaining;
    if (pixel_beat == 0) begin
      pixel_mask = candidate_versions(job);
      job.output_start_cycle = cycle;
      if (cycle < filter_end_bound(pixel_blocks_done))
        fail($sformatf("block %0d on m_axis at cycle %0d, before its filter can have ended (cycle %0d)", job.id,
                       cycle, filter_end_bound(pixel_blocks_done)));
    end
    remaining = pixel_mask;
    for (int v = 0; v < versions.size(); v++)
      if (pixel_mask[v]) begin
        result_t res;
        job_result(job, v, res);
        if (m_axis_tdata !== mctf_model::output_data(res, pixel_beat) ||
            m_axis_tuser[0] !== mctf_model::output_user(job.row_start, pixel_beat) ||
            m_axis_tlast !== mctf_model::output_last(pixel_beat))
          remaining[v] = 1'b0;
      end
    if (remaining == 0) begin
      report_pixel_mismatch(job, lowest_version(pixel_mask));
      remaining = pixel_mask;
    end
    pixel_mask = remaining;
    pixel_beat++;
    if (pixel_beat == OUTPUT_BEATS) begin
      job.pixel_match = pixel_mask;
      job.pixel_done = 1'b1;
      pixel_beat = 0;
      pixel_block++;
      pixel_blocks_done++;
      last_output_cycle = cycle;
      retire_blocks();
    end
  endfunction

  function automatic void check_motion_beat();
    block_job job = expected[motion_block];
    version_set_t remaining;
    if (motion_beat == 0)
      motion_mask = candidate_versions(job);
    remaining = motion_mask;
    for (int v = 0; v < versions.size(); v++)
      if (motion_mask[v]) begin
        result_t res;
        job_result(job, v, res);
        if (mv_data !== mctf_model::motion_data(res, motion_beat, job.row_start))
          remaining[v] = 1'b0;
      end
    if (remaining == 0) begin
      result_t res;
      int version = lowest_version(motion_mask);
      job_result(job, version, res);
      fail($sformatf("mv block %0d (bx %0d, by %0d) beat %0d: expected %h, got %h (version %0d, noise %0d, sad %0d, index %0d)",
                     job.id, job.bx, job.by, motion_beat, mctf_model::motion_data(res, motion_beat, job.row_start),
                     mv_data, version, res.noise, res.sad[motion_beat], res.index[motion_beat]));
      remaining = motion_mask;
    end
    motion_mask = remaining;
    motion_beat++;
    if (motion_beat == MOTION_BEATS) begin
      job.motion_match = motion_mask;
      job.motion_done = 1'b1;
      motion_beat = 0;
      motion_block++;
      motion_blocks_done++;
      last_output_cycle = cycle;
      retire_blocks();
    end
  endfunction

  function automatic void monitor_pixels();
    if (pixel_waiting) begin
      if (!m_axis_tvalid)
        fail("m_axis_tvalid dropped before TREADY");
      else if (m_axis_tdata !== pixel_held_data || m_axis_tuser[0] !== pixel_held_user || m_axis_tlast !== pixel_held_last)
        fail("m_axis beat changed while waiting for TREADY");
    end
    pixel_waiting = m_axis_tvalid && !m_axis_tready;
    pixel_held_data = m_axis_tdata;
    pixel_held_user = m_axis_tuser[0];
    pixel_held_last = m_axis_tlast;
    if (!m_axis_tvalid)
      return;
    if (pixel_block >= expected.size()) begin
      fail("m_axis_tvalid with no block due");
      return;
    end
    if (m_axis_tready) begin
      last_progress_cycle = cycle;
      check_pixel_beat();
    end
  endfunction

  function automatic void monitor_motion();
    if (motion_waiting) begin
      if (!mv_valid)
        fail("mv_valid dropped before mv_ready");
      else if (mv_data !== motion_held_data)
        fail("mv_data changed while waiting for mv_ready");
    end
    motion_waiting = mv_valid && !mv_ready;
    motion_held_data = mv_data;
    if (!mv_valid)
      return;
    if (motion_block >= expected.size()) begin
      fail("mv_valid with no block due");
      return;
    end
    if (mv_ready) begin
      last_progress_cycle = cycle;
      check_motion_beat();
    end
  endfunction

  always @(posedge clk) begin
    if (checks_enabled) begin
      if (core_edges_since_release <= 2) begin
        if (s_axis_tready || m_axis_tvalid || mv_valid)
          fail($sformatf("handshake output high while the core is in reset (tready %0d, tvalid %0d, mv_valid %0d)",
                         s_axis_tready, m_axis_tvalid, mv_valid));
        pixel_waiting = 1'b0;
        motion_waiting = 1'b0;
      end else begin
        monitor_pixels();
        monitor_motion();
        if (pixel_blocks_done > motion_blocks_done + 2 || motion_blocks_done > pixel_blocks_done + 2)
          fail($sformatf("pixel and motion streams %0d and %0d blocks out, more than two output slots apart",
                         pixel_blocks_done, motion_blocks_done));
      end
    end
  end

  // Watchdog

  bit stall_planned = 1'b0;

  always @(posedge clk) begin
    if (cycle > cycle_limit)
      abort($sformatf("watchdog: cycle limit %0d reached", cycle_limit));
    if (!stall_planned && (expected.size() > 0 || dma_queue.size() > 0) && cycle - last_progress_cycle > 12000)
      abort("watchdog: no handshake for 12000 cycles");
  end

  // Core reset between clock edges

  task automatic core_reset_assert();
    @(posedge clk);
    #((clk_high_ps / 2) * 1ps);
    rst_n = 1'b0;
    expected.delete();
    clear_slots();
    pixel_block = 0;
    pixel_beat = 0;
    motion_block = 0;
    motion_beat = 0;
    pixel_blocks_done = 0;
    motion_blocks_done = 0;
    port_dropping = 1'b1;
    port_dest = 0;
    port_beat = 0;
    expected_input_error = 1'b0;
    input_error_cycle = cycle;
    #10ps;
    if (s_axis_tready || m_axis_tvalid || mv_valid)
      fail("handshake outputs did not drop at once with rst_n");
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #((clk_high_ps / 2) * 1ps);
    rst_n = 1'b1;
    last_progress_cycle = cycle;
  endtask

  // APB master, zero wait states

  bit apb_checks_enabled = 1'b0;

  // PREADY rises with the third pclk edge after presetn is released, so the master sees it from the
  // fourth on. PSLVERR is low outside the access phase of a refused access.
  always @(posedge pclk) begin
    if (apb_checks_enabled) begin
      if (apb_edges_since_release < 4 && apb_pready)
        fail($sformatf("apb_pready high at pclk edge %0d after the APB reset", apb_edges_since_release));
      if (apb_edges_since_release >= 4 && !apb_pready)
        fail($sformatf("apb_pready low at pclk edge %0d after the APB reset", apb_edges_since_release));
      if (apb_pslverr && !(apb_psel && apb_penable))
        fail($sformatf("apb_pslverr high outside an access phase (psel %0d, penable %0d)", apb_psel, apb_penable));
    end
  end

  // One process runs every transfer, so its code exists once, and the tasks only queue requests.
  // Inputs change 1 ns after the pclk edge. Verilator lets a gated-clock flop see a value that a
  // timed process assigns on the edge itself, so nothing is driven exactly on an edge.
  typedef struct {
    bit write;
    int address;
    logic [31:0] data;
    int expect_error;
    logic [31:0] expect_mask;
    logic [31:0] expect_data;
    bit setup_now;
  } apb_request_t;

  // Request queue between the test tasks and the transfer process. Class methods are called,
  // not inlined, which keeps each access in the tests down to one call.
  class apb_queue;
    static apb_request_t requests [$];
    static event queued;
    static int issued = 0;
    static int completed = 0;
    static logic [31:0] result = '0;

    static task access(apb_request_t request, output logic [31:0] read_data);
      int ticket;
      ticket = issued;
      issued++;
      requests.push_back(request);
      -> queued;
      wait (completed > ticket);
      read_data = result;
    endtask
  endclass

  task automatic apb_drive(input bit select, input bit enable, input bit write, input int address,
                           input logic [31:0] data);
    apb_psel = select;
    apb_penable = enable;
    apb_pwrite = write;
    apb_paddr = 12'(address);
    apb_pwdata = data;
  endtask

  // A request queued as the previous transfer completes goes straight into its setup phase
  initial begin
    bit bus_free = 1'b0;
    forever begin
      apb_request_t request;
      int waits;
      if (apb_queue::requests.size() == 0) begin
        bus_free = 1'b0;
        @(apb_queue::queued);
      end
      request = apb_queue::requests.pop_front();
      if (!bus_free && !request.setup_now) begin
        @(posedge pclk);
        #1ns;
      end
      apb_drive(1'b1, 1'b0, request.write, request.address, request.write ? request.data : next_random(apb_random));
      @(posedge pclk);
      #1ns;
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(posedge pclk);
        if (apb_pready)
          break;
        if (apb_edges_since_release >= 3 && waits == 0)
          fail($sformatf("APB wait state at address %03h outside reset", request.address));
        waits++;
        if (waits > 100) begin
          fail($sformatf("APB access to %03h never completed", request.address));
          break;
        end
      end
      if (request.expect_error != ANY && apb_pslverr != request.expect_error[0])
        fail($sformatf("APB %s %03h: PSLVERR %0d, expected %0d", request.write ? "write" : "read", request.address,
                       apb_pslverr, request.expect_error));
      if (!request.write && (apb_prdata & request.expect_mask) !== request.expect_data)
        fail($sformatf("APB read %03h = %0h, expected %0h under mask %0h", request.address, apb_prdata,
                       request.expect_data, request.expect_mask));
      apb_queue::result = apb_prdata;
      apb_queue::completed++;
      #1ns;
      bus_free = 1'b1;
      if (apb_queue::requests.size() == 0)
        apb_drive(1'b0, 1'b0, 1'(next_random(apb_random)), int'(next_random(apb_random)), next_random(apb_random));
    end
  end

  task automatic apb_access(input bit write, input int address, input logic [31:0] data, input int expect_error,
                            input logic [31:0] expect_mask, input logic [31:0] expect_data,
                            output logic [31:0] read_data, input bit setup_now = 1'b0);
    apb_queue::access('{write, address, data, expect_error, expect_mask, expect_data, setup_now}, read_data);
  endtask

  task automatic apb_write(input int address, input logic [31:0] data, input int expect_error);
    logic [31:0] unused;
    apb_access(1'b1, address, data, expect_error, '0, '0, unused);
  endtask

  task automatic apb_read(input int address, output logic [31:0] data, input int expect_error);
    apb_access(1'b0, address, '0, expect_error, '0, '0, data);
  endtask

  task automatic apb_expect(input int address, input logic [31:0] expected_data);
    logic [31:0] unused;
    apb_access(1'b0, address, '0, 0, '1, expected_data, unused);
  endtask

  // STATUS check that skips the bits given as ANY
  task automatic check_status(input int pending, input int input_error_bit, input int in_reset);
    logic [31:0] mask = 32'hFFFF_FFF8;
    logic [31:0] expected_data = '0;
    logic [31:0] unused;
    mask[0] = (pending != ANY);
    mask[1] = (input_error_bit != ANY);
    mask[2] = (in_reset != ANY);
    expected_data[0] = pending[0] && mask[0];
    expected_data[1] = input_error_bit[0] && mask[1];
    expected_data[2] = in_reset[0] && mask[2];
    apb_access(1'b0, ADDR_STATUS, '0, 0, mask, expected_data, unused);
  endtask

  // Expected input_error once the synchronizers have settled
  function automatic int settled_input_error();
    return (cycle - input_error_cycle > 40) ? int'(expected_input_error) : ANY;
  endfunction

  // Register programming and commits

  // Register settings, as static methods for the same reason as apb_queue
  class settings;
    static function int draw(ref int unsigned state, input int low, input int high);
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return low + int'(state % (high - low + 1));
    endfunction

    static function bit equal(config_t a, config_t b);
      if (a.center_weight != b.center_weight || a.index_scale != b.index_scale || a.noise_floor != b.noise_floor)
        return 0;
      for (int i = 0; i < 64; i++)
        if (a.weight_table[i] != b.weight_table[i])
          return 0;
      return 1;
    endfunction

    static function config_t falling(int center_weight, int index_scale, int noise_floor, int top);
      config_t cfg;
      cfg.center_weight = center_weight;
      cfg.index_scale = index_scale;
      cfg.noise_floor = noise_floor;
      for (int i = 0; i < 64; i++)
        cfg.weight_table[i] = (i < top) ? top - i : 0;
      return cfg;
    endfunction

    static function config_t uniform(int center_weight, int value);
      config_t cfg = falling(center_weight, 16, 64, 0);
      for (int i = 0; i < 64; i++)
        cfg.weight_table[i] = value;
      return cfg;
    endfunction

    static function config_t random(ref int unsigned state);
      config_t cfg;
      cfg.center_weight = draw(state, 0, 63);
      cfg.index_scale = draw(state, 1, 255);
      cfg.noise_floor = draw(state, 0, 600);
      for (int i = 0; i < 64; i++)
        cfg.weight_table[i] = draw(state, 0, 63);
      return cfg;
    endfunction
  endclass

  task automatic write_shadow(config_t cfg);
    apb_write(ADDR_CENTER_WEIGHT, 32'(cfg.center_weight), 0);
    apb_write(ADDR_INDEX_SCALE, 32'(cfg.index_scale), 0);
    apb_write(ADDR_NOISE_FLOOR, 32'(cfg.noise_floor), 0);
    for (int i = 0; i < 64; i++)
      apb_write(ADDR_TABLE + 4 * i, 32'(cfg.weight_table[i]), 0);
    shadow = cfg;
  endtask

  task automatic check_shadow();
    apb_expect(ADDR_CENTER_WEIGHT, 32'(shadow.center_weight));
    apb_expect(ADDR_INDEX_SCALE, 32'(shadow.index_scale));
    apb_expect(ADDR_NOISE_FLOOR, 32'(shadow.noise_floor));
    for (int i = 0; i < 64; i++)
      apb_expect(ADDR_TABLE + 4 * i, 32'(shadow.weight_table[i]));
  endtask

  // A commit write; blocks not yet out may now use either configuration
  task automatic commit_request();
    int version;
    if (versions.size() == 0 || !settings::equal(versions[versions.size() - 1], shadow))
      versions.push_back(shadow);
    if (versions.size() > MAX_VERSIONS)
      abort($sformatf("more than %0d configurations", MAX_VERSIONS));
    version = versions.size() - 1;
    apb_write(ADDR_COMMIT, 32'h1, 0);
    active_high = version;
    foreach (expected[i])
      expected[i].version_high = version;
  endtask

  task automatic wait_commit_done(int polls = 400);
    logic [31:0] data;
    for (int poll = 0; poll < polls; poll++) begin
      apb_read(ADDR_COMMIT, data, 0);
      if (data[31:1] != 0)
        fail($sformatf("COMMIT read %0h has unused bits set", data));
      if (!data[0]) begin
        active_low = active_high;
        return;
      end
    end
    fail($sformatf("commit still pending after %0d polls", polls));
  endtask

  task automatic program_config(config_t cfg);
    write_shadow(cfg);
    check_shadow();
    commit_request();
    wait_commit_done();
  endtask

  // Waiting

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_dma_empty();
    while (dma_queue.size() > 0 || s_axis_tvalid)
      @(posedge clk);
  endtask

  task automatic wait_outputs(int timeout);
    int start = cycle;
    while (dma_queue.size() > 0 || expected.size() > 0) begin
      @(posedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("%0d blocks still due after %0d cycles (%0d beats not sent)", expected.size(), timeout,
                       dma_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_presented(int job);
    int start = cycle;
    while (!(s_axis_tvalid && presented_job == job)) begin
      @(posedge clk);
      if (cycle - start > 30000) begin
        fail($sformatf("block %0d never offered", job));
        return;
      end
    end
  endtask

  task automatic wait_block_sent(int job);
    int start = cycle;
    while (!(all_jobs[job].pixel_done && all_jobs[job].motion_done)) begin
      @(posedge clk);
      if (cycle - start > 30000) begin
        fail($sformatf("block %0d never sent", job));
        return;
      end
    end
  endtask

  task automatic wait_first_pixel_valid();
    int start = cycle;
    while (!m_axis_tvalid) begin
      @(posedge clk);
      if (cycle - start > 30000) begin
        fail("no output block became valid");
        return;
      end
    end
  endtask

  // Resets

  task automatic initial_reset();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge clk);
    checks_enabled = 1'b1;
    repeat (3) @(posedge pclk);
    apb_checks_enabled = 1'b1;
    repeat (8) @(posedge pclk);
    #1ns;
    presetn = 1'b1;
    core_reset_release();
    repeat (4) @(posedge clk);
  endtask

  // Core reset with the outputs drained, checking STATUS on the way
  task automatic quiet_core_reset();
    core_reset_assert();
    repeat (4) @(posedge pclk);
    check_status(ANY, ANY, 1);
    core_reset_release();
    repeat (6) @(posedge pclk);
    check_status(ANY, 0, 0);
  endtask

  // Pictures

  function automatic picture_set moving_pictures(int width_blocks, int height_blocks, int unrelated_percent);
    picture_set pictures = new(16 * width_blocks, 16 * height_blocks);
    pictures.fill_moving(int'(next_random(content_random) % 100000), 64, 8, 4, unrelated_percent, 2);
    return pictures;
  endfunction

  // Tests

  task automatic run_workload();
    picture_set pictures;
    int cycles;
    int blocks = 122;
    cycle_limit = 200000;
    pictures = moving_pictures(120, 2, 20);
    program_config(settings::falling(16, 24, 40, 40));
    void'(queue_row(pictures, 0, 0, 120));
    void'(queue_row(pictures, 1, 0, 2));
    wait_outputs(190000);

    // Steady rate within each row
    for (int i = 1; i < blocks; i++) begin
      int interval = all_jobs[i].output_start_cycle - all_jobs[i - 1].output_start_cycle;
      if (!all_jobs[i].row_start && interval > BLOCK_INTERVAL)
        fail($sformatf("block %0d started on m_axis %0d cycles after block %0d, more than %0d", i, interval, i - 1,
                       BLOCK_INTERVAL));
    end

    cycles = last_output_cycle - first_input_cycle + 1;
    $display("workload: %0d blocks in %0d cycles from the first input beat to the last output beat", blocks, cycles);
    $display("FIGURE cycles_per_block %0d", (cycles + blocks - 1) / blocks);
    if ((cycles + blocks - 1) / blocks > 1024)
      fail("more than 1024 cycles per block");
  endtask

  task automatic run_random();
    int rows = 4 + seed % 2;
    cycle_limit = 120000;
    dma_gap_percent = 25;
    dma_gap_max = 8;
    random_user_percent = 30;
    random_user_center = 1'b1;
    pixel_ready_mode = READY_RANDOM;
    pixel_ready_percent = 70;
    motion_ready_mode = READY_RANDOM;
    motion_ready_percent = 50;
    program_config(settings::random(content_random));

    for (int row = 0; row < rows; row++) begin
      int count = random_range(content_random, 3, 6);
      int first_bx = random_range(content_random, 0, 3);
      picture_set pictures = moving_pictures(first_bx + count + random_range(content_random, 0, 2), 3,
                                             random_range(content_random, 0, 40));
      void'(queue_row(pictures, random_range(content_random, 0, 2), first_bx, count));
    end

    // New table while blocks stream through
    while (blocks_accepted < 5)
      @(posedge clk);
    write_shadow(settings::random(content_random));
    check_shadow();
    commit_request();
    check_status(1, ANY, 0);
    wait_commit_done();
    check_status(0, 0, 0);
    wait_outputs(100000);
  endtask

  task automatic run_row_stall();
    picture_set pictures = moving_pictures(6, 4, 10);
    int second_row;
    program_config(settings::falling(20, 32, 30, 50));
    stall_planned = 1'b1;
    pixel_ready_mode = READY_LOW;
    void'(queue_row(pictures, 1, 0, 5));
    second_row = queue_row(pictures, 2, 1, 4);
    wait_presented(second_row);
    wait_cycles(4000);
    if (pixel_blocks_done != 0)
      fail("pixels sent while m_axis_tready was low");
    pixel_ready_mode = READY_ALWAYS;
    stall_planned = 1'b0;
    last_progress_cycle = cycle;
    wait_outputs(30000);
  endtask

  task automatic run_long_stall();
    picture_set pictures = moving_pictures(10, 3, 10);
    program_config(settings::falling(12, 40, 20, 30));
    stall_planned = 1'b1;
    pixel_ready_mode = READY_LOW;
    void'(queue_row(pictures, 1, 0, 8));
    wait_first_pixel_valid();
    wait_cycles(3000);
    if (motion_blocks_done != pixel_blocks_done + 2)
      fail($sformatf("after the m_axis stall %0d motion records and %0d pixel blocks are out, expected two apart",
                     motion_blocks_done, pixel_blocks_done));

    pixel_ready_mode = READY_ALWAYS;
    motion_ready_mode = READY_LOW;
    wait_cycles(2000);
    if (pixel_blocks_done != motion_blocks_done + 2)
      fail($sformatf("after the mv stall %0d pixel blocks and %0d motion records are out, expected two apart",
                     pixel_blocks_done, motion_blocks_done));
    motion_ready_mode = READY_ALWAYS;
    stall_planned = 1'b0;
    last_progress_cycle = cycle;
    wait_outputs(30000);

    void'(queue_row(pictures, 2, 3, 3));
    wait_outputs(20000);
  endtask

  task automatic run_core_reset();
    picture_set pictures = moving_pictures(7, 4, 10);
    beat_t beats [$];
    block_job job;
    int position;
    program_config(settings::falling(16, 24, 40, 40));

    // Input error first, so that the reset has a flag to clear
    void'(queue_row(pictures, 0, 0, 1));
    job = new_job(pictures, 1, 0, 0);
    build_block(job, beats);
    position = find_beat(beats, 7, 0, 0);
    for (int i = position; i < position + 9; i++)
      beats[i].dest = 4'd13;
    queue_beats(beats);
    wait_outputs(20000);
    wait_cycles(50);
    check_status(0, 1, 0);

    // Reset while m_axis and s_axis are both mid-block
    void'(queue_row(pictures, 1, 0, 7));
    begin
      int start = cycle;
      forever begin
        @(posedge clk);
        if (m_axis_tvalid && m_axis_tready && pixel_beat >= 4 && pixel_beat <= 20 &&
            s_axis_tvalid && port_beat >= 2)
          break;
        if (cycle - start > 40000) begin
          fail("no cycle with both streams mid-block");
          break;
        end
      end
    end
    core_reset_assert();
    repeat (4) @(posedge pclk);
    check_status(ANY, ANY, 1);
    core_reset_release();
    wait_dma_empty();
    void'(queue_row(pictures, 2, 0, 3));
    wait_outputs(30000);
    check_status(0, 0, 0);

    // A row-start beat offered through the reset is taken once it ends
    dma_paused = 1'b1;
    void'(queue_row(pictures, 3, 2, 3));
    core_reset_assert();
    dma_paused = 1'b0;
    repeat (12) @(posedge clk);
    if (!s_axis_tvalid)
      fail("DMA did not offer its beat during the reset");
    core_reset_release();
    wait_outputs(30000);

    // A row-start beat first offered in the first cycle after the reset ends
    void'(queue_row(pictures, 0, 3, 3));
    dma_start_cycle = 1 << 30;
    core_reset_assert();
    repeat (10) @(posedge clk);
    core_reset_release();
    dma_start_cycle = cycle + 2;
    wait_outputs(30000);
    dma_start_cycle = 0;
  endtask

  task automatic run_apb_reset();
    picture_set pictures = moving_pictures(10, 3, 10);
    config_t next_config;
    logic [31:0] unused;
    program_config(settings::falling(16, 24, 40, 40));
    void'(queue_row(pictures, 1, 0, 8));
    while (blocks_accepted < 2)
      @(posedge clk);

    // presetn in the middle of the commit handshake
    next_config = settings::random(content_random);
    next_config.center_weight = 5;
    write_shadow(next_config);
    commit_request();
    #3ns;
    presetn = 1'b0;
    #10ps;
    if (apb_pready)
      fail("apb_pready did not drop at once with presetn");
    repeat (10) @(posedge pclk);

    // Commit write set up as presetn is released, mid-cycle
    #2500ps;
    presetn = 1'b1;
    apb_access(1'b1, ADDR_COMMIT, 32'h1, 0, '0, '0, unused, 1'b1);
    wait_commit_done();
    check_shadow();
    apb_read(ADDR_STATUS, unused, 0);
    wait_outputs(40000);

    // Only the new configuration from here on
    void'(queue_row(pictures, 2, 2, 3));
    wait_outputs(20000);
  endtask

  task automatic run_commit_rules();
    picture_set pictures = moving_pictures(8, 4, 10);
    int unmapped [7] = '{'h014, 'h018, 'h0FC, 'h200, 'h2FC, 'h800, 'hFFC};
    config_t next_config;
    logic [31:0] data;
    program_config(settings::falling(16, 24, 40, 40));

    // Register bits and address decoding
    apb_write(ADDR_CENTER_WEIGHT, 32'hFFFF_FFFF, 0);
    apb_expect(ADDR_CENTER_WEIGHT, 32'h3F);
    apb_write(ADDR_INDEX_SCALE, 32'hFFFF_FFFF, 0);
    apb_expect(ADDR_INDEX_SCALE, 32'hFF);
    apb_write(ADDR_NOISE_FLOOR, 32'hFFFF_FFFF, 0);
    apb_expect(ADDR_NOISE_FLOOR, 32'hFFFF);
    apb_write(ADDR_TABLE + 4 * 63, 32'hFFFF_FFFF, 0);
    apb_expect(ADDR_TABLE + 4 * 63, 32'h3F);
    apb_write(ADDR_TABLE + 1, 32'h2A, 0);
    apb_expect(ADDR_TABLE, 32'h2A);
    apb_expect(ADDR_CENTER_WEIGHT + 3, 32'h3F);
    apb_write(ADDR_STATUS, 32'h7, 1);
    apb_write(ADDR_COMMIT, 32'h0, 0);
    apb_expect(ADDR_COMMIT, 32'h0);
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, 1);
      if (data != 0)
        fail($sformatf("unmapped read %03h returned %0h", unmapped[i], data));
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1);
    end
    write_shadow(versions[0]);
    check_shadow();

    // Commit while no block can reach its weight step
    stall_planned = 1'b1;
    pixel_ready_mode = READY_LOW;
    void'(queue_row(pictures, 1, 0, 6));
    wait_first_pixel_valid();
    wait_cycles(1500);
    next_config = settings::random(content_random);
    next_config.center_weight = 33;
    write_shadow(next_config);
    commit_request();
    apb_write(ADDR_CENTER_WEIGHT, 32'd7, 1);
    check_status(1, ANY, 0);
    apb_expect(ADDR_CENTER_WEIGHT, 32'd33);

    // The commit may take effect at once, with the filter idle, or with the next block
    wait_cycles(500);
    apb_read(ADDR_COMMIT, data, 0);
    $display("note: commit pending %0d after 500 cycles of m_axis stall", data[0]);
    pixel_ready_mode = READY_ALWAYS;
    stall_planned = 1'b0;
    last_progress_cycle = cycle;
    wait_commit_done();
    check_shadow();
    wait_outputs(30000);

    // Shadow writes are accepted again, but only a commit moves them
    apb_write(ADDR_CENTER_WEIGHT, 32'd9, 0);
    shadow.center_weight = 9;
    apb_expect(ADDR_CENTER_WEIGHT, 32'd9);

    // COMMIT during a core reset
    core_reset_assert();
    repeat (4) @(posedge pclk);
    check_status(0, ANY, 1);
    apb_write(ADDR_COMMIT, 32'h1, 1);
    apb_expect(ADDR_COMMIT, 32'h0);
    core_reset_release();
    repeat (6) @(posedge pclk);
    check_status(0, 0, 0);
    void'(queue_row(pictures, 2, 2, 3));
    wait_outputs(20000);
  endtask

  // Core reset during a commit
  // The reset must not drop the request. The core may copy on the first clk edge of the reset if the copy was
  // due on that edge, and the handshake may then end during the reset. Otherwise it copies at once after the
  // reset, since its filter stage is idle then, and STATUS reads the commit pending during the reset and just
  // after it. Either way every block after the reset uses the new table.
  localparam int COMMIT_RESET_DELAYS = 33;
  localparam int POLLS_AFTER_RESET = 20;

  // The time goes through a real variable because Verilator truncates $realtime to whole nanoseconds when the
  // product is cast to an integer directly
  function automatic longint now_ps();
    realtime now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Copy due by the first clk edge after now, for a COMMIT write at write_ps and an idle filter stage
  // The request reaches the copy on the third clk edge after the write. A clk edge in the same time step as
  // the write may already take the request into the first synchronizer flop, so the second edge is allowed then.
  function automatic bit copy_due(longint write_ps);
    longint low = longint'(clk_low_ps);
    longint period = low + longint'(clk_high_ps);
    longint write_edge = (write_ps - low) / period;
    longint reset_edge = (now_ps() - low) / period + 1;
    bit same_step = (write_ps - low) % period == 0;
    return reset_edge - write_edge >= (same_step ? 2 : 3);
  endfunction

  task automatic reset_during_commit(int length, longint write_ps, bit filter_busy);
    int start;
    bit held;
    logic [31:0] unused;
    core_reset_assert();
    start = cycle;
    held = filter_busy || !copy_due(write_ps);

    // Only a long reset leaves time for accesses while STATUS shows it
    if (length >= 60) begin
      repeat (4) @(posedge pclk);
      check_status(held ? 1 : ANY, ANY, 1);
      apb_write(ADDR_COMMIT, 32'h1, 1);
      if (held) begin
        apb_write(ADDR_CENTER_WEIGHT, 32'(shadow.center_weight ^ 1), 1);
        apb_expect(ADDR_CENTER_WEIGHT, 32'(shadow.center_weight));
      end
      if (cycle > start + length - 1)
        fail($sformatf("APB accesses took longer than the %0d cycle reset", length));
    end
    while (cycle < start + length - 1)
      @(posedge clk);
    core_reset_release();
    active_low = active_high;

    // Read set up at once, so it completes before an acknowledge raised after the reset can have fallen
    if (held)
      apb_access(1'b0, ADDR_STATUS, '0, 0, 32'h1, 32'h1, unused, 1'b1);
    wait_commit_done(POLLS_AFTER_RESET);
    check_status(0, 0, 0);
  endtask

  // The two tables of the reset trials differ only in the scaling registers, so a trial writes three of them
  task automatic write_scaling(config_t cfg);
    apb_write(ADDR_CENTER_WEIGHT, 32'(cfg.center_weight), 0);
    apb_write(ADDR_INDEX_SCALE, 32'(cfg.index_scale), 0);
    apb_write(ADDR_NOISE_FLOOR, 32'(cfg.noise_floor), 0);
    shadow = cfg;
  endtask

  task automatic run_commit_reset(int length);
    picture_set pictures = moving_pictures(6, 3, 10);
    config_t tables [2];
    int next = 1;
    int first;
    longint write_ps;
    cycle_limit = cycle + 150000;
    if (length < 8)
      abort($sformatf("a reset of %0d cycles is shorter than the SoC's 8", length));
    $display("note: core resets of %0d cycles during a commit", length);
    tables[0] = settings::falling(16, 255, 1, 63);
    tables[1] = settings::falling(40, 1, 600, 63);
    program_config(tables[0]);

    // Filter idle, rst_n asserted 0 to 32 clk cycles after the COMMIT write
    for (int delay = 0; delay < COMMIT_RESET_DELAYS; delay++) begin
      write_scaling(tables[next]);
      commit_request();
      write_ps = now_ps();
      repeat (delay) @(posedge clk);
      reset_during_commit(length, write_ps, 1'b0);
      first = queue_row(pictures, delay % 3, delay % 4, 1);
      all_jobs[first].check_distinct = 1'b1;
      wait_outputs(20000);
      next = 1 - next;
    end

    // Copy held back by a running filter
    // Both output slots fill, the first block is sent, and the commit arrives while the filter works on
    // the third block, so no copy is due when the reset comes.
    stall_planned = 1'b1;
    pixel_ready_mode = READY_LOW;
    motion_ready_mode = READY_LOW;
    first = queue_row(pictures, 1, 0, 4);
    wait_first_pixel_valid();
    wait_cycles(2500);
    write_scaling(tables[next]);
    pixel_ready_mode = READY_ALWAYS;
    motion_ready_mode = READY_ALWAYS;
    stall_planned = 1'b0;
    last_progress_cycle = cycle;
    wait_block_sent(first);
    wait_cycles(40);
    commit_request();
    write_ps = now_ps();
    wait_cycles(20);
    reset_during_commit(length, write_ps, 1'b1);
    first = queue_row(pictures, 2, 1, 2);
    all_jobs[first].check_distinct = 1'b1;
    all_jobs[first + 1].check_distinct = 1'b1;
    wait_outputs(30000);
  endtask

  // Commit points pinned to block boundaries
  // The three tables give every block a different output, so each block shows which table it used.
  task automatic run_commit_point();
    picture_set pictures = moving_pictures(8, 3, 10);
    config_t tables [3];
    int first;
    int old;
    cycle_limit = cycle + 30000;
    tables[0] = settings::uniform(63, 0);
    tables[1] = settings::uniform(8, 20);
    tables[2] = settings::uniform(1, 63);
    program_config(tables[0]);
    old = versions.size() - 1;

    // Filter idle: both output slots hold a filtered block and the third block waits for a slot, so the
    // first two keep the old table and every later block takes the new one
    stall_planned = 1'b1;
    pixel_ready_mode = READY_LOW;
    motion_ready_mode = READY_LOW;
    first = queue_row(pictures, 1, 0, 6);
    wait_first_pixel_valid();
    wait_cycles(3000);
    write_shadow(tables[1]);
    commit_request();
    wait_commit_done();
    for (int i = 0; i < 6; i++) begin
      all_jobs[first + i].pinned_version = (i < 2) ? old : old + 1;
      all_jobs[first + i].check_distinct = 1'b1;
    end

    // Filter busy: sending the first block frees a slot, the filter starts on the third block, and a
    // commit that arrives during that filter takes effect with the fourth
    write_shadow(tables[2]);
    pixel_ready_mode = READY_ALWAYS;
    motion_ready_mode = READY_ALWAYS;
    stall_planned = 1'b0;
    last_progress_cycle = cycle;
    wait_block_sent(first);
    wait_cycles(40);
    commit_request();
    for (int i = 3; i < 6; i++)
      all_jobs[first + i].pinned_version = old + 2;
    wait_commit_done();
    wait_outputs(30000);
  endtask

  // Error variants: 0 missing TLAST, 1 extra beat, 2 early TLAST in a row-start block,
  // 3 early TLAST in an ordinary block, 4 wrong TDEST
  task automatic run_input_errors();
    picture_set pictures = moving_pictures(7, 4, 10);
    int delay = 0;
    cycle_limit = 120000;
    program_config(settings::falling(16, 24, 40, 40));
    check_status(0, 0, 0);
    for (int variant = 0; variant < 5; variant++) begin
      beat_t beats [$];
      block_job job;
      int position;
      int by = variant % 4;

      // Complete blocks ahead of the broken one
      if (variant == 2) begin
        void'(queue_row(pictures, by, 3, 3));
        by = (by + 1) % 4;
        job = new_job(pictures, 0, by, 1'b1);
      end else begin
        void'(queue_row(pictures, by, 0, 2));
        job = new_job(pictures, 2, by, 1'b0);
      end

      build_block(job, beats);
      case (variant)
        0: begin
          position = find_beat(beats, 5, 0, 8);
          beats[position].last = 1'b0;
        end
        1: begin
          beat_t extra;
          position = find_beat(beats, 3, 0, 33);
          extra = beats[position];
          beats[position].last = 1'b0;
          beats.insert(position + 1, extra);
        end
        2: begin
          position = find_beat(beats, 2, 2, 17);
          beats[position].last = 1'b1;
        end
        3: begin
          position = find_beat(beats, 3, 0, 15);
          beats[position].last = 1'b1;
        end
        default: begin
          position = find_beat(beats, 7, 0, 0);
          for (int i = position; i < position + 9; i++)
            beats[i].dest = 4'd13;
        end
      endcase
      queue_beats(beats);

      // The rest of the row is dropped, the next row start is taken
      queue_block(pictures, job.bx + 1, by, 1'b0);
      void'(queue_row(pictures, (by + 2) % 4, 1, 3));
      wait_outputs(40000);
      wait_cycles(50);
      check_status(0, 1, 0);
      if (variant < 4)
        quiet_core_reset();
    end

    // Error as the filter of the first of two blocks ends
    // The second block is still in its search then, so its strips must stay held while the next row start
    // fills the free window slots. Each trial starts from an empty pipeline. The first measures the delay
    // from the first input beat to the first m_axis beat, and the later ones move the error one cycle
    // earlier each time, across the end of that filter.
    for (int trial = 0; trial <= ERROR_SWEEP; trial++) begin
      beat_t beats [$];
      block_job stray;
      int first = queue_row(pictures, trial % 4, 0, 2);
      wait_dma_empty();
      if (trial == 0) begin
        while (all_jobs[first].output_start_cycle < 0)
          @(posedge clk);
        delay = all_jobs[first].output_start_cycle - all_jobs[first].input_start_cycle;
      end else begin
        dma_start_cycle = all_jobs[first].input_start_cycle + delay - 1 - trial;
        if (dma_start_cycle <= cycle)
          fail($sformatf("error sweep trial %0d: the second block completed too late", trial));
      end
      stray = new_job(pictures, 2, trial % 4, 1'b0);
      build_block(stray, beats);
      beats[0].dest = 4'd13;
      dma_queue.push_back(beats[0]);
      void'(queue_row(pictures, (trial + 1) % 4, 3, 1));
      wait_outputs(20000);
      dma_start_cycle = 0;
    end
    wait_cycles(50);
    check_status(0, 1, 0);
  endtask

  // Random traffic with input errors, core resets and commits between rows
  task automatic run_stress();
    int rows = 10;
    cycle_limit = 150000;
    dma_gap_percent = 15;
    dma_gap_max = 5;
    random_user_percent = 30;
    pixel_ready_mode = READY_RANDOM;
    pixel_ready_percent = 75;
    motion_ready_mode = READY_RANDOM;
    motion_ready_percent = 60;
    program_config(settings::random(content_random));

    for (int row = 0; row < rows; row++) begin
      int count = random_range(content_random, 2, 5);
      int first_bx = random_range(content_random, 0, 2);
      int by = random_range(content_random, 0, 2);
      int event_kind = random_range(content_random, 0, 9);
      int broken = random_range(content_random, 0, count - 1);
      picture_set pictures = moving_pictures(first_bx + count + 1, 3, random_range(content_random, 0, 30));

      for (int i = 0; i < count; i++) begin
        beat_t beats [$];
        block_job job = new_job(pictures, first_bx + i, by, i == 0);
        build_block(job, beats);

        // One beat of the block loses its TLAST, gains one or takes a wrong TDEST
        if (event_kind < 2 && i == broken) begin
          int position = random_range(content_random, 0, beats.size() - 1);
          if (event_kind == 0)
            beats[position].last = !beats[position].last;
          else
            beats[position].dest = 4'((int'(beats[position].dest) + random_range(content_random, 1, 15)) % 16);
        end
        queue_beats(beats);
      end

      // Core reset somewhere in the row
      if (event_kind == 2 || event_kind == 3) begin
        wait_cycles(random_range(content_random, 0, 2500));
        core_reset_assert();
        wait_cycles(random_range(content_random, 8, 40));
        core_reset_release();
      end

      // New configuration every third row
      if (row % 3 == 2) begin
        wait_cycles(random_range(content_random, 0, 1500));
        write_shadow(settings::random(content_random));
        commit_request();
        wait_commit_done();
      end
    end
    wait_outputs(100000);
  endtask

  task automatic content_phase(config_t cfg, picture_set pictures, int by, int first_bx, int count);
    wait_dma_empty();
    write_shadow(cfg);
    commit_request();
    wait_commit_done();
    void'(queue_row(pictures, by, first_bx, count));
  endtask

  task automatic run_content();
    int shift_x [4] = '{17, -17, 17, -17};
    int shift_y [4] = '{9, -9, -9, 9};
    int sum_center [10] = '{0, 2, 4, 4, 4, 4, 4, 4, 4, 5};
    int sum_table [10] = '{0, 0, 0, 1, 3, 7, 15, 31, 63, 63};
    config_t scene_cut;
    picture_set pictures;
    cycle_limit = 150000;
    program_config(settings::falling(16, 24, 40, 40));

    // Flat blocks, noise 0 with NOISE_FLOOR 0 and CENTER_WEIGHT 0
    pictures = new(80, 48);
    pictures.fill_flat_blocks(int'(next_random(content_random) % 1000));
    content_phase(settings::falling(0, 24, 0, 40), pictures, 1, 0, 4);
    pictures = new(32, 32);
    pictures.fill_constant(77);
    void'(queue_row(pictures, 0, 0, 2));

    // Linear ramps
    pictures = new(64, 48);
    pictures.fill_ramp(20, 3, 2);
    content_phase(settings::falling(16, 24, 40, 40), pictures, 1, 0, 3);
    pictures = new(64, 48);
    pictures.fill_ramp(10, 1, 0);
    pictures.copy_center_to_neighbors();
    void'(queue_row(pictures, 1, 1, 2));

    // All 255 at the largest sum
    pictures = new(32, 32);
    pictures.fill_constant(255);
    content_phase(settings::uniform(63, 63), pictures, 0, 0, 2);

    // Scene cut, where only index 0 has a weight and the output equals the center
    scene_cut = settings::uniform(32, 0);
    scene_cut.weight_table[0] = 63;
    scene_cut.index_scale = 255;
    scene_cut.noise_floor = 1;
    pictures = moving_pictures(4, 3, 100);
    content_phase(scene_cut, pictures, 1, 0, 3);

    // Weight sums 1, 2, 4, ..., 256 and 257
    pictures = moving_pictures(6, 3, 0);
    for (int i = 0; i < 10; i++)
      content_phase(settings::uniform(sum_center[i], sum_table[i]), pictures, i % 3, i % 5, 1);

    // SAD ties on periodic content
    for (int pattern = 0; pattern < 4; pattern++) begin
      pictures = new(96, 48);
      pictures.fill_periodic((pattern < 2) ? pattern : pattern - 1, (pattern == 2) ? 2 : 0);
      if (pattern == 0)
        content_phase(settings::falling(16, 24, 40, 40), pictures, 1, 1, 2);
      else
        void'(queue_row(pictures, 1, 1, 2));
    end

    // Vectors at the window edges
    pictures = new(128, 64);
    pictures.fill_shifted(int'(next_random(content_random) % 1000), shift_x, shift_y);
    void'(queue_row(pictures, 1, 2, 4));
    void'(queue_row(pictures, 2, 3, 2));
    wait_outputs(60000);
  endtask

  task automatic finish_test();
    wait_outputs(60000);
    wait_cycles(300);
    if (expected.size() != 0 || dma_queue.size() != 0)
      fail("blocks left over at the end");
    check_status(0, settled_input_error(), 0);
    $display("%s: %0d blocks accepted, %0d discarded, %0d configurations", test_name, blocks_accepted,
             blocks_discarded, versions.size());
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d failures", errors);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("input_registers=%d", input_registers));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    if ($value$plusargs("filter_lanes=%d", filter_lanes))
      filter_cycles_min = 384 / filter_lanes;
    content_random = content_random ^ (32'(seed) * 32'h9E37_79B9);
    dma_random = dma_random ^ (32'(seed) * 32'h85EB_CA77);
    sink_random = sink_random ^ (32'(seed) * 32'hC2B2_AE3D);
    motion_sink_random = motion_sink_random ^ (32'(seed) * 32'h27D4_EB2F);

    initial_reset();
    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "row_stall": run_row_stall();
      "long_stall": run_long_stall();
      "core_reset": begin
        run_core_reset();
        run_commit_reset(8);
        run_commit_reset(100);
      end
      "apb_reset": run_apb_reset();
      "commit_rules": begin
        run_commit_rules();
        run_commit_point();
      end
      "commit_reset": run_commit_reset(reset_cycles);
      "commit_point": run_commit_point();
      "input_errors": run_input_errors();
      "content": run_content();
      "stress": run_stress();
      default: abort($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
