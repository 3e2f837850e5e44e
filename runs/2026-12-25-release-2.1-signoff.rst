Release 2.1 sign-off
====================

Release 2.1 changes the testbench, the project's own checks and the GDS writer, and leaves the RTL, the
constraints and the layout scripts as release 2.0 has them. Both runs were ``make signoff THREADS=8
SIGNOFF_JOBS=14`` from a clean checkout, with an empty ``HOME``, and nothing else heavy ran beside the sign-off
runs.

Record run, commit 35fef87
--------------------------

The run took 62 minutes and gave SIGNOFF PASS under both configurations:

::

    SIGNOFF PASS hummock: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hummock_111: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The routed DEF and the final netlist are equal byte for byte to those of release 2.0's commit 492563f, which
we rebuilt from a clean checkout at 4 threads for the comparison. Every figure in ``runs/signoff.csv`` came
out as release 2.0's, so the file is unchanged by this run. The project's own checks passed at both grades,
among them the new peak picker proof and the GDS date check:

::

    GDS stamps build/hummock/final.gds.new: 1 library and 473 structure date records, 0 not zero
    check-peak-latency: 1 passed, 0 failed
    peak_pick_compare: failed assertion peak_pick_latency.state_late, as it must
    PASS clk slow offset u_core.u_ret_port.u_ret_tx.ready_q$_DFF_PN0_/CLK late_ns 1.399 window 0.970 to 2.200

The hand-off GDS's SHA-256 was ``eaab50c1d4e275ef...``, the same as the two GDS rebuilds of release 2.0's DEF
made with the date fix (run record "GDS written twice from one layout").

The new phases ran in the ``resets`` run of both configurations' bench checks, and on the synthesized and
final netlists in ``gatesim`` (seed 9, in four start states each). At 10 ns:

::

    977405 ns return port reset after byte 1 of a return, ret_ready high
    1000595 ns return port reset after byte 4 of a return, ret_ready high
    1021255 ns return port reset after byte 7 of a return, ret_ready high
    1041705 ns return port reset after byte 5 of a return, ret_ready low
    1425075 ns clear end cases, d dropped, t taken: ddddddddtttttttttttt, last dropped 10313.64 ns and
      first taken 10322.13 ns after the release write

At 9.0 ns the clear end cases gave ``ddddddddttttttttttt``, with the last strobe dropped 9,287.77 ns and the
first taken 9,298.44 ns after the release write. The bench check took 404 s at 10 ns and 564 s at 9.0 ns,
with the two runs side by side.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 at 100 / 111 MHz
     - release 2.1 at 100 / 111 MHz
   * - setup; hold
     - +1.345 / +0.345; +0.048 ns
     - +1.345 / +0.345; +0.048 ns
   * - power at the workload; IR drop
     - 101.96 / 103.46 mW; 1.19 / 1.23%
     - 101.96 / 103.46 mW; 1.19 / 1.23%
   * - mutants; control mutants
     - 27 of 30; 19 of 20
     - 27 of 30; 19 of 20
   * - lines; branches covered
     - 99.6%; 98.7%
     - 99.6%; 98.7%
   * - shot retired, buffer drained, events lost
     - 271, 2,048, 0
     - 271, 2,048, 0
   * - DRC, LVS
     - clean
     - clean

The same four mutants survive as in release 2.0 (17, 23, 24 and control 96): a link FIFO entry's clock gate
enable stuck open, one bit of the drain maximum's compare, and two registers without their reset. The new
phases do not kill them.

Release run, commit 30aefb9
---------------------------

Commit 30aefb9 adds only documents to the record run's commit. Its release run took 54 minutes:

::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS hummock: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hummock_111: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff/pending`` is empty. The final DEF and GDS equal the record run's byte for byte, and the hand-off
checksum was the same (``eaab50c1d4e275ef...``).

