Release 2.0 sign-off
====================

Release 2.0's one layout is built with ``clk`` at 9.0 ns and signed off under ``hummock`` (10 ns) and
``hummock_111`` (9.0 ns), side by side, by ``make signoff THREADS=8 SIGNOFF_JOBS=14`` from a clean checkout.
Three whole runs were made.

First record run, commit c7b9179
--------------------------------

The run failed. Three faults came out of it, and each was mended before the next run.

- **The 100 MHz configuration was timed at 9.0 ns.** make exports the layout's ``GRADE=111``, and
  ``signoff/hummock.toml`` set no grade of its own, so its modes read ``clk`` at 9 ns. Slack passed, but the
  power check stopped: "the workload test=workload,seed=1 runs clk at 10 ns, and the mode func signs it off
  at 9 ns". IR and the power goal then had no figure. Each of its modes now sets ``GRADE = "100"``, and a
  timing run with ``GRADE=111`` in the environment read ``create_clock -name clk -period 10.000000``
  (commit ad16eaa).
- **Slew at the ``test_mode`` pad.** Electrical failed in both configurations: "worst u_pad_test_mode/p2c
  1.36 ns (at most 1.2)", in every mode at the slow corner. The pad drove six scan output multiplexers
  across the die. ``test_mode`` stands constant under case analysis in every mode, and the flow's timer then
  gives its net no slew (0.00 at ``p2c``), so no repair saw it. The ECO stage's design repair now runs with
  the test inputs free (commit d445ef6). It found one slew and one fanout violation and inserted 36 buffers
  in 22 nets. ``--only electrical`` on that layout then passed 28 of 28 items.
- **Out of memory.** The ``hummock_111`` run was killed after its IR check. The kernel's log gives "Out of
  memory: Killed process (python3) ... anon-rss:11484144kB", at a time when two other layouts were being
  filled and timed beside the two sign-off runs. Each sign-off process held about 11.5 GB. In the next run
  nothing else ran beside them, and at least 2.7 GB stayed free.

The ``hummock`` run did reach its end: 25 checks passed, DRC and LVS among them, and power, IR, electrical
and goals failed as above.

Record run, commit ad16eaa
--------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record`` from a clean checkout gave ``SIGNOFF PASS
hummock: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`` and the same for
``hummock_111``. The run took 73 minutes: 18 for the layout to the filled GDS, 11 for the own checks and the
hand-off, and 44 for the two sign-off runs side by side. Its figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``hummock``, 10 ns
     - ``hummock_111``, 9.0 ns
   * - setup slack, slow, ``func`` and ``bist``
     - +1.345 ns
     - +0.345 ns
   * - hold slack, fast
     - +0.048 ns
     - +0.048 ns
   * - power at the workload (goal)
     - 101.96 mW (106)
     - 103.46 mW (118)
   * - static IR drop, worst rail
     - 1.19%
     - 1.23%
   * - standard-cell area; synthesized cells
     - 895,171 um2; 38,049
     - the same
   * - mutants caught; control mutants
     - 90% (27 of 30); 95% (19 of 20)
     - the same
   * - lines and branches covered
     - 99.6%, 98.7%
     - 99.6%, 98.7%
   * - shot retired, buffer drained, events lost
     - 271, 2,048 cycles, 0
     - 271, 2,048 cycles, 0
   * - DRC markers
     - 0
     - 0

The project's own checks in the same run:

- Clock check at 9.0 ns: ``clk`` skew 0.208 ns at the slow corner against 0.900. The ready register is
  1.399 ns late at the slow corner (window 0.97 to 2.2) and 0.618 ns at the fast one.
- SRAM paths at 9.0 ns, slow: writes +0.592 ns, reads +0.683 ns, SRAM clock 1.963 to 2.037 ns against a
  register mean of 2.302 ns.
- Clock gates at 9.0 ns: setup +0.794 ns (a facet cache line's gate), hold +0.244 ns.
- Cells: 895,171 um2 of standard cells. 8,226 registers, 6,582 (80.0%) behind 249 gates. Decap covers 91.2%
  of the empty rows. Spares are 2.38% of instances, none over 123.0 um from a cell.
- Scan: eight chains of 1,028 to 1,029 flops shift. The BIST simulation of the final netlist catches every
  fault class in all ten SRAMs with its address (33 passed, 0 failed).

The gate duty of the workload (``make report-gate-duty``) puts the bank queue entries at 55.9%, against
43.5% in release 1.3 with their exact loads, and the peak picker's new sum gates at 98.6%.

``runs/signoff.csv`` still holds release 1.3's ``hummock_eco`` rows. That configuration is gone, and the
record check compares only the rows of the configuration that runs.

Release run, commit 492563f
---------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--release`` from a clean checkout of commit 492563f,
which adds this record's ``runs/signoff.csv`` to the record run's sources, gave ``SIGNOFF PASS hummock: 30
passed; not applicable: frozen, rebuilt, levels, faults`` and the same for ``hummock_111``. The record check
passed 20 of 20 figures in each, and ``signoff/pending`` is empty. The run took 63 minutes. Its DEF equals the record run's
byte for byte. The GDS files differ in their bytes, which was not traced further.
