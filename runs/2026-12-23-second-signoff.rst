Rebuilt layout of the landed RTL, partial sign-off
==================================================

After the first whole sign-off run, the port budgets were rewritten at the pins, the crossings were
listed, the accepting flag was registered and the power workload renamed. The layout was then rebuilt
from synthesis to the filled database (``make build/hummock/final.def``, 1 minute 56 seconds on eight
threads) and judged with every sign-off check but the function group, DRC and LVS. The GDS fill takes
about 25 minutes and DRC over an hour, so those two were not rerun on this layout.

.. list-table::
   :header-rows: 1

   * - check
     - first whole run
     - this run
   * - sdc
     - failed, 6 items (budgets against the mean arrival)
     - passed, 31 items
   * - structure
     - failed (lockup latches)
     - passed
   * - power, ir
     - not run (workload name)
     - passed: 121.0 mW, VDD drop 1.36%, VSS drop 1.02% (limit 1.6%)
   * - crossings
     - failed (no entries)
     - 7 of 9 items pass; see below
   * - slack
     - passed
     - 55 of 63; see below
   * - routing
     - failed (two pins a port)
     - the same, pending

Slack::

   hold/func/fast_1p32V_m40C: -0.014563 ns ... u_bank3_buf0.u_sram/A_DIN[48]; 1 of 17039 endpoints miss
   hold/shift/slow_1p08V_125C: -2.1949 ns (at least 0), ret_ready to u_ret_tx.ready_q/D; 47 of 17137 endpoints miss
   removal/shift/slow_1p08V_125C: -1.3171 ns, rst_n to u_spi.write_addr_hold[6]/RESET_B; 267 of 1822 endpoints miss

- The one functional hold miss is 15 ps into an SRAM data input at the fast corner, after repair with
  0.05 ns in hand. It is a case for the scripted ECO on the routed database.
- In shift the port budgets now count from the clk pin, 1.75 ns ahead of the registers' clock, so every
  functional input of a scan flop misses hold. The timer also times the scan flops' functional inputs in
  shift, since their arcs carry no condition on the scan enable. Hold repair in the flow reads only the
  functional constraints.
- rst_n was timed as a plain input in shift. The shift constraints now treat it as in the other modes
  (bounded release, no removal check), with its reason. A rerun of the slack check then showed the
  removal misses down from 267 to 47 endpoints, all from ``spi_cs_n`` into the SPI frame logic, whose
  reset passes a gate-level test multiplexer.

Crossings::

   fail unlisted/bist: 69 crossings with no [[crossing]] entry: u_core.u_clk_rst.core_in_reset (clk) to
     u_core.u_spi.u_status_sync.stage1[5] (spi_sclk), u_core.u_clk_rst.dp_rst_q (clk) to u_core.u_link_fifo.wr_run ...
   fail reset/rst_n: rst_n to u_core.u_clk_rst.core_in_reset: stage 1 of 2 (u_core.u_clk_rst.core_in_reset)
     must feed one flip-flop of its own clock and nothing else ...

- The registered reset requests and the core-in-reset status flag are reset by the core reset, whose
  test multiplexer is built from gates, so the search meets ``rst_n`` on them and takes them for first
  stages of a reset synchronizer. In the BIST mode the reset entries do not apply, since they were
  limited to the functional mode.

Not run: bench, coverage, mutants and gatesim (unchanged RTL since the first whole run and the last CI
run), DRC and LVS of this layout's GDS.

One pin a port
--------------

The pad placement gave every port a pin on the pad cell and a second one on its bond pad, which stopped
the router's checker inside sign-off (``DRT-0302 Unsupported multiple pins on bterm clk``). With the
ports on the bond pads alone, the layout was rebuilt and the routing check rerun: the router's rules pass
with no marker, and only ``top_layer`` remains (the 57 ports on the bond pads' TopMetal2), which stays
pending. Placement, sdc and constrained pass on the rebuilt layout too.
