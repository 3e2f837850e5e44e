module hummock (clk,
    link_a_valid);
 input clk;
 input link_a_valid;

 wire _02026_;
 wire _20260_;

 sg13g2_IOPadIn u_pad_clk (.pad(clk),
    .p2c(_02026_));
endmodule
