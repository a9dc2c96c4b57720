// Control invariants of the engine named gold, proved by engine_control.sby
// State codes: IDLE 0, COARSE 1, WAIT_COARSE 2, FINE 3, DRAIN 4
logic gold_idle;
logic gold_reload;
logic gold_early_done;

assign gold_idle = gold.state == 3'd0;
assign gold_reload = (start && gold_idle) || (gold.state == 3'd2 && gold.coarse_done);

// Done with pair_best_final stuck at 1, on the engine's own clock
always_ff @(posedge clk) begin
  if (start || !gold_idle || !rst_n || scan_en) begin
    gold_early_done <= rst_n && gold.valid5 && !gold.pair_best_coarse;
  end
end

always_comb begin
  if (age != 2'd0) begin
    // Idle
    if (gold_idle) begin
      `FACT (!gold.valid0 && !gold.valid1 && !gold.valid2 && !gold.valid3 && !gold.valid4 && !gold.valid5);
      `FACT (!gold.coarse_done && !gold.done);
      `FACT (!gold.win_rd && !gold.capture_valid);
      // A reset edge taken in COARSE leaves coarse_mode set until the second reset edge
      `FACT (!gold.coarse_mode || (!rst_n_q1 && rst_n_q2));
    end
    if (gold_idle && rst_n) begin
      `FACT (gold.pair_sad == (gold.take_b ? gold.sad_b : gold.sad_a));
      `FACT (gold.pair_best_vx == (gold.take_b ? gold.vx4 + (gold.coarse4 ? 6'sd2 : 6'sd1) : gold.vx4));
      `FACT (gold.pair_best_vy == gold.vy4);
      `FACT (gold.pair_best_final == gold.final4 && gold.pair_best_coarse == gold.coarse4);
    end

    // Running minimum reloads
    `FACT (!gold_reload || !gold.valid5);

    // Pair indices
    `FACT (!gold.valid0 || gold.tag0.index <= 4'd8);
    `FACT (!gold.valid1 || gold.tag1.index <= 4'd8);
    `FACT (!gold.valid2 || gold.tag2.index <= 4'd8);

    // DRAIN with the last two pairs of row 18
    `FACT (!gold.done || gold.state == 3'd4);
    if (gold.state == 3'd4) begin
      `FACT (!gold.valid0 && !gold.valid1 && !gold.valid2);
      `FACT (!gold.win_rd && !gold.capture_valid);
      `FACT (!gold.valid3 || (gold.tag3.final_pair && gold.tag3.last && !gold.tag3.coarse));
      `FACT (!gold.valid4 || (!gold.coarse4 && (gold.final4 || gold.valid3)));
      `FACT (!gold.valid5 || (!gold.pair_best_coarse && (gold.pair_best_final || gold.valid4)));
      `FACT (!gold.valid5 || !gold.valid3);
      `FACT (!gold.valid5 || !gold.pair_best_final || !gold.valid4);
      `FACT (gold.valid3 || gold.valid4 || gold.valid5 || gold.done);
      `FACT (!gold.done || (!gold.valid3 && !gold.valid4 && !gold.valid5));
      `FACT (!gold_early_done || (!gold.valid3 && !gold.valid4));
      `FACT (!gold_early_done || (gold.valid5 && gold.pair_best_final) || gold.done);
    end
  end
end
