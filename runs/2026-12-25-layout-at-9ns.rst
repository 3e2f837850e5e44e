Release 2.0 layout at 9.0 ns
============================

Release 2.0 lays out one die with the 111 MHz grade's constraints (``clk`` at 9.0 ns) and signs it off under
both grades. We took the flow there in three runs, each to a routed layout. Each was timed with extracted
wires by ``make report-trial TRIAL_STAGE=route``, at 9.0 ns and again with ``GRADE=100`` at 10 ns, in the
flow's timer. The two runs before the RTL changes were made side by side with their writing. Every run was
made at ``THREADS`` 6 or 8. A rerun of the second at another thread count and in another folder gave the same
figures.

Runs
----

- **Head at 9.0 ns.** The RTL of commit 6248cc5 (release 1.3's function) with the flow of commit 246eefc and
  ``GRADE=111``. The SRAM clock lead was 0.4 ns and there was no ready register branch.
- **Ready branch.** The same RTL with the flow of commit 30cfe98. After the tree, three delay cells
  (``dlygate4sd3``, ``dlygate4sd3``, ``dlygate4sd2``) give the ready register's clock 1.490 ns at the slow
  corner by placement estimate. Area recovery leaves 532 cells on the paths into the six groups alone, and
  the SRAM clock lead is 0.3 ns.
- **Release 2.0 RTL.** The RTL changes of commits dc6c317 (BIST collars), 065c2da (peak picker) and 3611154
  (queue gates) with the same flow. It has 8,226 registers (7,866 before) and 249 clock gates (235).

.. list-table::
   :header-rows: 1

   * - Figure, routed, extracted
     - head at 9.0 ns
     - ready branch
     - release 2.0 RTL
   * - setup WNS at 9.0 ns, slow, ``func``
     - -0.563 (``ready_q``, the only failing endpoint)
     - +0.138 (``peak_pick.value_b``)
     - +0.009 (bank SRAM ``A_BIST_DIN``)
   * - the same after the ECO stage (0.25 ns setup margin)
     - -
     - +0.347
     - +0.249 (``facet_correct.l0_beat``)
   * - setup WNS at 10 ns, slow, before the ECO
     - -
     - +1.138
     - +1.009
   * - hold WNS, fast
     - +0.056
     - +0.054
     - +0.060
   * - clock gating setup at 9.0 ns, slow; hold, fast
     - +0.843; +0.300
     - +0.515; +0.241
     - +0.793; +0.244
   * - ``ret_ready`` into ``ready_q`` at 9.0 ns; ``ready_q``'s outgoing paths
     - -0.563; +3.07
     - +0.861; +0.658
     - +0.799; +1.387
   * - the same at 10 ns
     - -
     - +1.861; +1.658
     - +1.799; +2.387
   * - ``ret_ready`` hold, fast
     - +1.663
     - +0.953
     - +0.987

The six groups of the trial, worst setup slack at 9.0 ns on the routed layout before the ECO. Release 1.3's
column is its routed layout timed at 9.0 ns (run record "Trial placement at 9.0 ns"). The other columns
were read from each endpoint's worst path at 10 ns, less 1.0 ns, since every path of these groups is timed
from ``clk`` to ``clk`` or from ``ret_clk``, which moves with it.

.. list-table::
   :header-rows: 1

   * - Group
     - release 1.3, routed at 10 ns
     - head at 9.0 ns
     - ready branch
     - release 2.0 RTL
   * - ``ret_ready`` into ``ready_q``
     - -0.714
     - -0.563
     - +0.861
     - +0.799
   * - bank queue entries (``g_entry[*].value``)
     - -0.500
     - +0.717
     - +0.626
     - +0.485
   * - BIST collar ``mismatch``
     - -0.437
     - +0.560
     - +0.843
     - +2.890
   * - ``peak_pick``
     - -0.365
     - +0.423
     - +0.138
     - +0.719
   * - bank queue gates (gating setup)
     - -0.323
     - +0.843
     - +0.515
     - +5.230
   * - ``facet_correct``
     - -0.242
     - +0.463
     - +0.727
     - +0.067
   * - writes into the SRAMs
     - +0.129
     - +0.601
     - +0.242
     - +0.009

The layout built with the 9.0 ns constraints met every group but ``ret_ready`` on release 1.3's own RTL,
because repair now aims at 9.0 ns. The ready register's branch closes the round trip and leaves 0.8 ns on
each side of the window. The RTL changes then take the queue gates' enable and the collar compare off their
paths, with 4.7 ns and 2.0 ns gained, and ``peak_pick`` gains 0.58 ns. The queue entries' data paths keep
+0.485 ns, so the hit compare stays where it is and the fallback of review case 29 was not needed.

``facet_correct`` (+0.067 ns) and the BIST write data into the bank SRAMs (+0.009 ns) came out lowest in the
last run, though the RTL there did not change. The ECO stage on the routed database repaired both in one
setup round (22 cells changed, 39 nets rerouted), to +0.249 ns overall. The SRAM report of the ready branch
run, before its ECO, gave writes at +0.242 ns and reads at +0.701 ns at 9.0 ns with the 0.3 ns clock lead.

Sign-off timing of the ready branch run
---------------------------------------

``signoff run --only timing`` on the ready branch run's finished layout passed slack (60 of 60 items),
electrical, corners and parasitics under both configurations. The clock check failed in both, because
``[[timing.offset]]`` named the register (``u_core.u_ret_port.u_ret_tx.ready_q``) and matched no instance:
``[[timing.offset]] u_core.u_ret_port.u_ret_tx.ready_q matches no register``. With the pattern of the
instance (``ready_q*``) the check passed (27 of 27, "1 listed registers are not held to the mean arrival").

Not done here
-------------

- No sign-off run was made on the release 2.0 RTL's layout in this record. The record run of the sign-off
  target is in the run table.
- The shot-to-shot spread of these figures between placements was not measured. Each run is one placement.
- The ready register's delay was kept at the 1.49 ns chosen from the trial's window. With the window that the
  release 2.0 layout measures, about 1.78 ns would centre it at 9.0 ns. That was not tried.
