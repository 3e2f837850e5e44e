// Behavioural stand-in for hummock with two seeded faults in peaks and in the return port.
`timescale 1ns/1ps

module hummock(input clk, rst_n, scan_en, test_mode, link_clk, input [15:0] link_a_data, input link_a_valid,
  input [15:0] link_b_data, input link_b_valid, link_shot, link_facet, output ret_clk, output logic [7:0] ret_data,
  output logic ret_valid, ret_last, input ret_ready, spi_sclk, spi_cs_n, spi_mosi, output logic spi_miso);
  assign ret_clk = clk;
  logic [15:0] control, facets, taddr, tctrl, bctrl, bsel; logic [15:0] shape[8], shots_r[8];
  logic [15:0] tab[256];
  int cnt[int];
  int clearing; int bist_left; bit bist_done;
  // spi
  int edges; logic [31:0] sh; logic [15:0] outsh; logic [7:0] st;
  function automatic logic [15:0] rd(int a);
    case (a)
      0: return 16'h4853; 1: return control; 2: return {4'b0, bstate[1], bstate[0], 1'b0, tctrl[0], bist_done, bist_left>0, 1'b0, control[2], control[1] || clearing>0, control[0]};
      3: return facets; 4: return taddr; 5: return tab[taddr[7:0]]; 6: return tctrl; 7: return bctrl; 9: return bsel;
      default: if (a>=16 && a<24) return shape[a-16]; else if (a>=24 && a<32) return shots_r[a-24];
               else if (a>=32 && a<=44) return cnt.exists(a) ? 16'(cnt[a]) : 0; else return 0;
    endcase
  endfunction
  function automatic void wr(int a, logic [15:0] d);
    case (a)
      1: control = d[2:0]; 3: facets = d[3:0]==0 ? 1 : d[3:0] > 8 ? 8 : d[3:0]; 4: taddr = d[7:0];
      5: begin tab[taddr[7:0]] = d; taddr = (taddr+1) & 255; end 6: tctrl = d[0];
      7: if (d[0]) begin if (control[2:0]==7) begin bist_left = 37000; bctrl = 0; end else bctrl = 16'h100; end
      9: bsel = d[3:0];
      default: if (a>=16 && a<24) shape[a-16] = {d[15:8]==0 ? 8'd1 : d[15:8], d[7:0]};
               else if (a>=24 && a<32) shots_r[a-24] = d[5:0]<8 ? 8 : d[5:0] > 32 ? 32 : d[5:0];
               else if (a>=32 && a<=44) cnt[a] = 0;
    endcase
  endfunction
  always @(posedge spi_cs_n) begin edges = 0; end
  always @(negedge spi_cs_n) begin edges = 0; spi_miso = 0; end
  always @(posedge spi_sclk) if (!spi_cs_n) begin
    sh = {sh[30:0], spi_mosi}; edges++;
    if (edges == 8) begin
      st = {1'b1, 1'b0, !rst_n, bist_left > 0, 1'b0, control[2], control[1] || clearing > 0, control[0]};
      outsh = (!rst_n || !sh[7]) ? 0 : rd(sh[6:0]);
    end
    #1;
    if (edges >= 8 && edges < 16) spi_miso = st[15-edges];
    else if (edges >= 16 && edges < 32) spi_miso = outsh[31-edges];
    else spi_miso = 0;
    if (edges == 32 && !sh[31] && rst_n) wr(sh[30:24], sh[15:0]);
  end
  // link
  bit seen; int fac, shot; int openp; int opennum, openshots, openbuf; bit openok;
  int unsigned h[2][32][512]; int bstate[2]; int drain_at[2]; int nextbuf;
  typedef struct {int f; int n; int s; int b;} px_t; px_t closeq[$];
  bit [63:0] fifo[$]; int lost;
  function automatic void closep();
    if (openp) begin
      if (openok) begin closeq.push_back('{fac, opennum, openshots, openbuf}); bstate[openbuf] = 2; end
      openp = 0;
    end
  endfunction
  function automatic void started();
    int sk = shape[fac][7:0], px = shape[fac][15:8], sh_ = shots_r[fac];
    if (openp && shot >= sk + (opennum+1)*sh_) closep();
    if (shot >= sk && shot < sk + px*sh_) begin
      if (!openp) begin
        openp = 1; opennum = (shot-sk)/sh_; openshots = 0;
        if (bstate[nextbuf] == 0) begin openok = 1; openbuf = nextbuf; bstate[nextbuf] = 1; nextbuf ^= 1; end
        else begin openok = 0; lost++; cnt[40]++; end
      end
      openshots++;
    end
  endfunction
  function automatic void ev(logic [15:0] w);
    logic [15:0] e; int cb;
    if (control[0] || control[1] || clearing > 0 || !seen) begin cnt[33]++; return; end
    if (!tctrl[0]) begin cnt[34]++; return; end
    e = tab[{fac[2:0], w[15:11]}];
    if (!e[15]) begin cnt[35]++; return; end
    cb = int'(w[10:2]) + int'($signed(e[9:0]));
    if (cb < 0 || cb > 511) begin cnt[36]++; return; end
    if (!openp) begin cnt[38]++; return; end
    if (!openok) begin cnt[37]++; return; end
    if (h[openbuf][e[14:10]][cb] < 65535) h[openbuf][e[14:10]][cb]++;
    cnt[39]++;
  endfunction
  always @(posedge link_clk) if (rst_n) begin
    if (link_facet) begin
      if (!(control[0] || control[1] || clearing > 0)) begin closep(); seen = 1; fac = link_a_data[2:0]; shot = 0; started(); end
    end else if (link_shot && seen && !(control[0] || control[1] || clearing > 0)) begin shot++; started(); end
    if (link_a_valid && !link_facet) ev(link_a_data);
    if (link_b_valid) ev(link_b_data);
  end
  // drain and return
  int draining = -1; int dleft; px_t dp;
  function automatic bit [63:0] col(int b, int e);
    int s1=0, m1=-1, s2=-1, m2=-1, w;
    for (int s=0;s<510;s++) begin w = h[b][e][s]+h[b][e][s+1]+h[b][e][s+2]; if (w>=m1) begin m1=w; s1=s; end end
    for (int s=0;s<510;s++) begin if (s-s1<3 && s1-s<3) continue; w = h[b][e][s]+h[b][e][s+1]+h[b][e][s+2]; if (w>m2) begin m2=w; s2=s; end end
    return {2'b01, 5'(e), 9'(s1), 18'(m1), 9'(s2), 18'(m2), 3'b0};
  endfunction
  logic r1, r2, r3; bit [63:0] cur; int bytei = 8;
  always @(posedge clk or negedge rst_n) if (!rst_n) begin
    control <= 0; facets <= 8; taddr <= 0; tctrl <= 0; bctrl <= 0; bsel <= 0; cnt.delete();
    foreach (shape[i]) begin shape[i] = 16'hFF00; shots_r[i] = 8; end
    clearing <= 1024; bstate[0] = 0; bstate[1] = 0; seen = 0; openp = 0; closeq.delete(); fifo.delete(); draining = -1;
    ret_valid <= 0; ret_last <= 0; ret_data <= 0; r1 <= 0; r2 <= 0; bytei = 8; nextbuf = 0; lost = 0; bist_left = 0; bist_done = 0;
    for (int b = 0; b < 2; b++) for (int e = 0; e < 32; e++) for (int x = 0; x < 512; x++) h[b][e][x] = 0;
  end else begin
    if (control[1]) begin clearing <= 1024; seen = 0; openp = 0; closeq.delete(); draining = -1; bstate[0]=0; bstate[1]=0; for (int b = 0; b < 2; b++) for (int e = 0; e < 32; e++) for (int x = 0; x < 512; x++) h[b][e][x] = 0; end
    else if (clearing > 0) clearing <= clearing - 1;
    if (control[0]) seen = 0;
    if (bist_left > 0) begin bist_left--; if (bist_left == 0) begin bist_done = 1; tctrl = 0; end end
    if (draining < 0 && closeq.size() > 0) begin
      dp = closeq.pop_front(); draining = dp.b; dleft = 2100; bstate[dp.b] = 3;
      if (fifo.size() + 33 <= 128 && !control[2]) begin
        fifo.push_back({2'b10, 3'(dp.f), 8'(dp.n), 6'(dp.s), 8'(lost > 255 ? 255 : lost), 1'(dp.b), 36'b0}); lost = 0;
        for (int e = 0; e < 32; e++) fifo.push_back(col(dp.b, e));
        cnt[42]++;
      end else begin lost++; cnt[41]++; end
    end
    if (draining >= 0) begin dleft--; if (dleft == 0) begin for (int e=0;e<32;e++) for (int x=0;x<512;x++) h[draining][e][x] = 0; bstate[draining] = 0; draining = -1; cnt[44] = 2100; end end
    r1 <= ret_ready; r2 <= r1; r3 <= r2;
    if (control[2]) begin fifo.delete(); bytei = 8; ret_valid <= 0; end
    else if (r3 && (bytei < 8 || fifo.size() > 0)) begin
      if (bytei == 8) begin cur = fifo.pop_front(); bytei = 0; end
      ret_valid <= 1; ret_data <= cur[63-8*bytei -: 8]; ret_last <= bytei == 7; bytei++;
    end else ret_valid <= 0;
  end
endmodule
