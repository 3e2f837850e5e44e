// Release 2.0's peak picker against release 1.3's one cycle behind, on the same inputs.
module peak_pick_latency (
  input  logic        clk,
  input  logic        release_reset,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic        word_last,
  input  logic [63:0] word_data
);

  // RESET AND SCAN ENABLE
  // The reset is asserted from the first cycle until release_reset rises, and never again.
  // hist_core passes its dp_rst_n straight to the picker, but a reset within a pass lets
  // release 1.3 land the update that release 2.0 still has in flight and then drops.
  // scan_en is held low. hist_core takes it from the chip's scan enable pad, and in the
  // shift it opens every gate, which has no function to compare.
  logic dp_rst_n = 1'b0;
  logic scan_en;

  always_ff @(posedge clk) dp_rst_n <= dp_rst_n | release_reset;

  assign scan_en = 1'b0;

  // BOTH RELEASES
  logic        done;
  logic [8:0]  peak1_start;
  logic [17:0] peak1_sum;
  logic [8:0]  peak2_start;
  logic [17:0] peak2_sum;
  logic        done_r13;
  logic [8:0]  peak1_start_r13;
  logic [17:0] peak1_sum_r13;
  logic [8:0]  peak2_start_r13;
  logic [17:0] peak2_sum_r13;

  peak_pick u_new (
    .clk,
    .dp_rst_n,
    .scan_en,
    .word_valid,
    .word_first,
    .word_last,
    .word_data,
    .done,
    .peak1_start,
    .peak1_sum,
    .peak2_start,
    .peak2_sum
  );

  peak_pick_r13 u_r13 (
    .clk,
    .dp_rst_n,
    .scan_en,
    .word_valid,
    .word_first,
    .word_last,
    .word_data,
    .done(done_r13),
    .peak1_start(peak1_start_r13),
    .peak1_sum(peak1_sum_r13),
    .peak2_start(peak2_start_r13),
    .peak2_sum(peak2_sum_r13)
  );

  // ONE CYCLE BEHIND
  logic        done_late;
  logic [8:0]  peak1_start_late;
  logic [17:0] peak1_sum_late;
  logic [8:0]  peak2_start_late;
  logic [17:0] peak2_sum_late;

  always_ff @(posedge clk) begin
    done_late <= done_r13;
    peak1_start_late <= peak1_start_r13;
    peak1_sum_late <= peak1_sum_r13;
    peak2_start_late <= peak2_start_r13;
    peak2_sum_late <= peak2_sum_r13;
  end

  // OUTPUTS
  always_comb begin
    done_equal: assert (done == done_late);
    peak1_start_equal: assert (peak1_start == peak1_start_late);
    peak1_sum_equal: assert (peak1_sum == peak1_sum_late);
    peak2_start_equal: assert (peak2_start == peak2_start_late);
    peak2_sum_equal: assert (peak2_sum == peak2_sum_late);
  end

  // STATE ONE CYCLE BEHIND
  // These hold the proof by induction. The front end up to the term select runs in step in
  // both releases, and the window sums of release 1.3 are what release 2.0 holds in its term
  // stage. Release 1.3 can still load its sums in reset while the sum gate stays shut, so
  // release 2.0's sums match only in the cycles that use them.
  logic        pair_valid_late;
  logic        pair_fresh_late;
  logic        pair_last_late;
  logic [8:0]  start_a_late;
  logic [17:0] value_a_late;
  logic [17:0] value_b_late;
  logic [17:0] first_sum_late;
  logic [8:0]  first_start_late;
  logic        first_valid_late;
  logic [17:0] second_sum_late;
  logic [8:0]  second_start_late;
  logic        second_valid_late;
  logic [17:0] early_sum_late;
  logic [8:0]  early_start_late;
  logic        early_valid_late;
  logic [17:0] back2_late;
  logic [17:0] back1_late;
  logic        back_valid_late;

  always_ff @(posedge clk) begin
    pair_valid_late <= u_r13.pair_valid;
    pair_fresh_late <= u_r13.pair_fresh;
    pair_last_late <= u_r13.pair_last;
    start_a_late <= u_r13.start_a;
    value_a_late <= u_r13.value_a;
    value_b_late <= u_r13.value_b;
    first_sum_late <= u_r13.first_sum;
    first_start_late <= u_r13.first_start;
    first_valid_late <= u_r13.first_valid;
    second_sum_late <= u_r13.second_sum;
    second_start_late <= u_r13.second_start;
    second_valid_late <= u_r13.second_valid;
    early_sum_late <= u_r13.early_sum;
    early_start_late <= u_r13.early_start;
    early_valid_late <= u_r13.early_valid;
    back2_late <= u_r13.back2;
    back1_late <= u_r13.back1;
    back_valid_late <= u_r13.back_valid;
  end

  always_comb begin
    front_equal: assert (u_new.half == u_r13.half && u_new.first_q == u_r13.first_q &&
                         u_new.last_q == u_r13.last_q && u_new.prev2 == u_r13.prev2 &&
                         u_new.prev3 == u_r13.prev3 && u_new.pair_valid == u_r13.pair_valid &&
                         u_new.pair_fresh == u_r13.pair_fresh && u_new.pair_last == u_r13.pair_last);
    terms_equal: assert (u_r13.value_a == {1'b0, u_new.middle_q} + {2'b00, u_new.term_x_q} &&
                         u_r13.value_b == {1'b0, u_new.middle_q} + {2'b00, u_new.term_u_q});
    pair_late: assert (u_new.pair_valid_q == pair_valid_late && u_new.pair_fresh_q == pair_fresh_late &&
                       u_new.pair_last_q == pair_last_late && u_new.start_a == start_a_late);
    sums_late: assert (!u_new.pair_valid_q ||
                       (u_new.value_a == value_a_late && u_new.value_b == value_b_late));
    b_over_a_kept: assert (u_new.b_over_a == (u_new.value_b > u_new.value_a));
    state_late: assert (u_new.first_sum == first_sum_late && u_new.first_start == first_start_late &&
                        u_new.first_valid == first_valid_late && u_new.second_sum == second_sum_late &&
                        u_new.second_start == second_start_late && u_new.second_valid == second_valid_late &&
                        u_new.early_sum == early_sum_late && u_new.early_start == early_start_late &&
                        u_new.early_valid == early_valid_late && u_new.back2 == back2_late &&
                        u_new.back1 == back1_late && u_new.back_valid == back_valid_late);
    back_over_kept: assert (u_new.back_over == (u_new.back1 > u_new.back2));
  end

endmodule
