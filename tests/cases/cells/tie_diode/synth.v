module top ();
  sg13g2_nand2_1 _001_ (.A(a), .B(b), .Y(n1));
  RM_IHPSG13_1P_256x16_c2_bm_bist \u_ram.u_sram  (.A_DLY(1'b1));
endmodule
