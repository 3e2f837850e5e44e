// SPI mode 0 target with toggle handshakes into the core clock domain.
module spi_slave (
  input  logic        spi_clk,
  input  logic        frame_rst_n,      // chip select high
  input  logic        hold_rst_n,       // rst_n only
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        clk,
  input  logic        rst_n,
  output logic        read_req,         // one cycle, clk domain
  output logic [6:0]  read_addr,
  input  logic        read_ack,
  input  logic [15:0] read_data,
  output logic        write_req,        // one cycle, clk domain
  output logic [6:0]  write_addr,
  output logic [15:0] write_data,
  input  logic [5:0]  status            // core in reset, BIST running, BIST failed, return, datapath, link
);

  // FRAME
  logic [5:0]  edge_count;
  logic [30:0] rx_shift;
  logic [15:0] tx_shift;
  logic        frame_read;
  logic [5:0]  status_sync;
  logic [7:0]  status_byte;
  logic        core_in_reset;

  cell_sync #(.WIDTH(6)) u_status_sync (
    .clk   (spi_clk),
    .rst_n (frame_rst_n),
    .d     (status),
    .q     (status_sync)
  );

  assign status_byte = {2'b10, status_sync};

  // READ AND WRITE HOLDING FLOPS
  // These are not reset by chip select, because it may rise before the core has taken a write.
  logic        read_toggle;
  logic [6:0]  read_addr_hold;
  logic        write_toggle;
  logic [6:0]  write_addr_hold;
  logic [15:0] write_data_hold;
  logic        answer_toggle_sync;
  logic        answer_valid;
  logic [15:0] answer_data;

  always_ff @(posedge spi_clk or negedge hold_rst_n) begin
    if (!hold_rst_n) begin
      read_toggle     <= 1'b0;
      read_addr_hold  <= '0;
      write_toggle    <= 1'b0;
      write_addr_hold <= '0;
      write_data_hold <= '0;
    end else begin
      if (edge_count == 6'd7 && rx_shift[6]) begin
        read_toggle    <= !read_toggle;
        read_addr_hold <= {rx_shift[5:0], spi_mosi};
      end
      if (edge_count == 6'd31 && !rx_shift[30]) begin
        write_toggle    <= !write_toggle;
        write_addr_hold <= rx_shift[29:23];
        write_data_hold <= {rx_shift[14:0], spi_mosi};
      end
    end
  end

  // SHIFT REGISTERS
  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      edge_count    <= '0;
      rx_shift      <= '0;
      tx_shift      <= '0;
      spi_miso      <= 1'b0;
      frame_read    <= 1'b0;
      core_in_reset <= 1'b0;
    end else begin
      if (edge_count != 6'd32) begin
        edge_count <= edge_count + 6'd1;
      end
      rx_shift <= {rx_shift[29:0], spi_mosi};
      if (edge_count == 6'd0) begin
        frame_read <= spi_mosi;
      end
      if (edge_count == 6'd7) begin
        spi_miso      <= status_byte[7];
        tx_shift      <= {status_byte[6:0], 9'b0};
        core_in_reset <= status_byte[5];
      end else if (edge_count == 6'd15) begin
        spi_miso <= answer_valid && answer_data[15];
        tx_shift <= {answer_valid ? answer_data[14:0] : 15'b0, 1'b0};
      end else begin
        spi_miso <= tx_shift[15];
        tx_shift <= {tx_shift[14:0], 1'b0};
      end
    end
  end

  assign answer_valid = frame_read && !core_in_reset && answer_toggle_sync == read_toggle;

  // CORE SIDE
  logic read_toggle_sync;
  logic read_seen;
  logic read_pending;
  logic write_toggle_sync;
  logic write_seen;

  cell_sync #(.WIDTH(2)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({read_toggle, write_toggle}),
    .q     ({read_toggle_sync, write_toggle_sync})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_seen    <= 1'b0;
      read_pending <= 1'b0;
      write_seen   <= 1'b0;
      read_req     <= 1'b0;
      write_req    <= 1'b0;
      answer_data  <= '0;
    end else begin
      read_req  <= 1'b0;
      write_req <= 1'b0;
      if (read_toggle_sync != read_seen && !read_pending) begin
        read_req     <= 1'b1;
        read_pending <= 1'b1;
      end
      if (read_ack) begin
        answer_data  <= read_data;
        read_pending <= 1'b0;
        read_seen    <= !read_seen;
      end
      if (write_toggle_sync != write_seen) begin
        write_req  <= 1'b1;
        write_seen <= write_toggle_sync;
      end
    end
  end

  assign read_addr  = read_addr_hold;
  assign write_addr = write_addr_hold;
  assign write_data = write_data_hold;

  // ANSWER BACK
  cell_sync u_answer_sync (
    .clk   (spi_clk),
    .rst_n (hold_rst_n),
    .d     (read_seen),
    .q     (answer_toggle_sync)
  );

endmodule
