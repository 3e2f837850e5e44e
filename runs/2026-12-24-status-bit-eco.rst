Release 1.3: STATUS bit 7 as a metal-only ECO
============================================

Release 1.3 adds ``STATUS`` bit 7, the return FIFO short of room for a pixel, on release 1.2's routed
database without adding, removing, moving or resizing a cell (the plan, section Release 1.3: metal-only
functional ECO). These are the development runs of the ECO stage on the release 1.2 database of commit
dcc5c3c, before the record run. Each stage run takes about 20 s: the connection, the routing of the changed
nets in a scratch copy, the splice and the last checks.

Logic and spares
----------------

The bit is built from named registers: the eight ``free`` flops of the return FIFO, the two state flops of
the serializer (the return port is in reset in state HOLD), the read request and the seven held address
bits of the SPI target. It is ANDed with the read request and the decode of 0x02 and ORed into the D input
of ``read_data[7]`` in front of its old driver. That takes 19 gates (six NOR2, seven NAND2, one AOI21, one
OAI21, three inverters) and one buffer that repeats the ``ninr`` net halfway over its 414 um.

The first connection took the spares nearest to the registers. The changed-net route then stopped before
its first pass, because the router found no access point on the output pin of spare_67_5, an OAI21.
With every other net held, the Metal2 of a held net ran over that spare's output, so no Via1 could land on
it. The connection now passes over a spare whose pins have no grid point with room for a Via1 landing at
Metal2 spacing from another net's Metal2. That test shuts in 60 of the 1,120 spares, spare_67_5 among
them, and the route has found every pin since.

Held wiring
-----------

Every net that keeps its pins becomes a special net in the scratch copy, with its shapes as special wires,
so that the router cannot move it. The first scratch DEF could not be written, because a 5 nm patch of a
held net is odd in both directions and a special wire is written as a centre line. Such patches grow by
1 nm in the scratch copy alone. The router then closed the 52 changed nets (the 20 new ones, 13 tie nets of
the spare groups, the ten register outputs, the seven held address bits, the read request and the old D net)
with no violation and no antenna fault. The router's check of the spliced layout found no marker, and the
comparison with release 1.2 found every other net's wiring unchanged (2,668 clock nets and 42,834 signal
nets).

Sign-off on the first ECO layout
--------------------------------

``signoff run --only`` on the first layout, with the patched RTL and release 1.2's testbench, passed
frozen (no cell added, removed, moved or resized, 52 nets rerouted), equiv, rtl, slack, clocks, power, ir,
lvs and the rest, and failed electrical:

::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_core.u_ret_port.u_ret_tx.state[1]$_DFFE_PN0P_/Q 9 (at most 8)

An OAI21 used as a NAND2 takes its signal on two joined pins. The joined pair had taken ``state[1]``,
which already drove seven pins. The connection now puts a joined pair only on a net that stays within the
fanout limit of 8, swapping the inputs of a NAND2 or NOR2 where that helps. ``state[1]`` drives eight pins
now, the same spare on its single pin.

The spare check used to count every instance named as a spare, so it could not fail after an ECO (review case
R39). It now counts a spare only while every input sits on a net that a tie cell drives, and lists the
spares in use. Its new self-test case ``bad_used_spare`` holds a spare with an input on a functional net,
which the old check passed with 2.83% and 100.2 um of reach and the new one fails with 1.89% and 300.2 um.
On the ECO's layout it lists the 20 spares in use and passes on the 1,100 left (2.39%, 122.4 um).

The floorplan check, run on the ECO's final DEF, failed its chain trace on all eight chains. It had been run
on the placed DEF only, and in the routed layout hold cells sit between each scan-out multiplexer and its
pad. The check now walks back from the pad through buffers and delay cells to the multiplexer, with two new
self-test cases, and passes on release 1.2's and the ECO's final DEFs.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - fix
   * - first connection and route
     - stopped on a spare pin under held Metal2
     - spares with shut-in pins passed over
   * - scratch DEF written
     - stopped on a 5 nm patch odd in both directions
     - such patches grow by 1 nm in the scratch copy
   * - first ECO layout, sign-off without the bench checks
     - electrical failed: ``state[1]`` at 9 loads
     - joined pins kept within the fanout limit
   * - floorplan check on the final DEF
     - scan/chains failed on all chains
     - scan-out traced back through hold cells

On the first layout's GDS that run also passed DRC (no marker, 48 minutes) and LVS.

Testbench and mutants
---------------------

The patched testbench scores bit 7 on every ``STATUS`` read against the model, which follows the returns at
the pins, and adds the room phases to the ``retport`` and ``resets`` runs. Its log matches release 1.2's
bench line for line up to the new phases, the workload run included, but for a summary line of the ``STATUS``
reads and the ``bist`` run's BIST-done line, which now shows bit 7 set while BIST holds the return port. It
fails on release 1.2's RTL (``retport``, ``spi``, ``bist`` and ``resets``) and on a patched RTL with the
threshold at 32 (``retport`` and ``resets``).

``signoff run --only lock,design,bench,coverage,mutants`` on the ECO's configuration: 27 of 30 mutants and
19 of 20 in control logic, coverage 99.6% of lines and 98.7% of branches. The survivors are release 1.2's:
17, 23 and 24, and control 96, with the reasons in ``2026-12-24-testbench-release.rst``. No mutant fell on
the new lines. The probe with ``--seed 2``, run once: 26 of 30 and 18 of 20, survivors 0, 6, 15, 23, 90 and
103, again release 1.2's second-draw survivors.

Record run
----------

``make -j2 signoff THREADS=6 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` from a clean checkout of commit 9a1d38a
took 79 minutes and ended::

    SIGNOFF PASS hummock: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hummock_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.2's rows of ``signoff.csv`` came out unchanged. The ECO's figures against release 1.2's:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - setup slack, slow corner
     - +0.297351 ns
     - +0.296668 ns
   * - hold slack, fast corner
     - +0.047264 ns
     - +0.047264 ns
   * - power at the workload
     - 102.849 mW
     - 102.852 mW
   * - static drop, worst rail
     - 1.0902%
     - 1.0905%
   * - wire length
     - 3,502,938 um
     - 3,505,889 um
   * - clock gating checks, worst setup and hold
     - +0.677 / +0.225 ns
     - +0.677 / +0.224 ns
   * - cells added, removed, moved, resized; nets rerouted
     - -
     - 0, 0, 0, 0; 52

The worst setup path lost 0.7 ps, from the coupling of the new wires. No path through the new gates is
near the worst. The own checks on the ECO's layout all passed: scan shift through the eight chains, the
four-state run, the BIST faults on the final netlist, the floorplan, decap, clock and spare checks, the wiring
comparison and its self-test.

Release run
-----------

``make -j2 signoff THREADS=6 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--release`` from a clean checkout of commit 8068f31
took 67 minutes and ended::

    SIGNOFF PASS hummock_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS hummock: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check passed 20 of 20 in both. The testbench alone caught 27 of 30 mutants of the patched RTL (one
more proved equivalent) and 19 of 20 in control logic, with the same survivors as above. Both final DEFs are
byte for byte those of the record run. As at release 1.2, DRC left out the kit's extra rules, which a release
of over 10,000 cells does not run.

