module hummock (clk,
    test_mode,
    scan_en,
    link_a_data);
 input clk;
 input test_mode;
 input scan_en;
 input [1:0] link_a_data;

 wire clk_pad;
 wire clk_root;
 wire gclk;
 wire gclk_inverted;
 wire gclk_leaf;
 wire clk_leaf;
 wire enable;
 wire \u_core.q[0] ;
 wire \u_core.q[1] ;

 sg13g2_IOPadIn u_pad_clk (.pad(clk),
    .p2c(clk_pad));
 sg13g2_mux2_1 \u_core.u_clk_mux.u_cell  (.A0(clk_pad),
    .A1(clk_pad),
    .S(test_mode),
    .X(clk_root));
 sg13g2_nand2_1 _1_ (.A(link_a_data[0]),
    .B(link_a_data[1]),
    .Y(enable));
 sg13g2_slgcp_1 \u_core.u_fifo.u_gate.u_cell  (.GATE(enable),
    .SCE(scan_en),
    .CLK(clk_lost),
    .GCLK(gclk));
 sg13g2_inv_2 clkinv_1 (.A(gclk),
    .Y(gclk_inverted));
 sg13g2_inv_4 clkinv_2 (.A(gclk_inverted),
    .Y(gclk_leaf));
 sg13g2_sdfrbpq_1 \u_core.u_fifo.entries[0][0]$_DFF_PN0_  (.Q(\u_core.q[0] ),
    .CLK(gclk_leaf),
    .RESET_B(clk_pad),
    .SCD(link_a_data[0]),
    .D(link_a_data[1]),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_core.u_fifo.entries[0][1]$_DFF_PN0_  (.Q(\u_core.q[1] ),
    .CLK(gclk),
    .RESET_B(clk_pad),
    .SCD(\u_core.q[0] ),
    .D(link_a_data[0]),
    .SCE(scan_en));
 sg13g2_dfrbpq_1 \u_core.u_fifo.count[0]$_DFF_PN0_  (.Q(),
    .CLK(gclk_leaf),
    .RESET_B(clk_pad),
    .D(\u_core.q[1] ));
 sg13g2_buf_8 clkbuf_1 (.A(clk_root),
    .X(clk_leaf));
 sg13g2_sdfrbpq_1 \u_core.u_spi.state[0]$_DFF_PN0_  (.Q(),
    .CLK(clk_leaf),
    .RESET_B(clk_pad),
    .SCD(\u_core.q[1] ),
    .D(link_a_data[0]),
    .SCE(scan_en));
 sg13g2_dllrq_1 \u_core.scan_lockup  (.D(\u_core.q[1] ),
    .GATE_N(clk_leaf),
    .RESET_B(clk_pad),
    .Q());
endmodule
