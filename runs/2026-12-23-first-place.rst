First placement of the full RTL
===============================

This run took the complete RTL through synthesis, floorplan, pad ring, power grid, scan insertion and
global placement, and held the result to the floorplan targets, to the early sign-off checks and to an
equivalence check against the RTL. The RTL was still changing during the day, so the figures below are
those of the last clean run (``rm -rf build/hummock``, then each make target in turn).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis (without pads and SRAMs)
     - 47,408, of which 7,863 registers
   * - Standard-cell area after synthesis
     - 744,886 um2
   * - Area added by the scan flops
     - 114,133 um2
   * - Core (width x height)
     - 1,995.36 x 1,995.84 um
   * - Die
     - 2,721.60 um square
   * - Pair channel, central channel
     - 143.6 um, 418.4 um
   * - Utilization by the plan's definition
     - 52.9% (56.1% with the placement's buffers and ties)
   * - Scan chains
     - 8 chains of 982 to 983 flops, 8 lockup latches
   * - Setup WNS after placement, slow corner, ideal clocks
     - func +0.263 ns, shift +17.519 ns, bist +0.263 ns (TNS 0 in each)
   * - Equivalence of the placed netlist with the RTL
     - equivalent, with ``scan_en`` and ``test_mode`` held at 0

Run times on four threads were 14 s for synthesis, 2.4 s for the floorplan, 22 s for placement, 3.7 s for the
timing report of the three modes and 11 s for the equivalence check. The early sign-off run took 90 s.

Timing-driven placement
-----------------------

The first placements were wire-length driven, followed by buffering of the wide nets. Setup then failed
by 4.6 ns in func. The worst paths ran from the link FIFO's read pointer into the facet correction, where
single-strength gates drove wires across the central channel::

   0.984    3.448 ^ _043592_/Y (sg13g2_inv_1)
   1.546   10.685 ^ _048840_/Y (sg13g2_nor3_1)
   1.472   12.158 v _048845_/Y (sg13g2_inv_1)
  -4.604   slack (VIOLATED)

Synthesis sized these gates for its own wire estimate, and nothing between placement and the clock tree
resizes them. We switched the placement to timing-driven mode, which buffers and sizes as it spreads the
cells. It added 68,067 um2 (8.2%) of cell area and cleared every setup miss.

.. list-table::
   :header-rows: 1

   * - Placement
     - func WNS
     - func TNS
     - Buffers from repair
     - Density overflow
   * - Wire-length driven
     - -4.604 ns
     - -2,101.4 ns
     - 5,432
     - 0.099
   * - Timing-driven
     - +0.263 ns
     - 0
     - 981
     - 0.099

Timing-driven placement rebuilds the constant nets, so a tied input of a scan output multiplexer can sit
behind an inverter afterwards. The stitching script follows buffers and inverters back to the tie cell.

Utilization
-----------

The floorplan sizes the core from the synthesized cells and the scan flops, as the plan defines it. The
placement's repair adds about three points on top (56.1%). The floorplan check therefore judges the plan's
figure from the synthesized netlist and the placed DEF's core, and prints the placed figure beside it.

The cell area is well above the 0.62 mm2 of the plan (0.86 mm2 with scan), so the core is 1,995 um instead of
1,878 um and the die 2.72 mm instead of 2.6 mm. The pair channel grew from about 85 um to 144 um.

Early sign-off
--------------

An early run before the corners were listed in the configuration failed in ``constrained``, because no
Liberty was loaded for the pads and so no clock reached a register::

   fail views: 2 cells or macros on signal nets have no Liberty view: sg13g2_IOPadIn, sg13g2_IOPadOut16mA

With the three corners listed and the pads' Liberty as ``extra_lib`` of each, ``make early`` on the placed
DEF gives SIGNOFF PARTIAL, with ``lock``, ``sdc``, ``constrained`` and ``exceptions`` passing in all three
modes (56,916 timed endpoints, 11 exceptions, longest bound 10 ns).

Not checked
-----------

- Hold, clock tree, routing and parasitics are not part of this run. A trial global route of the placed
  design, outside the flow, ended with no overflow after seven extra rounds, at 13.7% of the routing
  resources. The tightest spot (119% of what detailed routing can fill, with 1.5% of the die above 100%) lies
  in the central channel at the mouth of the upper east pair channel.
- Slack here is from placement estimates with ideal clocks. The ret outputs see no latency from the
  forwarded clock's pad until the clock is propagated.
- The placed slack is not settled before timing repair. A synthesis that allowed ``sg13g2_dfrbp_2`` placed at
  -1.005 ns, because one ``sg13g2_xor2_1`` in a peak picker was left 0.9 ns over its slew limit by the
  buffering.
- The SRAMs' Liberty gives their outputs a ``max_capacitance`` of 6.4e-14 pF, so every read data pin breaks
  it (512 drivers after buffering). The figure reads as 64 fF written in farads. Nothing here corrects it.
