Hummock-HIST release 2.0
========================

Release 2.0 adds the 111 MHz speed grade. It is one layout, built with ``clk`` at 9.0 ns, and signed off twice:
under the specification's limits with ``clk`` at 10 ns (configuration ``hummock``) and under the grade's
limits with ``clk`` at 9.0 ns (``hummock_111``). The link stays at the sensor's 10 ns in both. The function
at the pins is release 1.3's, but for one cycle more before each group's returns (see The RTL changes). The
die, its outline, pads, SRAMs, keep-out and pin-out are unchanged, so a board built for release 1.3 takes
either grade.

**Release 2.0 is commit 492563f.** The record run of commit ad16eaa from a clean checkout gave SIGNOFF PASS
for ``hummock`` and ``hummock_111``, with the project's own checks passing at both grades. The release run,
``make signoff`` with ``--release`` from a clean checkout of commit 492563f, gave SIGNOFF PASS for both
configurations with the record check's 20 figures within 2% and nothing pending. Release 1.3 is rebuilt from
commit 8068f31 by that commit's ``make signoff``, which was not run again for release 2.0.

The RTL changes
---------------

Release 1.3's routed layout, timed at 9.0 ns, failed in six groups (run record "Trial placement at 9.0 ns").
Each change below names its group. The specification gives the design (section Release 2.0 timing changes),
and the design review gives the cases found in it before the RTL was written (R44 to R56).

.. list-table::
   :header-rows: 1

   * - change
     - group that called for it, release 1.3 routed at 9.0 ns
     - commit
     - shown by
   * - Each bank queue entry's gate opens on a superset of its loads made from registers: an increment for the
       bank within two places of a valid entry, the close bit, or a pop that the bank's phase allows. The
       exact selects stay on the data inputs.
     - queue gates, -0.323 ns gating setup
     - 3611154
     - ``make check-queue-gates`` (proof for every state) and its self-test; three planted faults in ``make
       bench-faults-selftest``; the equivalence check against release 1.3's RTL with this change alone: EQUIVALENT
   * - The BIST sequencer issues the check fields a cycle earlier, and each collar registers them on a gate
       opened by ``bist.en``. Compare, failing address and result keep their edges and values.
     - BIST collar ``mismatch``, -0.437 ns
     - dc6c317
     - ``make bist-faults`` (every fault class with its address in all ten SRAMs); the BIST simulation of the
       final netlist; the testbench's ``bist`` run
   * - The peak picker registers the term select, adds the window sums a cycle later, and runs the running
       state's compares side by side, with ``back1 > back2`` registered. Each group's returns come one cycle
       later.
     - ``peak_pick``, -0.365 ns
     - 065c2da
     - the peak scoring of every testbench run at both grades
   * - none in the RTL: the ready register's clock is delayed on a branch of its own in the layout
     - ``ret_ready`` into ``ready_q``, -0.714 ns
     - 30cfe98
     - the window on the routed layout at both grades; sign-off ``slack`` and ``clocks``; ``make
       check-clocks``
   * - none: sizing and placement with the 9.0 ns constraints
     - ``facet_correct``, -0.242 ns; the queue entries' data paths, -0.500 ns
     - 30cfe98
     - the routed layout's slack at 9.0 ns

The queue entries' data paths met timing in the layout built at 9.0 ns (+0.485 ns before the ECO), so the hit
compare was not moved a cycle ahead, and the bank pipeline model, which no change touched, was run again
unchanged (both models pass). The link FIFO's clear and the return port's reset are as release 1.3 has them.

The layout
----------

The flow builds with ``GRADE=111`` (9.0 ns). After the clock tree, three delay cells (1.49 ns at the slow
corner by placement estimate) go between the ready register and its leaf net, and no later step may touch
them. The register is listed under ``[[timing.offset]]`` in both configurations, and the project's clock check
judges that register against its own window (0.97 to 2.2 ns late at the slow corner). Area recovery after the
tree leaves the paths into the six groups alone. The SRAM clock lead went from 0.4 to 0.3 ns, so that the
writes into the SRAMs keep margin at 9.0 ns. The last setup misses are repaired by the ECO stage on the
routed database with extracted wires. The run record "Release 2.0 layout at 9.0 ns" follows the closure.

Figures
-------

From the record run of commit ad16eaa from a clean checkout (``runs/2026-12-25-release-2.0-signoff.rst``,
``runs/signoff.csv``). Slack is in ns at the slow corner for setup and the fast corner for hold.

.. list-table::
   :header-rows: 1

   * - figure
     - limit or goal
     - release 1.3
     - 2.0 at 100 MHz
     - 2.0 at 111 MHz
   * - setup, every mode and corner
     - >= 0
     - +0.297
     - +1.345
     - +0.345
   * - hold, every mode and corner
     - >= 0
     - +0.047
     - +0.048
     - +0.048
   * - clock gating setup; hold (flow's report)
     - >= 0
     - +0.677; +0.224
     - +1.794; +0.244
     - +0.794; +0.244
   * - ``ret_ready`` into ``ready_q``; its outgoing paths (flow's report, before the ECO)
     - >= 0
     - +0.297 at 10 ns; -0.714 timed at 9.0 ns
     - +1.799; +2.387
     - +0.799; +1.387
   * - SRAM writes; reads (flow's report)
     - +0.2 at 9.0 ns
     - +0.129; +0.521 timed at 9.0 ns
     - -
     - +0.592; +0.683
   * - shot retired, buffer drained, events lost
     - 300, 2,400 cycles, 0
     - 271, 2,048, 0
     - 271, 2,048, 0
     - 271, 2,048, 0
   * - power at the workload
     - 106 mW; 118 mW
     - 102.85 mW
     - 101.96 mW
     - 103.46 mW
   * - static IR drop, worst rail
     - 1.6%
     - 1.09%
     - 1.19%
     - 1.23%
   * - die area
     - 7,407,200 um2
     - 7,407,107 um2
     - 7,407,107 um2
     - the same
   * - standard-cell area; synthesized cells
     - -; 60,000
     - 880,436 um2; 36,514
     - 895,171 um2; 38,049
     - the same
   * - decap cover; spares
     - 75%; 2% within 150 um
     - 93.0%; 2.39%, 122.4 um
     - 91.2%; 2.38%, 123.0 um
     - the same
   * - scan chains; BIST fault classes
     - 8 equal; every class
     - 983 to 984; 8 classes
     - 1,028 to 1,029; 8 classes with their addresses
     - the same
   * - mutants; control mutants
     - 26 of 30; 14 of 20
     - 27; 19
     - 27; 19
     - 27; 19
   * - lines; branches covered
     - 90%
     - 99.6%; 98.7%
     - 99.6%; 98.7%
     - 99.6%; 98.7%
   * - DRC, LVS, antenna, density on the filled GDS with seal ring
     - clean
     - clean
     - clean
     - clean

The power at 111 MHz is only 1.5 mW above 100 MHz, because the workload's SRAM accesses, which take 62 mW of
it, do not grow with the clock. The ready register's delay was measured on the routed layout as 1.399 ns late
at the slow corner and 0.618 ns at the fast one.

Hand-off
--------

``make signoff`` writes the hand-off views under ``build/hummock/handoff``: the GDS with seal ring and fill,
the LEF abstract, the netlists and the SPEF of each corner once, and for each grade (``grade_111``,
``grade_100``) the timing models of the three corners, the constraints of each mode, the timing reports and
the IR report. Each is read back. The scan shift, reset and BIST simulations of the final netlist are kept
with the views.

What stays open
---------------

- Two planted faults still escape the testbench (``make bench-faults-missed``): the link FIFO taking beats
  during a clear, and a return port reset that cuts a return at once. The RTL behind them is release 1.3's.
- ``queue_gate_late`` no longer plants review case 23's late merge, which the new enable cannot miss, but a
  lost placement that ``worst`` catches. No plant under the new enable reproduces case 23 itself.
- The queue gate proofs cover the built depth of 4 only.
- The proof against release 1.3's function no longer passes, because the returns move by a cycle. The
  peak picker's equality with release 1.3 one cycle later rests on the testbench's peak scoring at both
  grades. A random comparison of the two modules was run outside the project and is not kept.
- Each BIST collar decodes its own expected word, about 960 cells in all. The collars' ``mismatch``
  register differs from release 1.3 between a reset and the first memory test (it is masked by
  ``compare``, so the pins see no difference).
- The ready register's delay stays at the 1.49 ns taken from the trial. The routed layout's window would
  centre it near 1.78 ns at 9.0 ns, and 0.8 ns is left on the setup side.
- The two sign-off runs side by side need about 25 GB, and nothing else may run beside them: the first
  record run lost its 111 MHz run to the kernel's out-of-memory killer.
- ``make model`` passes at its default of 2 threads. At 3 threads the Murphi checker reports two errors in
  the bad case ``ownership_first_closed``, where the target wants exactly one.
- ``runs/signoff.csv`` keeps release 1.3's ``hummock_eco`` rows.
- Release 1.1's target of at most 6,000 repair cells is still missed (6,880 repair and hold cells).
