// Memory test run at the pins, which reports each SRAM's fail flag and first failing address over SPI.
`timescale 1ns/1ps

module bist_fault_tb;
  localparam int  CONTROL     = 'h01;
  localparam int  STATUS      = 'h02;
  localparam int  BIST_CTRL   = 'h07;
  localparam int  BIST_FAIL   = 'h08;
  localparam int  BIST_SELECT = 'h09;
  localparam int  BIST_ADDR   = 'h0A;
  localparam real CLK_NS      = 10.0;
  localparam real SCLK_NS     = 40.0;
  localparam int  SRAMS       = 10;

  // PINS
  logic clk = 0;
  logic rst_n = 1;
  logic link_clk = 0;
  logic spi_sclk = 0;
  logic spi_cs_n = 1;
  logic spi_mosi = 0;
  wire  ret_clk;
  wire  [7:0] ret_data;
  wire  ret_valid;
  wire  ret_last;
  wire  spi_miso;

  hummock dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .link_clk     (link_clk),
    .link_a_data  (16'h0000),
    .link_a_valid (1'b0),
    .link_b_data  (16'h0000),
    .link_b_valid (1'b0),
    .link_shot    (1'b0),
    .link_facet   (1'b0),
    .ret_clk      (ret_clk),
    .ret_data     (ret_data),
    .ret_valid    (ret_valid),
    .ret_last     (ret_last),
    .ret_ready    (1'b1),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso)
  );

  always #(CLK_NS / 2) clk = ~clk;

  initial begin
    #2.3;
    forever #(CLK_NS / 2) link_clk = ~link_clk;
  end

  initial begin
    #5ms;
    $error("bist: watchdog, run did not finish in 5 ms");
    $finish;
  end

  // SPI CONTROLLER
  logic [7:0]  spi_status;
  logic [15:0] spi_value;

  task automatic spi_frame(bit read, int address, bit [15:0] data);
    bit [31:0] frame = {read, 7'(address), 8'h00, read ? 16'h0000 : data};
    logic [31:0] seen = '0;
    spi_mosi = frame[31];
    spi_cs_n = 0;
    #(SCLK_NS / 2);
    for (int i = 0; i < 32; i++) begin
      seen = {seen[30:0], spi_miso};
      spi_sclk = 1;
      #(SCLK_NS / 2);
      spi_sclk = 0;
      if (i < 31) spi_mosi = frame[30 - i];
      #(SCLK_NS / 2);
    end
    spi_cs_n = 1;
    spi_mosi = 0;
    spi_status = seen[23:16];
    spi_value = seen[15:0];
    if ($isunknown(seen) || seen[31:24] != 8'h00 || spi_status[7:6] != 2'b10)
      $error("bist: SPI frame to %02h returned %08h", address, seen);
    #(SCLK_NS);
  endtask

  task automatic reg_write(int address, bit [15:0] data);
    spi_frame(0, address, data);
    #(CLK_NS * 14);
  endtask

  task automatic reg_read(int address, output logic [15:0] value);
    spi_frame(1, address, 0);
    value = spi_value;
  endtask

  // RUN
  initial begin
    logic [15:0] value;
    logic [15:0] status;
    logic [15:0] fail_mask;
    int cycles;

    #1;
    rst_n = 0;
    #(CLK_NS * 10);
    rst_n = 1;
    #(CLK_NS * 20);

    reg_write(CONTROL, 16'h0007);
    cycles = 0;
    do begin
      reg_read(STATUS, status);
      cycles += 1;
    end while (status[2:0] != 3'b111 && cycles < 20);
    if (status[2:0] != 3'b111) $error("bist: STATUS %04h, parts not held in reset", status);

    reg_write(BIST_CTRL, 16'h0001);
    reg_read(BIST_CTRL, value);
    if (value[8]) $error("bist: start refused, BIST_CTRL %04h", value);

    cycles = 0;
    do begin
      #(CLK_NS * 2000);
      cycles += 2000;
      reg_read(STATUS, status);
    end while (!status[5] && cycles < 60000);
    if (!status[5]) $error("bist: not done after %0d cycles, STATUS %04h", cycles, status);
    $display("BIST done within %0d cycles, STATUS %04h", cycles, status);

    reg_read(BIST_FAIL, fail_mask);
    if (status[3] !== (fail_mask[9:0] != 0))
      $error("bist: STATUS failed bit %b against BIST_FAIL %04h", status[3], fail_mask);
    $display("BIST status failed %b fail %03h", status[3], fail_mask[9:0]);
    for (int sram = 0; sram < SRAMS; sram++) begin
      reg_write(BIST_SELECT, 16'(sram));
      reg_read(BIST_ADDR, value);
      $display("BIST sram %0d fail %b addr %0d", sram, fail_mask[sram], value[9:0]);
    end
    $display("BIST end");
    $finish;
  end

endmodule
