Runs
====

One row for each run that decided something. Slack is setup at the slow corner in ``func`` and hold at the
fast corner, in ns. Area is the standard-cell area of that stage in um2. A dash means the stage did not
produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - wire-length placement
     - global placement
     - -4.604
     - -2,101.4
     - -
     - -
     - -
     - -
     - 2026-12-23-first-place
   * - timing-driven placement
     - global placement
     - +0.263
     - 0
     - -
     - 0 (trial route)
     - -
     - 8.2% above wire-length
     - 2026-12-23-first-place
   * - CI run of commit 06f46bb
     - global placement
     - +0.372
     - 0
     - -
     - -
     - -
     - 741,605 after synthesis
     - CI log
   * - routed, second pass
     - routed, filled, sealed GDS
     - +0.408
     - 0
     - +0.026
     - 0 over full capacity
     - 0 router; 15 density windows in the kit's deck
     - 978,707
     - 2026-12-23-clock-tree-and-route, 2026-12-23-gds-fill-seal, 2026-12-23-first-signoff
   * - rebuilt layout of the landed RTL
     - routed, filled database
     - +0.415
     - 0
     - -0.015 (func), -2.195 (shift)
     - 0 over full capacity
     - not rerun
     - 980,955
     - 2026-12-23-second-signoff
   * - whole run from a clean checkout
     - routed, filled, sealed GDS; all checks
     - +0.458
     - 0
     - -0.008 (shift, fast)
     - 0 over full capacity
     - density passes; 1,577 gap-fill width and space markers
     - 985,834
     - 2026-12-23-third-signoff, runs/signoff.csv
   * - closing whole run from a clean checkout
     - routed, filled, sealed GDS; hand-off views; all checks
     - +0.091
     - 0
     - +0.090
     - not reported; router and its checker clean
     - none; SIGNOFF PASS
     - 987,732
     - 2026-12-23-closing-signoff, runs/signoff.csv
   * - release 1.0 rebuilt from commit be6290f, counted with the 1.1 scripts
     - final database
     - +0.137 (flow); +0.185 functional at sign-off
     - 0
     - +0.090
     - -
     - -
     - 987,732
     - 2026-12-23-area-recovery
   * - area recovery trials (16 layouts)
     - clock tree or final database
     - -2.447 to +0.526
     - -
     - -
     - -
     - -
     - 930,562 to 949,907
     - 2026-12-23-area-recovery, section Attempts
   * - release 1.1 record run from a clean checkout of commit 18281b5
     - routed, filled, sealed GDS; hand-off views; all checks
     - +0.263
     - 0
     - +0.095
     - not reported; router and its checker clean
     - none; SIGNOFF PASS
     - 932,533
     - 2026-12-23-area-recovery, runs/signoff.csv
   * - release 1.1 release run from a clean checkout of commit e9e96e2
     - routed, filled, sealed GDS; hand-off views; all checks with the release bars
     - +0.263
     - 0
     - +0.095
     - not reported; router and its checker clean
     - none; SIGNOFF PASS with --release
     - 932,533
     - 2026-12-23-area-recovery, doc/release-1.1.rst
   * - clock gating trials (6 layouts)
     - final database
     - +0.284 to +0.477
     - 0
     - +0.047 to +0.077
     - -
     - -
     - 880,436 to 911,925
     - 2026-12-24-clock-gating, section Attempts
   * - release 1.2 record run from a clean checkout of commit c742d9f
     - routed, filled, sealed GDS; hand-off views; all checks
     - +0.297
     - 0
     - +0.047
     - not reported; router and its checker clean
     - none; SIGNOFF PASS
     - 880,436
     - 2026-12-24-clock-gating, runs/signoff.csv
   * - release 1.2 release run from a clean checkout of commit 45bf257
     - routed, filled, sealed GDS; hand-off views; all checks with the release bars
     - +0.297
     - 0
     - +0.047
     - not reported; router and its checker clean
     - mutants (23 of 30 by the testbench alone); SIGNOFF FAIL with --release
     - 880,436
     - 2026-12-24-clock-gating, doc/release-1.2.rst
   * - CI run (``make test``, 4 threads) from a clean checkout of commit dcc5c3c
     - global placement; function, equivalence and own checks
     - -
     - -
     - -
     - -
     - -
     - -
     - 2026-12-24-testbench-release
   * - release 1.2 release run from a clean checkout of commit dcc5c3c
     - routed, filled, sealed GDS; hand-off views; all checks with the release bars
     - +0.297
     - 0
     - +0.047
     - not reported; router and its checker clean
     - none; SIGNOFF PASS with --release (27 of 30 and 19 of 20 by the testbench)
     - 880,436
     - 2026-12-24-testbench-release, doc/release-1.2.rst
   * - release 1.3 ECO on release 1.2's database, first layout, sign-off without the bench checks
     - metal-only ECO, filled, sealed GDS; sign-off with the patched RTL and release 1.2's testbench
     - +0.297
     - 0
     - +0.047
     - router and its checker clean
     - electrical (``state[1]`` at 9 loads); DRC and LVS passed
     - 880,436
     - 2026-12-24-status-bit-eco
   * - CI run (``make test``, 4 threads, machine shared with the record run) from a clean checkout of commit
       ab7c4e0
     - global placement; function, equivalence and own checks; the ECO's bench
     - -
     - -
     - -
     - -
     - -
     - -
     - 2026-12-24-status-bit-eco
   * - release 1.3 record run from a clean checkout of commit 9a1d38a
     - release 1.2 and its metal-only ECO, filled, sealed GDS; hand-off views of both; both sign-off runs
     - +0.297
     - 0
     - +0.047
     - router and its checker clean; 52 nets rerouted
     - none; SIGNOFF PASS for release 1.2 and for the ECO
     - 880,436
     - 2026-12-24-status-bit-eco, doc/release-1.3.rst
   * - release 1.3 release run from a clean checkout of commit 8068f31
     - release 1.2 and its metal-only ECO, filled, sealed GDS; hand-off views of both; all checks with the
       release bars for both
     - +0.297
     - 0
     - +0.047
     - router and its checker clean; 52 nets rerouted
     - none; SIGNOFF PASS with --release for both (27 of 30 and 19 of 20 by the testbench)
     - 880,436
     - 2026-12-24-status-bit-eco, doc/release-1.3.rst
   * - 111 MHz trial of release 1.3's function at commit fe25764, with clk at 9.0 ns and at 10 ns side by
       side (9.0 ns figure first)
     - global route, no detailed routing
     - -0.504 (``ret_ready`` into ``ready_q``); +0.510
     - -0.504; 0
     - +0.028; +0.037
     - 0 over full capacity; 1,565 and 938 edges over the adjusted capacity
     - -
     - 854,591; 860,615 (spares included)
     - 2026-12-24-grade-111-trial
   * - release 1.3's function with the 9.0 ns flow (commit 246eefc, ``GRADE=111``), no ready branch
     - routed database, extracted
     - -0.563 (``ret_ready`` into ``ready_q``, the only failing endpoint)
     - -0.563
     - +0.056
     - not reported
     - -
     - -
     - 2026-12-25-layout-at-9ns
   * - the same with the ready register's branch (1.49 ns), the 0.3 ns SRAM lead and recovery kept off the
       six groups (flow of commit 30cfe98)
     - routed, ECO, filled database; sign-off ``--only timing`` at both grades
     - +0.138 (+0.347 after the ECO)
     - 0
     - +0.054
     - not reported
     - -
     - -
     - 2026-12-25-layout-at-9ns
   * - release 2.0 RTL (commit 3611154) with the same flow
     - routed, ECO, filled database
     - +0.009 (+0.249 after the ECO)
     - 0
     - +0.060
     - not reported
     - -
     - 894,755 after the ECO
     - 2026-12-25-layout-at-9ns
   * - first record run of release 2.0 from a clean checkout (commit c7b9179)
     - routed, filled, sealed GDS; hand-off views; all checks
     - +0.345 (both configurations, read at 9.0 ns)
     - 0
     - +0.048
     - not reported; router and its checker clean
     - none (DRC and LVS passed in ``hummock``)
     - 894,755
     - 2026-12-25-release-2.0-signoff: SIGNOFF FAIL (``test_mode`` pad slew 1.36 ns; ``hummock`` timed at 9.0 ns;
       the 111 MHz run killed for memory)
   * - record run of release 2.0 from a clean checkout (commit ad16eaa)
     - routed, filled, sealed GDS; hand-off views; all checks
     - +1.345 at 10 ns; +0.345 at 9.0 ns
     - 0
     - +0.048
     - not reported; router and its checker clean
     - none; SIGNOFF PASS for ``hummock`` and ``hummock_111``
     - 895,171
     - 2026-12-25-release-2.0-signoff, runs/signoff.csv
   * - release run of release 2.0 from a clean checkout (commit 492563f)
     - routed, filled, sealed GDS; hand-off views; all checks
     - +1.345 at 10 ns; +0.345 at 9.0 ns
     - 0
     - +0.048
     - not reported; router and its checker clean
     - none; SIGNOFF PASS with --release for both, record 20 of 20
     - 895,171
     - 2026-12-25-release-2.0-signoff
   * - record run of release 2.1 from a clean checkout (commit 35fef87)
     - routed, filled, sealed GDS; hand-off views; all checks
     - +1.345 at 10 ns; +0.345 at 9.0 ns
     - 0
     - +0.048
     - not reported; router and its checker clean
     - none; SIGNOFF PASS for ``hummock`` and ``hummock_111``; DEF equal to release 2.0's
     - 895,171
     - 2026-12-25-release-2.1-signoff
   * - release run of release 2.1 from a clean checkout (commit 30aefb9)
     - routed, filled, sealed GDS; hand-off views; all checks
     - +1.345 at 10 ns; +0.345 at 9.0 ns
     - 0
     - +0.048
     - not reported; router and its checker clean
     - none; SIGNOFF PASS with --release for both, record 20 of 20; GDS equal to the record run's
     - 895,171
     - 2026-12-25-release-2.1-signoff
   * - record run of release 2.2 from a clean checkout (commit cd2f9fc), first attempt
     - routed, filled, sealed GDS; own checks; hand-off views
     - -
     - -
     - -
     - -
     - no verdict; both sign-off processes ended by the out-of-memory killer beside the release run
     - 895,171
     - 2026-12-25-release-2.2-signoff
   * - record run of release 2.2, sign-off step again in the same checkout
     - all checks
     - +1.345 at 10 ns; +0.345 at 9.0 ns
     - 0
     - +0.048
     - not reported; router and its checker clean
     - none; SIGNOFF PASS for ``hummock`` and ``hummock_111``; DEF equal to release 2.1's; ``runs/signoff.csv``
       unchanged
     - 895,171
     - 2026-12-25-release-2.2-signoff
   * - release run of release 2.2 from a clean checkout (commit c153bcb)
     - routed, filled, sealed GDS; hand-off views; all checks
     - +1.345 at 10 ns; +0.345 at 9.0 ns
     - 0
     - +0.048
     - not reported; router and its checker clean
     - none; SIGNOFF PASS with --release for both, record 20 of 20; DEF, GDS and all 48 hand-off views equal to
       the record run's
     - 895,171
     - 2026-12-25-release-2.2-signoff
   * - layout of release 2.3's RTL (commit 16abdb2) in the working checkout, sign-off's slack and electrical
       checks alone
     - routed, filled, sealed GDS
     - +1.614 at 10 ns; +0.614 at 9.0 ns
     - 0
     - +0.051 (the flow's +0.059)
     - not reported; router and its checker clean
     - none in slack and electrical
     - 906,609
     - 2026-12-25-release-2.3-signoff
   * - record run of release 2.3 from a clean checkout (commit dbe0289)
     - routed, filled, sealed GDS; hand-off views; all checks
     - +1.614 at 10 ns; +0.614 at 9.0 ns
     - 0
     - +0.051
     - not reported; router and its checker clean
     - none; SIGNOFF PASS for ``hummock`` and ``hummock_111``; DEF equal to the working checkout's; new figures
       in ``runs/signoff.csv``
     - 906,609
     - 2026-12-25-release-2.3-signoff
   * - release run of release 2.3 from a clean checkout (commit f04e29e)
     - routed, filled, sealed GDS; hand-off views; all checks
     - +1.614 at 10 ns; +0.614 at 9.0 ns
     - 0
     - +0.051
     - not reported; router and its checker clean
     - none; SIGNOFF PASS with --release for both, record 20 of 20; DEF, GDS and all 48 hand-off views equal to
       the record run's
     - 906,609
     - 2026-12-25-release-2.3-signoff
