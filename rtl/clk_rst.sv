// Test clock multiplexers and the reset tree of every clock domain.
module clk_rst (
  input  logic clk,
  input  logic link_clk_pad,
  input  logic spi_sclk_pad,
  input  logic rst_n_pad,
  input  logic test_mode,
  input  logic spi_cs_n,
  input  logic link_reset,        // CONTROL[0], clk domain
  input  logic dp_reset,          // CONTROL[1], clk domain
  input  logic clearing,
  output logic link_clk,
  output logic spi_clk,
  output logic core_rst_n,
  output logic core_in_reset,
  output logic dp_rst_n,
  output logic dp_accepting,
  output logic link_rst_n,
  output logic chip_link_rst_n,
  output logic spi_frame_rst_n,
  output logic spi_hold_rst_n
);

  // TEST CLOCK MUXES
  cell_clock_mux u_link_clk_mux (
    .clk0    (link_clk_pad),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (link_clk)
  );

  cell_clock_mux u_spi_clk_mux (
    .clk0    (spi_sclk_pad),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (spi_clk)
  );

  // CORE RESET
  logic core_rst_sync_n;

  cell_sync u_core_rst_sync (
    .clk   (clk),
    .rst_n (rst_n_pad),
    .d     (1'b1),
    .q     (core_rst_sync_n)
  );

  // Scan takes every reset straight from the pad, so the synchronized ones are bypassed in test mode.
  cell_reset_mux u_core_rst_mux (
    .rst0_n (core_rst_sync_n),
    .rst1_n (rst_n_pad),
    .select (test_mode),
    .rst_n  (core_rst_n)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  // DATAPATH RESET
  logic dp_rst_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dp_rst_q <= 1'b0;
    end else begin
      dp_rst_q <= !dp_reset;
    end
  end

  cell_reset_mux u_dp_rst_mux (
    .rst0_n (dp_rst_q),
    .rst1_n (rst_n_pad),
    .select (test_mode),
    .rst_n  (dp_rst_n)
  );

  // Registered, so that the link side's synchronizer sees one flop and never a glitch of the gate.
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      dp_accepting <= 1'b0;
    end else begin
      dp_accepting <= !clearing;
    end
  end

  // LINK RESETS
  // The request is registered so that the asynchronous reset it drives never glitches.
  logic link_request;
  logic link_assert_n;
  logic link_rst_sync_n;
  logic chip_link_rst_sync_n;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_request <= 1'b0;
    end else begin
      link_request <= link_reset || dp_reset;
    end
  end

  // The request is a scan flop, so test mode takes the reset from the pad alone.
  cell_reset_mux u_link_assert_mux (
    .rst0_n (rst_n_pad && !link_request),
    .rst1_n (rst_n_pad),
    .select (test_mode),
    .rst_n  (link_assert_n)
  );

  cell_sync u_link_rst_sync (
    .clk   (link_clk),
    .rst_n (link_assert_n),
    .d     (1'b1),
    .q     (link_rst_sync_n)
  );

  cell_sync u_chip_link_rst_sync (
    .clk   (link_clk),
    .rst_n (rst_n_pad),
    .d     (1'b1),
    .q     (chip_link_rst_sync_n)
  );

  cell_reset_mux u_link_rst_mux (
    .rst0_n (link_rst_sync_n),
    .rst1_n (rst_n_pad),
    .select (test_mode),
    .rst_n  (link_rst_n)
  );

  cell_reset_mux u_chip_link_rst_mux (
    .rst0_n (chip_link_rst_sync_n),
    .rst1_n (rst_n_pad),
    .select (test_mode),
    .rst_n  (chip_link_rst_n)
  );

  // SPI RESETS
  // The frame logic is cleared by chip select alone, so that a frame still answers while the core is in reset.
  cell_reset_mux u_spi_frame_rst_mux (
    .rst0_n (!spi_cs_n),
    .rst1_n (rst_n_pad),
    .select (test_mode),
    .rst_n  (spi_frame_rst_n)
  );

  // The held registers run on spi_sclk, which stops between frames, so they leave reset on the second
  // edge of the first frame after rst_n rises.
  logic spi_hold_rst_sync_n;

  cell_sync u_spi_hold_rst_sync (
    .clk   (spi_clk),
    .rst_n (rst_n_pad),
    .d     (1'b1),
    .q     (spi_hold_rst_sync_n)
  );

  cell_reset_mux u_spi_hold_rst_mux (
    .rst0_n (spi_hold_rst_sync_n),
    .rst1_n (rst_n_pad),
    .select (test_mode),
    .rst_n  (spi_hold_rst_n)
  );

endmodule
