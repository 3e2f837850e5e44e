// Timing check of the link receiver's drop counter inputs, bound into the testbench by the RTL runs.
`timescale 1ns/1ps

module link_drop_check;

  // The link and datapath resets clear accept, room and facet_seen from a clk edge, at any phase of the receiver's
  // clock, while the drop counters run on under rst_n alone. A counter's next value that moves between two edges
  // of that clock, with the counter out of reset, can be stored with some bits old and some new. accept may move
  // between edges only under the FIFO write reset, which must clear facet_seen at the same time for the same reason.
  real edge_ns = -1.0;                // last rising edge of the receiver's clock
  int  counter_steps = 0;             // next values moved at an edge, out of rst_n
  int  accept_clears = 0;             // accept cleared by a link or datapath reset

  always @(posedge hummock_tb.dut.u_core.u_link_rx.link_clk) edge_ns = $realtime;

  // COUNTERS' NEXT VALUES
  task automatic counter_moved(string name);
    if (hummock_tb.dut.u_core.u_link_rx.chip_link_rst_n === 1'b0) return;
    if ($realtime == edge_ns) counter_steps++;
    else hummock_tb.fail($sformatf("%s changed at %0.3f ns between link_clk edges, chip_link_rst_n high", name,
                                   $realtime));
  endtask

  always @(hummock_tb.dut.u_core.u_link_rx.full_a_next) counter_moved("full_a_next");
  always @(hummock_tb.dut.u_core.u_link_rx.full_b_next) counter_moved("full_b_next");
  always @(hummock_tb.dut.u_core.u_link_rx.reset_a_next) counter_moved("reset_a_next");
  always @(hummock_tb.dut.u_core.u_link_rx.reset_b_next) counter_moved("reset_b_next");

  // ACCEPT AND FACET_SEEN
  // facet_seen is read 1 ps later, once every register of the reset has been cleared.
  always @(hummock_tb.dut.u_core.u_link_rx.accept) begin
    real moved_ns;
    moved_ns = $realtime;
    if (hummock_tb.dut.u_core.u_link_fifo.wr_rst_n === 1'b0
        && hummock_tb.dut.u_core.u_link_rx.chip_link_rst_n === 1'b1) accept_clears++;
    if (moved_ns != edge_ns) begin
      if (hummock_tb.dut.u_core.u_link_fifo.wr_rst_n !== 1'b0)
        hummock_tb.fail($sformatf("accept changed at %0.3f ns between link_clk edges, wr_rst_n high", moved_ns));
      #0.001;
      if (hummock_tb.dut.u_core.u_link_rx.facet_seen !== 1'b0)
        hummock_tb.fail($sformatf("facet_seen still high after accept changed at %0.3f ns between link_clk edges",
                                  moved_ns));
    end
  end

  // END OF RUN
  // A run with link or datapath resets must show one clearing accept, or the check has not seen the receiver.
  always @(hummock_tb.run_end) begin
    $display("%0d ns link drop check: %0d counter steps, %0d clears of accept by a link or datapath reset", $time,
             counter_steps, accept_clears);
    if (hummock_tb.inexact_resets > 0 && accept_clears == 0)
      hummock_tb.fail($sformatf("%0d link or datapath resets sent, none seen clearing accept",
                                hummock_tb.inexact_resets));
  end

endmodule

bind hummock_tb link_drop_check u_link_drop_check ();
