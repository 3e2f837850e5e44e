Register clock gating (release 1.2)
===================================

Release 1.1 drew 120.74 mW at the workload, and 31.6 mW of it went to registers that take every clock edge
although most of them load in few cycles. Release 1.2 clocks 6,218 of the 7,866 registers through 235 latch
clock gates and draws 102.85 mW. This record gives the cause and the fix, the figures against release 1.1, the
layouts tried on the way, and what failed or went unchecked.

The release 1.2 layout is that of the whole sign-off run ``make signoff THREADS=10 SIGNOFF_JOBS=14
SIGNOFF_ARGS=--record`` from a clean checkout of commit c742d9f. The verdict was SIGNOFF PASS: 29 checks
passed, and frozen, rebuilt, levels, faults and record do not apply (the record check wrote its 18 figures to
``runs/signoff.csv``). ``signoff/pending`` is empty. The run took 66 minutes with 14 cores for sign-off, 42 of
them in DRC. The layout and its figures equal those of the last trial layout below, built from the same
commit's scripts.

The release bars then ran from a clean checkout of commit 45bf257, which adds this record: ``make signoff
THREADS=10 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--release`` gave SIGNOFF FAIL in 57 minutes, with 29 checks passed (the
record check's 20 figures within 2% among them) and mutants failed: 23 of 30 by the locked testbench alone,
against 26 (section Mutants).

Where the gates come from
-------------------------

Synthesis's own clock gate inference gives no gate on the whole chip, in every build tried, while it does on
single units built alone (tools notes, Clock gate inference). We also tried Yosys's ``clockgate`` pass on the
frozen RTL as a stand-in: after enable extraction and a merge of equal enable logic it put 182 gates on 67% of
the registers, and synthesis took its netlist (35,144 cells). The equivalence checker could not relate that
netlist to release 1.1's RTL: the proof ended undecided after 2.6 minutes ("no relation between the registers
was found", 1,523 registers without a partner), and the checker does not read the stand-in's behavioural
netlist, so the two steps could not be proved apart. That route was dropped.

The gates are therefore written into the RTL through ``cell_clock_gate``, one group at a time, each with the
whole load condition of its registers as its enable (the plan, section Register clock gates). Every step was
checked by the locked testbench on the RTL and by a proof of the synthesized netlist against release 1.1's RTL
with ``scan_en`` and ``test_mode`` at 0. With a load left out of an enable, the testbench failed for the
``TABLE_ADDR`` auto-increment (12 of 12 runs), a bank queue merge (8 of 12) and the facet table write (9 of
12). A close token left out of the queue entries' enable passed all twelve runs; only the proof, which ended
undecided, failed on it.

Rows of one array written on different gated clocks were read by sign-off's RTL reader as memories with a
write port on each clock, which it left unmapped (``$mem_v2``), so its rtl check could not run. Each gated row
is now a register of its own generate block (``u_core.u_link_fifo.g_entry[3].beat``), read through the array.

Power
-----

Sign-off power by group of cells, from each record run's per-instance table (``scripts/power_groups.py``):

.. list-table::
   :header-rows: 1

   * - group
     - 1.1 cells
     - 1.1 mW
     - 1.2 cells
     - 1.2 mW
   * - SRAMs
     - 10
     - 62.82
     - 10
     - 62.82
   * - pads
     - 387
     - 8.50
     - 387
     - 8.48
   * - clock gates
     - 20
     - 0.09
     - 235
     - 0.53
   * - clock tree buffers and inverters
     - 1,421
     - 12.63
     - 2,428
     - 9.32
   * - registers
     - 7,872
     - 31.63
     - 7,875
     - 17.23
   * - other logic
     - 111,593
     - 5.07
     - 101,984
     - 4.46
   * - total
     - 121,303
     - 120.74
     - 112,919
     - 102.85

The registers of each unit:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - 1.1 mW
     - 1.2 mW
   * - ``u_core.u_clk_rst``
     - 12
     - 0.04
     - 0.04
   * - ``u_core.u_facet_correct``
     - 1,331
     - 6.10
     - 1.34
   * - ``u_core.u_hist_core``
     - 2,734
     - 11.04
     - 7.45
   * - ``u_core.u_link_fifo``
     - 2,306
     - 8.43
     - 4.17
   * - ``u_core.u_link_rx``
     - 163
     - 0.79
     - 0.81
   * - ``u_core.u_mbist``
     - 76
     - 0.33
     - 0.23
   * - ``u_core.u_perf``
     - 66
     - 0.30
     - 0.29
   * - ``u_core.u_reg_file``
     - 638
     - 2.76
     - 1.10
   * - ``u_core.u_ret_port``
     - 308
     - 1.13
     - 1.09
   * - ``u_core.u_shot_seq``
     - 105
     - 0.57
     - 0.57
   * - ``u_core.u_spi``
     - 127
     - 0.11
     - 0.11

The link FIFO's registers keep 4.2 mW, since every write puts the beat on the data pins of all 64 entries. The
peak pickers' window and state gates open in 98.6% of the window's cycles, because the workload drains a
buffer through the whole window. ``make check-gated`` counts 6,218 of 7,866 (79.0%) of the registers behind a gate on the final
netlist.

Clock trees and gates
---------------------

The tree builder takes each gate as a sink of its clock and balances the branches below it against the free
registers. The clock check (registers alone, routed database) before and after:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - 1.1 skew ns
     - 1.1 insertion ns
     - 1.2 skew ns
     - 1.2 insertion ns
   * - ``clk``
     - slow
     - 0.144
     - 1.911
     - 0.261
     - 2.391
   * - ``clk``
     - fast
     - 0.069
     - 0.845
     - 0.116
     - 1.081
   * - ``link_clk``
     - slow
     - 0.110
     - 1.949
     - 0.225
     - 2.199
   * - ``link_clk``
     - fast
     - 0.066
     - 0.861
     - 0.116
     - 0.959
   * - ``spi_sclk``
     - slow
     - 0.144
     - 1.040
     - 0.015
     - 1.005
   * - ``spi_sclk``
     - fast
     - 0.049
     - 0.416
     - 0.011
     - 0.442

Skew grows by up to 0.12 ns and insertion by up to 0.48 ns at the slow corner, inside the check's limits of
1 and 4 ns, because branches below different gates end at different depths. The tree holds 2,428 buffers and inverters against 1,421, since each gate drives its
registers through a small tree of its own.

``scripts/gate_placement.py`` measures each gate's distance from the centre of its registers. Most groups sit
within 20 to 130 um of their registers. The link FIFO's gates sit about 360 um off, because an entry's 35
registers are spread by bit across the FIFO (about 920 um), and the placer puts each gate by its enable's
decoder. The tree below such a gate then spans the FIFO, but it passes only 1.6% of the edges.

The worst clock gating checks on the final database (``GATING`` lines of ``make report-ports``):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup ns
     - hold ns
   * - ``func``
     - slow
     - 0.677
     - 0.667
   * - ``func``
     - fast
     - 6.256
     - 0.225
   * - ``shift``
     - slow
     - 24.651
     - 0.667
   * - ``shift``
     - fast
     - 27.865
     - 0.225
   * - ``bist``
     - slow
     - 0.677
     - 0.667
   * - ``bist``
     - fast
     - 6.256
     - 0.225

The worst setup check is at a bank queue entry's gate, whose enable comes from the write crossbar's merge
compare; the worst hold check is at the facet table's read data gate.

Hold
----

Branches behind different gates spread by up to 0.06 ns at the fast corner, so the scan paths between link
FIFO entries of different gates sit 0.05 to 0.08 ns above hold, and the scan flop's ``SCD`` arc is timed in
every mode. With the ECO's hold margin at 0.08 ns in ``func`` the routed ECO put 925 hold buffers on 610 entry
outputs. The ECO now repairs hold to 0.05 ns in every mode, and the flow's hold figures agree with sign-off's
within 3 ps.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - layout
     - gates
     - power mW
     - cell area um2
     - repair and hold cells
     - hold cells
     - setup / hold ns at sign-off
   * - release 1.1 record run
     - 20
     - 120.74
     - 932,533
     - 7,601
     - 417
     - +0.263 / +0.095
   * - link FIFO entries; hold margins 0.1
     - 84
     - 114.34
     - 911,925
     - 8,284
     - 1,311
     - not run
   * - the same, with gate copies allowed in the tree builder
     - 84
     - not run
     - not run
     - not run
     - not run
     - tree unchanged (skew 1,024.7 ps, 318,092 um of wire), stopped
   * - link FIFO and facet caches; hold margins 0.1
     - 150
     - 108.10
     - 891,905
     - 6,993
     - 769
     - not run
   * - the same, hold margins 0.08 (func, bist) and 0.05 (shift)
     - 150
     - not run
     - 888,740
     - 6,567
     - 347
     - +0.477 / +0.077
   * - every group, margins as above
     - 235
     - 103.34
     - 888,399
     - 8,141
     - 1,250
     - +0.284 / +0.053
   * - every group, ECO hold margin 0.05 in every mode
     - 235
     - not run
     - 881,506
     - 7,216
     - 325
     - +0.284 / +0.050
   * - every group, gated rows in their own generate blocks (this release)
     - 235
     - 102.85
     - 880,436
     - 6,886
     - 417
     - +0.297 / +0.047

Mutants
-------

The mutant draw follows the RTL's text, so the new enables brought new mutants. The locked testbench alone
catches 23 of 30 (76.7%) of the draw over all modules and 18 of 20 in control logic; at a release only that
bench binds, and its bar is 26 of 30. The survivors in the new text are a stuck bit of the peak picker's early
sum (3), a facet cache line select that ignores an address bit (5), a link FIFO entry gate opened by every
cycle at its pointer (17, which loads only data that the real write then replaces, and which the prover left
undecided), and a counter clear that holds while the last SPI write address stays on it (28). A link clock
multiplexer stuck out of test mode (26) survives as well. Three benches beside the locked one answer them: the
facet table rewrite, a pixel with a second peak above 512 counts followed by events in test mode
(``tests/tall_peaks_tb.sv``), and single table writes into full caches (``tests/cache_lines_tb.sv``). With
them the record run caught 27 of 30 (one more equivalent) and 19 of 20. The locked testbench alone, which is
what binds at a release, catches 23 of 30 and 18 of 20.

Not run or left open
--------------------

- The release bars judge mutants by the locked testbench alone, which catches 23 of 30 of this RTL's draw.
- The link FIFO's gates are not placed by their registers.
- The facet caches never load in the workload's window, which holds one facet, so their duty there is 0.
- The proof against release 1.1's RTL fails on a missing enable term only by ending undecided; it gives no
  counterexample.
- Glitch power is left out, as sign-off's activity comes from a run without cell delays.
