// Core of Hummock-HIST, holding every unit inside the pad ring.
module hummock_core
  import hummock_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_clk,
  input  logic [15:0] link_a_data,
  input  logic        link_a_valid,
  input  logic [15:0] link_b_data,
  input  logic        link_b_valid,
  input  logic        link_shot,
  input  logic        link_facet,
  output logic [7:0]  ret_data,
  output logic        ret_valid,
  output logic        ret_last,
  input  logic        ret_ready,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        scan_en,
  input  logic        test_mode
);

  // CLOCKS AND RESETS
  logic link_clock;
  logic spi_clock;
  logic core_rst_n;
  logic core_in_reset;
  logic dp_rst_n;
  logic dp_accepting;
  logic link_rst_n;
  logic chip_link_rst_n;
  logic spi_frame_rst_n;
  logic spi_hold_rst_n;
  logic link_reset;
  logic dp_reset;
  logic ret_reset;
  logic clearing;

  clk_rst u_clk_rst (
    .clk             (clk),
    .link_clk_pad    (link_clk),
    .spi_sclk_pad    (spi_sclk),
    .rst_n_pad       (rst_n),
    .test_mode       (test_mode),
    .spi_cs_n        (spi_cs_n),
    .link_reset      (link_reset),
    .dp_reset        (dp_reset),
    .clearing        (clearing),
    .link_clk        (link_clock),
    .spi_clk         (spi_clock),
    .core_rst_n      (core_rst_n),
    .core_in_reset   (core_in_reset),
    .dp_rst_n        (dp_rst_n),
    .dp_accepting    (dp_accepting),
    .link_rst_n      (link_rst_n),
    .chip_link_rst_n (chip_link_rst_n),
    .spi_frame_rst_n (spi_frame_rst_n),
    .spi_hold_rst_n  (spi_hold_rst_n)
  );

  // LINK
  link_beat_t  rx_beat;
  logic        rx_valid;
  logic        fifo_accept;
  logic        fifo_room;
  logic        fifo_wr_rst_n;
  logic [15:0] drop_full_a_gray;
  logic [15:0] drop_full_b_gray;
  logic [15:0] drop_reset_a_gray;
  logic [15:0] drop_reset_b_gray;
  link_beat_t  fifo_beat;
  logic        fifo_valid;
  logic        fifo_ready;

  link_rx u_link_rx (
    .link_clk          (link_clock),
    .chip_link_rst_n   (chip_link_rst_n),
    .wr_rst_n          (fifo_wr_rst_n),
    .a_data            (link_a_data),
    .a_valid           (link_a_valid),
    .b_data            (link_b_data),
    .b_valid           (link_b_valid),
    .shot              (link_shot),
    .facet             (link_facet),
    .accept            (fifo_accept),
    .room              (fifo_room),
    .beat              (rx_beat),
    .beat_valid        (rx_valid),
    .drop_full_a_gray  (drop_full_a_gray),
    .drop_full_b_gray  (drop_full_b_gray),
    .drop_reset_a_gray (drop_reset_a_gray),
    .drop_reset_b_gray (drop_reset_b_gray)
  );

  link_fifo u_link_fifo (
    .link_clk     (link_clock),
    .link_rst_n   (link_rst_n),
    .wr_beat      (rx_beat),
    .wr_valid     (rx_valid),
    .accept       (fifo_accept),
    .room         (fifo_room),
    .wr_rst_n     (fifo_wr_rst_n),
    .clk          (clk),
    .dp_rst_n     (dp_rst_n),
    .dp_accepting (dp_accepting),
    .rd_beat      (fifo_beat),
    .rd_valid     (fifo_valid),
    .rd_ready     (fifo_ready),
    .test_mode    (test_mode),
    .scan_en      (scan_en)
  );

  // FACET CORRECTION
  corr_beat_t  corr_beat;
  logic        corr_valid;
  logic        corr_ready;
  logic        table_loaded;
  logic [3:0]  facets;
  logic        tbl_req;
  logic        tbl_we;
  logic [7:0]  tbl_addr;
  logic [15:0] tbl_wdata;
  logic        tbl_ack;
  logic [15:0] tbl_rdata;
  logic [1:0]  drop_table_inc;
  logic [1:0]  drop_invalid_inc;
  logic [1:0]  drop_range_inc;
  logic        facet_idle;
  bist_bus_t   bist;
  logic [9:0]  bist_fail;
  logic [99:0] bist_fail_addr;

  facet_correct u_facet_correct (
    .clk              (clk),
    .dp_rst_n         (dp_rst_n),
    .scan_en          (scan_en),
    .in_beat          (fifo_beat),
    .in_valid         (fifo_valid),
    .in_ready         (fifo_ready),
    .out_beat         (corr_beat),
    .out_valid        (corr_valid),
    .out_ready        (corr_ready),
    .table_loaded     (table_loaded),
    .facets           (facets),
    .tbl_req          (tbl_req),
    .tbl_we           (tbl_we),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_ack          (tbl_ack),
    .tbl_rdata        (tbl_rdata),
    .drop_table_inc   (drop_table_inc),
    .drop_invalid_inc (drop_invalid_inc),
    .drop_range_inc   (drop_range_inc),
    .idle             (facet_idle),
    .rst_n            (core_rst_n),
    .bist             (bist),
    .bist_fail        (bist_fail[8]),
    .bist_fail_addr   (bist_fail_addr[80 +: 10])
  );

  // SHOT SEQUENCER
  inc_beat_t   inc_beat;
  logic        inc_valid;
  logic        inc_ready;
  logic [63:0] facet_skip;
  logic [63:0] facet_pixels;
  logic [47:0] facet_shots;
  logic [1:0]  buffer_free;
  logic        fill_start;
  logic        fill_buffer;
  pixel_desc_t desc;
  logic        desc_valid;
  logic [1:0]  drop_tail_inc;
  logic [1:0]  drop_busy_inc;
  logic        pixel_lost_busy;
  logic        shot_idle;

  shot_seq u_shot_seq (
    .clk             (clk),
    .dp_rst_n        (dp_rst_n),
    .in_beat         (corr_beat),
    .in_valid        (corr_valid),
    .in_ready        (corr_ready),
    .out_beat        (inc_beat),
    .out_valid       (inc_valid),
    .out_ready       (inc_ready),
    .facet_skip      (facet_skip),
    .facet_pixels    (facet_pixels),
    .facet_shots     (facet_shots),
    .buffer_free     (buffer_free),
    .fill_start      (fill_start),
    .fill_buffer     (fill_buffer),
    .desc            (desc),
    .desc_valid      (desc_valid),
    .drop_tail_inc   (drop_tail_inc),
    .drop_busy_inc   (drop_busy_inc),
    .pixel_lost_busy (pixel_lost_busy),
    .idle            (shot_idle)
  );

  // HISTOGRAMS AND READOUT
  logic [7:0]  buffer_state;
  logic [1:0]  events_in_inc;
  logic        ret_wr_valid;
  logic [63:0] ret_wr_data;
  logic        ret_wr_ready;
  logic [7:0]  ret_free;
  logic        ret_in_reset;
  logic        pixel_out;
  logic        pixel_lost_return;
  logic        drain_start;
  logic        drain_done;
  logic        hist_idle;

  hist_core u_hist_core (
    .clk               (clk),
    .dp_rst_n          (dp_rst_n),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .in_beat           (inc_beat),
    .in_valid          (inc_valid),
    .in_ready          (inc_ready),
    .fill_start        (fill_start),
    .fill_buffer       (fill_buffer),
    .desc              (desc),
    .desc_valid        (desc_valid),
    .pixel_lost_busy   (pixel_lost_busy),
    .buffer_free       (buffer_free),
    .buffer_state      (buffer_state),
    .clearing          (clearing),
    .events_in_inc     (events_in_inc),
    .ret_wr_valid      (ret_wr_valid),
    .ret_wr_data       (ret_wr_data),
    .ret_wr_ready      (ret_wr_ready),
    .ret_free          (ret_free),
    .ret_in_reset      (ret_in_reset),
    .pixel_out         (pixel_out),
    .pixel_lost_return (pixel_lost_return),
    .drain_start       (drain_start),
    .drain_done        (drain_done),
    .idle              (hist_idle),
    .bist              (bist),
    .bist_fail         (bist_fail[7:0]),
    .bist_fail_addr    (bist_fail_addr[79:0])
  );

  // RETURN PORT
  logic [7:0] ret_data_func;

  ret_port u_ret_port (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ret_reset_req  (ret_reset),
    .ret_wr_valid   (ret_wr_valid),
    .ret_wr_data    (ret_wr_data),
    .ret_wr_ready   (ret_wr_ready),
    .ret_free       (ret_free),
    .ret_in_reset   (ret_in_reset),
    .ret_data       (ret_data_func),
    .ret_valid      (ret_valid),
    .ret_last       (ret_last),
    .ret_ready_pad  (ret_ready),
    .bist           (bist),
    .bist_fail      (bist_fail[9]),
    .bist_fail_addr (bist_fail_addr[90 +: 10])
  );

  // SCAN OUTPUTS
  // The layout flow connects scan_in of mux k to the end of chain k after stitching.
  for (genvar k = 0; k < 8; k++) begin : g_scan_out
    cell_scan_out u_scan_out (
      .func      (ret_data_func[k]),
      .scan_in   (1'b0),
      .test_mode (test_mode),
      .out       (ret_data[k])
    );
  end

  // SPI AND REGISTERS
  logic        read_req;
  logic [6:0]  read_addr;
  logic        read_ack;
  logic [15:0] read_data;
  logic        write_req;
  logic [6:0]  write_addr;
  logic [15:0] write_data;
  logic [4:0]  status;
  logic [15:0] perf_shot_max;
  logic [15:0] perf_drain_max;
  logic        perf_shot_clear;
  logic        perf_drain_clear;
  logic        bist_start;
  logic        bist_running;
  logic        bist_done;
  logic        table_clear;

  spi_slave u_spi (
    .spi_clk     (spi_clock),
    .frame_rst_n (spi_frame_rst_n),
    .hold_rst_n  (spi_hold_rst_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .read_req    (read_req),
    .read_addr   (read_addr),
    .read_ack    (read_ack),
    .read_data   (read_data),
    .write_req   (write_req),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .status      ({core_in_reset, status})
  );

  reg_file u_reg_file (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .read_req          (read_req),
    .read_addr         (read_addr),
    .read_ack          (read_ack),
    .read_data         (read_data),
    .write_req         (write_req),
    .write_addr        (write_addr),
    .write_data        (write_data),
    .status            (status),
    .link_reset        (link_reset),
    .dp_reset          (dp_reset),
    .ret_reset         (ret_reset),
    .clearing          (clearing),
    .ret_in_reset      (ret_in_reset),
    .ret_free          (ret_free),
    .buffer_state      (buffer_state),
    .facets            (facets),
    .table_loaded      (table_loaded),
    .tbl_req           (tbl_req),
    .tbl_we            (tbl_we),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .tbl_ack           (tbl_ack),
    .tbl_rdata         (tbl_rdata),
    .facet_skip        (facet_skip),
    .facet_pixels      (facet_pixels),
    .facet_shots       (facet_shots),
    .drop_full_a_gray  (drop_full_a_gray),
    .drop_full_b_gray  (drop_full_b_gray),
    .drop_reset_a_gray (drop_reset_a_gray),
    .drop_reset_b_gray (drop_reset_b_gray),
    .drop_table_inc    (drop_table_inc),
    .drop_invalid_inc  (drop_invalid_inc),
    .drop_range_inc    (drop_range_inc),
    .drop_tail_inc     (drop_tail_inc),
    .drop_busy_inc     (drop_busy_inc),
    .events_in_inc     (events_in_inc),
    .pixel_lost_busy   (pixel_lost_busy),
    .pixel_lost_return (pixel_lost_return),
    .pixel_out         (pixel_out),
    .perf_shot_max     (perf_shot_max),
    .perf_drain_max    (perf_drain_max),
    .perf_shot_clear   (perf_shot_clear),
    .perf_drain_clear  (perf_drain_clear),
    .bist_start        (bist_start),
    .bist_running      (bist_running),
    .bist_done         (bist_done),
    .table_clear       (table_clear),
    .bist_fail         (bist_fail),
    .bist_fail_addr    (bist_fail_addr)
  );

  // MEMORY TEST
  mbist u_mbist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .start       (bist_start),
    .bist        (bist),
    .running     (bist_running),
    .done        (bist_done),
    .table_clear (table_clear)
  );

  // PERFORMANCE
  perf_monitor u_perf (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .fifo_shot   (fifo_beat.shot),
    .fifo_facet  (fifo_beat.facet),
    .fifo_valid  (fifo_valid),
    .fifo_ready  (fifo_ready),
    .facet_idle  (facet_idle),
    .shot_idle   (shot_idle),
    .hist_idle   (hist_idle),
    .drain_start (drain_start),
    .drain_done  (drain_done),
    .shot_clear  (perf_shot_clear),
    .drain_clear (perf_drain_clear),
    .shot_max    (perf_shot_max),
    .drain_max   (perf_drain_max)
  );

endmodule
