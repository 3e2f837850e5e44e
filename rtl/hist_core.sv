// Histogram datapath: crossbar, bank queues, bank pipelines, readout and peak pickers.
module hist_core
  import hummock_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic        clk,
  input  logic        dp_rst_n,
  input  logic        rst_n,
  input  logic        scan_en,

  input  inc_beat_t   in_beat,
  input  logic        in_valid,
  output logic        in_ready,

  input  logic        fill_start,
  input  logic        fill_buffer,
  input  pixel_desc_t desc,
  input  logic        desc_valid,
  input  logic        pixel_lost_busy,
  output logic [1:0]  buffer_free,
  output logic [7:0]  buffer_state,
  output logic        clearing,
  output logic [1:0]  events_in_inc,

  output logic        ret_wr_valid,
  output logic [63:0] ret_wr_data,
  input  logic        ret_wr_ready,
  input  logic [7:0]  ret_free,
  input  logic        ret_in_reset,

  output logic        pixel_out,
  output logic        pixel_lost_return,
  output logic        drain_start,
  output logic        drain_done,
  output logic        idle,

  input  bist_bus_t   bist,
  output logic [7:0]  bist_fail,
  output logic [79:0] bist_fail_addr
);

  // CROSSBAR
  logic [3:0] push_ready;
  logic       push_fire;
  logic [3:0] push_a;
  logic [3:0] push_b;
  logic       push_token;
  logic       token_tag;
  logic       a_tag;
  logic [9:0] a_word;
  logic [7:0] a_count;
  logic       b_tag;
  logic [9:0] b_word;
  logic [7:0] b_count;
  logic       xbar_idle;

  write_xbar u_write_xbar (
    .clk,
    .dp_rst_n,
    .in_beat,
    .in_valid,
    .in_ready,
    .enable(~clearing),
    .push_ready,
    .push_fire,
    .push_a,
    .push_b,
    .push_token,
    .token_tag,
    .a_tag,
    .a_word,
    .a_count,
    .b_tag,
    .b_word,
    .b_count,
    .accepted(events_in_inc),
    .idle(xbar_idle)
  );

  // BANKS
  logic [3:0]        closed;
  logic [3:0]        closed_tag;
  logic [3:0]        queue_empty;
  logic [3:0]        bank_idle;
  logic [1:0]        ro_select;
  logic              ro_men;
  logic              ro_wen;
  logic              ro_ren;
  logic [9:0]        ro_addr;
  logic              drain_buffer;
  logic              word_valid;
  logic              word_first;
  logic              word_last;
  logic [3:0]        peak_done;
  logic [3:0][8:0]   peak1_start;
  logic [3:0][17:0]  peak1_sum;
  logic [3:0][8:0]   peak2_start;
  logic [3:0][17:0]  peak2_sum;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic        head_valid;
    logic        head_token;
    logic        head_tag;
    logic [9:0]  head_word;
    logic [15:0] head_count;
    logic        pop;
    logic        pop_may;
    logic        open_valid;
    logic        open_tag;
    logic [9:0]  open_word;
    logic [15:0] open_count;
    logic        open_add;
    logic [7:0]  open_add_count;
    logic [63:0] drain_data;

    bank_queue #(
      .DEPTH(QUEUE_DEPTH)
    ) u_bank_queue (
      .clk,
      .dp_rst_n,
      .scan_en,
      .push_fire,
      .push_a(push_a[bank]),
      .push_b(push_b[bank]),
      .push_token,
      .token_tag,
      .a_tag,
      .a_word,
      .a_count,
      .b_tag,
      .b_word,
      .b_count,
      .push_ready(push_ready[bank]),
      .open_valid,
      .open_tag,
      .open_word,
      .open_count,
      .open_add,
      .open_add_count,
      .pop,
      .pop_may,
      .head_valid,
      .head_token,
      .head_tag,
      .head_word,
      .head_count
    );

    assign queue_empty[bank] = ~head_valid;

    hist_bank #(
      .BANK(bank)
    ) u_hist_bank (
      .clk,
      .dp_rst_n,
      .rst_n,
      .scan_en,
      .head_valid,
      .head_token,
      .head_tag,
      .head_word,
      .head_count,
      .pop,
      .pop_may,
      .open_valid,
      .open_tag,
      .open_word,
      .open_count,
      .open_add,
      .open_add_count,
      .closed(closed[bank]),
      .closed_tag(closed_tag[bank]),
      .idle(bank_idle[bank]),
      .ro_select,
      .ro_men,
      .ro_wen,
      .ro_ren,
      .ro_addr,
      .drain_buffer,
      .drain_data,
      .bist,
      .bist_fail(bist_fail[2 * bank +: 2]),
      .bist_fail_addr(bist_fail_addr[20 * bank +: 20])
    );

    peak_pick u_peak_pick (
      .clk,
      .dp_rst_n,
      .scan_en,
      .word_valid,
      .word_first,
      .word_last,
      .word_data(drain_data),
      .done(peak_done[bank]),
      .peak1_start(peak1_start[bank]),
      .peak1_sum(peak1_sum[bank]),
      .peak2_start(peak2_start[bank]),
      .peak2_sum(peak2_sum[bank])
    );
  end

  // READOUT
  readout u_readout (
    .clk,
    .dp_rst_n,
    .scan_en,
    .fill_start,
    .fill_buffer,
    .desc,
    .desc_valid,
    .pixel_lost_busy,
    .buffer_free,
    .buffer_state,
    .clearing,
    .closed,
    .closed_tag,
    .ro_select,
    .ro_men,
    .ro_wen,
    .ro_ren,
    .ro_addr,
    .drain_buffer,
    .word_valid,
    .word_first,
    .word_last,
    .peak_done,
    .peak1_start,
    .peak1_sum,
    .peak2_start,
    .peak2_sum,
    .ret_wr_valid,
    .ret_wr_data,
    .ret_wr_ready,
    .ret_free,
    .ret_in_reset,
    .pixel_out,
    .pixel_lost_return,
    .drain_start,
    .drain_done
  );

  assign idle = xbar_idle & (&queue_empty) & (&bank_idle);

endmodule
