module hummock (clk, d, q);
  input clk;
  input d;
  output q;
  wire [150:0] n;
  assign n[0] = d;
  sg13g2_dfrbpq_1 \u_core.chain_reg[0]  (
    .CLK(clk),
    .D(n[0]),
    .Q(n[1]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[1]  (
    .CLK(clk),
    .D(n[1]),
    .Q(n[2]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[2]  (
    .CLK(clk),
    .D(n[2]),
    .Q(n[3]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[3]  (
    .CLK(clk),
    .D(n[3]),
    .Q(n[4]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[4]  (
    .CLK(clk),
    .D(n[4]),
    .Q(n[5]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[5]  (
    .CLK(clk),
    .D(n[5]),
    .Q(n[6]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[6]  (
    .CLK(clk),
    .D(n[6]),
    .Q(n[7]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[7]  (
    .CLK(clk),
    .D(n[7]),
    .Q(n[8]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[8]  (
    .CLK(clk),
    .D(n[8]),
    .Q(n[9]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[9]  (
    .CLK(clk),
    .D(n[9]),
    .Q(n[10]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[10]  (
    .CLK(clk),
    .D(n[10]),
    .Q(n[11]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[11]  (
    .CLK(clk),
    .D(n[11]),
    .Q(n[12]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[12]  (
    .CLK(clk),
    .D(n[12]),
    .Q(n[13]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[13]  (
    .CLK(clk),
    .D(n[13]),
    .Q(n[14]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[14]  (
    .CLK(clk),
    .D(n[14]),
    .Q(n[15]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[15]  (
    .CLK(clk),
    .D(n[15]),
    .Q(n[16]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[16]  (
    .CLK(clk),
    .D(n[16]),
    .Q(n[17]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[17]  (
    .CLK(clk),
    .D(n[17]),
    .Q(n[18]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[18]  (
    .CLK(clk),
    .D(n[18]),
    .Q(n[19]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[19]  (
    .CLK(clk),
    .D(n[19]),
    .Q(n[20]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[20]  (
    .CLK(clk),
    .D(n[20]),
    .Q(n[21]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[21]  (
    .CLK(clk),
    .D(n[21]),
    .Q(n[22]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[22]  (
    .CLK(clk),
    .D(n[22]),
    .Q(n[23]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[23]  (
    .CLK(clk),
    .D(n[23]),
    .Q(n[24]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[24]  (
    .CLK(clk),
    .D(n[24]),
    .Q(n[25]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[25]  (
    .CLK(clk),
    .D(n[25]),
    .Q(n[26]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[26]  (
    .CLK(clk),
    .D(n[26]),
    .Q(n[27]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[27]  (
    .CLK(clk),
    .D(n[27]),
    .Q(n[28]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[28]  (
    .CLK(clk),
    .D(n[28]),
    .Q(n[29]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[29]  (
    .CLK(clk),
    .D(n[29]),
    .Q(n[30]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[30]  (
    .CLK(clk),
    .D(n[30]),
    .Q(n[31]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[31]  (
    .CLK(clk),
    .D(n[31]),
    .Q(n[32]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[32]  (
    .CLK(clk),
    .D(n[32]),
    .Q(n[33]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[33]  (
    .CLK(clk),
    .D(n[33]),
    .Q(n[34]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[34]  (
    .CLK(clk),
    .D(n[34]),
    .Q(n[35]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[35]  (
    .CLK(clk),
    .D(n[35]),
    .Q(n[36]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[36]  (
    .CLK(clk),
    .D(n[36]),
    .Q(n[37]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[37]  (
    .CLK(clk),
    .D(n[37]),
    .Q(n[38]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[38]  (
    .CLK(clk),
    .D(n[38]),
    .Q(n[39]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[39]  (
    .CLK(clk),
    .D(n[39]),
    .Q(n[40]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[40]  (
    .CLK(clk),
    .D(n[40]),
    .Q(n[41]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[41]  (
    .CLK(clk),
    .D(n[41]),
    .Q(n[42]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[42]  (
    .CLK(clk),
    .D(n[42]),
    .Q(n[43]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[43]  (
    .CLK(clk),
    .D(n[43]),
    .Q(n[44]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[44]  (
    .CLK(clk),
    .D(n[44]),
    .Q(n[45]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[45]  (
    .CLK(clk),
    .D(n[45]),
    .Q(n[46]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[46]  (
    .CLK(clk),
    .D(n[46]),
    .Q(n[47]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[47]  (
    .CLK(clk),
    .D(n[47]),
    .Q(n[48]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[48]  (
    .CLK(clk),
    .D(n[48]),
    .Q(n[49]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[49]  (
    .CLK(clk),
    .D(n[49]),
    .Q(n[50]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[50]  (
    .CLK(clk),
    .D(n[50]),
    .Q(n[51]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[51]  (
    .CLK(clk),
    .D(n[51]),
    .Q(n[52]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[52]  (
    .CLK(clk),
    .D(n[52]),
    .Q(n[53]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[53]  (
    .CLK(clk),
    .D(n[53]),
    .Q(n[54]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[54]  (
    .CLK(clk),
    .D(n[54]),
    .Q(n[55]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[55]  (
    .CLK(clk),
    .D(n[55]),
    .Q(n[56]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[56]  (
    .CLK(clk),
    .D(n[56]),
    .Q(n[57]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[57]  (
    .CLK(clk),
    .D(n[57]),
    .Q(n[58]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[58]  (
    .CLK(clk),
    .D(n[58]),
    .Q(n[59]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[59]  (
    .CLK(clk),
    .D(n[59]),
    .Q(n[60]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[60]  (
    .CLK(clk),
    .D(n[60]),
    .Q(n[61]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[61]  (
    .CLK(clk),
    .D(n[61]),
    .Q(n[62]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[62]  (
    .CLK(clk),
    .D(n[62]),
    .Q(n[63]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[63]  (
    .CLK(clk),
    .D(n[63]),
    .Q(n[64]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[64]  (
    .CLK(clk),
    .D(n[64]),
    .Q(n[65]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[65]  (
    .CLK(clk),
    .D(n[65]),
    .Q(n[66]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[66]  (
    .CLK(clk),
    .D(n[66]),
    .Q(n[67]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[67]  (
    .CLK(clk),
    .D(n[67]),
    .Q(n[68]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[68]  (
    .CLK(clk),
    .D(n[68]),
    .Q(n[69]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[69]  (
    .CLK(clk),
    .D(n[69]),
    .Q(n[70]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[70]  (
    .CLK(clk),
    .D(n[70]),
    .Q(n[71]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[71]  (
    .CLK(clk),
    .D(n[71]),
    .Q(n[72]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[72]  (
    .CLK(clk),
    .D(n[72]),
    .Q(n[73]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[73]  (
    .CLK(clk),
    .D(n[73]),
    .Q(n[74]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[74]  (
    .CLK(clk),
    .D(n[74]),
    .Q(n[75]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[75]  (
    .CLK(clk),
    .D(n[75]),
    .Q(n[76]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[76]  (
    .CLK(clk),
    .D(n[76]),
    .Q(n[77]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[77]  (
    .CLK(clk),
    .D(n[77]),
    .Q(n[78]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[78]  (
    .CLK(clk),
    .D(n[78]),
    .Q(n[79]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[79]  (
    .CLK(clk),
    .D(n[79]),
    .Q(n[80]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[80]  (
    .CLK(clk),
    .D(n[80]),
    .Q(n[81]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[81]  (
    .CLK(clk),
    .D(n[81]),
    .Q(n[82]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[82]  (
    .CLK(clk),
    .D(n[82]),
    .Q(n[83]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[83]  (
    .CLK(clk),
    .D(n[83]),
    .Q(n[84]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[84]  (
    .CLK(clk),
    .D(n[84]),
    .Q(n[85]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[85]  (
    .CLK(clk),
    .D(n[85]),
    .Q(n[86]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[86]  (
    .CLK(clk),
    .D(n[86]),
    .Q(n[87]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[87]  (
    .CLK(clk),
    .D(n[87]),
    .Q(n[88]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[88]  (
    .CLK(clk),
    .D(n[88]),
    .Q(n[89]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[89]  (
    .CLK(clk),
    .D(n[89]),
    .Q(n[90]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[90]  (
    .CLK(clk),
    .D(n[90]),
    .Q(n[91]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[91]  (
    .CLK(clk),
    .D(n[91]),
    .Q(n[92]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[92]  (
    .CLK(clk),
    .D(n[92]),
    .Q(n[93]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[93]  (
    .CLK(clk),
    .D(n[93]),
    .Q(n[94]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[94]  (
    .CLK(clk),
    .D(n[94]),
    .Q(n[95]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[95]  (
    .CLK(clk),
    .D(n[95]),
    .Q(n[96]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[96]  (
    .CLK(clk),
    .D(n[96]),
    .Q(n[97]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[97]  (
    .CLK(clk),
    .D(n[97]),
    .Q(n[98]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[98]  (
    .CLK(clk),
    .D(n[98]),
    .Q(n[99]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[99]  (
    .CLK(clk),
    .D(n[99]),
    .Q(n[100]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[100]  (
    .CLK(clk),
    .D(n[100]),
    .Q(n[101]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[101]  (
    .CLK(clk),
    .D(n[101]),
    .Q(n[102]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[102]  (
    .CLK(clk),
    .D(n[102]),
    .Q(n[103]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[103]  (
    .CLK(clk),
    .D(n[103]),
    .Q(n[104]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[104]  (
    .CLK(clk),
    .D(n[104]),
    .Q(n[105]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[105]  (
    .CLK(clk),
    .D(n[105]),
    .Q(n[106]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[106]  (
    .CLK(clk),
    .D(n[106]),
    .Q(n[107]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[107]  (
    .CLK(clk),
    .D(n[107]),
    .Q(n[108]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[108]  (
    .CLK(clk),
    .D(n[108]),
    .Q(n[109]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[109]  (
    .CLK(clk),
    .D(n[109]),
    .Q(n[110]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[110]  (
    .CLK(clk),
    .D(n[110]),
    .Q(n[111]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[111]  (
    .CLK(clk),
    .D(n[111]),
    .Q(n[112]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[112]  (
    .CLK(clk),
    .D(n[112]),
    .Q(n[113]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[113]  (
    .CLK(clk),
    .D(n[113]),
    .Q(n[114]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[114]  (
    .CLK(clk),
    .D(n[114]),
    .Q(n[115]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[115]  (
    .CLK(clk),
    .D(n[115]),
    .Q(n[116]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[116]  (
    .CLK(clk),
    .D(n[116]),
    .Q(n[117]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[117]  (
    .CLK(clk),
    .D(n[117]),
    .Q(n[118]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[118]  (
    .CLK(clk),
    .D(n[118]),
    .Q(n[119]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[119]  (
    .CLK(clk),
    .D(n[119]),
    .Q(n[120]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[120]  (
    .CLK(clk),
    .D(n[120]),
    .Q(n[121]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[121]  (
    .CLK(clk),
    .D(n[121]),
    .Q(n[122]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[122]  (
    .CLK(clk),
    .D(n[122]),
    .Q(n[123]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[123]  (
    .CLK(clk),
    .D(n[123]),
    .Q(n[124]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[124]  (
    .CLK(clk),
    .D(n[124]),
    .Q(n[125]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[125]  (
    .CLK(clk),
    .D(n[125]),
    .Q(n[126]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[126]  (
    .CLK(clk),
    .D(n[126]),
    .Q(n[127]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[127]  (
    .CLK(clk),
    .D(n[127]),
    .Q(n[128]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[128]  (
    .CLK(clk),
    .D(n[128]),
    .Q(n[129]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[129]  (
    .CLK(clk),
    .D(n[129]),
    .Q(n[130]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[130]  (
    .CLK(clk),
    .D(n[130]),
    .Q(n[131]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[131]  (
    .CLK(clk),
    .D(n[131]),
    .Q(n[132]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[132]  (
    .CLK(clk),
    .D(n[132]),
    .Q(n[133]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[133]  (
    .CLK(clk),
    .D(n[133]),
    .Q(n[134]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[134]  (
    .CLK(clk),
    .D(n[134]),
    .Q(n[135]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[135]  (
    .CLK(clk),
    .D(n[135]),
    .Q(n[136]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[136]  (
    .CLK(clk),
    .D(n[136]),
    .Q(n[137]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[137]  (
    .CLK(clk),
    .D(n[137]),
    .Q(n[138]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[138]  (
    .CLK(clk),
    .D(n[138]),
    .Q(n[139]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[139]  (
    .CLK(clk),
    .D(n[139]),
    .Q(n[140]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[140]  (
    .CLK(clk),
    .D(n[140]),
    .Q(n[141]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[141]  (
    .CLK(clk),
    .D(n[141]),
    .Q(n[142]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[142]  (
    .CLK(clk),
    .D(n[142]),
    .Q(n[143]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[143]  (
    .CLK(clk),
    .D(n[143]),
    .Q(n[144]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[144]  (
    .CLK(clk),
    .D(n[144]),
    .Q(n[145]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[145]  (
    .CLK(clk),
    .D(n[145]),
    .Q(n[146]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[146]  (
    .CLK(clk),
    .D(n[146]),
    .Q(n[147]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[147]  (
    .CLK(clk),
    .D(n[147]),
    .Q(n[148]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[148]  (
    .CLK(clk),
    .D(n[148]),
    .Q(n[149]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \u_core.chain_reg[149]  (
    .CLK(clk),
    .D(n[149]),
    .Q(n[150]),
    .RESET_B(1'b1)
  );
  assign q = n[150];
endmodule
