// Four-state check that the control outputs are known from the end of the shortest reset on.
`timescale 1ns/1ps

module xprop_tb;
  localparam real CLK_NS = 10.0;
  localparam real LINK_NS = 10.002;
  localparam real SCLK_NS = 40.0;
  localparam real RESET_NS = 80.0;

  // PINS
  logic        clk = 0;
  logic        rst_n = 1;
  logic        link_clk = 0;
  logic [15:0] link_a_data = 0;
  logic        link_a_valid = 0;
  logic [15:0] link_b_data = 0;
  logic        link_b_valid = 0;
  logic        link_shot = 0;
  logic        link_facet = 0;
  logic        ret_ready = 1;
  logic        spi_sclk = 0;
  logic        spi_cs_n = 1;
  logic        spi_mosi = 0;
  wire         ret_clk;
  wire  [7:0]  ret_data;
  wire         ret_valid;
  wire         ret_last;
  wire         spi_miso;

  hummock dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .link_clk     (link_clk),
    .link_a_data  (link_a_data),
    .link_a_valid (link_a_valid),
    .link_b_data  (link_b_data),
    .link_b_valid (link_b_valid),
    .link_shot    (link_shot),
    .link_facet   (link_facet),
    .ret_clk      (ret_clk),
    .ret_data     (ret_data),
    .ret_valid    (ret_valid),
    .ret_last     (ret_last),
    .ret_ready    (ret_ready),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso)
  );

  // CLOCKS
  always #(CLK_NS / 2) clk = ~clk;

  initial begin
    #3.7;
    forever #(LINK_NS / 2) link_clk = ~link_clk;
  end

  // MONITOR
  // Every output is read at each edge of a 1 ns strobe from the release of reset to the end of the run.
  typedef enum int {RET_VALID, RET_LAST, SPI_MISO, RET_CLK, OUTPUTS} output_t;
  string output_name [OUTPUTS] = '{"ret_valid", "ret_last", "spi_miso", "ret_clk"};
  int    unknown_count [OUTPUTS];
  real   first_unknown [OUTPUTS];
  int    samples [OUTPUTS];
  bit    watching = 0;
  bit    running = 1;

  function automatic void sample(output_t index, logic value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown_count[index] == 0) first_unknown[index] = $realtime;
      unknown_count[index]++;
    end
  endfunction

  initial begin
    foreach (unknown_count[i]) unknown_count[i] = 0;
    foreach (samples[i]) samples[i] = 0;
    wait (watching);
    while (running) begin
      sample(RET_VALID, ret_valid);
      sample(RET_LAST, ret_last);
      sample(RET_CLK, ret_clk);
      if (!spi_cs_n) sample(SPI_MISO, spi_miso);
      #1;
    end
  end

  // STIMULUS
  task automatic spi_frame(bit read, bit [6:0] address, bit [15:0] data);
    bit [31:0] frame = {read, address, 8'h00, data};
    spi_mosi = frame[31];
    spi_cs_n = 0;
    #(SCLK_NS / 2);
    for (int i = 0; i < 32; i++) begin
      spi_sclk = 1;
      #(SCLK_NS / 2);
      spi_sclk = 0;
      if (i < 31) spi_mosi = frame[30 - i];
      #(SCLK_NS / 2);
    end
    spi_cs_n = 1;
    spi_mosi = 0;
    #(SCLK_NS * 2);
  endtask

  // Idle beats on the link with a facet strobe and a few events, which every unit can take.
  task automatic link_traffic(int beats);
    for (int i = 0; i < beats; i++) begin
      @(posedge link_clk);
      #2;
      link_facet   = i == 4;
      link_shot    = i % 40 == 20;
      link_a_valid = i % 7 == 3;
      link_a_data  = {5'(i), 9'(i * 3), 2'b00};
      link_b_valid = i % 5 == 1;
      link_b_data  = {5'(i + 9), 9'(i * 5), 2'b00};
    end
    link_facet = 0;
    link_shot = 0;
    link_a_valid = 0;
    link_b_valid = 0;
  endtask

  initial begin
    int cycles;
    cycles = 1500;
    void'($value$plusargs("cycles=%d", cycles));
    #1;
    rst_n = 0;
    #(RESET_NS);
    rst_n = 1;
    watching = 1;
    fork
      link_traffic(cycles);
      begin
        #(CLK_NS * 20);
        spi_frame(1, 7'h00, 0);
        spi_frame(1, 7'h02, 0);
        spi_frame(0, 7'h03, 16'h0002);
        spi_frame(1, 7'h03, 0);
      end
    join
    #(CLK_NS * 10);
    running = 0;

    // RESULTS
    for (int i = 0; i < OUTPUTS; i++) begin
      if (samples[i] == 0)
        $display("XPROP %s FAIL never sampled", output_name[i]);
      else if (unknown_count[i] == 0)
        $display("XPROP %s PASS %0d samples known", output_name[i], samples[i]);
      else
        $display("XPROP %s FAIL unknown in %0d of %0d samples, first at %0.1f ns", output_name[i],
                 unknown_count[i], samples[i], first_unknown[i]);
    end
    for (int i = 0; i < OUTPUTS; i++)
      if (samples[i] == 0 || unknown_count[i] != 0) $error("xprop: %s", output_name[i]);
    $display("XPROP done at %0t", $time);
    $finish;
  end

endmodule
