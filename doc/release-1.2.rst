Hummock-HIST release 1.2
========================

Release 1.2 is commit dcc5c3c, signed off by its release run (see Verdict). It cuts the power at the workload
from 120.74 mW to 102.85 mW by clocking most registers through latch clock gates: 235 gates, 6,218 of the
7,866 registers behind one (the plan, section Register clock gates). The outline, the pads, the macro
placement, the grid and the scan chains stay as release 1.1 (commit e9e96e2) has them. The testbench gained
ten phases after the own stimulus of five runs. The figures come from the record run of commit c742d9f from a
clean checkout (``runs/2026-12-24-clock-gating.rst``, ``runs/signoff.csv``), which has the same RTL,
constraints and flow.

Verdict
-------

``make signoff THREADS=10 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` from a clean checkout of commit c742d9f
gave SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels, faults and record do not apply. Nothing is
pending. The run took 66 minutes, 42 of them in DRC. Its mutant check counted the three benches then beside
the testbench (27 of 30 and 19 of 20).

The first release run, from a clean checkout of commit 45bf257, gave SIGNOFF FAIL on mutants alone: at a
release only the testbench counts, and it caught 23 of the 30 mutants drawn over the gated RTL, where 26 are
needed. The benches beside it caught the rest, and their cases then went into the testbench
(``runs/2026-12-24-testbench-release.rst``).

``make signoff THREADS=10 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--release`` from a clean checkout of commit dcc5c3c
gave SIGNOFF PASS: 30 checks passed, the record check's 20 figures within 2% of ``runs/signoff.csv`` among
them, and frozen, rebuilt, levels and faults do not apply. Nothing is pending. The testbench alone caught 27
of the 30 mutants (one more proved equivalent) and 19 of 20 in control logic, with coverage at 99.6% of lines
and 98.7% of branches. Its final DEF is byte for byte that of the record run of commit c742d9f, with
102.85 mW, 880,436 um2, setup +0.297 ns and hold +0.047 ns. The run took 60 minutes, 35 of them in DRC, and
its bench reported 32.7 s for the twelve runs while other checks shared the machine. Release 1.2 is signed off.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
     - 1.2 target
   * - power at the workload
     - 120.74 mW
     - 102.85 mW
     - at most 110 mW: met
   * - registers behind a clock gate
     - 560 of 7,866 (7.1%)
     - 6,218 of 7,866 (79.0%)
     - at least 60%: met
   * - sign-off ``cell_area_um2``
     - 932,533 um2
     - 880,436 um2
     - not above 1.1: met
   * - setup, design and hold repair cells
     - 7,601
     - 6,886
     - not above 1.1: met
   * - static drop, VDD and VSS
     - 1.34%, 1.02%
     - 1.09%, 0.83%
     - not above 1.1: met
   * - worst functional setup, slow corner
     - +0.263 ns
     - +0.297 ns
     - not below +0.185 ns: met
   * - setup and hold, every mode and corner, gating checks included
     - +0.263 / +0.095 ns
     - +0.297 / +0.047 ns
     - not negative: met
   * - cells after synthesis (sign-off's count)
     - 45,811
     - 36,514
     - -
   * - clock tree buffers and inverters
     - 1,421
     - 2,428
     - -
   * - mutants caught by the testbench, all and control
     - 28 of 30 (one equivalent), 20 of 20
     - 27 of 30 (one equivalent), 19 of 20
     - 26 of 30 and 14 of 20: met

Cells by origin
---------------

``make check-cells`` counts the final layout's cells by origin. Areas leave out the SRAMs and pads.

.. list-table::
   :header-rows: 1

   * - origin
     - 1.1 cells
     - 1.1 um2
     - 1.2 cells
     - 1.2 um2
   * - synthesis
     - 43,300
     - 827,519
     - 34,296
     - 756,917
   * - clock tree
     - 1,421
     - 23,137
     - 2,428
     - 48,439
   * - setup and design repair
     - 7,184
     - 49,528
     - 6,469
     - 43,092
   * - hold repair
     - 417
     - 4,824
     - 417
     - 5,558
   * - tie cells
     - 1,041
     - 7,555
     - 1,045
     - 7,584
   * - lockup latches and their ties
     - 6
     - 174
     - 9
     - 261
   * - spare groups, ties included
     - 1,600
     - 11,902
     - 1,440
     - 10,741
   * - antenna diodes
     - 1,450
     - 7,893
     - 1,441
     - 7,844
   * - standard-cell area (sign-off's ``cell_area_um2``)
     - 
     - 932,533
     - 
     - 880,436

What changed
------------

- RTL: clock gates through ``cell_clock_gate`` on the link FIFO entries, the facet cache lines, tags and read
  data, the peak pickers, the bank queue entries and pipeline slots, the readout's descriptors and return
  word, the register file's words and counters, and the BIST sequencer and collar flags. Each enable is the
  whole load condition of its registers. Synthesis's own inference gives no gate on this design (tools notes,
  Clock gate inference).
- Gated rows of arrays are registers of their own generate blocks, so sign-off's RTL reader finds no memory.
- Proofs of the synthesized and the placed netlists against release 1.1's RTL (``make equivalence-frozen``,
  in CI).
- Own checks: the share of registers behind a gate (``make check-gated``, at least 60%), a gate's test enable
  traced to the ``scan_en`` pad (floorplan check), exactly eight scan-in heads once the chains are stitched
  (the link constraints), the worst checks at the gates' enables (``GATING`` lines), gate duty, placement and
  power by group (``make report-gate-duty``, ``scripts/gate_placement.py``, ``scripts/power_groups.py``).
- Testbench phases after the own stimulus of the ``peaks``, ``retport``, ``spi``, ``powerup`` and ``resets``
  runs: a facet table rewrite with events flowing, a pixel with a second peak above 512 counts, events and a
  reset in test mode, single table writes into full caches, pixel boundaries under back-pressure and past
  the merge count, the drain time, the return pins through ``rst_n`` and the BIST start flag. The workload
  run is unchanged.
- The floorplan check passes 46.6% to 55% utilization on the frozen outline.
- The ECO repairs hold to 0.05 ns in every mode.
- The README keeps the design, the picture, the targets, the status and the commands; the release tables are
  in the release notes and the hand-off views in the integration notes.

Known limits
------------

- Mutants 17, 23 and 24 of the default draw survive, and 0, 6, 15, 23, 90 and 103 of a second draw, each with
  its reason in the run record. Six of them were judged equivalent at the pins by reading, not proved.
- A link FIFO entry's gate opened at every cycle of its write pointer (mutant 17) loads only data that the
  write then replaces; the prover leaves it undecided.
- The link FIFO's gates sit about 360 um from the centre of their registers, which are spread by bit.
- The timing models leave out the crossing bounds given with ``-through`` or ``-to``.
- The fill covers the keep-out. Synthesis reads the platform's I/O Liberty.
