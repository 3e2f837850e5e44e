The testbench at the 111 MHz grade's clocks
============================================

The 111 MHz grade runs ``clk`` at 9.0 ns with the sensor's ``link_clk`` still at 10 ns. Until now the
testbench tied the link period to ``+period_ns``, so the grade's bench check failed on ``link_clk``
(applied at 9.0 ns, stated 10 ns), and no run ever crossed the link FIFO at any ratio but about 1:1. The RTL
is release 1.3's and was not changed.

Link period
-----------

``+link_period_ns`` now sets the link period, with the same per-seed offset as before (up to 0.06%). Without
it the link period is ``+period_ns`` with that offset, as before, so every run at 100 MHz drives exactly the
old stimulus. The grade's description adds ``+link_period_ns=10`` to every run.

With only this change the grade's bench failed once, in the ``peaks`` run::

    346311 ns shot time of 7 beats on one word by bank and bin: 18 18 14 18 18 14 18 18 18 14 18 18 14 18 18 14
    359091 ns BENCH ERROR peaks: shot time of 7 beats on one word in bank 2 at bin 1: 14 and 14, the others 18

The shot-time patterns hold that the same beats take the same time in every bank and at every bin. At 10:9
each link edge moves 1 ns against ``clk``, so the cycles in which a pattern's beats reach the core depend on
the phase at which it starts, and one beat in nine meets a ``clk`` cycle with no beat. We kept the rule and
made it hold at any ratio: where the two clocks differ by more than 1%, each timed pattern first waits with
idle beats until the beat that it drives next is sampled in the first nanosecond of a ``clk`` period. Every
pattern then meets the same ``clk`` edges. At 1:1 no beat is added. After it, every one of the 16 patterns of
``peaks`` and the four boundary patterns of ``worst`` reads one value in all banks and bins at 9.0 ns.

New phases
----------

Each phase follows the last counter check of its run, so the logs at 100 MHz match the old ones line for line
up to the phase (the only other difference is the line number in Verilator's ``$finish`` note).

.. list-table::
   :header-rows: 1

   * - run
     - phase
     - what it holds
   * - ``resets``
     - ``CONTROL`` and chip select resets at every FIFO stage
     - link, datapath, all three parts, the return port and a chip select cut, six cases each
   * - ``powerup``
     - ``rst_n`` at every FIFO stage
     - ``rst_n`` alone and ``rst_n`` over ``CONTROL`` = 7 and a write frame, six cases each
   * - ``pixels``
     - back-to-back increments to one word (review case 23)
     - 28 pairs in one pixel and 14 across a pixel boundary

In the reset phases a facet strobe and a burst of 24 beats, with events on both lanes, run up to each reset,
and the burst's last beat is sampled 0 to 5 link periods ahead of it. That places the beat at the pins, in
the receiver, in its entry, with the write pointer in either synchronizer stage, or being read. The start of
the reset moves by a ninth of the ``clk`` period from case to case. Each reset has its least length:

- ``rst_n`` is low for 8 link periods and 10 ps (80 ns at both grades, 8.9 ``clk`` cycles at 9.0 ns).
- A ``CONTROL`` bit is set by one write and cleared by the next, 1,320 ns between their 32nd edges, the
  shortest that the bench's SPI controller makes.
- ``spi_cs_n`` is high for one ``spi_sclk`` period (40 ns) after a frame cut at 1, 9, 12, 17, 24 or 31 edges.

The first access follows at once. An ID read starts as ``rst_n`` rises while the link sends a facet strobe
and events, and a ``STATUS`` read follows each ``CONTROL`` write that clears the reset. A datapath reset also
gets a facet strobe and events during the clear and six events after it, which must count in
``DROP_RESET``. After a return port reset with ``ret_ready`` high, no return may be left cut. A clean pixel
ends each phase, and the powerup phase ends with the counters exact again.

The back-to-back phase sends two events to one word in consecutive beats, lane A first or lane B first. Each
pair on banks 2 and 3 stands behind 0 to 12 fillers to other words of its bank, which take the queue from
empty to full, and 0 to 3 idle beats that move the pair against the bank's read and write phases. Banks 0
and 1 take a pair across each of seven pixel boundaries, behind 0 to 18 fillers. Every pair is the only count
of its bin, so a lost or misplaced count moves a peak of the column, which the model scores.

Planted faults
--------------

Each fault is a sed script in ``tests/cases/bench_faults/``, applied to a copy of one RTL file. ``make
bench-faults-selftest`` (in CI) applies each, checks that it changed the file, runs the named run in the
simulator and passes only if that run ends in ``BENCH FAIL``. It passed (``3 passed, 0 failed``, 19 s), and each fault was
also seen to fail in Verilator::

    queue_gate_late: the pixels run failed, 1005860 ns BENCH ERROR pixels: facet 0 pixel 0 elevation 2: peaks 18:2 88:1, expected 18:2 88:2
    facet_seen_clearing: the powerup run failed, 886052 ns BENCH ERROR powerup: DROP_RESET 7, expected 13

.. list-table::
   :header-rows: 1

   * - fault
     - RTL change
     - caught by
   * - ``queue_gate_late``
     - a bank queue entry's merge enable also needs the entry to have been valid a cycle before, so an
       increment that meets the entry allocated in the previous cycle is selected for it and lost
       (review case 23)
     - ``pixels``, back-to-back phase: four pixels of banks 2 and 3 with a second peak of 1 instead of 2; the
       run's own stimulus passes
   * - ``facet_seen_clearing``
     - the link receiver keeps a facet strobe that arrives while the buffers are cleared
     - ``powerup``, ``rst_n`` phase (``DROP_RESET`` 7, expected 13, and 6 events in ``DROP_TABLE``), and
       ``resets``, ``CONTROL`` phase (``DROP_RESET rose by 0 for 6 events after the clear that followed
       CONTROL 2``); both runs pass up to their phase

Two more faults escaped every run. They are kept as listed misses in ``tests/cases/bench_faults/``
(``link_accept_clearing.sed``, ``return_cut_at_once.sed``), and ``make bench-faults-missed`` runs them and
fails while either escapes (``0 passed, 2 failed`` at this commit). It is not part of CI.

- A link FIFO that accepts beats while the buffers are cleared (``accept`` without the synchronized
  accepting flag). The datapath drops those beats during the clear all the same, and ``DROP_RESET`` comes out
  as the model expects.
- A return port reset that cuts the return under way at once. The bench now checks that no return is left
  cut after a return port reset with ``ret_ready`` high, and the fault's escape means that none of the twelve
  resets of the return port in the ``resets`` phase met a return being sent. We did not trace it further.

The first draft of the back-to-back phase missed ``queue_gate_late`` as well. Its pairs always met a cycle in
which the bank took the queue's head, and the shift into the next entry loads the merged count through the
other term of the gate. The idle beats between fillers and pair were added for that, and the fault was caught
from then on.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - ``signoff run signoff/hummock.toml --only lock,design,bench``
     - pass
     - pass, 12 of 12 runs
   * - ``signoff run signoff/hummock_111.toml --only lock,design,bench``
     - fail (``link_clk`` applied at 9.0 ns)
     - pass, 12 of 12 runs, ``link_clk`` at 10 ns
   * - grade figures (shot, drain, peak loss)
     - not reached
     - 271 cycles, 2,048 cycles, 0 events
   * - mutants on ``hummock``
     - 27 of 30, control 19 of 20 (survivors 17, 23, 24 and control 96)
     - 27 of 30, control 19 of 20; survivors 17, 23, 24 and control 96 as before
   * - simulated time of ``pixels``, ``resets``, ``powerup`` at 100 MHz
     - 946, 613, 642 us
     - 1,171, 966, 881 us
   * - the same at 111 MHz
     - 941, 568, 621 us (own stimulus)
     - 1,163, 899, 842 us

The new phases add 818 us of simulated time at 100 MHz and 775 us at 111 MHz, about 2.5 s of run time on an
idle machine, where the twelve runs took 25.5 s before. Both sign-off runs were made while other builds ran
beside them and summed to 34.5 s and 37.1 s. Each run's log at 100 MHz matches the old one up to its new
phase.

Open points
-----------

- No return port reset with ``ret_ready`` high meets a return in progress (see above), so the port's wait
  for the end of a return is still unchecked by the bench.
- The ``CONTROL`` resets cannot be shorter than two SPI writes (1,320 ns, about 132 link periods), so the
  bench holds them well above their stated least length of 64 periods. The stage that a ``CONTROL`` reset meets
  is placed from an assumed 5 ``clk`` cycles between the 32nd ``spi_sclk`` edge and the reset, not measured
  at the pins.
- The per-seed link offsets of the twelve runs put the ``link_clk`` edges at fixed fractions of the ``clk``
  period, and the start offsets of the reset cases cover the ninths of that period, not finer.
