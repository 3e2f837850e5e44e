Hummock-HIST release 2.1
========================

Release 2.1 is release 2.0's die with the verification and hand-off gaps of release 2.0 closed. The RTL, the
constraints and the layout scripts are release 2.0's, and the routed DEF is equal to release 2.0's byte for
byte. The testbench gains two phases in its ``resets`` run, the peak picker's equality with release 1.3 one
cycle later is now a kept proof, and the GDS is written without dates, so that one layout always gives the
same bytes. No new test failed on the RTL, so no RTL change was made.

**Release 2.1 is commit 30aefb9.** The record run of commit 35fef87 from a clean checkout gave SIGNOFF PASS for
``hummock`` (10 ns) and ``hummock_111`` (9.0 ns), with the project's own checks passing at both grades. The
release run, ``make signoff`` with ``--release`` from a clean checkout of commit 30aefb9, gave SIGNOFF PASS for
both configurations, with the record check's 20 figures within 2% and nothing pending.

The testbench
-------------

The testbench was unlocked for this release, and changes are additions only. ``git diff 492563f -- tb/``
shows two new phases at the end of the ``resets`` run, one new check in the model (a port reset with
``ret_ready`` high that leaves a return partly sent) and the model's fate of a facet strobe at the end of a
clear. Every earlier check and phase stays, and the workload run and its figures are unchanged.

.. list-table::
   :header-rows: 1

   * - phase
     - stimulus
     - expected
     - planted fault caught
   * - return port reset in mid-return
     - one pixel is let out to a chosen byte with ``ret_ready`` low, then ``CONTROL[2]`` is written so that it
       reaches the serializer after the first byte of the header, the fourth byte of a column return and the
       last byte of the next one, with ``ret_ready`` raised for that edge; a fourth case holds ``ret_ready``
       low past the 32 cycles
     - with ``ret_ready`` high the return under way ends in full, and the first return after the release is a
       header; held low, ``ret_valid`` stays low and the rest is dropped; ``PIXELS_LOST_RETURN`` rises by one
       and ``PIXELS_OUT`` by none in each case; the first SPI accesses after the release are served
     - ``return_cut_at_once`` (a reset that cuts the return at once), in every case with ``ret_ready`` high
   * - facet strobes at the end of a buffer clear
     - a datapath reset per case, then a facet strobe with seven events sampled one link period later than in
       the case before, from the earliest end of the clear to past the latest time the link may see it (20
       cases at 10 ns, 19 at 9.0 ns), each behind strobes in the three link periods before the earliest end
     - dropped before 1,024 ``clk`` cycles after the release write, taken from 1,043 cycles, either in between,
       with every event going the way of its strobe; a strobe that must be taken returns its pixel
     - ``link_accept_clearing`` (a link FIFO that takes beats during the clear), at the first case
   
Both phases pass at both grades on seeds 9, 14 and 21, and ``make bench-faults-selftest`` (in CI) now runs
seven planted faults, every one caught. No planted fault escapes.

The interface gives no time for the end of a clear to reach the link, so the bench takes the link crossing's
7 cycles for it. With the release write's 12-cycle allowance that leaves 19 ``clk`` cycles in which either
fate is accepted. On the RTL the last strobe dropped and the first taken fall near cycle 1,031 at both grades, inside the
window. The two phases take the ``resets`` run from 966 to 1,442 us of simulated time at 10 ns, and from 899 to
1,341 us at 9.0 ns.

The peak picker's latency proof
-------------------------------

``make check-peak-latency`` proves that release 2.0's peak picker gives release 1.3's outputs exactly one
cycle later from reset, for every input sequence with ``scan_en`` low. Release 1.3's module is taken from
commit 8068f31 into ``tests/cases/peak_pick_r13.sv`` with only its name changed, so the check runs in a
shallow clone. The proof is k-induction at depth 12, held by seven invariants on the state of the two
modules, and takes about 7 s, so it runs in CI. Its self-test turns the first peak's compare into ``>=`` and
passes only on a counterexample.

The proof has three assumptions. The reset is applied once, at the start, because a datapath reset within
a pass drops the update that release 2.0 still holds, where release 1.3 has already stored it. ``scan_en`` is
low. Registers without a reset start at zero in both modules. The clock gates are modelled as latched
enables.

The GDS
-------

Release 2.0's record and release GDS differed only in the dates that every step of the finish stage writes
into the library and its 473 structures (run record "GDS written twice from one layout"). The own scripts now
write each date as zero, and the last step rewrites the whole library, so the final GDS carries none. The
finish stage fails on a dated record, and the hand-off writes the GDS's SHA-256.

The record run of commit 35fef87 and the release run of commit 30aefb9 wrote the same final GDS, byte for byte,
with SHA-256 ``eaab50c1d4e275efbab1d90ae951e0ea3f13b8701d57c2dab71e19439f6cb10d``. That is also the hash of
the two rebuilds of release 2.0's DEF made with the fix, since the DEF is unchanged.

Other changes
-------------

- ``make model`` judges a bad case by the error that its sed script names, and no longer by a count of one.
  With three threads the checker could find a second error before it stopped, which failed the target.
- ``runs/signoff.csv`` no longer holds the retired ``hummock_eco`` configuration.

Figures
-------

From the record run of commit 35fef87 (run record "Release 2.1 sign-off", ``runs/signoff.csv``). Slack is in
ns at the slow corner for setup and the fast corner for hold. Every figure equals release 2.0's.

.. list-table::
   :header-rows: 1

   * - figure
     - limit or goal
     - 2.1 at 100 MHz
     - 2.1 at 111 MHz
   * - setup, every mode and corner
     - >= 0
     - +1.345
     - +0.345
   * - hold, every mode and corner
     - >= 0
     - +0.048
     - +0.048
   * - ``ready_q`` clock offset, slow; fast
     - 0.97 to 2.2 ns; 0 to 1.2 ns
     - 1.399; 0.618 ns
     - the same
   * - shot retired, buffer drained, events lost
     - 300, 2,400 cycles, 0
     - 271, 2,048, 0
     - 271, 2,048, 0
   * - power at the workload
     - 106 mW; 118 mW
     - 101.96 mW
     - 103.46 mW
   * - static IR drop, worst rail
     - 1.6%
     - 1.19%
     - 1.23%
   * - standard-cell area; synthesized cells
     - -; 60,000
     - 895,171 um2; 38,049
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
     - every one
     - 7 of 7
     - -
   * - DRC, LVS, antenna, density on the filled GDS with seal ring
     - clean
     - clean
     - clean

What stays open
---------------

- At the end of a clear the bench accepts either fate in 19 ``clk`` cycles, because the interface gives no
  time for the clear's end to reach the link. The three link cycles before the earliest end are sent in every
  case rather than as cases of their own, and a strobe taken inside the window is checked by the counters
  only, since the next reset drops its pixel.
- No return can be at the port in the first cycle after a return port reset ends, because the reset
  flushed the return FIFO. That cycle is tested by an SPI access, and the
  first return after the release by the next pixel's header.
- The model does not count a pixel cut by a return port reset as lost, so the new phase reads
  ``PIXELS_LOST_RETURN`` and ``PIXELS_OUT`` itself, and the run's closing counter check is the inexact one
  that the earlier reset phases leave on.
- The landing of ``CONTROL[2]`` at the last byte rests on the SPI write reaching the serializer four
  ``clk`` edges after the frame's 32nd ``spi_sclk`` edge. A longer path would still pass on the RTL, but that
  case might stop catching ``return_cut_at_once``. The two other ``ret_ready``-high cases would still catch it.
- ``make bench-faults-selftest`` runs the planted faults at 10 ns only. Both new faults were caught at 9.0 ns
  in direct runs, and not in CI.
- The peak picker proof holds from one reset, with ``scan_en`` low and unreset registers at zero. Its self-test
  fails on a state invariant rather than an output, although a bounded run of the outputs alone also fails
  on that change. The frozen proof takes release 2.0's RTL.
- Only the GDS of the hand-off was checked for equal bytes between runs. The LEF, Liberty, SPEF and reports
  were not compared.
- ``queue_gate_late`` no longer plants review case 23's late merge, and the queue gate proofs cover the
  built depth of 4 only.
- The ready register's delay stays at 1.49 ns, not centred in its routed window (about 1.78 ns would be).
- The two sign-off runs side by side need about 25 GB, and nothing else may run beside them.
- Mutants 17, 23 and 24 and control 96 of the default draw survive, as in release 2.0.
- Release 1.1's target of at most 6,000 repair cells is still missed (6,880 repair and hold cells).
