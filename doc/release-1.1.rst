Hummock-HIST release 1.1
========================

Release 1.1 is commit e9e96e2. It recovers area on the frozen RTL of release 1.0 (commit be6290f):
the same RTL, testbench, constraints of the three modes and outline, with a layout flow that builds ties and
wide-net buffer trees before any repair, repairs setup only where it misses, clocks the SRAMs ahead of their
registers, synthesizes at high effort and places at a higher density. The figures come from the record run of
commit 18281b5 from a clean checkout (``runs/2026-12-23-area-recovery.rst``, ``runs/signoff.csv``); the
commit after it adds that record and documents only.

Verdict
-------

``make signoff THREADS=10 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` from a clean checkout of commit 18281b5
gave SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels, faults and record do not apply. Nothing is
pending. The sign-off command takes ``--record`` and ``--release`` only in separate runs, so the release bars
then ran from a clean checkout of commit e9e96e2, which adds the record: ``make signoff THREADS=10
SIGNOFF_JOBS=14 SIGNOFF_ARGS=--release`` gave SIGNOFF PASS with the release bars, 30 checks passed (the
record check's 20 figures within 2% of ``runs/signoff.csv`` among them), and frozen, rebuilt, levels and
faults not applicable. It rebuilt the same layout: 932,533 um2, 7,601 repair cells, setup +0.263 ns, hold
+0.095 ns, 120.74 mW. The run took 57 minutes, 34 of them in DRC. The commits after e9e96e2 change
documents only.

Against release 1.0
-------------------

Release 1.0 rebuilt from commit be6290f with the same scripts gives the 1.0 column.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
     - 1.1 target
   * - sign-off ``cell_area_um2``
     - 987,732 um2
     - 932,533 um2
     - at most 938,000: met
   * - setup, design and hold repair cells
     - 12,517
     - 7,601
     - at most 6,000: missed
   * - tie cells on SRAM pins
     - 2,526
     - 326
     - at most 1,263: met
   * - antenna diodes on tie-driven nets
     - 1,263
     - 0
     - 0: met
   * - power at the workload
     - 121.02 mW
     - 120.74 mW
     - at most 121.0 mW: met
   * - worst functional setup, slow corner
     - +0.185 ns
     - +0.263 ns
     - not below +0.185 ns: met
   * - worst setup and hold, every mode and corner
     - +0.091 / +0.090 ns
     - +0.263 / +0.095 ns
     - not negative: met
   * - cells after synthesis (sign-off's count)
     - 47,344
     - 45,811
     - -
   * - hold cells on nets into the SRAMs
     - 945
     - 106
     - -

Cells by origin
---------------

``make check-cells`` counts the final layout's cells by origin (``scripts/count_cells.py``); release 1.0 is its
rebuild from commit be6290f. Areas leave out the SRAMs and pads.

.. list-table::
   :header-rows: 1

   * - origin
     - 1.0 cells
     - 1.0 um2
     - 1.1 cells
     - 1.1 um2
   * - synthesis
     - 42,743
     - 821,050
     - 43,300
     - 827,519
   * - clock tree
     - 1,415
     - 23,246
     - 1,421
     - 23,137
   * - setup and design repair
     - 10,858
     - 77,439
     - 7,184
     - 49,528
   * - hold repair
     - 1,659
     - 15,386
     - 417
     - 4,824
   * - tie cells
     - 2,528
     - 18,347
     - 1,041
     - 7,555
   * - lockup latches and their ties
     - 18
     - 327
     - 6
     - 174
   * - spare groups, ties included
     - 1,920
     - 14,225
     - 1,600
     - 11,902
   * - antenna diodes
     - 3,254
     - 17,712
     - 1,450
     - 7,893
   * - standard-cell area (sign-off's ``cell_area_um2``)
     - 
     - 987,732
     - 
     - 932,533

What changed
------------

- Placement: a wire-length placement first; then tie cells of at most eight nearby pins, placed once; a placed
  buffer tree on every net of 24 loads or more; design repair; and an incremental timing-driven placement that
  gives spare slack back for area, at a density of 0.80 (the plan, section Ties and wide nets).
- Repair: setup repair changes a few cells at a time on the paths that miss 0.2 ns, and slack above 0.25 ns is
  given back for power and area after the clock tree. The ECO keeps 0.25 ns of setup, repairs the port paths
  too, and runs its last setup round only where setup misses.
- Clock trees: the SRAM clock pins lead the registers by 0.4 ns (the plan, section Clock trees).
- Antenna diodes: none on tie-driven nets, none on the gates behind SRAM outputs, which antenna repair
  serves.
- Constraints: the scan-in branches into the eight chain heads' ``SCD`` pins keep only the 40 ns bound of the
  shift period in ``func`` and ``bist``, where ``scan_en`` is held low; the equivalence check proves that they
  change nothing there.
- Synthesis at high effort: 1.3% less cell area from the same RTL.
- Own checks and reports: the cell count by origin (``make check-cells``), the repair table (``make
  report-repair``), the SRAM paths (``make report-sram``), and the worst path's endpoint beside every
  ``TIMING`` line of the flow.

Known limits
------------

- The repair cell target is missed; what bounds it is in the run record, section Attempts.
- The timing models leave out the crossing bounds given with ``-through`` or ``-to``.
- The fill covers the keep-out. Synthesis reads the platform's I/O Liberty.
- Two mutants survive that are equivalent at the pins (the plan's review table, R22).
