// SRAM stand-ins with the kit's macro ports, each of which takes one fault from a plusarg.
`timescale 1ns/1ps

module sram_fault_core #(
  parameter int WIDTH     = 64,
  parameter int ADDR_BITS = 10,
  parameter int PORTS     = 1
) (
  input  logic                 a_clk,
  input  logic                 a_men,
  input  logic                 a_wen,
  input  logic                 a_ren,
  input  logic [ADDR_BITS-1:0] a_addr,
  input  logic [WIDTH-1:0]     a_din,
  input  logic [WIDTH-1:0]     a_bm,
  output logic [WIDTH-1:0]     a_dout,
  input  logic                 b_clk,
  input  logic                 b_men,
  input  logic                 b_wen,
  input  logic                 b_ren,
  input  logic [ADDR_BITS-1:0] b_addr,
  input  logic [WIDTH-1:0]     b_din,
  input  logic [WIDTH-1:0]     b_bm,
  output logic [WIDTH-1:0]     b_dout
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0] memory [DEPTH];
  string kind = "none";
  int    first = -1;
  int    second = -1;
  int    third = -1;
  int    index = -1;

  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return i;
    return -1;
  endfunction

  function automatic int sram_number(string path);
    for (int bank = 0; bank < 4; bank++)
      for (int buffer = 0; buffer < 2; buffer++)
        if (find(path, $sformatf("u_bank%0d_buf%0d", bank, buffer)) >= 0) return 2 * bank + buffer;
    if (find(path, "u_facet_ram") >= 0) return 8;
    if (find(path, "u_ret_ram") >= 0) return 9;
    return -1;
  endfunction

  // CONFIGURATION
  // +fault<N>=<kind>:<p1>:<p2>:<p3> for the SRAM numbered N as in BIST_FAIL.
  //   stuck0:A:I, stuck1:A:I   bit I of word A stuck
  //   wrong:A:B                address A selects word B only
  //   missing:A                address A selects no word, a read gives the precharged bit lines (all ones)
  //   hold:A                   address A selects no word, a read leaves the sense amplifier output as it was
  //   double:A:B               address A selects words A and B, a read gives their AND
  //   bridge_bits:A:I:J        bits I and J of word A shorted, a write stores their AND in both
  //   bridge_lines:I:J         bit lines I and J shorted in every word, a write stores their OR in both
  initial begin
    string spec;
    string fields;
    int count;
    index = sram_number($sformatf("%m"));
    if (index < 0) $fatal(1, "sram fault model at %m: no SRAM number in the path");
    if ($value$plusargs($sformatf("fault%0d=%%s", index), spec)) begin
      fields = spec;
      for (int i = 0; i < fields.len(); i++)
        if (fields.getc(i) == ":") fields.putc(i, " ");
      count = $sscanf(fields, "%s %d %d %d", kind, first, second, third);
      case (kind)
        "stuck0", "stuck1", "wrong", "double": if (count != 3) $fatal(1, "sram %0d: bad fault %s", index, spec);
        "missing", "hold":                     if (count != 2) $fatal(1, "sram %0d: bad fault %s", index, spec);
        "bridge_bits":                         if (count != 4) $fatal(1, "sram %0d: bad fault %s", index, spec);
        "bridge_lines":                        if (count != 3) $fatal(1, "sram %0d: bad fault %s", index, spec);
        default: $fatal(1, "sram %0d: unknown fault %s", index, spec);
      endcase
      if (kind == "bridge_lines") begin
        third  = second;
        second = first;
        first  = -1;
      end
      if (first >= DEPTH || second >= (kind inside {"wrong", "double"} ? DEPTH : WIDTH) || third >= WIDTH)
        $fatal(1, "sram %0d: fault %s lies outside %0dx%0d", index, spec, DEPTH, WIDTH);
      $display("SRAM %0d fault %s at %m", index, spec);
    end
  end

  // DECODE
  function automatic void decode(input logic [ADDR_BITS-1:0] addr, output int row, output int other);
    row = int'(addr);
    other = -1;
    if (addr == ADDR_BITS'(first)) begin
      case (kind)
        "wrong":           row = second;
        "missing", "hold": row = -1;
        "double":          other = second;
        default: ;
      endcase
    end
  endfunction

  // CELLS
  function automatic logic [WIDTH-1:0] stored(int row, logic [WIDTH-1:0] value);
    logic joined;
    case (kind)
      "stuck0": if (row == first) value[second] = 1'b0;
      "stuck1": if (row == first) value[second] = 1'b1;
      "bridge_bits": if (row == first) begin
        joined = value[second] & value[third];
        value[second] = joined;
        value[third] = joined;
      end
      "bridge_lines": begin
        joined = value[second] | value[third];
        value[second] = joined;
        value[third] = joined;
      end
      default: ;
    endcase
    return value;
  endfunction

  // PORTS
  logic                 port_clk [2];
  logic                 port_men [2];
  logic                 port_wen [2];
  logic                 port_ren [2];
  logic [ADDR_BITS-1:0] port_addr [2];
  logic [WIDTH-1:0]     port_din [2];
  logic [WIDTH-1:0]     port_bm [2];

  assign port_clk  = '{a_clk, b_clk};
  assign port_men  = '{a_men, b_men};
  assign port_wen  = '{a_wen, b_wen};
  assign port_ren  = '{a_ren, b_ren};
  assign port_addr = '{a_addr, b_addr};
  assign port_din  = '{a_din, b_din};
  assign port_bm   = '{a_bm, b_bm};

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic [WIDTH-1:0] dout;
    int               row;
    int               other;
    logic [WIDTH-1:0] value;

    if (port < PORTS) begin : g_used
      always @(posedge port_clk[port]) begin
        decode(port_addr[port], row, other);
        if (port_men[port] && port_wen[port]) begin
          if (row >= 0) begin
            value = stored(row, (memory[row] & ~port_bm[port]) | (port_din[port] & port_bm[port]));
            memory[row] <= value;
            if (port_ren[port]) dout <= value;
          end
          if (other >= 0)
            memory[other] <= stored(other, (memory[other] & ~port_bm[port]) | (port_din[port] & port_bm[port]));
        end else if (port_men[port] && port_ren[port]) begin
          if (row < 0) begin
            if (kind == "missing") dout <= '1;
          end else if (other >= 0) begin
            dout <= memory[row] & memory[other];
          end else begin
            dout <= memory[row];
          end
        end
      end
    end
  end

  assign a_dout = g_port[0].dout;
  assign b_dout = g_port[1].dout;

endmodule

// MACROS
module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input A_CLK, A_MEN, A_WEN, A_REN, input [9:0] A_ADDR, input [63:0] A_DIN, input A_DLY, output [63:0] A_DOUT,
  input [63:0] A_BM, input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, input [9:0] A_BIST_ADDR,
  input [63:0] A_BIST_DIN, input [63:0] A_BIST_BM
);
  sram_fault_core #(.WIDTH(64), .ADDR_BITS(10), .PORTS(1)) u_core (
    .a_clk (A_BIST_EN ? A_BIST_CLK : A_CLK), .a_men (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .a_wen (A_BIST_EN ? A_BIST_WEN : A_WEN), .a_ren (A_BIST_EN ? A_BIST_REN : A_REN),
    .a_addr (A_BIST_EN ? A_BIST_ADDR : A_ADDR), .a_din (A_BIST_EN ? A_BIST_DIN : A_DIN),
    .a_bm (A_BIST_EN ? A_BIST_BM : A_BM), .a_dout (A_DOUT),
    .b_clk (1'b0), .b_men (1'b0), .b_wen (1'b0), .b_ren (1'b0), .b_addr ('0), .b_din ('0), .b_bm ('0), .b_dout ()
  );
endmodule

module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input A_CLK, A_MEN, A_WEN, A_REN, input [7:0] A_ADDR, input [15:0] A_DIN, input A_DLY, output [15:0] A_DOUT,
  input [15:0] A_BM, input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, input [7:0] A_BIST_ADDR,
  input [15:0] A_BIST_DIN, input [15:0] A_BIST_BM
);
  sram_fault_core #(.WIDTH(16), .ADDR_BITS(8), .PORTS(1)) u_core (
    .a_clk (A_BIST_EN ? A_BIST_CLK : A_CLK), .a_men (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .a_wen (A_BIST_EN ? A_BIST_WEN : A_WEN), .a_ren (A_BIST_EN ? A_BIST_REN : A_REN),
    .a_addr (A_BIST_EN ? A_BIST_ADDR : A_ADDR), .a_din (A_BIST_EN ? A_BIST_DIN : A_DIN),
    .a_bm (A_BIST_EN ? A_BIST_BM : A_BM), .a_dout (A_DOUT),
    .b_clk (1'b0), .b_men (1'b0), .b_wen (1'b0), .b_ren (1'b0), .b_addr ('0), .b_din ('0), .b_bm ('0), .b_dout ()
  );
endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input A_CLK, A_MEN, A_WEN, A_REN, input [7:0] A_ADDR, input [31:0] A_DIN, input A_DLY, output [31:0] A_DOUT,
  input [31:0] A_BM, input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, input [7:0] A_BIST_ADDR,
  input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM,
  input B_CLK, B_MEN, B_WEN, B_REN, input [7:0] B_ADDR, input [31:0] B_DIN, input B_DLY, output [31:0] B_DOUT,
  input [31:0] B_BM, input B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, input [7:0] B_BIST_ADDR,
  input [31:0] B_BIST_DIN, input [31:0] B_BIST_BM
);
  sram_fault_core #(.WIDTH(32), .ADDR_BITS(8), .PORTS(2)) u_core (
    .a_clk (A_BIST_EN ? A_BIST_CLK : A_CLK), .a_men (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .a_wen (A_BIST_EN ? A_BIST_WEN : A_WEN), .a_ren (A_BIST_EN ? A_BIST_REN : A_REN),
    .a_addr (A_BIST_EN ? A_BIST_ADDR : A_ADDR), .a_din (A_BIST_EN ? A_BIST_DIN : A_DIN),
    .a_bm (A_BIST_EN ? A_BIST_BM : A_BM), .a_dout (A_DOUT),
    .b_clk (B_BIST_EN ? B_BIST_CLK : B_CLK), .b_men (B_BIST_EN ? B_BIST_MEN : B_MEN),
    .b_wen (B_BIST_EN ? B_BIST_WEN : B_WEN), .b_ren (B_BIST_EN ? B_BIST_REN : B_REN),
    .b_addr (B_BIST_EN ? B_BIST_ADDR : B_ADDR), .b_din (B_BIST_EN ? B_BIST_DIN : B_DIN),
    .b_bm (B_BIST_EN ? B_BIST_BM : B_BM), .b_dout (B_DOUT)
  );
endmodule
