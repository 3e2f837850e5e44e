// Release 1.3's peak picker from commit 8068f31, taken unchanged but for the module name.
// Finds the two strongest disjoint three-bin windows of one elevation in a single pass.
module peak_pick_r13 (
  input  logic        clk,
  input  logic        dp_rst_n,
  input  logic        scan_en,

  input  logic        word_valid,
  input  logic        word_first,
  input  logic        word_last,
  input  logic [63:0] word_data,

  output logic        done,
  output logic [8:0]  peak1_start,
  output logic [17:0] peak1_sum,
  output logic [8:0]  peak2_start,
  output logic [17:0] peak2_sum
);

  // WINDOW SUMS
  // The read data holds for two cycles, so the four windows ending in a word are
  // summed two a cycle: 4w-2 and 4w-1 in the first, 4w and 4w+1 in the second.
  logic        half;
  logic        first_q;
  logic        last_q;
  logic [15:0] prev2;
  logic [15:0] prev3;
  logic [15:0] term_x;
  logic [15:0] term_y;
  logic [15:0] term_z;
  logic [15:0] term_u;
  logic [16:0] middle;

  assign term_x = half ? word_data[15:0] : prev2;
  assign term_y = half ? word_data[31:16] : prev3;
  assign term_z = half ? word_data[47:32] : word_data[15:0];
  assign term_u = half ? word_data[63:48] : word_data[31:16];
  assign middle = {1'b0, term_y} + {1'b0, term_z};

  logic        pair_valid;
  logic        pair_fresh;
  logic        pair_last;
  logic [8:0]  start_a;
  logic [17:0] value_a;
  logic [17:0] value_b;
  logic        load_a;
  logic        window_clk;
  logic        prev_clk;

  assign load_a = word_valid & ~word_first;

  // Window and carry gates
  cell_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (load_a || half),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  cell_clock_gate u_prev_gate (
    .clk       (clk),
    .enable    (half),
    .scan_en   (scan_en),
    .gated_clk (prev_clk)
  );

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      half <= 1'b0;
      first_q <= 1'b0;
      last_q <= 1'b0;
      pair_valid <= 1'b0;
      pair_fresh <= 1'b0;
      pair_last <= 1'b0;
    end else begin
      half <= word_valid;
      if (word_valid) begin
        first_q <= word_first;
        last_q <= word_last;
      end
      pair_valid <= load_a | half;
      pair_fresh <= half & first_q;
      pair_last <= half & last_q;
    end
  end

  always_ff @(posedge window_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      start_a <= '0;
    end else if (half && first_q) begin
      start_a <= '0;
    end else begin
      start_a <= start_a + 9'd2;
    end
  end

  always_ff @(posedge window_clk) begin
    value_a <= {1'b0, middle} + {2'b00, term_x};
    value_b <= {1'b0, middle} + {2'b00, term_u};
  end

  always_ff @(posedge prev_clk) begin
    prev2 <= word_data[47:32];
    prev3 <= word_data[63:48];
  end

  logic [8:0] start_b;

  assign start_b = start_a + 9'd1;

  // RUNNING STATE
  logic [17:0] first_sum;
  logic [8:0]  first_start;
  logic        first_valid;
  logic [17:0] second_sum;
  logic [8:0]  second_start;
  logic        second_valid;
  logic [17:0] early_sum;        // best window at least three starts back
  logic [8:0]  early_start;
  logic        early_valid;
  logic [17:0] back2;            // window start_a - 2
  logic [17:0] back1;            // window start_a - 1
  logic        back_valid;

  logic        have_first;
  logic        have_second;
  logic        have_early;
  logic        have_back;

  assign have_first = first_valid & ~pair_fresh;
  assign have_second = second_valid & ~pair_fresh;
  assign have_early = early_valid & ~pair_fresh;
  assign have_back = back_valid & ~pair_fresh;

  // Early maximum for window b also covers window start_a - 2.
  logic        take_back2;
  logic [17:0] early_b_sum;
  logic [8:0]  early_b_start;
  logic        early_b_valid;
  logic        take_back1;

  assign take_back2 = have_back & (~have_early | (back2 > early_sum));
  assign early_b_sum = take_back2 ? back2 : early_sum;
  assign early_b_start = take_back2 ? start_a - 9'd2 : early_start;
  assign early_b_valid = have_early | have_back;
  assign take_back1 = have_back & (~early_b_valid | (back1 > early_b_sum));

  // Window a against the state, window b against the state and against a.
  logic a_first;
  logic a_clear;
  logic a_second;
  logic b_first;
  logic b_clear;
  logic b_second;
  logic b_over_a;
  logic [9:0] clear_start;

  assign clear_start = {1'b0, first_start} + 10'd3;
  assign b_over_a = value_b > value_a;
  assign a_first = ~have_first | (value_a > first_sum);
  assign a_clear = {1'b0, start_a} >= clear_start;
  assign a_second = ~a_first & a_clear & (~have_second | (value_a > second_sum));
  assign b_first = a_first ? b_over_a : (~have_first | (value_b > first_sum));
  assign b_clear = ~a_first & ({1'b0, start_b} >= clear_start);
  assign b_second = ~b_first & b_clear & (a_second ? b_over_a : (~have_second | (value_b > second_sum)));

  logic [17:0] next_first_sum;
  logic [8:0]  next_first_start;
  logic [17:0] next_second_sum;
  logic [8:0]  next_second_start;
  logic        next_second_valid;

  always_comb begin
    next_first_sum = first_sum;
    next_first_start = first_start;
    next_second_sum = second_sum;
    next_second_start = second_start;
    next_second_valid = have_second;
    if (a_first) begin
      next_first_sum = value_a;
      next_first_start = start_a;
      next_second_sum = early_sum;
      next_second_start = early_start;
      next_second_valid = have_early;
    end else if (a_second) begin
      next_second_sum = value_a;
      next_second_start = start_a;
      next_second_valid = 1'b1;
    end
    if (b_first) begin
      next_first_sum = value_b;
      next_first_start = start_b;
      next_second_sum = early_b_sum;
      next_second_start = early_b_start;
      next_second_valid = early_b_valid;
    end else if (b_second) begin
      next_second_sum = value_b;
      next_second_start = start_b;
      next_second_valid = 1'b1;
    end
  end

  // STATE UPDATE
  // Both gates open on pair_valid, which trails the read data's valid bit. A gate on
  // the drain flag would close before the last word of a drain reaches the state.
  logic state_clk;
  logic peak_clk;

  cell_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (pair_valid),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  cell_clock_gate u_peak_gate (
    .clk       (clk),
    .enable    (pair_valid && pair_last),
    .scan_en   (scan_en),
    .gated_clk (peak_clk)
  );

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      done <= 1'b0;
    end else begin
      done <= pair_valid & pair_last;
    end
  end

  always_ff @(posedge state_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      early_valid <= 1'b0;
      back_valid <= 1'b0;
    end else begin
      first_valid <= 1'b1;
      second_valid <= next_second_valid;
      early_valid <= early_b_valid;
      back_valid <= 1'b1;
    end
  end

  always_ff @(posedge state_clk) begin
    first_sum <= next_first_sum;
    first_start <= next_first_start;
    second_sum <= next_second_sum;
    second_start <= next_second_start;
    early_sum <= take_back1 ? back1 : early_b_sum;
    early_start <= take_back1 ? start_a - 9'd1 : early_b_start;
    back2 <= value_a;
    back1 <= value_b;
  end

  always_ff @(posedge peak_clk) begin
    peak1_start <= next_first_start;
    peak1_sum <= next_first_sum;
    peak2_start <= next_second_start;
    peak2_sum <= next_second_sum;
  end

endmodule
