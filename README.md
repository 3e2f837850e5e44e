# Hummock-HIST

Hummock-HIST is the receive processor of an industrial polygon-mirror lidar. It takes photon events
from a 32-pixel SPAD line sensor on a two-lane 100 MHz link, corrects them for the mirror facet,
builds a 32 x 512 range histogram for every pixel of the scan in eight 1024 x 64 SRAMs, and returns
the two strongest three-bin peaks of every column on an 8-bit forwarded-clock port. A host controls
it over SPI. It is one flat die in IHP SG13G2 with 77 pads and ten SRAMs, sold in two speed grades
from one layout: `clk` at 100 MHz and at 111 MHz.

![Release 2.0 layout](doc/figures/layout.png)

Release 2.0's routed die, drawn from the layout of commit 3611154 built with the flow of commit 30cfe98
(`runs/2026-12-25-layout-at-9ns.rst`), before the ECO stage's test input repair of the record run. The
eight bank SRAMs stand in two columns with the logic in the channel between them, the return FIFO's SRAM
at the top, and the keep-out at the upper right. Release 2.1 routes to the same DEF.

**Release 2.1 is commit 30aefb9** (`doc/release-2.1.rst`). It is release 2.0's die, with the same RTL,
constraints and routed DEF, and closes release 2.0's verification and hand-off gaps: two new reset phases in
the testbench, which catch the two planted faults that used to escape, a kept proof that the peak picker
gives release 1.3's outputs one cycle later, and a GDS that one layout always writes with the same bytes. The
record run of commit 35fef87 from a clean checkout gave SIGNOFF PASS for `hummock` (10 ns) and `hummock_111`
(9.0 ns) (`runs/2026-12-25-release-2.1-signoff.rst`). The release run
of commit 30aefb9 from a clean checkout gave SIGNOFF PASS for both with nothing pending, and the same GDS
bytes as the record run.
Release 2.0 (commit 492563f, `doc/release-2.0.rst`) was the release before.

**Rebuilding.** `make signoff` rebuilds the layout from the sources and signs it off under both grades.
Release 2.0 and 1.3 are rebuilt by `make signoff` in a checkout of commit 492563f or 8068f31 (that commit's
README). A shallow clone needs `git fetch --unshallow` first.

**RTL.** Synthesis at high effort gives 38,079 cells with 8,226 registers at 9.0 ns. The outline is frozen
at numbers derived from release 1.0's synthesis (the plan, section Floorplan). An RTL change needs a reason
from a report, a review or a failing test, named in its commit. Release 2.0's three RTL changes and the
groups of the 9.0 ns trial that called for them are in `doc/release-2.0.rst`.

## Targets and results

Both grades' columns come from the record run of commit 35fef87 (`runs/signoff.csv`), with the gating
figures from the flow's reports in the same run, and every figure equals release 2.0's. The `ret_ready`
figures are the flow's, on the same routed layout before its ECO stage (`runs/2026-12-25-layout-at-9ns.rst`).

| target | specification | 2.1 at 100 MHz | 2.1 at 111 MHz |
|---|---|---|---|
| Setup, slow corner, OCV | slack >= 0 at 10 ns and 9.0 ns | +1.345 ns | +0.345 ns |
| Hold, 50 ps uncertainty | slack >= 0 | +0.048 ns | +0.048 ns |
| Clock gating checks | slack >= 0 | +1.794, +0.244 ns | +0.794, +0.244 ns |
| `ret_ready` round trip | slack >= 0 | +1.799 ns | +0.799 ns |
| Shot retired, buffer drained, events lost | <= 300, <= 2,400 cycles, 0 | 271, 2,048, 0 | 271, 2,048, 0 |
| Power at the workload | <= 106 mW; <= 118 mW | 101.96 mW | 103.46 mW |
| Static IR drop, worst rail | <= 1.6% | 1.19% | 1.23% |
| Die area | <= 7,407,200 um2 | 7,407,107 um2 | same |
| Decap cover; spares | >= 75%; 2% within 150 um | 91.2%; 2.38%, 123.0 um | same |
| Scan chains; BIST fault classes | 8 equal; every class | 1,028-1,029; 8 | same |
| Mutants; control mutants | >= 26 of 30; >= 14 of 20 | 27; 19 | 27; 19 |
| Coverage, lines and branches | >= 90% | 99.6%, 98.7% | 99.6%, 98.7% |
| Planted faults caught | every one | 7 of 7 | - |
| DRC, LVS, antenna, density | clean | passed | passed |

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs: the function checks, the 111 MHz grade's bench, the flow to global placement, placed timing, equivalence, early sign-off under both grades, and the project's own checks, proofs and self-tests |
| `make signoff` | the layout at 9.0 ns to the filled GDS, the own checks at both grades, the hand-off views, and sign-off under both grades |
| `make ... BUILD_DIR=build/grade_100 GRADE=100` | any stage at the 100 MHz grade's period, in a folder of its own |
| `make report-trial TRIAL_STAGE=route` | slack by unit and group, the `ret_ready` window, SRAM paths and gates of a stage |
| `make report-ports`, `make report-sram`, `make check-clocks` | worst paths at each port and gate, SRAM paths, clock skew; `REPORT_GRADE=100` reads the layout at 10 ns |
| `make handoff` | the hand-off views of the layout and of each grade, with their read-back |
| `make check-queue-gates` | the proofs that each bank queue entry's gate is open whenever it loads |
| `make check-peak-latency` | the proof that the peak picker gives release 1.3's outputs one cycle later |
| `make bench-faults-selftest` | the planted RTL faults, each of which a named testbench run must catch |
| `make model` | the two Murphi models (needs Debian's `rumur`) |
| `make equivalence-frozen` | the netlists against release 2.0's function |

The project needs the `signoff` command, which is its sign-off; only SIGNOFF PASS is signed off. The
synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are
described in `tools/README.rst`. The layout, picture and read-back scripts also use OpenROAD, OpenSTA
and KLayout, the queue gate and peak picker proofs SymbiYosys with Yices, and the checks Python 3. `build/` holds every
generated file and is never committed. The flow restarts from the stage whose inputs changed.

## Documents

- `doc/spec.rst`: the plan, with units, budgets, memories, clocks, speed grades, test, floorplan and size
- `doc/interface.rst`: ports, formats, SPI, registers, resets and the outcome where requests meet
- `doc/design_review.rst`: review findings, fixes and the tests that cover them
- `doc/integration.rst`: board and host notes, with each grade's clocks
- `doc/release-1.0.rst` to `doc/release-2.1.rst`: what each release contains and its verdict
- `runs/`: the run table and records
- `murphi/README.rst`: what the protocol models check and the rules they fixed

## Status

Closed: releases 1.1 to 1.3, 2.0 and 2.1 (record runs SIGNOFF PASS; see each release note). `signoff/pending`
is empty, and no planted fault escapes the testbench.

Left open (details in `doc/release-2.1.rst` and `doc/release-2.0.rst`):

- At the end of a buffer clear the testbench accepts either fate for a facet strobe in a window of 19 `clk`
  cycles, because the interface gives no time for the clear's end to reach the link.
- No return can be at the port in the first cycle after a return port reset ends, so that cycle is tested
  by an SPI access and the next pixel's header only.
- The model does not count a pixel cut by a return port reset as lost; the new phase checks the counter
  itself.
- The peak picker proof holds from one reset at the start, with `scan_en` low and unreset registers at zero.
  The frozen proof takes release 2.0's RTL.
- The planted fault `queue_gate_late` no longer plants review case 23's late merge under the new gate enable.
- The ready register's delay (1.49 ns) is not centred in its routed window (about 1.78 ns would be).
- The two sign-off runs side by side need about 25 GB; nothing else may run beside them.
- Synthesis's own clock gate inference gives no gate on the whole chip (`tools/README.rst`).
- Release 1.1's target of at most 6,000 repair cells is missed (6,880 repair and hold cells).
- The timing models leave out the crossing bounds given with `-through` or `-to`.
- The fill covers the keep-out, which holds no cells, wires or straps.
- Mutants 17, 23 and 24 and control 96 of the default draw survive (`runs/2026-12-24-testbench-release.rst`).
