Hummock-HIST release 1.3
========================

Release 1.3 is commit 8068f31, signed off by its release run (see Verdict). It adds ``STATUS`` bit 7 to release
1.2 as a metal-only change. The bit reads 1 while the return
FIFO cannot take a whole pixel, that is while it has fewer than 33 free entries or the return port is in
reset (interface notes, section Return FIFO room). Every cell, its place and size, the fill cells and the top
metals stay as release 1.2 (commit dcc5c3c) has them. Only signal wiring on Metal1 to Metal5 changes, and
20 spare cells join the function. The figures come from the record run of commit 9a1d38a from a clean
checkout (``runs/2026-12-24-status-bit-eco.rst``, ``runs/signoff.csv``).

The change
----------

Release 1.2's RTL, testbench, constraints and scripts are unchanged, and ``make`` still rebuilds release
1.2's database and signs it off. The change lives in ``eco/``:

- ``rtl.patch`` gives ``reg_file`` the return FIFO's free count and reads ``ret_free < 33 ||
  ret_in_reset`` into bit 7 of ``STATUS``. ``make eco-synth`` applies it to a copy under ``build/eco`` and
  synthesizes that with release 1.2's settings. The netlist is the reference of the ECO's equivalence
  checks.
- ``tb.patch`` models bit 7 from the pins and scores it on every ``STATUS`` read of every run. It adds a
  phase to the ``retport`` run (reads at 96, 63, 33, 32 and 30 free entries with ``ret_ready`` held low, a
  pixel queued at 33 and one lost at 32, the FIFO drained, the port held and the first access after its
  release) and one to the ``resets`` run (the first access after each reset, with the FIFO at 32 free
  entries).
- ``connect.tcl``, ``route.tcl`` and ``finish.tcl`` are the ECO stage on release 1.2's routed database
  (``make eco-layout``), and ``wiring.py`` splices the routed nets and compares every other net with
  release 1.2.

The bit is built from named registers, because the readout's room condition is a node that synthesis can
fold into its uses (review case R36): the eight ``free`` flops of the return FIFO and the two state flops of
the serializer, whose HOLD state is the return port in reset. The term is ANDed with the read request and
the decode of 0x02 and ORed into the D input of ``read_data[7]``, so that a table read loads ``read_data``
as before (R37). ``read_data`` keeps its clock gate and enable.

Spares used
-----------

The stage finds every register, net and spare by query. A spare is free while each input sits on a net
driven by a tie cell, and a spare whose pins lie under another net's Metal2 is passed over, since that
wiring is held. An AOI21 or OAI21 with A1 and A2 joined serves as a NOR2 or NAND2, and a joined pair goes
only on a net that stays within the fanout limit of 8. Places are the cells' centres in um.

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - serves as
     - output
     - x
     - y
   * - spare_71_3
     - a21oi_1
     - NOR2 of ``free[0]``, ``free[1]``
     - n01
     - 1521.36
     - 1313.55
   * - spare_71_2
     - nor2_1
     - NOR2 of ``free[2]``, ``free[3]``
     - n23
     - 1519.20
     - 1313.55
   * - spare_71_1
     - nand2_1
     - NAND2 (``free[3:0]`` not 0)
     - o03
     - 1522.56
     - 1309.77
   * - spare_71_5
     - o21ai_1
     - OAI21 with ``free[4]``, ``free[5]``
     - nt
     - 1525.68
     - 1313.55
   * - spare_67_3
     - a21oi_1
     - NOR2 of ``free[6]``, ``free[7]``
     - n67
     - 1521.36
     - 1211.49
   * - spare_75_5
     - o21ai_1
     - NAND2, fewer than 33 free inverted
     - nlt
     - 1524.72
     - 1411.83
   * - spare_92_6
     - inv_2
     - inverter of ``state[0]``
     - ns0
     - 1622.88
     - 1608.39
   * - spare_92_5
     - o21ai_1
     - NAND2, port in reset inverted
     - ninr
     - 1631.28
     - 1612.17
   * - spare_90_4
     - buf_1
     - repeater of ninr
     - ninr_repeat
     - 1421.76
     - 1604.61
   * - spare_77_1
     - nand2_1
     - NAND2, the bit
     - full
     - 1315.68
     - 1513.89
   * - spare_90_3
     - a21oi_1
     - NOR2 of address bits 0 and 2
     - p02
     - 1416.72
     - 1615.95
   * - spare_90_2
     - nor2_1
     - NOR2 of address bits 3 and 4
     - p34
     - 1417.44
     - 1619.73
   * - spare_89_3
     - a21oi_1
     - NOR2 of address bits 5 and 6
     - p56
     - 1319.28
     - 1608.39
   * - spare_90_1
     - nand2_1
     - NAND2
     - r04
     - 1414.56
     - 1615.95
   * - spare_90_6
     - inv_2
     - inverter
     - p04
     - 1424.16
     - 1604.61
   * - spare_89_5
     - o21ai_1
     - NAND2 of the read request and address bit 1
     - q
     - 1323.60
     - 1612.17
   * - spare_77_5
     - o21ai_1
     - NAND2 of p56 and the bit
     - r2
     - 1326.00
     - 1510.11
   * - spare_77_2
     - nor2_1
     - NOR2, the read of 0x02 with the bit set
     - h
     - 1319.52
     - 1513.89
   * - spare_76_3
     - a21oi_1
     - AOI21 with the old D net
     - nd
     - 1220.40
     - 1513.89
   * - spare_76_6
     - inv_2
     - inverter into ``read_data[7]`` D
     - d
     - 1227.36
     - 1513.89

The spare check counts 1,100 free spares afterwards, 2.39% of the instances, with every cell within
122.4 um of one.

Nets routed
-----------

The stage routes 52 nets and nothing else: the 20 new nets ``eco_status7_*``, the outputs of
``free[7:0]``, ``state[1:0]``, ``read_req`` and ``read_addr_hold[6:0]``, which gained loads, the old D net
of ``read_data[7]`` (``_26749_``), and the 13 tie nets of the spare groups that lost inputs. They are routed
in a scratch copy in which every other net is a special net with its own shapes, so that the router cannot
move it, and spliced into the patched layout (R38). The comparison with release 1.2 then finds the wiring of
all 2,668 clock nets and 42,834 other signal nets unchanged. A copy with one clock wire moved fails it
(``make eco-wiring-selftest``).

Verdict
-------

``make -j2 signoff THREADS=6 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` from a clean checkout of commit 9a1d38a
rebuilt release 1.2 to its filled, sealed GDS, ran the ECO on it, ran the own checks and hand-off views of
both, and gave SIGNOFF PASS twice. Release 1.2's configuration passed 29 checks (frozen, rebuilt, levels,
faults and record do not apply), with its final DEF byte for byte that of its release run. The ECO's
configuration passed 30 checks (rebuilt, levels, faults and record do not apply), frozen among them with no
cell added, removed, moved or resized and 52 nets rerouted. The testbench caught 27 of the 30 mutants drawn
over the patched RTL and 19 of 20 in control logic, with no other bench beside it. The run took 79 minutes,
with both sign-off runs side by side (DRC 49 and 52 minutes). The ECO's final DEF is byte for byte that of
the development build at 8 threads.

``make -j2 signoff THREADS=6 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--release`` from a clean checkout of commit 8068f31,
which adds the record to commit 9a1d38a, gave SIGNOFF PASS twice: release 1.2's configuration with 30 checks
and the ECO's with 31, the record check's 20 figures within 2% of ``runs/signoff.csv`` in both, and nothing
pending. The testbench alone caught 27 of the 30 mutants drawn over the patched RTL (one more proved
equivalent) and 19 of 20 in control logic, with coverage at 99.6% of lines and 98.7% of branches. Both final
DEFs are byte for byte those of the record run. The run took 67 minutes. Release 1.3 is signed off.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
     - 1.3 target
   * - ``STATUS`` bit 7
     - 0
     - return FIFO short of room
     - as specified
   * - cells added, removed, moved, resized
     - -
     - 0, 0, 0, 0
     - 0: met (sign-off frozen)
   * - TopMetal1, TopMetal2 and their vias
     - -
     - unchanged
     - unchanged: met (sign-off frozen)
   * - nets rerouted
     - -
     - 52
     - -
   * - wire length
     - 3,502,938 um
     - 3,505,890 um
     - -
   * - power at the workload
     - 102.85 mW
     - 102.85 mW
     - within 1% of 102.85 mW and at most 103.9 mW: met
   * - setup and hold, every mode and corner
     - +0.297 / +0.047 ns
     - +0.297 / +0.047 ns
     - not negative: met
   * - static drop, worst rail
     - 1.09%
     - 1.09%
     - at most 1.6%: met
   * - free spare gates, reach
     - 1,120 (2.43%), 122.4 um
     - 1,100 (2.39%), 122.4 um
     - 2% and 150 um: met
   * - equivalence with the RTL
     - release 1.2's RTL
     - the patched RTL and its synthesis
     - equiv and rtl: met
   * - mutants caught by the testbench, all and control
     - 27 of 30, 19 of 20
     - 27 of 30 (one more equivalent), 19 of 20
     - 26 of 30 and 14 of 20
   * - coverage, lines and branches
     - 99.6%, 98.7%
     - 99.6%, 98.7%
     - 90%

Not checked
-----------

- The room bit's two-value window in the testbench: a read whose sampling window meets a change of the port
  reset or of the returns queued accepts either value. It occurs once in the twelve runs.
