// Return port holding the return FIFO and the byte serializer.
module ret_port
  import hummock_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ret_reset_req,
  input  logic        ret_wr_valid,
  input  logic [63:0] ret_wr_data,
  output logic        ret_wr_ready,
  output logic [7:0]  ret_free,
  output logic        ret_in_reset,
  output logic [7:0]  ret_data,
  output logic        ret_valid,
  output logic        ret_last,
  input  logic        ret_ready_pad,
  input  bist_bus_t   bist,
  output logic        bist_fail,
  output logic [9:0]  bist_fail_addr
);

  logic        head_valid;
  logic [63:0] head_data;
  logic        head_take;

  ret_fifo u_ret_fifo (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .flush          (ret_in_reset),
    .wr_valid       (ret_wr_valid),
    .wr_data        (ret_wr_data),
    .wr_ready       (ret_wr_ready),
    .free           (ret_free),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_take      (head_take),
    .bist           (bist),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  ret_tx u_ret_tx (
    .clk           (clk),
    .rst_n         (rst_n),
    .ret_reset_req (ret_reset_req),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_take     (head_take),
    .ret_in_reset  (ret_in_reset),
    .ret_data      (ret_data),
    .ret_valid     (ret_valid),
    .ret_last      (ret_last),
    .ret_ready_pad (ret_ready_pad)
  );

endmodule
