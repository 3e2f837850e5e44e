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
at the top, and the keep-out at the upper right. Releases 2.1 and 2.2 route to the same DEF.

**Release 2.2 is commit c153bcb** (`doc/release-2.2.rst`). It is release 2.1's die, with the same RTL,
constraints and routed DEF. The interface now gives the fate of a facet strobe at the end of a buffer clear,
derived from the design and held on the layout by `make check-clear-end`, and states the counters of a pixel
cut by a reset. The testbench's window at the clear's end narrows from 19 `clk` cycles to 13 ns (12 ns at
111 MHz), the model counts a pixel cut by a return port reset, the planted faults run at both grades, and the
hand-off writes a SHA-256 of every view. The record run of commit cd2f9fc and the release run of commit
c153bcb from clean checkouts gave SIGNOFF PASS for `hummock` (10 ns) and `hummock_111` (9.0 ns), the release
run with nothing pending, and the same DEF, GDS and hand-off views byte for byte
(`runs/2026-12-25-release-2.2-signoff.rst`).
Release 2.1 (commit 30aefb9, `doc/release-2.1.rst`) was the release before.

**Rebuilding.** `make signoff` rebuilds the layout from the sources and signs it off under both grades.
Release 2.0 and 1.3 are rebuilt by `make signoff` in a checkout of commit 492563f or 8068f31 (that commit's
README). A shallow clone needs `git fetch --unshallow` first.

**RTL.** Synthesis at high effort gives 38,079 cells with 8,226 registers at 9.0 ns. The outline is frozen
at numbers derived from release 1.0's synthesis (the plan, section Floorplan). An RTL change needs a reason
from a report, a review or a failing test, named in its commit. Release 2.0's three RTL changes and the
groups of the 9.0 ns trial that called for them are in `doc/release-2.0.rst`.

## Targets and results

Both grades' columns come from the release run of commit c153bcb (`runs/signoff.csv`, unchanged by release
2.2's record run), with the gating figures from the flow's reports, and every figure equals release 2.1's. The
`ret_ready` figures are the flow's, on the same routed layout before its ECO stage
(`runs/2026-12-25-layout-at-9ns.rst`).

| target | specification | 2.2 at 100 MHz | 2.2 at 111 MHz |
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
| Planted faults caught | every one | 7 of 7 | 7 of 7 |
| Clear end crossings, sum of delays | -1.0 to +2.0 ns (the interface's margins) | 0.006 to 1.694 ns | same |
| Hand-off views equal between runs | every view | 48 of 48 | same |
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
| `make bench-faults-selftest` | the planted RTL faults, each of which a named testbench run must catch at both grades (in CI) |
| `make check-clear-end` | the two crossings that place a facet strobe's fate at the end of a buffer clear, held to the interface's margins |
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
- `doc/release-1.0.rst` to `doc/release-2.2.rst`: what each release contains and its verdict
- `runs/`: the run table and records
- `murphi/README.rst`: what the protocol models check and the rules they fixed

## Status

Closed: releases 1.1 to 1.3 and 2.0 to 2.2 (record runs SIGNOFF PASS; see each release note). `signoff/pending`
is empty, and no planted fault escapes the testbench at either grade.

Left open (details in `doc/release-2.2.rst`, `doc/release-2.1.rst` and `doc/release-2.0.rst`):

- The clear end's late margin (+2.0 ns) is held by `make check-clear-end` on the layout alone. The testbench runs
  without delays, and moving that margin to zero does not fail it.
- Strobes inside the clear end's window are checked by the counters only, and the three lead link cycles are
  sent in every case rather than as cases of their own.
- Counter checks after link and datapath resets stay inexact (events discarded without count), and the model
  checks only the sum of the two lost-pixel counters.
- The 9.0 ns `resets` run leaves 8 reads of `STATUS` bit 7 unpredicted by the model, early in its reset cases.
- No return can be at the port in the first cycle after a return port reset ends, so that cycle is tested
  by an SPI access and the next pixel's header only.
- The peak picker proof holds from one reset at the start, with `scan_en` low and unreset registers at zero.
  The frozen proof takes release 2.0's RTL.
- The planted fault `queue_gate_late` no longer plants review case 23's late merge under the new gate enable.
- The ready register's delay (1.49 ns) is not centred in its routed window (about 1.78 ns would be).
- The two sign-off runs side by side need about 25 GB; nothing else may run beside them.
- Synthesis's own clock gate inference gives no gate on the whole chip (`tools/README.rst`).
- Release 1.1's target of at most 6,000 repair cells is missed (6,880 repair and hold cells).
- The timing models leave out the crossing bounds given with `-through` or `-to`.
- The hand-off views name the layout tool's version, so their checksums change with it.
- The fill covers the keep-out, which holds no cells, wires or straps.
- Mutants 17, 23 and 24 and control 96 of the default draw survive (`runs/2026-12-24-testbench-release.rst`).
