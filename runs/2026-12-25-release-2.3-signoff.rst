Release 2.3 sign-off
====================

Release 2.3 changes the link receiver's RTL: the lane drop counters take their drop decision through a register
of their own reset, and ``facet_seen`` is cleared with the link FIFO's write side (design review R60). The die
was laid out again from the sources by the unchanged flow; only the ECO stage's comment changed in the layout
scripts. Both sign-off runs were ``make signoff`` from a clean checkout with an empty ``HOME``, one after the
other with nothing else beside their sign-off steps.

The bug
-------

The lane drop counters run on ``rst_n`` alone, so that they count the events of a link or datapath reset. Their
next value was made from ``facet_seen``, ``accept`` and ``room``, which those resets clear from a ``clk``
register (``link_request``, ``dp_rst_q``), asynchronously to ``link_clk``. A clear landing in the setup and hold
window of a ``link_clk`` edge with an event on a lane lets the 16 counter flops take some bits of the old sum
and some of the new, so ``DROP_RESET`` or ``DROP_FULL`` can be off by up to 32,768 until ``rst_n``. A run
without delays never shows it, since the clear always lands between edges there, and neither sign-off's
crossing check nor its ``reset`` crossing entry judges a register that reads another reset's registers.

The testbench's new bound check sees the cause in a run without delays: a counter's next value that moves
between two edges of the receiver's clock. On the RTL before the change (commit 24f5cb0), the ``resets`` run
failed at both grades in its resets at every FIFO stage:

::

    625855 ns BENCH ERROR resets: reset_a_next changed at 625855.000 ns between link_clk edges, chip_link_rst_n high
    581513 ns BENCH ERROR resets: reset_a_next changed at 581512.500 ns between link_clk edges, chip_link_rst_n high

The same RTL is kept as the planted fault ``drop_decision_unregistered``. With the change (commit 16abdb2) the
runs pass, with 443 and 475 counter steps and 43 and 42 clears of ``accept`` seen.

Layout before the record run
----------------------------

The layout of commit 16abdb2's RTL was built in the working checkout at 8 threads in 17 minutes, most of it the
fill. The flow's ECO stage found setup -0.121 ns at 9.0 ns before its first round (a bank SRAM's ``A_WEN``) and
+0.577 ns after it; its hold rounds found nothing under 0.05 ns at the fast corner (+0.059 ns), and the
``shift`` round at the slow corner changed 8 cells for a scan path at +0.002 ns. Sign-off's slack and electrical checks alone on that layout
passed under both configurations with setup +1.614 and +0.614 ns and hold +0.051 ns, so the flow read the
worst hold slack 8 ps better than sign-off. The clear end check passed on it. The record run's layout
equals this one byte for byte (DEF, final netlist and GDS), so the layout picture in the README is drawn from
it.

Record run, commit dbe0289
--------------------------

``THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record``, 68 minutes, SIGNOFF PASS under both configurations:

::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hummock: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hummock_111: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.3
   * - setup slack at 10 ns; at 9.0 ns
     - +1.345; +0.345 ns
     - +1.614; +0.614 ns
   * - hold slack, fast corner
     - +0.048 ns
     - +0.051 ns
   * - power at the workload, 100 MHz; 111 MHz
     - 101.96; 103.46 mW
     - 102.74; 104.33 mW
   * - static IR drop, worst rail, 100 MHz; 111 MHz
     - 1.19; 1.23%
     - 1.08; 1.11%
   * - cells after synthesis (sign-off's count)
     - 38,049
     - 38,041
   * - standard-cell area
     - 895,171 um2
     - 906,609 um2
   * - repair and hold cells; decap cover; spares
     - 6,880; 91.2%; 2.38%
     - 6,871; 88.1%; 2.37%, farthest 121.8 um
   * - clock gates, setup at 9.0 ns; hold
     - +0.794; +0.244 ns
     - +0.935; +0.264 ns
   * - ``ret_ready`` into ``ready_q`` at 9.0 ns (flow, final layout)
     - +0.799 ns (before the ECO stage)
     - +0.845 ns
   * - clear end crossings, sum of delays, slow; fast
     - 0.306 to 1.694; 0.006 to 0.558 ns
     - -0.164 to 1.218; -0.133 to 0.432 ns
   * - mutants; control mutants; lines; branches
     - 27 of 30; 19 of 20; 99.60%; 98.72%
     - 27 of 30; 19 of 20; 99.60%; 98.73%

The surviving mutants are the same four (17, 23, 24 and control 96). The scan chains hold 8,229 flops, 1,028 or
1,029 a chain. The gate-level bench runs gave the clear end outcomes of release 2.2 at both grades:

::

    1639225 ns clear end cases, d dropped, t taken: ddddddddtttttttttttt, last dropped 10313.64 ns and first taken 10322.13 ns after the release write
    1482569 ns clear end cases, d dropped, t taken: ddddddddttttttttttt, last dropped 9287.77 ns and first taken 9298.44 ns after the release write

The project's own checks passed at both grades, among them the clear end check, the bound checks
(``make bench-checks``: 4 of 4) and the planted faults (18 of 18):

::

    CLEAR_END slow sum early_ns -0.164 late_ns 1.218
    CLEAR_END fast sum early_ns -0.133 late_ns 0.432

The CI script on commit dbe0289, from a clean clone with an empty ``HOME``, passed in 12 minutes 19 seconds
beside the record run's layout.

Release run, commit f04e29e
---------------------------

Commit f04e29e adds the run figures, the layout picture and the specification's crossing table to commits after
the record run's, none of which the layout reads. Its release run, ``THREADS=4 SIGNOFF_JOBS=14
SIGNOFF_ARGS=--release``, started after the record run had ended and took 60 minutes:

::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hummock: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hummock_111: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff/pending`` is empty. Every figure of sign-off's reports equals the record run's except the RTL
simulation's run time.

Hand-off views
--------------

The record run ran at 8 threads and the release run at 4. Their ``SHA256SUMS`` are equal, and so is every one
of the 48 views, compared with ``cmp``, with no field masked. The DEF, the final netlist and the GDS are equal
too (GDS SHA-256 ``b18b8d9e8274f917...``).

Not done
--------

- The flow's and sign-off's hold figures were compared on the worst slack only, not path by path.
- The hand-off simulations' outputs are not in ``SHA256SUMS``.
