Hummock-HIST release 2.3
========================

Release 2.3 mends the lane drop counters, which a link or datapath reset in mid-traffic could corrupt, and lays
the die out again with that change. The interface and the integration notes are corrected where they promised
more than the design keeps, give the memory test's length once, and state seven behaviours that a reader had
to guess. The constraints and the layout flow are release 2.2's.

**Release 2.3 is commit f04e29e.** Its release run, ``make signoff`` with ``--release`` from a clean
checkout, gave SIGNOFF PASS for ``hummock`` (10 ns) and ``hummock_111`` (9.0 ns), with the record check's 20
figures within 2% and nothing pending. Its DEF, final netlist, GDS and all 48 hand-off views equal the record
run's byte for byte.

The record run of commit dbe0289, with ``--record``, gave SIGNOFF PASS for both configurations and wrote the
new layout's figures to ``runs/signoff.csv`` (run record "Release 2.3 sign-off"). The project's own checks
passed at both grades in both runs.

The drop counters through a reset
---------------------------------

The interface (Events and their fate) counts every event at the pins once, and the link and datapath resets
are meant for use in mid-traffic. The lane drop counters (``DROP_RESET``, ``DROP_FULL``) run on ``rst_n`` alone
so that they count through those resets, but their next value was made from ``facet_seen``, ``accept`` and
``room``, which the resets clear from a ``clk`` register at any phase of ``link_clk``. A clear in the setup and
hold window of an edge with an event on a lane could store some bits of the old count and some of the new, up
to 32,768 off until ``rst_n``.

- **RTL.** The drop decision now passes three registers of the counters' reset (``drop_a_q``, ``drop_b_q``,
  ``drop_for_reset_q``) before the adders. Each bit settles to its value before or after the clear with a
  cycle to resolve, and every combination adds one to one of a lane's counters or nothing. A count lands one
  link cycle later; the first event counted after ``rst_n`` is the same. ``facet_seen`` is cleared with the
  FIFO's write side, whose registers give ``accept`` and ``room``. The specification (Clocks, resets and
  modes) and design review R60 give the reading of the other registers that read another reset's registers.
- **Test.** A check bound into the RTL runs fails a run when a counter's next value moves between two edges of
  the receiver's clock while the counter is out of reset, or when ``accept`` moves between edges without the
  write reset that clears ``facet_seen``. On release 2.2's RTL the ``resets`` run fails at both grades; on
  release 2.3's it passes. ``make bench-checks`` (in CI) runs ``resets`` and ``powerup`` at both grades with
  it, and the planted faults ``drop_decision_unregistered`` and ``facet_seen_chip_reset`` must fail the
  ``resets`` run at both grades. The check reaches inside the design, so sign-off's bench, which also runs on
  the netlists, runs without it.
- **Interface.** No stated figure moves. The clear end's crossings on the new layout sum to -0.164 to 1.218 ns
  at the slow corner and -0.133 to 0.432 ns at the fast one, inside the interface's -1.0 to +2.0 ns, and the
  gate-level runs give release 2.2's clear end outcomes.
- **Frozen function.** ``make equivalence-frozen`` now takes this release's RTL (commit 16abdb2); against
  release 2.0's RTL it ends not equivalent, on the counters.

The ECO stage's comment now gives the hold margin that its rounds use, 0.05 ns, and why it is enough: the flow
and sign-off read the worst hold slack within about 10 ps (+0.059 and +0.051 ns on this layout).

The layout is new, made by the flow from the sources, and needed no ECO or metal change beyond the flow's own
ECO stage. Release 2.2's layout had no script of its own outside the flow, so none is set aside. Release 1.3's
metal-only ECO runs at commit 8068f31, which the README names.

Interface and integration notes
-------------------------------

- Events and their fate, Resets: the events of the first three ``link_clk`` rising edges after ``rst_n`` rises
  may be discarded without count, while the link receiver leaves reset.
- Link (and review R15): a strobe at least 300 ``clk`` cycles after the one before it still enters a FIFO short
  of room; closer strobes may be lost.
- Memory test: about 35,850 cycles, stated once in the interface; the specification and the integration notes
  refer to it.
- Stated: shot strobes after a link reset; ``CONTROL`` written while BIST runs; what the header's lost count
  covers; when a facet's settings take hold; ``ret_data`` whenever ``ret_valid`` is low; an SPI write frame
  that spans ``rst_n``; ``BIST_CTRL[0]`` reads 0; when a waiting pixel's drain starts.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - 2.3 at 100 MHz
     - 2.3 at 111 MHz
   * - setup slack, slow corner
     - >= 0
     - +1.614 ns
     - +0.614 ns
   * - hold slack, fast corner
     - >= 0
     - +0.051 ns
     - +0.051 ns
   * - clock gating checks, setup; hold (the flow's)
     - >= 0
     - +1.935; +0.264 ns
     - +0.935; +0.264 ns
   * - ``ret_ready`` round trip (the flow's)
     - >= 0
     - +1.845 ns
     - +0.845 ns
   * - shot retired, buffer drained, events lost
     - 300, 2,400 cycles, 0
     - 271, 2,048, 0
     - 271, 2,048, 0
   * - power at the workload
     - 106 mW; 118 mW
     - 102.74 mW
     - 104.33 mW
   * - static IR drop, worst rail
     - 1.6%
     - 1.08%
     - 1.11%
   * - standard-cell area; synthesized cells
     - -; 60,000
     - 906,609 um2; 38,041
     - the same
   * - mutants; control mutants
     - 26 of 30; 14 of 20
     - 27; 19
     - 27; 19
   * - lines; branches covered
     - 90%
     - 99.6%; 98.7%
     - 99.6%; 98.7%
   * - planted faults caught (``make bench-faults-selftest``)
     - every one at both grades
     - 9 of 9
     - 9 of 9
   * - clear end crossings, sum of delays (``make check-clear-end``)
     - -1.0 to +2.0 ns
     - -0.164 to 1.218 ns
     - the same
   * - hand-off views equal between the record and release runs
     - every view
     - 48 of 48
     - (both grades' views)
   * - DRC, LVS, antenna, density on the filled GDS with seal ring
     - clean
     - clean
     - clean

What stays open
---------------

- The counters' fix rests on each decision register resolving within the cycle; no simulation with delays
  or metastability was run, and the bound check sees only the cause, in a run without delays.
- The planted fault that puts ``facet_seen`` back on the link reset cannot fail a run without delays, since
  there the link reset and the write reset fall in the same time step; only ``facet_seen`` on ``rst_n`` alone
  is planted.
- The bound check runs in the project's simulator only, not in sign-off's bench or on the netlists.
- The clear end's late margin (+2.0 ns) is held on the layout by ``make check-clear-end`` alone, and strobes
  inside its window are checked by the counters only.
- Counter checks after the ``resets`` run's link and datapath resets stay inexact, and the model checks only
  the sum of the two lost-pixel counters. The 9.0 ns ``resets`` run leaves 8 reads of ``STATUS`` bit 7
  unpredicted.
- No return can be at the port in the first cycle after a return port reset ends; the landing of
  ``CONTROL[2]`` at the last byte rests on four ``clk`` edges after the frame's 32nd ``spi_sclk`` edge.
- The peak picker proof holds from one reset, with ``scan_en`` low and unreset registers at zero;
  ``queue_gate_late`` no longer plants review case 23's late merge, and the queue gate proofs cover the built
  depth of 4 only.
- The ready register's clock delay (1.474 ns at the slow corner) is not centred in its window of 0.970 to
  2.200 ns.
- The hand-off views name the layout tool and its version, so their checksums change with it, and the hand-off
  simulations are not in ``SHA256SUMS``.
- The two sign-off runs side by side need about 25 GB, and nothing else may run beside them.
- Mutants 17, 23 and 24 and control 96 of the default draw survive.
- Release 1.1's target of at most 6,000 repair cells is still missed (6,871 repair and hold cells).
- Design review R5 gives the plan's memory test of 34,816 cycles, which the design's 35 operations an address
  replaced.
- Two of the new statements rest on a reading of the RTL, not on a run: a waiting pixel's drain starts within
  16 cycles of the buffer's release, and a strobe 300 ``clk`` cycles after the one before enters a FIFO short
  of room. The ``saturate`` run sends shot strobes 250 link cycles apart into a full FIFO and loses none, but no
  case probes the spacing at which strobes start to be lost, nor the 16-cycle bound. The memory test's length
  was counted in a simulation of the sequencer alone, which is not kept.
