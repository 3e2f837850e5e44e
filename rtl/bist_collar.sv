// Memory test collar of one SRAM, which makes its data, checks its reads and keeps the result.
module bist_collar
  import hummock_pkg::*;
#(
  parameter int WIDTH      = 64,
  parameter int DEPTH_BITS = 10
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  bist_bus_t        bist,
  input  logic [WIDTH-1:0] rdata,
  output logic             access,     // BIST access inside this SRAM
  output logic [WIDTH-1:0] wdata,
  output logic             fail,
  output logic [9:0]       fail_addr
);

  function automatic logic [WIDTH-1:0] pattern(input logic solid, input logic [2:0] background,
                                               input logic invert);
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i++) begin
      word[i] = !solid && ((i >> background) & 1) != 0;
    end
    return word ^ {WIDTH{invert}};
  endfunction

  function automatic logic in_depth(input logic [9:0] location);
    return (location >> DEPTH_BITS) == 10'd0;
  endfunction

  // WRITE SIDE
  assign access = bist.men && in_depth(bist.addr);
  assign wdata  = pattern(bist.solid, bist.background, bist.invert);

  // CHECK FIELDS
  // The fields are registered here, so that the long wires from the sequencer end at a flop and do not feed
  // the compare. The sequencer keeps bist.en high for two cycles after the last check, which clears check
  // before the gate closes.
  logic       check_clk;
  logic       check;
  logic [9:0] check_addr;
  logic       check_solid;
  logic [2:0] check_background;
  logic       check_invert;

  cell_clock_gate u_check_gate (
    .clk       (clk),
    .enable    (bist.en),
    .scan_en   (scan_en),
    .gated_clk (check_clk)
  );

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      check            <= 1'b0;
      check_addr       <= '0;
      check_solid      <= 1'b0;
      check_background <= '0;
      check_invert     <= 1'b0;
    end else begin
      check            <= bist.check;
      check_addr       <= bist.check_addr;
      check_solid      <= bist.check_solid;
      check_background <= bist.check_background;
      check_invert     <= bist.check_invert;
    end
  end

  // COMPARE
  logic             compare;
  logic             mismatch;
  logic [9:0]       compare_addr;
  logic [WIDTH-1:0] expected;
  logic             result_clk;

  assign expected = pattern(check_solid, check_background, check_invert);

  // The compare stage stays on the free clock, because mismatch takes the read data in every cycle and a
  // gated copy would no longer match it outside the test.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare      <= 1'b0;
      mismatch     <= 1'b0;
      compare_addr <= '0;
    end else begin
      compare      <= check && in_depth(check_addr);
      mismatch     <= rdata != expected;
      compare_addr <= check_addr;
    end
  end

  // RESULT
  cell_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (bist.clear || (compare && mismatch && !fail)),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail      <= 1'b0;
      fail_addr <= '0;
    end else if (bist.clear) begin
      fail      <= 1'b0;
      fail_addr <= '0;
    end else begin
      fail      <= 1'b1;
      fail_addr <= compare_addr;
    end
  end

endmodule
