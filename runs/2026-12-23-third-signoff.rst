Whole sign-off from a clean checkout
====================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 66005f8: synthesis to
the filled GDS, the own checks (scan shift, reset unknowns and memory test faults on the final netlist,
clock latency, decap, spares and their self-tests), then the whole sign-off run. The verdict was
SIGNOFF FAIL with 26 checks passed; DRC and one hold item failed, and routing's top layer stayed open.
Its figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - second run
     - this run
   * - crossings
     - 7 of 9 (reset requests, BIST mode)
     - passed
   * - slack
     - 55 of 63 (15 ps func hold, shift hold -2.19 ns, shift removal)
     - 59 of 60: hold/shift/fast -0.008 ns at one scan input
   * - mutants
     - 23 of 30
     - 26 of 30 and 19 of 20 (passed)
   * - DRC
     - density windows on Metal2, Metal3, Metal5 (first run)
     - density passes; 1,055 width and 522 space markers of the gap fill
   * - LVS, power, IR
     - passed
     - passed; 121 mW, VDD 1.35%, VSS 1.02%

Fixes that led here:

- The test reset multiplexers are kit mux cells, so the select cuts the unused reset in timing and in
  the crossing search. The SPI held registers leave reset through their own synchronizer.
- Shift timing bounds the functional inputs as asynchronous and leaves hold on D pins out. The scan
  shift check proves the scan enables and shifts with random functional inputs.
- Hold is repaired in shift after the tree, and an ECO stage repairs setup, slew, capacitance and hold
  on the extracted routed layout. The flow's extraction now scales capacitance as sign-off does (1.12
  slow, 0.88 fast), which took one BIST path from +0.548 ns to -0.108 ns in the flow against -0.104 ns
  in sign-off, and leaves out the pad metal of the port nets.
- A gap fill puts metal between the standard cells' wires. The lowest 800 um window is 30% on Metal2
  and 33.7% on Metal3 by the fill script's own measure, and sign-off's density rules pass.

Still failing: the gap fill's opening leaves necks under 1 um and spaces under 0.42 um at corners and
next to the kit's squares (``M2Fil.a1`` to ``M5Fil.b``), and one shift hold path at the fast corner,
whose port net the flow models 0.1 ns apart from sign-off. Both are in the pending list. The layout
picture was not redrawn for this run.
