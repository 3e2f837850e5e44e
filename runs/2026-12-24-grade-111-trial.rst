Trial placement at 9.0 ns
=========================

Release 2.0 runs the same die with ``clk`` at 9.0 ns (the plan, section Release 2.0). This trial measures
where release 1.3's function falls short at that period before any change is made for timing. We synthesized
and laid out the RTL of commit fe25764 twice, side by side, with the same scripts and release 1.2's floorplan:
once with ``GRADE=111`` in ``build/grade_111`` and once at the default 10 ns in ``build/hummock``. Both went
through placement, the clock trees with their repair at each corner, and global routing with its repair.
Detailed routing was not run. Every figure below comes from global-route wires unless a table says otherwise,
and each 9.0 ns figure has its 10 ns counterpart from the same commit and scripts.

Grade in the flow
-----------------

The constraints take the core period from ``GRADE``, so make now exports ``GRADE`` (100 unless given) to
synthesis and to every layout and report step. The grade is written into every stage stamp (the
``*.inputs`` files), so a folder built at one grade is rebuilt from synthesis when the grade changes. Two
checks were made:

- The synthesis log of ``build/grade_111`` reports its clock as 9.00 ns (10.00 ns in ``build/hummock``), and
  its estimate of the layout misses 9.0 ns by 0.07 ns on the path to the ``ret_data[6]`` pad.
- A copy of ``build/grade_111``'s synthesis stamp and netlist was made again with ``GRADE=111`` (nothing was
  redone) and then with ``GRADE=100``, which redid synthesis (36 s) and wrote ``grade 100`` into the stamp.
  That netlist had the 36,595 cells of ``build/hummock``.

The route stage also routes in detail, so ``make groute`` is a new stage that stops after global routing and
its repair (``flow/groute.tcl``). It leaves out the SRAM diodes, antenna repair and decap. ``make report-trial``
(``flow/grade_trial.tcl``) reports a placed, clock-tree or global-route database (``TRIAL_STAGE``) in ``func``
and ``bist`` at both corners. It writes the worst path of every timed endpoint to
``trial_STAGE_MODE_CORNER.csv``, and prints the slack by unit and failing group, the ``ret_ready`` window, the
bank SRAM reads, the SRAM inputs with their hold cells and the clock gates. ``check-clocks`` and
``report-sram`` take ``CLOCK_STAGE`` and ``SRAM_STAGE`` for a stage before routing.

Results
-------

Only one endpoint fails at 9.0 ns in the trial's layout at global route: the ready register at the end of
the ``ret_ready`` round trip. Every other ``clk`` path keeps at least +0.013 ns, and hold passes at the fast
corner in both grades. Global route reads some groups too well, and release 1.3's routed layout timed at
9.0 ns fails at 169 endpoints (section Release 1.3's routed layout at 9.0 ns).

.. list-table::
   :header-rows: 1

   * - Figure (``func``)
     - 10 ns
     - 9.0 ns
   * - cells after synthesis
     - 36,595
     - 36,309
   * - setup WNS after placement, ideal clocks, slow
     - +0.708
     - -0.008 (``ret_data[0]``)
   * - setup WNS after the clock trees and their repair, slow
     - +0.275
     - -0.785 (``ready_q``)
   * - setup WNS at global route before its repair, slow
     - +0.557
     - -0.503
   * - setup WNS and TNS at global route, slow
     - +0.510, 0
     - -0.504, -0.504 (one endpoint)
   * - hold WNS at global route, fast
     - +0.037
     - +0.028
   * - clock gating setup, slow, and hold, fast
     - +1.348, +0.294
     - +1.050, +0.268
   * - bank SRAM reads, worst, slow
     - +1.647
     - +0.867
   * - hold cells, of them on paths into SRAM inputs
     - 302, 55
     - 241, 26
   * - standard-cell area at global route, spares included
     - 860,615 um2
     - 854,591 um2
   * - gcell edges over the adjusted capacity (none over full)
     - 938
     - 1,565

Slack is in ns. ``bist`` gives the same worst setup and hold as ``func`` in both grades. The ``clk`` tree at
the slow corner spans 2.231 to 2.322 ns at 9.0 ns and 2.461 to 2.625 ns at 10 ns, and ``check-clocks`` passes
both (placement estimates).

By unit
-------

Worst setup at the slow corner and worst hold at the fast corner at global route, with the endpoint group
that sets the 9.0 ns setup figure. Endpoints are the worst path into each timed pin, sorted by the instance
name under ``u_core``. A failing count is given only where it is not zero.

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Setup 10 ns
     - Setup 9.0 ns
     - Hold 10 ns
     - Hold 9.0 ns
     - Worst group at 9.0 ns
   * - link_rx
     - 489
     - +3.091
     - +2.941
     - +0.089
     - +0.138
     - ``a_data_q[*]``
   * - link_fifo
     - 4,754
     - +2.291
     - +1.804
     - +0.081
     - +0.097
     - ``rd_gray[*]``
   * - facet_correct
     - 4,130
     - +1.029
     - +0.545
     - +0.071
     - +0.028
     - ``out_valid``, ``drop_range_inc[*]``
   * - shot_seq
     - 263
     - +1.881
     - +1.489
     - +0.088
     - +0.045
     - ``out_valid``
   * - write_xbar
     - 103
     - +4.794
     - +3.224
     - +0.160
     - +0.174
     - ``b_word[*]``
   * - bank queues (with their clock gates)
     - 992
     - +1.348
     - +0.999
     - +0.133
     - +0.127
     - ``g_entry[*].value[*]``
   * - hist_bank (with its SRAMs and BIST collars)
     - 3,524
     - +0.730
     - +0.013
     - +0.048
     - +0.058
     - ``u_collar.mismatch``
   * - peak_pick
     - 2,160
     - +0.749
     - +0.346
     - +0.054
     - +0.119
     - ``value_b[*]``
   * - readout
     - 373
     - +2.266
     - +1.595
     - +0.101
     - +0.156
     - ``lost[*]``
   * - ret_fifo
     - 613
     - +2.061
     - +0.204
     - +0.037
     - +0.063
     - ``u_ret_ram.u_collar.mismatch``
   * - ret_tx, ret_port
     - 194
     - +0.510
     - -0.504 (1 failing)
     - +0.137
     - +0.174
     - ``ready_q``
   * - spi_slave
     - 396
     - +4.100
     - +4.871
     - +0.091
     - +0.146
     - ``u_request_sync`` reset
   * - reg_file
     - 2,257
     - +1.849
     - +1.764
     - +0.102
     - +0.035
     - ``read_data[*]``
   * - mbist
     - 229
     - +3.880
     - +2.849
     - +0.102
     - +0.145
     - ``addr[*]``
   * - perf_monitor
     - 247
     - +1.297
     - +0.891
     - +0.150
     - +0.069
     - ``shot_cycles[*]``
   * - clk_rst
     - 38
     - +6.445
     - +5.744
     - +0.090
     - +0.140
     - ``core_in_reset`` reset
   * - output ports
     - 11
     - +1.980
     - +1.452
     - +0.428
     - +0.352
     - ``ret_data[7]``
   * - scan lockup latches
     - 8
     - +4.585
     - +4.610
     - +0.118
     - +0.151
     - ``scan_lockup_7_0``

Many units lose less than the 1.0 ns of the period, because the flow gives slack above 0.25 ns back for area
after the tree. Their 10 ns margins therefore show the area spent, not the margin that a shorter period has.

The ret_ready window
--------------------

The ready register (``u_core.u_ret_port.u_ret_tx.ready_q``) is launched by the forwarded clock, which leaves
the core tree, passes the 16 mA pad into 5 pF and comes back 4.0 ns later from the receiver through an input
pad. None of that shrinks with the period. The setup path at 9.0 ns, slow corner::

   5.984    5.984   clock network delay (propagated)
   4.000    9.984 v input external delay
   0.246   10.231 v ret_ready (in)
   0.938   11.168 v u_pad_ret_ready/p2c (sg13g2_IOPadIn)
   0.000   11.130 ^ u_core.u_ret_port.u_ret_tx.ready_q$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
  -0.300   10.830   clock uncertainty
   0.266   11.096   clock reconvergence pessimism
  -0.400   10.696   library setup time
           -0.504   slack (VIOLATED)

Hold is checked at the fast corner with the 0.0 ns minimum input delay, and has far more room than setup
lacks. A delay ``d`` on the register's own clock branch adds ``d`` to setup at the slow corner and takes
``k * d`` from hold at the fast corner. We assume ``k`` = 0.48 for the buffers or delay cells of such a
branch, the ratio of the register's clock arrival at the fast corner to the slow one (1.025 / 2.130 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - 10 ns
     - 9.0 ns
   * - setup, slow
     - +0.510
     - -0.504
   * - hold, fast
     - +1.532
     - +1.676
   * - forwarded clock at ``ret_clk``, slow setup, fast hold
     - 6.207, 2.446
     - 5.984, 2.388
   * - ready register's clock, slow setup, fast hold
     - 2.453, 1.284
     - 2.130, 1.153
   * - setup of the register's own outgoing paths, slow
     - +3.773
     - +2.844 (to ``u_ret_fifo.free[7]``)
   * - slow-corner delay that centres the window
     - 0.70 (both +1.21)
     - 1.47 (both +0.97)

At 10 ns the same path reads +0.510 ns here against +0.297 ns at release 1.3's sign-off, so global route
reads this path about 0.21 ns too well. With that offset the 9.0 ns round trip would be about -0.72 ns at
sign-off, and the clock tree stage read -0.785 ns. This confirms the plan's -0.70 ns.

- The 0.74 ns of the design review, case R43, gives +0.24 ns at global route and about +0.02 ns at sign-off,
  with fast hold at +1.32 ns. That is the least delay, not a working one.
- 0.92 ns at the slow corner keeps the flow's 0.2 ns of setup repair margin at sign-off.
- The centre with the sign-off offset is about 1.6 ns at the slow corner (0.78 ns fast), with about +0.90 ns
  on each side. The register's outgoing paths keep about +1.2 ns.

The clock check passes ``clk`` with 0.091 ns of skew at 9.0 ns against a limit of 0.90 ns, so a register
clocked 1 to 1.6 ns late fails it unless the check reads that register apart (R43). Its scan input in
``shift`` loses the same 0.44 to 0.78 ns of fast-corner hold. Neither was tried here.

Bank SRAM reads
---------------

The eight 1024x64 SRAMs' clock-to-output arc reads 7.71 to 7.74 ns at the slow corner with the 5% late
derate. The Liberty table gives 7.27 to 7.58 ns over its slew and load range, and the 7.58 ns corner of the
table is the plan's figure. The worst read path of each SRAM lands on a read register at its pins.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Read setup 10 ns
     - Read setup 9.0 ns
     - SRAM clock ahead of its earliest read register, 10 ns
     - The same, 9.0 ns
   * - bank 0, buffer 0
     - +1.821
     - +0.916
     - -0.028
     - +0.154
   * - bank 0, buffer 1
     - +1.647
     - +0.867
     - -0.027
     - +0.124
   * - bank 1, buffer 0
     - +2.036
     - +0.998
     - +0.195
     - +0.138
   * - bank 1, buffer 1
     - +1.905
     - +0.903
     - +0.271
     - +0.144
   * - bank 2, buffer 0
     - +1.908
     - +0.881
     - +0.147
     - +0.115
   * - bank 2, buffer 1
     - +1.777
     - +0.885
     - +0.104
     - +0.115
   * - bank 3, buffer 0
     - +1.719
     - +1.011
     - +0.091
     - +0.153
   * - bank 3, buffer 1
     - +1.700
     - +0.970
     - +0.110
     - +0.214

Slack and clock arrivals are in ns, slow corner. At 9.0 ns every SRAM clock pin arrives 0.12 to 0.21 ns
before its read registers, and the reads keep +0.87 to +1.01 ns, somewhat more than the plan's 0.7 ns.
Against the mean of all registers the SRAM clocks lead by 0.35 to 0.48 ns, close to the 0.4 ns of
``sram_clock_lead``, but the read registers are clocked early as well. At 10 ns the two
SRAMs of bank 0 are clocked 0.03 ns after their earliest read register, which is harmless with +1.6 ns there
but is the case that the plan warns of. ``make report-sram SRAM_STAGE=groute`` (placement estimates) gives
+0.886 ns for the reads and +0.812 ns for the writes at 9.0 ns, against +1.556 and +1.208 ns at 10 ns.

Clock gates and SRAM inputs
---------------------------

The worst gating check at 9.0 ns is the one that the plan names. The gate of bank 0's queue entry 1 takes
its enable from the crossbar's merge compare (``u_write_xbar.b_word[8]`` through 24 cells). It has +1.050 ns
at global route, and the same gate had +1.800 ns at 10 ns. The gate's clock arrives 0.69 ns before that of
the crossbar register that launches the enable (1.739 against 2.424 ns), because the gate sits above its
registers in the tree. That costs the check 0.69 ns against a register-to-register path.

.. list-table::
   :header-rows: 1

   * - Check
     - 10 ns
     - 9.0 ns
   * - gating setup, slow
     - +1.348 (bank 0 entry 3, from entry 0's value)
     - +1.050 (bank 0 entry 1, from ``b_word[8]``)
   * - gating hold, fast
     - +0.294 (return RAM read-data gate)
     - +0.268 (facet RAM read-data gate)
   * - release 1.2's routed layout, gating setup, slow
     - +0.677 (bank 0 entry 1)
     - -

The plan's -0.32 ns came from release 1.2's routed +0.677 ns less the 1 ns. At global route the check reads
+1.05 ns, so the trial does not confirm it. The gap between global route and extracted wires for this check
is not known on this layout, and the two 10 ns figures above come from different layouts, so only a routed
run can settle it.

Hold repair left no path into a bank SRAM with more than two hold cells. At 9.0 ns two hold cells stand
before one bank SRAM input (``A_DIN[48]`` of bank 1, 0.25 ns) and 24 before the return RAM, where the worst
path through one carries a single cell of 0.75 ns and keeps +7.6 ns of setup. At 10 ns 27 stand before bank
SRAMs, at most two on a path (0.28 ns), with +1.61 ns of setup left. The worst setup into the bank SRAMs at
9.0 ns is +0.616 ns on ``A_DIN`` from ``write_tag``, a path with no hold cell. The 1 ns hold cells that the
plan expects were not added before routing here. The fast-corner hold rounds after routing, which added most
hold cells in earlier releases, were not run.

Release 1.3's routed layout at 9.0 ns
-------------------------------------

The trial's layouts stop at global route. To see extracted wires we also timed release 1.3's signed-off
routed database, which was built for 10 ns, with ``GRADE=111`` (``flow/timing.tcl``, ``flow/port_timing.tcl``
and ``flow/sram_paths.tcl`` on ``final``, ``func``, both corners). Nothing in that layout was repaired for
9.0 ns, so it shows what the 10 ns closure left, not what a 9.0 ns layout will have. It fails at 169
endpoints.

.. list-table::
   :header-rows: 1

   * - Group (release 1.3's routed layout, ``func``, slow)
     - Failing endpoints
     - Worst setup at 9.0 ns
     - Launched from
   * - ``ready_q`` (ret_tx)
     - 1
     - -0.714
     - ``ret_ready``
   * - bank queue ``g_entry[*].value[*]``
     - 96
     - -0.500
     - the crossbar's ``b_bin``, ``b_word`` and ``a_count``
   * - ``u_collar.mismatch`` of five bank SRAMs
     - 5
     - -0.437
     - ``u_mbist.bist[*]``
   * - peak_pick (``value_a``, ``value_b``, ``peak*_sum``, ``second_*``, ``early_start``)
     - 60
     - -0.365
     - ``value_a``, ``half``, ``back2``
   * - bank queue clock gates (gating check)
     - 5
     - -0.323
     - the crossbar's merge compare
   * - facet_correct (``l0_beat``, ``next_line``)
     - 2
     - -0.242
     - ``u_link_fifo.rd_bin``

Setup WNS is -0.714 ns and TNS -25.829 ns at the slow corner, and hold keeps +0.051 ns at the fast corner.
The bank SRAM reads keep +0.521 ns and the writes into the SRAMs +0.129 ns. The worst gating check,
-0.323 ns at bank 0's queue entry 1, is the plan's figure to the picosecond, and the ``ret_ready`` round trip
reads -0.714 ns against the plan's -0.70 ns.

The two views disagree most on the bank queues. The queue entries' data and their gates fail on the routed
10 ns layout and keep +1.0 ns in the 9.0 ns trial at global route. The trial's own 10 ns layout read
+1.348 ns at global route for the gating check that release 1.2's routed layout has at +0.677 ns, so global
route reads that check about 0.7 ns too well. The trial's +1.05 ns may then be about +0.4 ns once routed,
which is thin. The collar compare and peak_pick groups show the same direction, and their trial margins of
+0.013 and +0.346 ns are not enough to rely on.

What each group needs
---------------------

.. list-table::
   :header-rows: 1

   * - Group
     - 9.0 ns
     - Need
     - Reason from the path
   * - ``ready_q`` (ret_tx)
     - -0.504
     - clock offset
     - Four cells: pads, board and the receiver's 4.0 ns. Sizing and placement have nothing to act on. A
       delayed clock branch of 0.92 to 1.6 ns at the slow corner.
   * - ``u_collar.mismatch`` (hist_bank, ret_fifo)
     - +0.013, +0.204
     - sizing and placement, then an RTL change
     - From ``u_mbist.bist[5]`` to every collar across the die. Two ``inv_1`` repair cells drive 0.21 and
       0.18 pF and take 1.18 and 1.19 ns, and the launch clock is 0.31 ns later than the capture. The return
       RAM's collar had +2.06 ns at 10 ns, so placement alone moves it by more than the period change. A
       register stage for the expected data in each collar would remove it.
   * - ``peak_pick.value_b``, ``value_a``, ``early_start``
     - +0.346 to +0.541
     - sizing, then an RTL change
     - A 35-cell carry chain from ``drain_select``, mostly of the smallest cells. At the sign-off offset it
       keeps about +0.13 ns.
   * - ``facet_correct.out_valid``, ``drop_range_inc``
     - +0.545
     - sizing
     - 27 cells from ``l2_beat[13]``.
   * - bank SRAM ``A_DIN`` from ``write_tag``
     - +0.616
     - clock offset
     - The SRAM clock arrives 0.72 ns before the launching register, which costs the write what it gives
       the read. The lead and the reads' +0.87 ns trade against each other.
   * - bank queue entries and their clock gates
     - +0.999, +1.050 (-0.500, -0.323 on release 1.3's routed layout)
     - an RTL change for the gate enables, placement for the data
     - Global route reads the gating check about 0.7 ns too well, so the trial's +1.05 ns is about +0.4 ns
       routed. The enable through the merge compare takes 24 cells, and the gate is clocked 0.69 ns ahead of
       the crossbar register that launches it. An enable that is known a cycle earlier (an increment for this
       bank in the stage before the queue) removes the compare from the gate's path, as the design review's
       R40 plans; the entries' data paths then need placement near the crossbar.

Apart from these groups and the SRAM reads above, the ``clk`` domain keeps +0.89 ns or more at global
route.

Not run or left open
--------------------

- No detailed routing, extraction, post-route hold rounds, final database or sign-off run of the trial at
  9.0 ns (``signoff/hummock_111.toml``). Only release 1.3's routed layout was timed with extracted wires. Every 9.0 ns figure is a global-route or earlier estimate, and the
  sign-off offset above comes from one path at 10 ns.
- ``shift`` was repaired for hold at both corners in the clock tree stage but not reported by the trial
  script, since its clocks do not change with the grade. The equivalence of the trial netlists with the RTL
  was not checked.
- ``report-ports`` and ``flow/port_timing.tcl`` need extracted wires and were not run. The trial script
  reports the ``ret_ready`` paths instead.
- ``make groute`` leaves out the SRAM diodes, antenna repair and decap of the route stage, which load a few
  nets a little more.
- In ``build/hummock`` the synthesis, floorplan, placement, tree and global-route databases now hold release
  1.3's function at 10 ns, while the routed and final databases there still hold release 1.2's layout. The
  next ``make route`` redoes the later stages from the new tree.
- The delayed ``ret_ready`` branch, its clock check entry and its ``shift`` hold were not tried.

Commands
--------

Run from commit fe25764 with this record's flow changes, two flows at a time with four threads each. Wall
times are for the 10 ns and the 9.0 ns run, which ran side by side.

.. list-table::
   :header-rows: 1

   * - Command (the 9.0 ns run adds ``BUILD_DIR=build/grade_111 GRADE=111``)
     - 10 ns
     - 9.0 ns
   * - ``make synth THREADS=4``
     - 39 s
     - 39 s
   * - ``make place THREADS=4`` (floorplan and placement)
     - 13 s
     - 14 s
   * - ``make report-place THREADS=4``
     - 2 s
     - 2 s
   * - ``make cts THREADS=4``
     - 25 s
     - 29 s
   * - ``make groute THREADS=4``
     - 17 s
     - 38 s
   * - ``make report-trial TRIAL_STAGE=groute THREADS=4``
     - 26 s
     - 29 s
   * - ``make report-trial TRIAL_STAGE=cts THREADS=4``
     - 11 s
     - 12 s
   * - ``make report-sram SRAM_STAGE=groute THREADS=4``, ``make check-clocks CLOCK_STAGE=groute THREADS=4``
     - under 5 s each
     - under 5 s each

The grade check copied ``synth.inputs``, ``synth.v``, ``synth.stats`` and ``synth_stages`` of
``build/grade_111`` to a scratch folder and ran ``make synth BUILD_DIR=<scratch> GRADE=111 THREADS=4`` (no
work), then the same with ``GRADE=100`` (36 s).

Release 1.3's routed database was the one that its ECO stage (``make eco-layout`` of release 1.3's sources)
had left in this working copy's build folder; we did not compare it with the release run's. Commit 8068f31
rebuilds it. It was timed at 9.0 ns with ``BUILD_DIR`` at a copy of its ``final.odb``, ``GRADE=111``, ``STAGE=final``,
``SDC_FILE=constraints/func.sdc``, ``SCAN_EN_FREE=0``, ``MODE=func`` and ``CORNER`` slow and fast, running
``flow/timing.tcl``, ``flow/port_timing.tcl`` and ``flow/sram_paths.tcl`` of this commit with four threads
(under a minute each). The failing endpoints were listed from the same session's worst path to each
endpoint.
