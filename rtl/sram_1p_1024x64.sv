// Histogram bank SRAM with its clock gate, read data register and BIST collar.
module sram_1p_1024x64
  import hummock_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [9:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] rdata,
  input  bist_bus_t   bist,
  output logic        fail,
  output logic [9:0]  fail_addr
);

  logic        sram_clk;
  logic        rdata_clk;
  logic [63:0] dout;
  logic [63:0] bist_wdata;
  logic        bist_access;
  logic        read_taken;
  logic        read_pending;

  // CLOCK GATES
  cell_clock_gate u_sram_gate (
    .clk       (clk),
    .enable    (men || bist.en),
    .scan_en   (scan_en),
    .gated_clk (sram_clk)
  );

  assign read_taken = bist.en ? bist_access && bist.ren : men && ren;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_taken;
    end
  end

  cell_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (read_pending),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  // MACRO
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_sram (
    .A_CLK       (sram_clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (sram_clk),
    .A_BIST_EN   (bist.en),
    .A_BIST_MEN  (bist_access),
    .A_BIST_WEN  (bist.wen),
    .A_BIST_REN  (bist.ren),
    .A_BIST_ADDR (bist.addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({64{1'b1}})
  );

  // READ DATA
  always_ff @(posedge rdata_clk) begin
    rdata <= dout;
  end

  // BIST
  bist_collar #(
    .WIDTH      (64),
    .DEPTH_BITS (10)
  ) u_collar (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .bist      (bist),
    .rdata     (rdata),
    .access    (bist_access),
    .wdata     (bist_wdata),
    .fail      (fail),
    .fail_addr (fail_addr)
  );

endmodule
