// Empty cells whose outputs the gate proofs leave free.
module cell_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);
endmodule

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
endmodule
