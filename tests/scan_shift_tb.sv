// Scan shift through all eight chains of the stitched netlist, from pad to pad.
`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int MAX_LENGTH = 4096;

  // PINS
  logic        clk = 0;
  logic        rst_n = 1;
  logic        scan_en = 1;
  logic        test_mode = 1;
  logic [15:0] link_a_data = 0;
  logic        link_clk = 0;
  logic        link_a_valid = 0;
  logic [15:0] link_b_data = 0;
  logic        link_b_valid = 0;
  logic        link_shot = 0;
  logic        link_facet = 0;
  logic        ret_ready = 0;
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
    .scan_en      (scan_en),
    .test_mode    (test_mode),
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

  always #(PERIOD_NS / 2) clk = ~clk;

  // PATTERN
  // Each phase is longer than every chain, so each pattern fills a whole chain once.
  int length [CHAINS];
  int phase_steps;

  function automatic bit stream(int chain, int step);
    int phase = step / phase_steps;
    int offset = step % phase_steps;
    case (phase)
      0: return 1'b0;                                   // flush
      1: return 1'b1;                                   // ones
      2: return offset[0];                              // alternating
      3: return offset == 5 + 3 * chain;                // single one
      4: return offset != 9 + 5 * chain;                // single zero
      5: return offset[1];                              // pairs
      default: return 1'b0;
    endcase
  endfunction

  // FUNCTIONAL INPUTS
  // Every other input changes at random while the chains shift, so a scan flop that took its functional D
  // input, or a functional clock that reached a register, would corrupt the stream. rst_n stays high.
  task automatic shake_functional_inputs();
    link_clk = $urandom;
    link_a_data[15:CHAINS] = $urandom;
    link_a_valid = $urandom;
    link_b_data = $urandom;
    link_b_valid = $urandom;
    link_shot = $urandom;
    link_facet = $urandom;
    ret_ready = $urandom;
    spi_sclk = $urandom;
    spi_cs_n = $urandom;
    spi_mosi = $urandom;
  endtask

  // SHIFT AND COMPARE
  // Inputs change at the falling edge, and outputs are read 2 ns before it. A bit that enters at rising
  // edge n leaves the chain's last flop after rising edge n + length - 1.
  int mismatches [CHAINS];
  int first_step [CHAINS];
  logic first_seen [CHAINS];
  bit first_expected [CHAINS];

  initial begin
    int steps;
    int longest;
    bit expected;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) begin
        $error("scan: missing +length%0d", k);
        $finish;
      end
      if (length[k] < 1 || length[k] > MAX_LENGTH) begin
        $error("scan: chain %0d length %0d out of range", k, length[k]);
        $finish;
      end
      if (length[k] > longest) longest = length[k];
      mismatches[k] = 0;
      first_step[k] = -1;
    end
    phase_steps = longest + 16;
    steps = 7 * phase_steps;

    @(negedge clk);
    for (int step = 0; step < steps; step++) begin
      for (int k = 0; k < CHAINS; k++) link_a_data[k] = stream(k, step);
      shake_functional_inputs();
      @(posedge clk);
      #(PERIOD_NS / 2 - 2);
      for (int k = 0; k < CHAINS; k++) begin
        if (step >= length[k] - 1) begin
          expected = stream(k, step - length[k] + 1);
          if (ret_data[k] !== expected) begin
            if (mismatches[k] == 0) begin
              first_step[k] = step;
              first_seen[k] = ret_data[k];
              first_expected[k] = expected;
            end
            mismatches[k]++;
          end
        end
      end
      #2;
    end

    // RESULTS
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] == 0)
        $display("SCAN chain %0d length %0d PASS", k, length[k]);
      else
        $display("SCAN chain %0d length %0d FAIL %0d mismatches, first at step %0d: %b where %b was shifted in",
                 k, length[k], mismatches[k], first_step[k], first_seen[k], first_expected[k]);
    end
    for (int k = 0; k < CHAINS; k++)
      if (mismatches[k] != 0) $error("scan: chain %0d failed", k);
    $display("SCAN done after %0d shift cycles", steps);
    $finish;
  end

endmodule
