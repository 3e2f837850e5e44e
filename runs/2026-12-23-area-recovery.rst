Area recovery on the frozen RTL (release 1.1)
=============================================

Release 1.0 held far more cells than its function needs. This record traces the repair cells to the nets
they served, removes their causes in the layout flow, and gives the figures of the release 1.1 layout against
a rebuild of release 1.0 (commit be6290f) from the same scripts. The RTL and the testbench are unchanged.

The release 1.1 layout is that of the whole sign-off run ``make signoff THREADS=10 SIGNOFF_JOBS=14
SIGNOFF_ARGS=--record`` from a clean checkout of commit 18281b5. The verdict was SIGNOFF PASS: 29 checks passed, and frozen,
rebuilt, levels, faults and record do not apply (the record check wrote its 18 figures to ``runs/signoff.csv``).
``signoff/pending`` is empty. The run took 62 minutes with 14 cores for sign-off, 40 of them in DRC.

The release bars then ran from a clean checkout of commit e9e96e2, which adds this record and documents:
``make signoff THREADS=10 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--release`` gave SIGNOFF PASS with 30 checks passed,
the record check's 20 figures within 2% of ``runs/signoff.csv`` among them, in 57 minutes. It rebuilt the
same layout, figure for figure.

Cells by origin
---------------

``make check-cells`` counts the final DEF's components by origin (``scripts/count_cells.py``): physical cells
by master; spares, lockup latches, clock tree, hold and repair cells by the names that their steps give them;
tie cells by master; and synthesis cells by their name in the synthesized netlist. A component that fits none
of these stops the count. Area is the kit LEF's cell size; the standard-cell area counts every cell but the
SRAMs, the pads and the physical cells other than antenna diodes, as sign-off's ``cell_area_um2`` does, and
equals it on both layouts.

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
   * - **setup, design and hold repair**
     - 12,517
     - 92,825
     - 7,601
     - 54,352
   * - **all but physical cells**
     - 61,141
     - -
     - 54,969
     - -
   * - **standard-cell area (sign-off's cell_area_um2)**
     - -
     - 987,732
     - -
     - 932,533

In 1.0, ``repair`` holds 10,035 ``rebuffer``, 471 ``fanout``, 142 ``load_slew``, 22 ``max_cap`` and 188
``remap`` cells. Counted without those 188 remapped gates, the setup, design and hold repair cells of 1.0 are 12,329; this
count keeps them in, as cells that repair wrote.

Where the repair cells were (1.0)
---------------------------------

``make report-repair`` (``flow/repair_cells.tcl``) traces every repair and hold cell upstream through buffers
and inverters to the first driver that is neither, and writes one line for each such root net with its repair
cells by kind and master and the pins that its buffer tree ends on. ``scripts/repair_table.py`` groups the
lines by the kind of net. The 1.0 column is the rebuild of be6290f, the 1.1 column the release layout.

.. list-table::
   :header-rows: 1

   * - nets
     - 1.0 setup and design repair
     - 1.0 hold
     - 1.1 setup and design repair
     - 1.1 hold
   * - scan_en tree
     - 1,339
     - 5
     - 1,342
     - 9
   * - reset trees
     - 345
     - 0
     - 361
     - 1
   * - tie or reset
     - 1,139
     - 0
     - 0
     - 0
   * - into SRAMs
     - 1,415
     - 945
     - 1,474
     - 106
   * - SRAM read data
     - 217
     - 0
     - 36
     - 0
   * - input pads
     - 24
     - 141
     - 13
     - 182
   * - logic, up to 8 loads
     - 667
     - 555
     - 624
     - 114
   * - logic, 9 to 23 loads
     - 1,097
     - 12
     - 647
     - 3
   * - logic, 24 loads or more
     - 4,615
     - 1
     - 2,687
     - 2
   * - all
     - 10,858
     - 1,659
     - 7,184
     - 417

The largest single nets of 1.0 were these:

.. list-table::
   :header-rows: 1

   * - root net, driver
     - repair cells
     - loads at the ends of its tree
   * - ``scan_en`` pad
     - 1,344 (1,254 ``rebuffer``, 82 ``fanout``, 3 ``load_slew``, 5 ``hold``)
     - 7,886 ``SCE`` pins
   * - one tie-high cell
     - 1,139 ``rebuffer``
     - 6,042 ``RESET_B`` pins of unreset flops and 8 ``D`` pins; the 1,263 SRAM pins that it held had got
       ties of their own
   * - core reset multiplexer
     - 205 (177 ``rebuffer``)
     - 1,127 ``RESET_B`` pins
   * - datapath and link reset multiplexers
     - 114
     - 521 ``RESET_B`` pins
   * - BIST sequencer flops and the gates behind them (about 100 nets)
     - up to 26 each
     - mostly the same BIST pin of all ten SRAMs, across the die

The cause was the order of the placement stage. Timing-driven global placement timed the design before
``scan_en``, the resets and the tie net had any buffers, read a worst slack of -6.5 ns on them, and its repair
strung chains of single-drive buffers and inverter pairs along them (8.7% more area in one step). Later
stages kept what it built, and the setup repair after the clock tree then resized 5,830 cells, most of them
on paths that met. The tie net was buffered like a signal, and each SRAM pin on it got a tie of its own twice,
once in placement and once in global routing, where the second tie drove only the antenna diode.

What the flow does now (``flow/place.tcl``, ``flow/ties.tcl``, ``flow/fanout_trees.tcl``):

1. The first global placement goes by wire length alone.
2. After scan stitching, each constant net is cut into groups of at most eight pins that lie within one
   80 um tile, and each group gets one tie cell at its middle. Repair keeps these ties as they are.
3. Every other net of 24 loads or more, clock nets aside, gets a placed buffer tree: its loads are split in
   halves along the wider side of their box until each part holds at most eight, each part gets a buffer at
   its middle, and the buffers are split the same way up to the driver (eight nets in 1.1, 1,390 buffers).
4. Design repair then sizes the trees and mends slew, load and fanout, and an incremental timing-driven
   placement moves and sizes cells for the paths that miss, giving slack beyond the target back for area.
5. Setup repair after the clock tree and at global route changes a few cells at a time on the paths that miss
   0.2 ns, instead of sizing the whole design, and slack beyond 0.25 ns is then given back for power and area.

The remaining repair cells are mostly real buffering: the ``scan_en`` tree needs at least 1,126 buffers
under the kit's fanout limit of 8, the BIST broadcast nets cross the die to all ten SRAMs, and the logic nets
of 24 loads or more (read-data selects of 140 loads, peak-picker flags of 170) hold 2,687.

Attempts
~~~~~~~~

Each row is a layout built to the stage named, with the flow's own timing (setup at the slow corner in
``func``, with the scan-in branches false). Cell area and repair cells are from ``scripts/count_cells.py`` on
that stage's database. The release row is the configuration of commit 18281b5. Until the row before it the scan-in branches
were a false path from the scan-input ports, which sign-off's crossing and constrained checks refused; the
new form changed the placement that follows, as any change does.

.. list-table::
   :header-rows: 1

   * - layout
     - stage
     - setup, ns
     - std-cell area, um2
     - setup, design and hold repair cells
   * - 1.0, rebuilt
     - final
     - +0.137
     - 987,732
     - 12,517
   * - ties and trees, timing-driven placement without its repair
     - clock tree
     - -2.447
     - -
     - -
   * - ties and trees, wire-length placement, no timing repair before the tree
     - clock tree
     - -2.143
     - -
     - -
   * - as above, then incremental timing-driven placement
     - clock tree
     - +0.168
     - 939,988
     - 8,198
   * - as above, but setup repair of the whole placement in its place
     - clock tree
     - +0.132
     - 937,533
     - 8,222
   * - incremental timing-driven placement that gives spare slack for area
     - clock tree
     - +0.104
     - 931,259
     - 8,159
   * - as above, setup repair at placement by sizing alone
     - clock tree
     - +0.136
     - 934,387
     - 7,806
   * - as above, with area priced at 0.4% for 1% of period
     - clock tree
     - +0.150
     - 931,391
     - 7,749
   * - spare slack for area, SRAM clocks 0.4 ns ahead
     - final
     - +0.099
     - 945,928
     - 8,206
   * - as above, synthesis buffers removed before placement and rebuilt as trees
     - final
     - +0.472
     - 949,907
     - 9,817
   * - as above without that, synthesis at high effort
     - final
     - +0.361
     - 944,201
     - 8,125
   * - as above, slack above 0.25 ns given back after the tree, no diodes behind SRAM outputs
     - final
     - +0.336
     - 942,448
     - 8,274
   * - as above, placement density 0.72
     - final
     - +0.452
     - 938,041
     - 8,722
   * - as above, placement density 0.75
     - final
     - +0.209
     - 936,659
     - 7,871
   * - as above, placement density 0.80
     - final
     - +0.308
     - 930,562
     - 8,424
   * - as above with the SRAM clocks 0.3 ns ahead
     - final
     - +0.311
     - 947,124
     - 9,373
   * - as above with the SRAM clocks 0.2 ns ahead
     - final
     - +0.526
     - 935,419
     - 8,752
   * - **density 0.80, scan-in branches bounded at the chain heads, ECO repairs port paths too (release 1.1)**
     - final
     - +0.260
     - 932,533
     - 7,601

Placement and repair are sensitive to small changes: the two rows with other SRAM clock leads differ from the
row above them only in the lead, and their area moves by +16,600 and +4,900 um2. The figures of one configuration repeat
exactly from run to run and at any thread count.

The target of at most 6,000 setup, design and hold repair cells is missed: the release holds 7,601, the fewest
of all these layouts. What bounds it is buffering that the netlist needs
under the kit's fanout limit of 8 and its slew limits: about 2,600 buffers on the nets of more than eight
loads at the least (1,126 of them on ``scan_en``), the BIST and data nets that cross the die to the SRAMs
(1,474), and the setup repair of the logic nets.

Reset recovery: the two timers
------------------------------

The 1.0 closing record gave the flow's slack on the core reset recovery path as +0.137 ns against sign-off's
+2.252 ns. That comparison was wrong. On the rebuilt 1.0 layout, with extracted wires at the slow corner:

.. list-table::
   :header-rows: 1

   * - path, ``stage2`` of the core reset synchronizer to ``u_mbist.element[3]`` ``RESET_B``
     - flow
     - sign-off
   * - data arrival, ns
     - 9.643
     - 9.531
   * - data required, ns
     - 11.787
     - 11.784
   * - slack, ns
     - +2.144
     - +2.252

The capture side agrees within 3 ps. The +0.137 ns was the worst slack of the ECO session's ``TIMING`` line,
which belongs to another path (``u_mbist.bist[5]`` to ``u_bank0_buf0.u_collar.mismatch``, +0.185 ns at
sign-off); the session's log printed the asynchronous path group first, and the record took that report for
the worst path. The flow's ``TIMING`` lines now name the endpoint of the worst setup and hold path beside the
slack (``flow/eco.tcl``, ``flow/timing.tcl``). The remaining 0.11 ns lie on the data side, in the 26-buffer
chain, and go with it: in 1.1 the core reset is a placed buffer tree.

In release 1.1 the worst recovery path runs from the same ``stage2`` through the placed core reset tree to a
synchronizer's ``RESET_B`` (``u_reg_file.u_drop_sync.stage1[54]``). The flow reads +1.741 ns and sign-off
+1.859 ns. The capture side agrees within 2.4 ps (11.6587 against 11.6563 ns). The 0.12 ns lie on the data
side, spread over all twenty stages of the tree, each 0.2 to 12 ps (1 to 2.5%) slower in the flow, the more the
longer its wire: the flow's extraction puts slightly more load on the tree's long nets than sign-off's, and the
flow stays on the safe side by that much. On the path that decides setup in ``func``, ``ret_ready`` to
``u_ret_tx.ready_q``, the two read +0.260 and +0.263 ns.

SRAM ties
---------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - tie cells whose net reaches an SRAM pin
     - 1,263
     - 326
   * - tie cells that drive only an antenna diode
     - 1,263
     - 0
   * - antenna diodes on a net that a tie cell drives
     - 1,263
     - 0
   * - antenna diodes in all
     - 3,254
     - 1,450

Each tie serves at most eight pins within one 80 um tile, SRAM pins or others, and stays as the tie step
places it. The route stage gives no diode to an SRAM input that a tie holds, since the tie's diffusion holds
the net, nor to the gates that an SRAM output drives: the router's antenna check knows their gate areas and
lacks only the SRAM driver's diffusion, so it can only report too much there, and antenna repair adds a diode
where it finds one needed. Sign-off's antenna check: 0 nets break an antenna rule. The kit's antenna deck,
run on the record run's GDS in a stricter copy that counts only a diode on the net itself as protection,
not a driver that a higher metal joins, and so sees the nets into and out of the SRAMs that the kit's own
deck mostly passes, gave no marker in any of its 31 rule categories (42 minutes, by hand, outside ``make
signoff``).

SRAM hold and clock arrival
---------------------------

The SRAM inputs ask 0.8 to 1.0 ns of hold at the slow corner, and in 1.0 the SRAM clock pins arrived 0.10 to
0.21 ns after the registers' mean, behind their clock gates. The tree now takes a latency of -0.4 ns on every
SRAM clock pin and builds it as skew, so the SRAMs are clocked ahead of the registers that launch into them.

.. list-table::
   :header-rows: 1

   * - figure (``make report-sram``, func, extracted wires)
     - 1.0
     - 1.1
   * - SRAM clock arrival, slow, ns
     - 2.506 to 2.611
     - 1.990 to 2.169
   * - registers' mean clock arrival, slow, ns
     - 2.401
     - 2.454
   * - worst setup into the SRAMs (write, address, control), slow, ns
     - +0.664
     - +0.543
   * - worst setup out of the SRAMs (read data), slow, ns
     - +0.967
     - +1.344
   * - worst hold into the SRAMs, fast, ns
     - +0.102
     - +0.101
   * - hold cells on nets into the SRAMs
     - 945
     - 106
   * - hold cells in all
     - 1,659
     - 417

The cost on the write paths, from two earlier layouts (medium-effort synthesis, density 0.63) that differ only
in the lead, after the clock tree, with estimated wires, at the slow corner: with no lead the worst setup into the SRAMs was +1.112 ns and out of them +0.979 ns,
with 555 hold cells; with the 0.4 ns lead +0.261 ns and +1.260 ns, with 253. The write paths lose about the
lead plus the tree's spread, the read paths gain, and neither binds. On the density 0.80 layout before the release,
leads of 0.3 and 0.2 ns gave more clock tree cells (1,869 and 1,904 against 1,447) and 0.40 and 0.47 mW more
power than 0.4 ns. The fast-corner SRAM figures rest on the kit's -55 C
SRAM model, since the kit has no -40 C view.

Worst functional path
---------------------

The scan flop's Liberty gives the ``SCD`` arc no ``SCE`` condition, so ``func`` and ``bist`` timed the scan
inputs ``link_a_data[0]`` to ``[7]`` into the chain heads' ``SCD`` pins, though ``scan_en`` is held at 0 there.
The link constraints now give the paths into the chain heads' ``SCD`` pins, the eight pins that the scan-input
ports reach once the chains are stitched, the bound of the 40 ns shift period and no hold check in ``func``
and ``bist``. A full false path would have left these link-to-core crossings without a bound, which sign-off's
``constrained`` check fails, and with ``-from`` the ports sign-off's ``crossings`` check took the ports for
asynchronous inputs. The equivalence check of the placed, stitched netlist with the RTL, with ``scan_en`` and
``test_mode`` held at 0 (``make equivalence``, in ``make test``), proves that these branches change nothing in
those modes. ``shift`` still times them at its period.

.. list-table::
   :header-rows: 1

   * - sign-off, setup, slow corner
     - 1.0 (rebuilt, new constraints)
     - 1.1
   * - worst ``func`` path, now the worst functional path
     - +0.185 ns, ``u_mbist.bist[5]`` to ``u_bank0_buf0.u_collar.mismatch``
     - +0.263 ns, ``ret_ready`` to ``u_ret_tx.ready_q`` (the worst ``func`` path)
   * - scan-in branch, as 1.0 timed it
     - +0.091 ns, ``link_a_data[1]`` to ``u_bank0_buf0.rdata[2]`` ``SCD``
     - bounded by 40 ns in ``func``; timed in ``shift``
   * - worst recovery path
     - +2.252 ns
     - +1.859 ns

Run records from now on give the worst functional path beside the worst path of each mode.

Worst paths of the record run, from sign-off's reports. ``bist`` gives the same paths as ``func``, and in
``func`` the worst path is a functional one.

.. list-table::
   :header-rows: 1

   * - mode, check
     - slack, ns
     - path
   * - func and bist, setup, slow
     - +0.263
     - ``ret_ready`` to ``u_ret_tx.ready_q``: the return port's input budget, repaired by the ECO
   * - func and bist, hold, fast
     - +0.095
     - ``g_bank[0].u_hist_bank.write_count[4]`` to ``u_bank0_buf0.u_sram`` ``A_DIN[16]``, an SRAM input at the
       ECO's 0.1 ns hold margin on the kit's -55 C SRAM view
   * - shift, setup, slow
     - +13.13
     - ``scan_en`` to the ``SCE`` pin of a read-data clock gate, within the 40 ns test period
   * - shift, hold, fast
     - +0.095
     - the same SRAM input as in ``func``

Power
-----

Sign-off's power at the workload is 120.74 mW against release 1.0's 121.02 mW, within the target of at most
121.0 mW: clock trees and gates 12.72 mW (1.0: 12.8), flops 31.63, other logic 5.06, SRAMs 62.82 and pads
8.50 mW. Layouts differ here by up to half a milliwatt: the density 0.80 layout before the release read 121.04 mW,
and the same with SRAM clock leads of 0.3 and 0.2 ns 121.44 and 121.51 mW, all in the clock trees. The static
drop at the workload is 1.34% on VDD and 1.02% on VSS.
