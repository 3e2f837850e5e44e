First whole sign-off of the routed and filled GDS
=================================================

This was the first whole ``signoff run`` on a routed, filled and sealed GDS, the second pass of the back
end (47,066 cells after synthesis). The layout is one commit behind the RTL that landed with this record:
the later commits registered the datapath's accepting flag before its synchronizer, took the bank and
readout assertions off during reset, and changed the testbench. The run used a configuration that added
the platform's pad and bond pad views, which the committed configuration now carries. It took 80 minutes
on eight threads, 67 of them in DRC.

Verdict
-------

::

   SIGNOFF FAIL hummock (not signed off): 21 passed; failed: structure, crossings, routing, power, ir,
   drc, sdc, record; open: mutants; not applicable: frozen, rebuilt, levels, faults

Passed: lock, design, bench, coverage, gatesim, size, equiv, rtl, placement, macros, grid, antenna,
parasitics, corners, slack (63 items, every mode at every corner), clocks, electrical, constrained,
exceptions, lvs and goals. Figures::

   setup_slack_ns=0.40811 hold_slack_ns=0.026018 synth_cells=47036 cell_area_um2=9.7871e+05
   die_area_um2=7.4071e+06 core_area_um2=3.9786e+06 wire_length_um=4.194e+06
   bench_shot_cycles=271 bench_drain_cycles=2048 bench_peak_lost_events=0

Failures and what followed
--------------------------

.. list-table::
   :header-rows: 1

   * - check
     - report
     - cause
     - action
   * - sdc
     - ``link_a_data[0] ... [2.879, 6.379] ns against the pin edge (min at most 1, max at least 4.5)``
     - Port budgets were written against the mean clock arrival at the registers. At pads they count at
       the pins, so after the tree every delay moved by the insertion delay.
     - Plain ``-clock`` delays in the constraints; the layout is still to be redone with them, since
       hold at the link inputs now needs repair at the pins' timing.
   * - crossings
     - ``292571 crossings with no [[crossing]] entry``, and a gate of ``dp_rst_q`` and ``clearing``
       into the first stage of a synchronizer
     - No entries were listed; the accepting flag was a gate of two clk-domain signals.
     - Entries for each scheme, checked on this layout with ``--only crossings`` (all but the gate
       pass); the flag is now a flop.
   * - structure
     - ``9 latches not listed under [[allow]]: scan_lockup_2_0 ...``
     - The scan stitching adds lockup latches.
     - Listed under ``[[allow]]``.
   * - power, ir
     - ``power.workload is plusargs, or one of the bench's runs: test=workload,seed=1 ...``
     - The workload was named without its seed.
     - Named as the run is. IR drop has therefore not been computed yet.
   * - drc
     - ``M2Fil.h: 7``, ``M3Fil.h: 1``, ``M5Fil.h: 7`` windows of 800 um under 25%
     - The windows lie over the SRAM columns, whose macros block Metal1 to Metal4 for top-level fill.
     - Pending. Fill on Metal5 over the SRAMs is possible; Metal2 and Metal3 need a floorplan decision.
   * - routing
     - ``[ERROR DRT-0302] Unsupported multiple pins on bterm clk``; ``57 nets above Metal5``
     - Each port has a pin on the pad and one on its bond pad, both on TopMetal2.
     - Pending. One pin per port is the next step; the ports stay on the bond pads' top metal.
   * - record
     - ``runs/signoff.csv has no row for hummock``
     - No run has been recorded.
     - Pending until a whole run of a landed commit passes.

Not checked
-----------

- IR drop and power, for the reason above.
- The layout of the landed RTL: the flow from synthesis to GDS has not been rerun after the fixes.
