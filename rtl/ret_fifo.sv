// Return FIFO of 128 returns in the two-port SRAM, two words a return.
module ret_fifo
  import hummock_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  output logic        wr_ready,
  output logic [7:0]  free,
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        head_take,
  input  bist_bus_t   bist,
  output logic        bist_fail,
  output logic [9:0]  bist_fail_addr
);

  // OCCUPANCY
  // A return counts from its acceptance until the serializer takes it from the head.
  logic [7:0] occupancy;
  logic [7:0] occupancy_next;
  logic       accepted;

  assign accepted = wr_valid && wr_ready;
  assign occupancy_next = occupancy + {7'd0, accepted} - {7'd0, head_take};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
      free <= '0;
    end else if (flush) begin
      occupancy <= '0;
      free <= '0;
    end else begin
      occupancy <= occupancy_next;
      free <= 8'd128 - occupancy_next;
    end
  end

  // WRITE BUFFER
  logic [63:0] write_data;
  logic        write_valid;
  logic        write_low;         // upper word written, lower word next
  logic [7:0]  write_index;       // returns written, with wrap bit

  assign wr_ready = !flush && occupancy < 8'd128 && (!write_valid || write_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_low <= 1'b0;
      write_index <= '0;
    end else if (flush) begin
      write_valid <= 1'b0;
      write_low <= 1'b0;
      write_index <= '0;
    end else begin
      if (accepted) begin
        write_valid <= 1'b1;
        write_low <= 1'b0;
      end else if (write_valid && write_low) begin
        write_valid <= 1'b0;
        write_low <= 1'b0;
      end else if (write_valid) begin
        write_low <= 1'b1;
      end
      if (write_valid && write_low) begin
        write_index <= write_index + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      write_data <= wr_data;
    end
  end

  // FETCH
  // Both words of the next return are read into the head register while the serializer sends the current one.
  logic [7:0]  read_index;
  logic        fetch_start;
  logic        fetch_low;
  logic        capture_high;
  logic        capture_low;
  logic [31:0] ram_rdata;

  assign fetch_start = !flush && !head_valid && !fetch_low && !capture_high && !capture_low
                       && read_index != write_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index <= '0;
      fetch_low <= 1'b0;
      capture_high <= 1'b0;
      capture_low <= 1'b0;
      head_valid <= 1'b0;
    end else if (flush) begin
      read_index <= '0;
      fetch_low <= 1'b0;
      capture_high <= 1'b0;
      capture_low <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      fetch_low <= fetch_start;
      capture_high <= fetch_low;
      capture_low <= capture_high;
      if (fetch_low) begin
        read_index <= read_index + 8'd1;
      end
      if (capture_low) begin
        head_valid <= 1'b1;
      end else if (head_take) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_high) begin
      head_data[63:32] <= ram_rdata;
    end
    if (capture_low) begin
      head_data[31:0] <= ram_rdata;
    end
  end

  // SRAM
  sram_2p_256x32 u_ret_ram (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .wr_en     (write_valid),
    .wr_addr   ({write_index[6:0], write_low}),
    .wr_data   (write_low ? write_data[31:0] : write_data[63:32]),
    .rd_en     (fetch_start || fetch_low),
    .rd_addr   ({read_index[6:0], fetch_low}),
    .rdata     (ram_rdata),
    .bist      (bist),
    .fail      (bist_fail),
    .fail_addr (bist_fail_addr)
  );

endmodule
