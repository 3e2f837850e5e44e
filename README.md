# Hummock-HIST

Hummock-HIST is the receive processor of an industrial polygon-mirror lidar. It takes photon events
from a 32-pixel SPAD line sensor on a two-lane 100 MHz link, corrects them for the mirror facet,
builds a 32 x 512 range histogram for every pixel of the scan in eight 1024 x 64 SRAMs, and returns
the two strongest three-bin peaks of every column on an 8-bit forwarded-clock port. A host controls
it over SPI. It is one flat die in IHP SG13G2 with 77 pads and ten SRAMs, sold in two speed grades
from one layout: `clk` at 100 MHz and at 111 MHz.

![Release 2.3 layout](doc/figures/layout.png)

Release 2.3's routed die, drawn by `make picture` from the layout that the record run of commit dbe0289 built
(`runs/2026-12-25-release-2.3-signoff.rst`). The eight bank SRAMs stand in two columns with the logic in the
channel between them, the return FIFO's SRAM at the top, and the keep-out at the upper right.

**Release 2.3 is commit f04e29e** (`doc/release-2.3.rst`). The link receiver's drop counters now take their
drop decision through a register of their own reset, so that a link or datapath reset in mid-traffic can no
longer store a mixed count in `DROP_RESET` or `DROP_FULL`, and a check bound into the RTL runs holds their next
values to the receiver's clock edges. The die was laid out again by the unchanged flow. The interface and the
integration notes correct two promises, give the memory test's length once and state seven more behaviours.
The record run of commit dbe0289 and the release run of commit f04e29e from clean checkouts gave SIGNOFF PASS
for `hummock` (10 ns) and `hummock_111` (9.0 ns), the release run with nothing pending, and the same DEF, GDS
and hand-off views byte for byte (`runs/2026-12-25-release-2.3-signoff.rst`).
Release 2.2 (commit c153bcb, `doc/release-2.2.rst`) was the release before.

**Rebuilding.** `make signoff` rebuilds the layout from the sources and signs it off under both grades.
Release 2.2 (whose die is release 2.0's), 2.0 and 1.3 are rebuilt by `make signoff` in a checkout of commit
c153bcb, 492563f or 8068f31 (that commit's README); release 1.3's metal-only ECO runs there. A shallow clone needs `git fetch --unshallow` first.

**RTL.** Synthesis at high effort gives 38,071 cells with 8,229 registers at 9.0 ns. The outline is frozen
at numbers derived from release 1.0's synthesis (the plan, section Floorplan). An RTL change needs a reason
from a report, a review or a failing test, named in its commit. Release 2.0's three RTL changes and the
groups of the 9.0 ns trial that called for them are in `doc/release-2.0.rst`.

## Targets and results

Both grades' columns come from the record run of commit dbe0289 (`runs/signoff.csv`), with the gating and
`ret_ready` figures from the flow's reports of the same final layout (`make report-ports` at each grade).

| target | specification | 2.3 at 100 MHz | 2.3 at 111 MHz |
|---|---|---|---|
| Setup, slow corner, OCV | slack >= 0 at 10 ns and 9.0 ns | +1.614 ns | +0.614 ns |
| Hold, 50 ps uncertainty | slack >= 0 | +0.051 ns | +0.051 ns |
| Clock gating checks | slack >= 0 | +1.935, +0.264 ns | +0.935, +0.264 ns |
| `ret_ready` round trip | slack >= 0 | +1.845 ns | +0.845 ns |
| Shot retired, buffer drained, events lost | <= 300, <= 2,400 cycles, 0 | 271, 2,048, 0 | 271, 2,048, 0 |
| Power at the workload | <= 106 mW; <= 118 mW | 102.74 mW | 104.33 mW |
| Static IR drop, worst rail | <= 1.6% | 1.08% | 1.11% |
| Die area | <= 7,407,200 um2 | 7,407,107 um2 | same |
| Decap cover; spares | >= 75%; 2% within 150 um | 88.1%; 2.37%, 121.8 um | same |
| Scan chains; BIST fault classes | 8 equal; every class | 1,028-1,029; 8 | same |
| Mutants; control mutants | >= 26 of 30; >= 14 of 20 | 27; 19 | 27; 19 |
| Coverage, lines and branches | >= 90% | 99.6%, 98.7% | 99.6%, 98.7% |
| Planted faults caught | every one | 9 of 9 | 9 of 9 |
| Clear end crossings, sum of delays | -1.0 to +2.0 ns (the interface's margins) | -0.164 to 1.218 ns | same |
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
| `make bench-checks` | the RTL runs with the checks bound into the testbench, at both grades (in CI) |
| `make check-clear-end` | the two crossings that place a facet strobe's fate at the end of a buffer clear, held to the interface's margins |
| `make model` | the two Murphi models (needs Debian's `rumur`) |
| `make equivalence-frozen` | the netlists against release 2.3's function |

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
- `doc/release-1.0.rst` to `doc/release-2.3.rst`: what each release contains and its verdict
- `runs/`: the run table and records
- `murphi/README.rst`: what the protocol models check and the rules they fixed

## Status

Closed: releases 1.1 to 1.3 and 2.0 to 2.3 (record runs SIGNOFF PASS; see each release note). `signoff/pending`
is empty, and no planted fault escapes the testbench at either grade.

Left open (details in `doc/release-2.3.rst` and the release notes before it):

- The drop counters' mend rests on each decision register resolving within its cycle; no run with delays or
  metastability was made, and the bound check sees only the cause. It runs in the project's simulator only.
- The clear end's late margin (+2.0 ns) is held by `make check-clear-end` on the layout alone, and strobes inside
  its window are checked by the counters only.
- Counter checks after link and datapath resets stay inexact (events discarded without count), and the model
  checks only the sum of the two lost-pixel counters.
- The 9.0 ns `resets` run leaves 8 reads of `STATUS` bit 7 unpredicted by the model, early in its reset cases.
- No return can be at the port in the first cycle after a return port reset ends, so that cycle is tested
  by an SPI access and the next pixel's header only.
- The peak picker proof holds from one reset at the start, with `scan_en` low and unreset registers at zero.
- The planted fault `queue_gate_late` no longer plants review case 23's late merge under the new gate enable.
- The ready register's clock delay (1.474 ns, slow corner) is not centred in its window of 0.970 to 2.200 ns.
- The two sign-off runs side by side need about 25 GB; nothing else may run beside them.
- Synthesis's own clock gate inference gives no gate on the whole chip (`tools/README.rst`).
- Release 1.1's target of at most 6,000 repair cells is missed (6,871 repair and hold cells).
- The timing models leave out the crossing bounds given with `-through` or `-to`.
- The hand-off views name the layout tool's version, so their checksums change with it.
- The fill covers the keep-out, which holds no cells, wires or straps.
- Mutants 17, 23 and 24 and control 96 of the default draw survive (`runs/2026-12-24-testbench-release.rst`).
