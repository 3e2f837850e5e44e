Release 1.2: the testbench's new phases and the release run
==========================================================

Release 1.2's RTL, constraints and flow are those of commit c742d9f, whose record run passed. Its first
release run (commit 45bf257) failed on mutants alone, because at a release only the testbench counts, and it
caught 23 of the 30 mutants drawn over the gated RTL. We moved the cases of the three benches beside it into
the testbench, probed it with a second draw, and ran the release bars again.

Testbench
---------

Every new case is a phase that follows the last counter check of a run's own stimulus. The own stimulus of
every run is unchanged (the logs of the old and new bench match line for line up to the first phase), and the
workload run has no phase, so the throughput figures and the power activity stay as recorded. The watchdog
keeps its 1 ms bound on each run's own stimulus and gives each phase a bound from its start.

.. list-table::
   :header-rows: 1

   * - run
     - phase
     - meant for
   * - ``peaks``
     - tall peaks: a second peak above 512 counts in a bank-2 column, ``DROP_INVALID`` cleared by the last write
     - default draw 3 (early sum bit 9 stuck) and 28 (counter clear held by the last write address)
   * - ``peaks``
     - events in test mode, ``link_clk`` stopped
     - default draw 26 (link clock multiplexer stuck out of test mode)
   * - ``retport``
     - single writes into full facet caches, after a first facet in test mode
     - default draw 5 (line select ignores address bit 3), 26, and control 102 (line 31 never written)
   * - ``spi``
     - facet table rewrite under traffic (review case R35)
     - none of the survivors; it carries the rewrite bench's case
   * - ``powerup``
     - pixel boundary under back-pressure (out of spec: shots faster than the sensor fires)
     - seed-2 draw 10 (close-sent flag loaded while stalled)
   * - ``powerup``
     - merges past the 4-bit count maximum in bank 2
     - seed-2 draw 91
   * - ``powerup``
     - drain time: ``PERF_DRAIN_MAX`` at least 2,048
     - seed-2 draw 95 (drain done inverted)
   * - ``powerup``
     - return pins low through ``rst_n``
     - seed-2 draw 21 (``ret_data`` never reset)
   * - ``powerup``
     - ``rst_n`` pulse inside a test-mode window
     - seed-2 draw 22 (datapath reset multiplexer's ``rst_n`` input stuck high)
   * - ``resets``
     - BIST start flag after writes of other registers with bit 0 set
     - seed-2 draw 107

The three side benches, their extra bench entries and ``make table-rewrite`` are gone. A cache that misses
the table write, the rewrite check's old self-test fault, fails 11 of the 12 runs. The new phases also pass
in the project's simulator (``peaks``, ``retport`` and ``spi`` were run there once).

Mutants and coverage
--------------------

The sign-off command refuses ``--only`` with ``--release`` ("a release runs every check: drop --only"), so
the testbench-alone figure was taken with ``--only coverage,mutants`` once the configuration held no extra
bench, and then by the release run itself, which gave the same 27 of 30 and 19 of 20.

.. list-table::
   :header-rows: 1

   * - draw
     - before (testbench alone)
     - after
     - bar
   * - default, all modules
     - 23 of 30 (one more equivalent)
     - 27 of 30 (one more equivalent)
     - 26
   * - default, control logic
     - 18 of 20
     - 19 of 20
     - 14
   * - ``--seed 2``, all modules
     - 23 of 30
     - 26 of 30
     - 26
   * - ``--seed 2``, control logic
     - 15 of 20
     - 18 of 20 (one more equivalent)
     - 14

Coverage stayed at 99.6% of lines and 98.7% of branches (1,232 of 1,237 lines, 539 of 546 branches). The
twelve runs took 24 s one after another on this machine, against about 15 s before.

The seed-2 draw was run once after the side benches' cases were in and before any test was chosen for it.
Each of its survivors was traced to the pins, and the six ``powerup`` and ``resets`` phases above were written
for those that a short test reaches.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - draw and number
     - change
     - why it stays
   * - default 17
     - a link FIFO entry's gate opened at every cycle of its write pointer
     - it loads only data that the write then replaces; the prover leaves it undecided
   * - default 23
     - bit 1 of ``drain_max`` inverted in its compare
     - every drain lasts exactly 2,048 cycles, so the maximum never moves (review case R22)
   * - default 24
     - the facet SRAM's ``read_pending`` never reset
     - the first read sets it before any use (review case R22)
   * - default control 96
     - bank 0 peak picker's ``back_valid`` never reset
     - it rises at the first edge of its clock after reset and never falls, and until that edge the start of a column masks it
   * - seed-2 0
     - bank 3 ``drain_select`` never reset
     - it loads from a reset register on every edge, long before a drain uses it
   * - seed-2 6
     - the facet SRAM's ``read_pending`` stuck at 1
     - the SRAM output changes only on a read, so loading it every cycle gives the same data
   * - seed-2 15
     - the return RAM read on every cycle but the fetch start
     - the high word is read a cycle earlier and held; only the SRAM's power changes
   * - seed-2 23
     - ``clk`` inverted at the SPI clock multiplexer's test input
     - in test mode the SPI frame logic only shifts zeros into writes that ``ID`` ignores; scan timing alone sees it
   * - seed-2 control 90
     - a bank SRAM's read data register also loads on the other buffer's reads
     - its SRAM's output has not changed since its own last read
   * - seed-2 control 103
     - a bank's hold ignores the buffer tag
     - entries of two pixels are always apart by a close token, which the hold already stops at

Release run
-----------

``make signoff THREADS=10 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--release`` from a clean checkout of commit dcc5c3c
gave SIGNOFF PASS: 30 checks passed, the record check's 20 figures within 2% of ``runs/signoff.csv`` among
them, and frozen, rebuilt, levels and faults do not apply. Nothing is pending. The testbench alone caught 27
of the 30 mutants (one more proved equivalent) and 19 of 20 in control logic, with coverage at 99.6% of lines
and 98.7% of branches. Its final DEF is byte for byte that of the record run of commit c742d9f, with
102.85 mW, 880,436 um2, setup +0.297 ns and hold +0.047 ns. The run took 60 minutes, 35 of them in DRC, and
its bench reported 32.7 s for the twelve runs while other checks shared the machine.

A clean-checkout ``make test`` of the same commit at 4 threads, the CI target, passed in 17 minutes.

Not run or left open
--------------------

- Default survivor 96 and the seed-2 survivors 0, 6, 15, 90 and 103 were judged equivalent at the pins by reading the RTL and for 90 and 103 also
  by a probe bench that watched the mutated condition over all twelve runs, not by a proof.
- Seed-2 survivor 23 shows only in scan timing, which the scan shift simulation does not judge.
- The pixel boundary under back-pressure sends shots faster than the sensor may fire. Within the sensor's
  rate no short test was found that stalls the crossbar at a pixel boundary with events.
