// Link FIFO of 64 beats from link_clk to clk with one reset unit for both sides.
module link_fifo
  import hummock_pkg::*;
(
  input  logic       link_clk,
  input  logic       link_rst_n,
  input  link_beat_t wr_beat,
  input  logic       wr_valid,
  output logic       accept,
  output logic       room,
  output logic       wr_rst_n,
  input  logic       clk,
  input  logic       dp_rst_n,
  input  logic       dp_accepting,
  output link_beat_t rd_beat,
  output logic       rd_valid,
  input  logic       rd_ready,
  input  logic       test_mode,
  input  logic       scan_en
);

  // RESET UNIT
  // Either reset clears both sides at once, and each side is released through its own synchronizer.
  logic either_rst_n;
  logic wr_rst_sync_n;
  logic rd_rst_sync_n;
  logic rd_rst_n;

  assign either_rst_n = link_rst_n && dp_rst_n;

  cell_sync u_wr_reset_sync (
    .clk   (link_clk),
    .rst_n (either_rst_n),
    .d     (1'b1),
    .q     (wr_rst_sync_n)
  );

  cell_sync u_rd_reset_sync (
    .clk   (clk),
    .rst_n (either_rst_n),
    .d     (1'b1),
    .q     (rd_rst_sync_n)
  );

  // Scan shifts through the synchronizers, so test mode takes the reset from the pad instead.
  cell_reset_mux u_wr_rst_mux (
    .rst0_n (wr_rst_sync_n),
    .rst1_n (either_rst_n),
    .select (test_mode),
    .rst_n  (wr_rst_n)
  );

  cell_reset_mux u_rd_rst_mux (
    .rst0_n (rd_rst_sync_n),
    .rst1_n (either_rst_n),
    .select (test_mode),
    .rst_n  (rd_rst_n)
  );

  // STORAGE
  link_beat_t entries [64];

  // POINTERS
  logic [6:0] wr_bin;
  logic [6:0] wr_gray;
  logic [6:0] rd_bin;
  logic [6:0] rd_gray;

  // WRITE SIDE
  logic [6:0] rd_gray_synced;
  logic [6:0] rd_bin_synced;
  logic [6:0] used;
  logic [6:0] used_after;
  logic       wr_run;
  logic       space;             // at least one free entry
  logic       accepting_synced;
  logic       write;

  cell_sync #(.WIDTH(7)) u_rd_gray_sync (
    .clk   (link_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

  cell_sync u_accepting_sync (
    .clk   (link_clk),
    .rst_n (wr_rst_n),
    .d     (dp_accepting),
    .q     (accepting_synced)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      rd_bin_synced[bit_index] = ^(rd_gray_synced >> bit_index);
    end
  end

  assign used = wr_bin - rd_bin_synced;
  assign write = wr_valid && wr_run && space;
  assign used_after = used + {6'd0, write};
  assign accept = wr_run && accepting_synced;

  always_ff @(posedge link_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_run <= 1'b0;
      wr_bin <= '0;
      wr_gray <= '0;
      room <= 1'b0;
      space <= 1'b0;
    end else begin
      if (rd_gray_synced == 7'd0) begin
        wr_run <= 1'b1;
      end
      if (write) begin
        wr_bin <= wr_bin + 7'd1;
        wr_gray <= (wr_bin + 7'd1) ^ ((wr_bin + 7'd1) >> 1);
      end
      room <= used_after <= 7'd60;
      space <= used_after <= 7'd63;
    end
  end

  // Each entry has a clock gate of its own, opened by a write to that entry, so that an entry takes a clock edge
  // only in the cycle that writes it. scan_en opens every gate for scan shift.
  logic [63:0] entry_clk;

  for (genvar entry = 0; entry < 64; entry++) begin : g_entry
    cell_clock_gate u_gate (
      .clk       (link_clk),
      .enable    (write && wr_bin[5:0] == entry),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[entry])
    );

    link_beat_t beat;

    always_ff @(posedge entry_clk[entry]) begin
      beat <= wr_beat;
    end

    assign entries[entry] = beat;
  end

  // READ SIDE
  logic [6:0] wr_gray_synced;
  logic       rd_run;

  cell_sync #(.WIDTH(7)) u_wr_gray_sync (
    .clk   (clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

  assign rd_valid = rd_run && rd_gray != wr_gray_synced;
  assign rd_beat = entries[rd_bin[5:0]];

  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_run <= 1'b0;
      rd_bin <= '0;
      rd_gray <= '0;
    end else begin
      if (wr_gray_synced == 7'd0) begin
        rd_run <= 1'b1;
      end
      if (rd_valid && rd_ready) begin
        rd_bin <= rd_bin + 7'd1;
        rd_gray <= (rd_bin + 7'd1) ^ ((rd_bin + 7'd1) >> 1);
      end
    end
  end

endmodule
