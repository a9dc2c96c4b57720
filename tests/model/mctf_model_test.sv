// Edge cases of the reference model, run without the RTL
module mctf_model_test;
  import mctf_model_pkg::*;

  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  function automatic config_t uniform_config(int center_weight, int table_value);
    config_t cfg;
    cfg.center_weight = center_weight;
    cfg.index_scale = 16;
    cfg.noise_floor = 64;
    foreach (cfg.weight_table[i])
      cfg.weight_table[i] = table_value;
    return cfg;
  endfunction

  function automatic config_t falling_config();
    config_t cfg;
    cfg.center_weight = 16;
    cfg.index_scale = 24;
    cfg.noise_floor = 40;
    foreach (cfg.weight_table[i])
      cfg.weight_table[i] = (i < 48) ? 48 - i : 0;
    return cfg;
  endfunction

  // Split a weight sum into w0 (at least 1) and four neighbor weights of at most 63
  function automatic void split_sum(int sum, output int weight [5]);
    int rest;
    weight[0] = (sum > 253) ? sum - 252 : 1;
    rest = sum - weight[0];
    for (int k = 1; k <= 4; k++) begin
      weight[k] = (rest > 63) ? 63 : rest;
      rest -= weight[k];
    end
  endfunction

  function automatic bit planes_equal(const ref result_t res, const ref block_t b);
    for (int i = 0; i < 256; i++)
      if (res.luma[i/16][i%16] != b.luma[i/16][i%16])
        return 0;
    for (int i = 0; i < 64; i++)
      if (res.cb[i/8][i%8] != b.cb[i/8][i%8] || res.cr[i/8][i%8] != b.cr[i/8][i%8])
        return 0;
    return 1;
  endfunction

  function automatic bit planes_constant(const ref result_t res, input int value);
    for (int i = 0; i < 256; i++)
      if (int'(res.luma[i/16][i%16]) != value)
        return 0;
    for (int i = 0; i < 64; i++)
      if (int'(res.cb[i/8][i%8]) != value || int'(res.cr[i/8][i%8]) != value)
        return 0;
    return 1;
  endfunction

  // Flat input for every sum and pixel value
  task automatic test_flat_pixels();
    int weight [5];
    int neighbor [4];
    int bad_pixels = 0;
    int bad_recip = 0;
    int bad_shift = 0;
    for (int sum = 1; sum <= 315; sum++) begin
      int shift_k = mctf_model::shift_for_sum(sum);
      int recip = mctf_model::reciprocal(sum);
      split_sum(sum, weight);
      if (recip < 32768 || recip > 65535)
        bad_recip++;
      if (!((1 << shift_k) >= sum && (shift_k == 0 || (1 << (shift_k - 1)) < sum)))
        bad_shift++;
      for (int p = 0; p < 256; p++) begin
        foreach (neighbor[k])
          neighbor[k] = p;
        if (mctf_model::filter_pixel(p, neighbor, weight, recip, shift_k) != pixel_t'(p))
          bad_pixels++;
      end
    end
    check(bad_pixels == 0, "flat input passes for every sum 1..315 and value 0..255");
    check(bad_recip == 0, "recip within 32768..65535 for every sum");
    check(bad_shift == 0, "kk is the bit length of sum - 1");

    for (int m = 0; m <= 8; m++) begin
      int sum = 1 << m;
      check(mctf_model::shift_for_sum(sum) == m && mctf_model::reciprocal(sum) == 32768, $sformatf("power-of-two sum %0d gives recip 32768", sum));
    end
  endtask

  // Hand-computed arithmetic
  task automatic test_arithmetic();
    int weight [5] = '{4, 1, 2, 3, 0};
    int neighbor [4] = '{110, 90, 120, 50};
    check(mctf_model::shift_for_sum(1) == 0 && mctf_model::reciprocal(1) == 32768, "sum 1");
    check(mctf_model::shift_for_sum(3) == 2 && mctf_model::reciprocal(3) == 43690, "sum 3");
    check(mctf_model::shift_for_sum(5) == 3 && mctf_model::reciprocal(5) == 52428, "sum 5");
    check(mctf_model::shift_for_sum(257) == 9 && mctf_model::reciprocal(257) == 65280, "sum 257");
    check(mctf_model::shift_for_sum(315) == 9 && mctf_model::reciprocal(315) == 53261, "sum 315");
    check(mctf_model::filter_pixel(100, neighbor, weight, mctf_model::reciprocal(10), mctf_model::shift_for_sum(10)) == 105, "weighted pixel example");

    check(mctf_model::weight_index(1000, 16, 100, 50) == 63, "index saturates at 63");
    check(mctf_model::weight_index(100, 1, 50, 50) == 1, "index example");
    check(mctf_model::weight_index(300, 4, 0, 0) == 63, "noise floor 0 acts as 1");
    check(mctf_model::weight_index(0, 255, 0, 0) == 0, "index defined for noise 0 and floor 0");
    check(mctf_model::weight_index(65280, 100, 49980, 65535) == 56, "largest operands");

    check(mctf_model::chroma_vector(-17) == -9 && mctf_model::chroma_vector(17) == 8 && mctf_model::chroma_vector(-1) == -1 && mctf_model::chroma_vector(0) == 0,
          "chroma vector rounds toward minus infinity");
  endtask

  // Noise of single impulses
  task automatic test_noise();
    block_t b;
    for (int i = 0; i < 256; i++)
      b.luma[i/16][i%16] = 0;
    b.luma[7][7] = 100;
    check(mctf_model::noise_estimate(b) == 200, "noise of an inner impulse");
    b.luma[7][7] = 0;
    b.luma[0][5] = 100;
    check(mctf_model::noise_estimate(b) == 25, "noise of an edge impulse");
    b.luma[0][5] = 0;
    b.luma[0][0] = 255;
    check(mctf_model::noise_estimate(b) == 0, "corner pixel is never used");
  endtask

  // Beat packing
  task automatic test_packing();
    block_t b;
    result_t res;
    logic [127:0] beat;
    picture_set pictures = new(16, 16);
    pictures.fill_moving(5, 16, 4, 2, 0, 1);
    pictures.extract(0, 0, b);

    beat = mctf_model::center_beat(b, 17);
    check(beat[7:0] == b.cb[2][0] && beat[71:64] == b.cb[3][0] && beat[127:120] == b.cb[3][7], "Cb beat layout");
    beat = mctf_model::center_beat(b, 23);
    check(beat[63:56] == b.cr[6][7] && beat[127:120] == b.cr[7][7], "Cr beat layout");
    beat = mctf_model::center_beat(b, 4);
    check(beat[7:0] == b.luma[4][0] && beat[127:120] == b.luma[4][15], "luma beat layout");
    beat = mctf_model::strip_beat(b, 2, -2, 0);
    check(beat[7:0] == pictures.get(2, 0, -32, -9) && beat[127:120] == pictures.get(2, 0, -17, -9), "luma strip -2");
    beat = mctf_model::strip_beat(b, 4, 2, 33);
    check(beat[7:0] == pictures.get(4, 0, 32, 24) && beat[127:120] == pictures.get(4, 0, 47, 24), "luma strip +2");
    beat = mctf_model::strip_beat(b, 11, 1, 8);
    check(beat[7:0] == pictures.get(3, 2, 8, 11) && beat[127:120] == pictures.get(3, 2, 15, 12), "Cr strip +1");
    beat = mctf_model::strip_beat(b, 5, 0, 2);
    check(beat[7:0] == pictures.get(1, 1, 0, -1) && beat[71:64] == pictures.get(1, 1, 0, 0), "Cb strip 0");

    res.vx[3] = -17;
    res.vy[3] = 9;
    res.sad[3] = 'h1234;
    res.weight[4] = 63;
    check(mctf_model::motion_data(res, 3, 1) == 64'h0000_03FF_1234_09EF, "motion beat fields");
    res.vx[0] = 17;
    res.vy[0] = -9;
    res.sad[0] = 65280;
    res.weight[1] = 0;
    check(mctf_model::motion_data(res, 0, 0) == 64'h0000_0000_FF00_F711, "motion beat of neighbor 0");
    check(mctf_model::output_user(1, 0) && !mctf_model::output_user(1, 1) && !mctf_model::output_user(0, 0), "output TUSER");
    check(mctf_model::output_last(23) && !mctf_model::output_last(22), "output TLAST");
    check(mctf_model::unit_beats(0) == 24 && mctf_model::unit_beats(4) == 34 && mctf_model::unit_beats(5) == 9 && mctf_model::unit_beats(12) == 9, "unit lengths");
  endtask

  // Flat blocks, noise 0
  task automatic test_flat_blocks();
    block_t b;
    result_t res;
    config_t cfg = falling_config();
    picture_set pictures = new(48, 32);

    pictures.fill_constant(77);
    pictures.extract(1, 0, b);
    cfg.noise_floor = 0;
    res = mctf_model::filter_block(b, cfg);
    check(res.noise == 0 && res.sad[0] == 0 && res.index[0] == 0, "flat block: noise 0 and index 0 with floor 0");
    check(planes_constant(res, 77), "flat block passes unchanged");

    pictures.fill_flat_blocks(3);
    pictures.extract(1, 1, b);
    res = mctf_model::filter_block(b, cfg);
    check(res.noise == 0, "flat center block has noise 0");
    for (int k = 0; k < 4; k++) begin
      int expected = res.sad[k] * 24;
      expected = (expected > 63) ? 63 : expected;
      check(res.index[k] == expected, $sformatf("flat block index of neighbor %0d uses floor 1", k));
    end
  endtask

  // Linear ramps
  task automatic test_ramps();
    block_t b;
    result_t res;
    config_t cfg = falling_config();
    picture_set pictures = new(64, 48);

    pictures.fill_ramp(20, 3, 2);
    pictures.extract(1, 1, b);
    res = mctf_model::filter_block(b, cfg);
    check(res.noise == 0, "linear ramp has noise 0");
    for (int k = 0; k < 4; k++) begin
      int expected_sad = 256 * ((k - 1) * 3 + (2 - k) * 2 < 0 ? -((k - 1) * 3 + (2 - k) * 2) : (k - 1) * 3 + (2 - k) * 2);
      check(res.sad[k] <= mctf_model::full_sad(b, k, k - 1, 2 - k), $sformatf("ramp search of neighbor %0d reaches the motion", k));
      check(mctf_model::full_sad(b, k, 0, 0) == expected_sad, $sformatf("ramp SAD at zero vector of neighbor %0d", k));
    end

    pictures.fill_ramp(10, 1, 0);
    pictures.copy_center_to_neighbors();
    pictures.extract(2, 1, b);
    res = mctf_model::filter_block(b, cfg);
    check(res.coarse_x[0] == 0 && res.coarse_y[0] == -8, "horizontal ramp: first zero-SAD coarse candidate");
    check(res.vx[0] == 0 && res.vy[0] == -9 && res.sad[0] == 0, "horizontal ramp: first zero-SAD refinement");
    check(planes_equal(res, b), "ramp with matching neighbors passes unchanged");
  endtask

  // Scene cut with unrelated neighbors and a weight at index 0 only
  task automatic test_scene_cut();
    block_t b;
    result_t res;
    config_t cfg = uniform_config(32, 0);
    picture_set pictures = new(64, 32);
    cfg.weight_table[0] = 63;
    cfg.index_scale = 255;
    cfg.noise_floor = 1;
    pictures.fill_moving(11, 16, 4, 2, 100, 0);
    for (int bx = 0; bx < 4; bx++) begin
      pictures.extract(bx, 1, b);
      res = mctf_model::filter_block(b, cfg);
      check(res.sum == 32 && res.weight[1] == 0 && res.weight[4] == 0, $sformatf("scene cut block %0d: neighbor weights 0", bx));
      check(planes_equal(res, b), $sformatf("scene cut block %0d: output equals the center", bx));
    end
  endtask

  // Saturated content
  task automatic test_all_255();
    block_t b;
    result_t res;
    config_t cfg = uniform_config(63, 63);
    picture_set pictures = new(32, 32);
    pictures.fill_constant(255);
    pictures.extract(0, 1, b);
    res = mctf_model::filter_block(b, cfg);
    check(res.sum == 315 && planes_constant(res, 255), "all-255 with sum 315");
    cfg = falling_config();
    res = mctf_model::filter_block(b, cfg);
    check(planes_constant(res, 255), "all-255 with falling table");
  endtask

  // SAD ties keep the earliest candidate
  task automatic test_ties();
    block_t b;
    result_t res;
    config_t cfg = falling_config();
    picture_set pictures = new(96, 48);

    pictures.fill_periodic(0, 0);
    pictures.extract(2, 1, b);
    res = mctf_model::filter_block(b, cfg);
    check(mctf_model::coarse_sad(b, 0, -16, -8) == 0 && mctf_model::coarse_sad(b, 0, 0, 0) == 0, "checkerboard: every coarse candidate ties");
    check(res.coarse_x[1] == -16 && res.coarse_y[1] == -8, "checkerboard: first coarse candidate wins");
    check(res.vx[1] == -17 && res.vy[1] == -9 && res.sad[1] == 0, "checkerboard: first refinement wins");

    pictures.fill_periodic(1, 0);
    pictures.extract(2, 1, b);
    res = mctf_model::filter_block(b, cfg);
    check(res.coarse_x[2] == -16 && res.coarse_y[2] == -8, "stripes: first of the tied coarse candidates");
    check(res.vx[2] == -16 && res.vy[2] == -9 && res.sad[2] == 0, "stripes: first tied refinement");

    pictures.fill_periodic(1, 2);
    pictures.extract(2, 1, b);
    res = mctf_model::filter_block(b, cfg);
    check(res.coarse_x[3] == -14 && res.coarse_y[3] == -8, "shifted stripes: first matching coarse candidate");
    check(res.vx[3] == -14 && res.vy[3] == -9 && res.sad[3] == 0, "shifted stripes: first matching refinement");

    pictures.fill_periodic(2, 0);
    pictures.extract(2, 1, b);
    res = mctf_model::filter_block(b, cfg);
    check(res.coarse_x[0] == -12 && res.coarse_y[0] == -8, "period 6 by 4: first coarse candidate of period");
    check(res.vx[0] == -12 && res.vy[0] == -8 && res.sad[0] == 0, "period 6 by 4: zero SAD vector");
  endtask

  // Window edges
  task automatic test_extreme_vectors();
    block_t b;
    result_t res;
    config_t cfg = falling_config();
    int shift_x [4] = '{17, -17, 17, -17};
    int shift_y [4] = '{9, -9, -9, 9};
    int hits = 0;
    picture_set pictures = new(128, 64);
    pictures.fill_shifted(21, shift_x, shift_y);
    for (int by = 1; by < 3; by++)
      for (int bx = 2; bx < 6; bx++) begin
        pictures.extract(bx, by, b);
        res = mctf_model::filter_block(b, cfg);
        for (int k = 0; k < 4; k++)
          if (res.vx[k] == shift_x[k] && res.vy[k] == shift_y[k] && res.sad[k] == 0)
            hits++;
      end
    check(hits == 32, $sformatf("extreme vectors found (%0d of 32)", hits));
  endtask

  // Moving content finds its motion
  task automatic test_motion();
    block_t b;
    result_t res;
    config_t cfg = falling_config();
    int exact = 0;
    int total = 0;
    picture_set pictures = new(128, 64);
    pictures.fill_moving(33, 64, 8, 4, 0, 0);
    for (int by = 0; by < 4; by++)
      for (int bx = 0; bx < 8; bx++) begin
        pictures.extract(bx, by, b);
        res = mctf_model::filter_block(b, cfg);
        for (int k = 0; k < 4; k++) begin
          total++;
          if (res.sad[k] == 0)
            exact++;
        end
      end
    $display("motion content: %0d of %0d searches find a zero-SAD vector", exact, total);
    check(exact * 2 > total, "moving content: most searches find the motion");
  endtask

  initial begin
    test_flat_pixels();
    test_arithmetic();
    test_noise();
    test_packing();
    test_flat_blocks();
    test_ramps();
    test_scene_cut();
    test_all_255();
    test_ties();
    test_extreme_vectors();
    test_motion();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule
