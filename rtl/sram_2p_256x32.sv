// Return FIFO SRAM, written by port A and read by port B, with its clock gate and BIST collar.
module sram_2p_256x32
  import hummock_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rdata,
  input  bist_bus_t   bist,
  output logic        fail,
  output logic [9:0]  fail_addr
);

  logic        sram_clk;
  logic        rdata_clk;
  logic [31:0] dout;
  logic [31:0] bist_wdata;
  logic        bist_access;
  logic        read_taken;
  logic        read_pending;

  // CLOCK GATES
  cell_clock_gate u_sram_gate (
    .clk       (clk),
    .enable    (wr_en || rd_en || bist.en),
    .scan_en   (scan_en),
    .gated_clk (sram_clk)
  );

  assign read_taken = bist.en ? bist_access && bist.ren : rd_en;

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
  // BIST writes go through port A and BIST reads through port B, as in use.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (sram_clk),
    .A_MEN       (wr_en),
    .A_WEN       (wr_en),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (sram_clk),
    .A_BIST_EN   (bist.en),
    .A_BIST_MEN  (bist_access && bist.wen),
    .A_BIST_WEN  (bist.wen),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist.addr[7:0]),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (sram_clk),
    .B_MEN       (rd_en),
    .B_WEN       (1'b0),
    .B_REN       (rd_en),
    .B_ADDR      (rd_addr),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (sram_clk),
    .B_BIST_EN   (bist.en),
    .B_BIST_MEN  (bist_access && bist.ren),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist.ren),
    .B_BIST_ADDR (bist.addr[7:0]),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ({32{1'b1}})
  );

  // READ DATA
  always_ff @(posedge rdata_clk) begin
    rdata <= dout;
  end

  // BIST
  bist_collar #(
    .WIDTH      (32),
    .DEPTH_BITS (8)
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
