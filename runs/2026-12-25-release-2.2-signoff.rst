Release 2.2 sign-off
====================

Release 2.2 changes the testbench, the interface and specification, the project's own checks and the
hand-off, and leaves the RTL, the constraints and the layout scripts as release 2.1 has them. Both runs were
``make signoff`` from a clean checkout with an empty ``HOME``.

Record run, commit cd2f9fc
--------------------------

The first attempt, ``THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record``, built the layout, passed every own check
and wrote the hand-off, then lost both sign-off processes to the kernel's out-of-memory killer 50 minutes into
the sign-off step. We had started the release run beside it, at 4 threads, expecting its layout to take longer
than the record's sign-off, but it reached its own sign-off step first, and four sign-off processes of about
11.5 GB each did not fit in 47 GB:

::

    Out of memory: Killed process 16623 (python3) total-vm:15606888kB, anon-rss:11195404kB
    Out of memory: Killed process 16622 (python3) total-vm:15265048kB, anon-rss:11013148kB

Everything that the attempt wrote before the sign-off step is kept and used below. We stopped its three
orphaned design rule check processes and ran ``make signoff`` again in the same checkout, with nothing else
beside it. The layout stages were up to date and were not redone.

The second attempt took 57 minutes, most of it the sign-off step, and gave SIGNOFF PASS under both
configurations. Every figure in ``runs/signoff.csv`` came out as release 2.1's, so the file is unchanged by
the run:

::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hummock: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hummock_111: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The second attempt wrote the hand-off again, and its ``SHA256SUMS`` equals the first attempt's.

The routed DEF and the final netlist are equal byte for byte to those of the rebuild of release 2.0's commit
492563f that release 2.1 matched, and the GDS has release 2.1's SHA-256 (``eaab50c1d4e275ef...``). The project's own checks passed, among them the new clear end check and its
self-test:

::

    CLEAR_END slow sum early_ns 0.306 late_ns 1.694
    CLEAR_END fast sum early_ns 0.006 late_ns 0.558
    Error: clear_end_paths.tcl, 64 the slow corner's sums 0.306 and 1.694 ns lie outside -1.0..+0.5 ns
    1 passed, 0 failed
    HANDOFF stamps build/hummock/handoff/SHA256SUMS: 48 views checked, 0 with a run stamp or unreadable

Release run, commit c153bcb
---------------------------

Commit c153bcb adds only the tools notes to the record run's commit. Its release run, ``THREADS=4
SIGNOFF_JOBS=14 SIGNOFF_ARGS=--release``, took 78 minutes, much of it beside the record run's first attempt:

::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hummock: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hummock_111: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff/pending`` is empty. Every figure equals release 2.1's: setup +1.345 / +0.345 ns, hold +0.048 ns,
power 101.96 / 103.46 mW, IR drop 1.19 / 1.23%, 38,049 synthesized cells, 895,171 um2 of cells, coverage
99.60% of lines and 98.72% of branches, mutants 27 of 30 and control mutants 19 of 20 (the same survivors, 17,
23, 24 and control 96). The gate-level runs gave the clear end outcomes of the RTL runs:

::

    1639225 ns clear end cases, d dropped, t taken: ddddddddtttttttttttt, last dropped 10313.64 ns and first taken 10322.13 ns after the release write
    1639225 ns clear end bounds: dropped before 10309.00 ns and taken from 10322.00 ns after the release write
    1482569 ns clear end cases, d dropped, t taken: ddddddddttttttttttt, last dropped 9287.77 ns and first taken 9298.44 ns after the release write
    1482569 ns clear end bounds: dropped before 9279.00 ns and taken from 9291.00 ns after the release write

Hand-off views
--------------

The record run's attempt ran at 8 threads and the release run at 4. Their ``SHA256SUMS`` are equal, and so is
every one of the 48 views, compared with ``cmp``, with no field masked. The DEF, the final netlist and the GDS
are equal too. Outside the views, only the logs (run times), the simulations' command lines (the thread count)
and the simulations' summary differ.

Not done
--------

- The record run's first attempt did not reach a verdict, for the reason above.
- The hand-off simulations' outputs are not in ``SHA256SUMS`` and were compared only by listing the files
  that differ.
