Hummock-HIST release 2.2
========================

Release 2.2 is release 2.1's die with its interface completed where requests meet and its testbench held to
that statement. The RTL, the constraints and the layout scripts are release 2.1's. The interface now gives the
fate of a facet strobe at the end of a buffer clear, derived from the design, and the testbench's window there
shrinks from 19 ``clk`` cycles to 13 ns at 100 MHz and 12 ns at 111 MHz. The model counts a pixel cut by a
return port reset, the planted faults run at both grades, and every hand-off view is written with a checksum
and compared between runs. No new test failed on the RTL, so no RTL change was made.

**Release 2.2 is commit c153bcb.** Its release run, ``make signoff`` with ``--release`` from a clean
checkout, gave SIGNOFF PASS for ``hummock`` (10 ns) and ``hummock_111`` (9.0 ns), with the record check's 20
figures within 2% and nothing pending. The routed DEF, the final netlist and the GDS equal release 2.1's byte
for byte, and every figure of release 2.1's targets is unchanged.

The record run of commit cd2f9fc, with ``--record``, gave SIGNOFF PASS for both configurations with every
figure as in release 2.1. Its first attempt lost both sign-off processes to the out-of-memory killer, because
the release run was started beside it, and its sign-off step was run again alone in the same checkout (run
record "Release 2.2 sign-off"). The project's own checks passed at both grades in both runs.

The end of a buffer clear
-------------------------

After a datapath reset the readout clears both buffers for 1,024 cycles, and the link FIFO takes no beat
until the clear has ended. The specification (section End of a buffer clear at the link) follows a facet
strobe through the design. From the releasing write's 32nd rising ``spi_sclk`` edge S, the write's toggle
reaches the first stage of its synchronizer at the first ``clk`` edge C1 after S plus the crossing's delay.
``CONTROL[1]`` clears at C1 + 3T, the datapath leaves reset at C1 + 4T, and ``dp_accepting`` rises at
C1 + 1030T. A strobe sampled at the pins at L is taken if the link FIFO's synchronizer took ``dp_accepting``
one link period before L. So the strobe is dropped when L - S < 1030T + T\ :sub:`link` plus the crossings'
early delays, and taken when L - S >= 1031T + T\ :sub:`link` plus their late delays.

``make check-clear-end`` measures the two crossings on the routed layout, from the clock pins, with the
synchronizer flops' setup and hold. Their sums lie between 0.006 and 1.694 ns over the slow and fast corners.
The interface rounds them out to -1.0 and +2.0 ns and the check holds every layout to that range. Its
self-test must fail with a late margin of 0.5 ns.

.. list-table::
   :header-rows: 1

   * - grade
     - dropped before
     - taken from
     - either
   * - 100 MHz
     - 10,309 ns (1,030.9 cycles)
     - 10,322 ns (1,032.2 cycles)
     - 13 ns
   * - 111 MHz
     - 9,279 ns (1,031.0 cycles)
     - 9,291 ns (1,032.3 cycles)
     - 12 ns

The model takes these bounds. The clear end phase keeps its cases and lead strobes. Now 12 of the 20 cases at
10 ns and 11 of the 19 at 9.0 ns are sure to be taken and must return their pixel, which takes the phase to
537 us of simulated time at 10 ns and 457 us at 9.0 ns (its watchdog went from 400 to 700 us). The ``resets``
run grows from 1,442 to 1,656 us at 10 ns and from 1,341 to 1,500 us at 9.0 ns. The outcomes are those of release 2.1:

::

    1639225 ns clear end cases, d dropped, t taken: ddddddddtttttttttttt, last dropped 10313.64 ns and first taken 10322.13 ns after the release write
    1639225 ns clear end bounds: dropped before 10309.00 ns and taken from 10322.00 ns after the release write
    1482569 ns clear end cases, d dropped, t taken: ddddddddttttttttttt, last dropped 9287.77 ns and first taken 9298.44 ns after the release write
    1482569 ns clear end bounds: dropped before 9279.00 ns and taken from 9291.00 ns after the release write

The project's simulator, which runs the planted faults, gave other outcomes at 9.0 ns than sign-off's bench
runs, ``ddddddttttttttttttt`` with the last strobe dropped 9,274.41 ns and the first taken 9,283.07 ns after the
release write. They fit the bounds too. The cause of the difference was not traced. In its runs, moving the drop bound one link period later failed the 9.0 ns run at case 6,
and taking the take bound one cycle earlier failed both grades at case 7. Moving only the late margin to zero did not fail: on the RTL, with
no delays, the last strobe dropped lies below 1031T + T\ :sub:`link` at both grades, so the late margin is
held by ``make check-clear-end`` alone.

Where the testbench accepts more than one outcome
-------------------------------------------------

Each place where the model or the bench accepts more than one outcome, and the interface section that makes the
order free or gives the exception. Four statements are new in this release.

.. list-table::
   :header-rows: 1

   * - place
     - outcomes accepted
     - interface section
   * - a facet strobe at the end of a buffer clear
     - dropped or taken, inside the bounds above
     - Resets (new), Requests that meet (new row)
   * - ``STATUS`` bit 7 read while the FIFO's room or the port's state changes
     - either value, where the change lies inside the read's sampling window
     - Return FIFO room, and SPI (a read samples between the 8th and the 16th rising edge)
   * - events inside the link FIFO and the datapath when a link or datapath reset begins
     - counted events may fall short of those sent, by at most 400 a reset
     - Events and their fate (the one exception, discarded without count)
   * - a pixel cut by a return port reset between 2,048 cycles after its close and the latest end of its drain
     - counted lost or counted out, and the closing check then fails (no case of the bench meets one)
     - Resets (new: a pixel still being queued is lost, one queued whole is out) and Returns (new: a drain takes
       2,048 to 2,400 cycles)
   * - pixels after a reset: which waiting pixel returns next, and column returns without a header
     - any pixel that matches one waiting, and a headerless column while the model resynchronizes
     - Resets (returns already in the FIFO are still sent, and the next return that starts a pixel is a header)
   * - a lost pixel's counter, ``PIXELS_LOST_BUSY`` or ``PIXELS_LOST_RETURN``
     - the sum is checked, and ``PIXELS_LOST_RETURN`` at least the model's cut pixels
     - Pixels and Returns give each counter. The model does not predict which one, see below.
   * - ``DROP_FULL`` in the ``saturate`` run, beyond the stated load
     - the chip's count, up to 1,000 on one bin
     - Link (new: beyond the stated load, which cycles are short of room is not specified)
   * - ``STATUS`` bit 0 with only the datapath held
     - was either, now 1 only
     - Registers (new: link in reset is ``CONTROL`` [0] or [1]). The window is closed.
   * - the first SPI access after ``rst_n`` rises
     - the status byte's bit 5, or the answer
     - Resets and SPI (a read while the core is in reset returns bit 5)
   * - an SPI table write that meets a lookup
     - the old or the new entry (the bench writes an unchanged one)
     - Facet table access
   * - shot retirement, drain and clear times
     - any time up to the stated limit (clear polled up to 1,400 cycles)
     - Link (300 cycles), Returns (2,048 to 2,400), Resets (1,024 cycles)
   * - ``ret_valid`` after a return port reset with ``ret_ready`` low
     - high until the write's 12 cycles, the 32-cycle wait and the two-edge grant have passed
     - Resets and SPI
   * - an SPI frame in test mode
     - one frame of zeros may write ``ID``, which ignores it
     - none: the interface keeps ``test_mode`` low in use

The pixel cut by a return port reset
------------------------------------

The model now counts a pixel cut by a return port reset. A pixel whose header has been seen, and whose last
return cannot have been queued when the reset reached the port, counts in ``PIXELS_LOST_RETURN`` and not in
``PIXELS_OUT``, unless a datapath reset came with the port's, in which case it counts in neither. A pixel whose
drain had ended was queued whole and counts in ``PIXELS_OUT``. The interface now says both.

At the start of the phase "return port reset in mid-return", with the chip idle, the model takes the counters
that the previous check read, and the phase's closing check is then exact in every counter:

::

    966104 ns counters taken by the model: 304 events discarded, 17 pixels lost, 7 headers not counted out
    1102401 ns counters: full 0 reset 142 table 0 invalid 0 range 0 busy 433 tail 0 in 839, pixels out 2 lost busy 11 return 10, sent 1718

Every counter check, exact or not, now also requires ``PIXELS_LOST_RETURN`` to be at least the model's count of
cut pixels. With the model's count removed, both grades failed on the lost pixels. The checks that stay inexact
are those after the ``resets`` run's link and datapath resets: after the reset cases (2 resets), the BIST start
flag (2), the part resets (20) and the clear end cases (40). A link or datapath reset discards the events in
the link FIFO and the datapath without count, and the model does not follow which.

Planted faults at both grades
-----------------------------

``make bench-faults-selftest`` runs each planted fault at 10 ns and at 9.0 ns with the link at 10 ns, side by
side, and every run must fail: 14 of 14, in about 20 s at 8 threads, in CI. At 9.0 ns ``link_accept_clearing``
is caught by the datapath reset case's drop count, before the clear end cases:

::

    link_accept_clearing at grade 100: the resets run failed, 1128973 ns BENCH ERROR resets: clear end case 0, ...
    link_accept_clearing at grade 111: the resets run failed, 642638 ns BENCH ERROR resets: DROP_RESET rose by 0 for 6 events after the clear that followed CONTROL 2
    return_cut_at_once at grade 111: the resets run failed, 912362 ns BENCH ERROR resets: return cut short by a return port reset with ret_ready high

Hand-off views
--------------

``make handoff`` writes ``SHA256SUMS`` beside the views, a SHA-256 for each of the 48 views, and stops on a view
that holds a date, a time, a user and host or an absolute path (``scripts/check_handoff_stamps.py``, self-test
in CI). Two hand-offs of release 2.1's layout gave every view equal byte for byte, with no field masked (run
record "Hand-off views written twice"). The SDC is now written with ``-no_timestamp``, which changes no byte
with the present tool.

The record run of commit cd2f9fc (at 8 threads) and the release run of commit c153bcb (at 4 threads) wrote the
same ``SHA256SUMS``, and every one of the 48 views is equal byte for byte, with no field masked. The list is in
the integration notes, section Hand-off views. The GDS's SHA-256 is still
``eaab50c1d4e275efbab1d90ae951e0ea3f13b8701d57c2dab71e19439f6cb10d``.

Figures
-------

From the release run of commit c153bcb (run record "Release 2.2 sign-off"). Slack is in ns at the slow corner
for setup and the fast corner for hold. Every figure equals release 2.1's, and ``runs/signoff.csv`` is
unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - limit or goal
     - 2.2 at 100 MHz
     - 2.2 at 111 MHz
   * - setup, every mode and corner
     - >= 0
     - +1.345
     - +0.345
   * - hold, every mode and corner
     - >= 0
     - +0.048
     - +0.048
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
     - every one at both grades
     - 7 of 7
     - 7 of 7
   * - clear end crossings, sum of delays (``make check-clear-end``)
     - -1.0 to +2.0 ns
     - 0.006 to 1.694 ns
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

- The clear end's late margin (+2.0 ns) is held on the layout by ``make check-clear-end`` alone. The testbench
  runs without delays, and on the RTL the last strobe dropped lies below 1031T + T\ :sub:`link`, so moving the
  late margin to zero does not fail it. The bounds rest on the signed-off corners' delays. Clock jitter at the
  pins is not in them, because S and L are the edges as they arrive.
- A strobe inside the clear end's window is checked by the counters only, and the three lead link cycles are
  sent in every case rather than as cases of their own.
- The model's rule for a pixel cut by a return port reset rests on the drain's 2,048-cycle floor, now stated in
  the interface. A return port reset that catches part of a header with ``ret_ready`` held low would leave the
  model unsure, and an exact check would then fail. No case of the bench does this.
- The counter checks after the ``resets`` run's link and datapath resets stay inexact, and the model checks only
  the sum of ``PIXELS_LOST_BUSY`` and ``PIXELS_LOST_RETURN``.
- In the 9.0 ns ``resets`` run the model leaves 8 reads of ``STATUS`` bit 7 unpredicted (read between 101.9
  and 111.2 us, with 0 to 99 returns possibly queued) and accepts what they show. The 10 ns run has none. This
  was not compared with release 2.1's run.
- No return can be at the port in the first cycle after a return port reset ends, because the reset flushed
  the return FIFO. That cycle is tested by an SPI access, and the first return after the release by the next
  pixel's header.
- The landing of ``CONTROL[2]`` at the last byte rests on the SPI write reaching the serializer four ``clk``
  edges after the frame's 32nd ``spi_sclk`` edge.
- The peak picker proof holds from one reset, with ``scan_en`` low and unreset registers at zero.
- The hand-off views name the layout tool and its version, so their checksums change with it. The hand-off
  simulations are not in ``SHA256SUMS``. The stamp check finds a user and host only as ``user@host``.
- ``queue_gate_late`` no longer plants review case 23's late merge, and the queue gate proofs cover the
  built depth of 4 only.
- The ready register's delay stays at 1.49 ns, not centred in its routed window (about 1.78 ns would be).
- The two sign-off runs side by side need about 25 GB, and nothing else may run beside them. The record run's
  first attempt was lost to that (run record "Release 2.2 sign-off").
- Mutants 17, 23 and 24 and control 96 of the default draw survive, as in release 2.1.
- Release 1.1's target of at most 6,000 repair cells is still missed (6,880 repair and hold cells).
