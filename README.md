# Hummock-HIST

Hummock-HIST is the receive processor of an industrial polygon-mirror lidar. It takes photon events
from a 32-pixel SPAD line sensor on a two-lane 100 MHz link, corrects them for the mirror facet,
builds a 32 x 512 range histogram for every pixel of the scan in eight 1024 x 64 SRAMs, and returns
the two strongest three-bin peaks of every column on an 8-bit forwarded-clock port. A host controls
it over SPI. It is one flat die in IHP SG13G2 with 77 pads and ten SRAMs, sold in two speed grades:
`clk` at 100 MHz and at 111 MHz.

![Release 1.3 ECO nets](doc/figures/eco-1.3.png)

Release 1.3's nets over the cells around the spares it took, from the record run of commit 9a1d38a
(`runs/2026-12-24-status-bit-eco.rst`): the return FIFO's `free` flops at the lower right, the serializer's
state flops at the upper right, the SPI target's address flops and the register file's `read_data[7]` at the
upper left. The whole die is in `doc/figures/layout.png` (release 1.2).

**Release 1.3 is the signed-off release (commit 8068f31).** Its release run from a clean checkout of 8068f31
gave SIGNOFF PASS for release 1.2 and for the ECO with nothing pending (`doc/release-1.3.rst`). Release 1.3
added `STATUS` bit 7, the return FIFO short of room for a pixel, to release 1.2 as a metal-only ECO.

**The head is not signed off.** It holds release 1.3's function as source (`STATUS` bit 7 in `rtl/` and the
testbench's scoring of it in `tb/`) and prepares release 2.0, the 111 MHz grade: `clk` at 9.0 ns with the
link at the sensor's 10 ns, one layout signed off under both grades (`doc/spec.rst`, section Speed grades).
The testbench runs at both grades' clocks (`runs/2026-12-24-grade-111-bench.rst`) and is locked for the
timing work. A trial at 9.0 ns (`runs/2026-12-24-grade-111-trial.rst`) shows where the period is short. No
layout of the head has been routed or signed off.

**Rebuilding release 1.3.** Check out commit 8068f31 and run `make signoff` there. It rebuilds release 1.2
from its sources, applies the ECO patches and the metal-only stage, and signs off both (that commit's
README). A shallow clone needs `git fetch --unshallow` first.

**RTL.** Synthesis at high effort gave 36,595 cells for the head at 10 ns and 36,309 at 9.0 ns. The outline is
frozen at numbers derived from release 1.0's synthesis (the plan, section Floorplan). An RTL change needs a
reason from a report, a review or a failing test, named in its commit.

## Targets and results

The signed-off column is release 1.3's record run of commit 9a1d38a (`runs/signoff.csv`, configuration
`hummock_eco`). The head's column comes from the bench checks and mutant run of the testbench of commit
0a87942 (`runs/2026-12-24-grade-111-bench.rst`), from the 9.0 ns trial of commit fe25764 with the flow of
commit 406d02c at global route, and from release 1.3's routed layout timed at 9.0 ns
(`runs/2026-12-24-grade-111-trial.rst`). "Bench" is the sign-off bench check of
the twelve testbench runs.

| target | specification | release 1.3 (signed off) | head, 111 MHz grade |
|---|---|---|---|
| Core clock, slow corner, OCV, setup | 10 ns; 9.0 ns for the grade; slack >= 0 | +0.297 ns | -0.504 ns at global route (only `ret_ready`); -0.714 ns on release 1.3's routed layout |
| Hold, 50 ps uncertainty | slack >= 0 | +0.047 ns | +0.028 ns at global route |
| Clock gating checks | slack >= 0 | +0.677 ns setup, +0.224 ns hold | +1.050 ns, +0.268 ns at global route |
| Shot retired, buffer drained | <= 300, <= 2,400 cycles | 271, 2,048 cycles | 271, 2,048 cycles (bench at 9.0 and 10 ns) |
| Events lost at link peak | 0 | 0 | 0 (bench at 9.0 and 10 ns) |
| Power at the workload | 100 MHz: <= 106 mW; 111 MHz: <= 118 mW | 102.85 mW | not measured |
| Die area | <= 7,407,200 um2 | 7,407,107 um2 | same outline |
| Static IR drop at the workload | <= 1.6% per rail | 1.09% worst rail | not measured |
| Clock skew, insertion (slow) | check limits | clk 0.262 ns, 2.393 ns | 0.091 ns skew at global route |
| Spare gates left | 2% of instances, 150 um reach | 1,100 free (2.39%), within 122.4 um | not measured |
| DRC, LVS, antenna, density | clean | passed | not run |
| Scan, BIST fault classes | 8 equal chains; all caught | 983 to 984 flops; 8 classes | checked in CI at placement |
| RTL coverage | 90% lines and branches | 99.6% and 98.7% | 99.6% and 98.7% on `hummock` (CI of commit a8ab009); not measured on `hummock_111` |
| Mutants | 26 of 30, 14 of 20 | 27 of 30 and 19 of 20 | 27 of 30 and 19 of 20 on `hummock` with the added phases |

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs: the function checks, the 111 MHz grade's bench, the flow to global placement, placed timing, equivalence, early sign-off, and the project's own checks and self-tests |
| `make signoff` | the layout to the filled GDS, the own checks and hand-off views, and sign-off under both grades |
| `make ... BUILD_DIR=build/grade_111 GRADE=111` | any stage or report at the 111 MHz grade's core period, in a folder of its own |
| `make groute`, `make report-trial` | global routing alone, and the trial report of a stage before routing |
| `make handoff` | the hand-off views, with their read-back |
| `make model` | the two Murphi models (needs Debian's `rumur`) |
| `make report-ports`, `make report-sram` | worst paths at each port and clock gate, and into and out of the SRAMs |
| `make equivalence-frozen` | the netlists against release 1.3's function as source |

The project needs the `signoff` command, which is its sign-off; only SIGNOFF PASS is signed off. The
synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are
described in `tools/README.rst`. The layout, picture and read-back scripts also use OpenROAD, OpenSTA
and KLayout, and the checks Python 3. `build/` holds every generated file and is never committed. The flow
restarts from the stage whose inputs changed.

## Documents

- `doc/spec.rst`: the plan, with units, budgets, memories, clocks, test, floorplan and size
- `doc/interface.rst`: ports, formats, SPI, registers, resets and the outcome where requests meet
- `doc/design_review.rst`: review findings, fixes and the tests that cover them
- `doc/integration.rst`: board and host notes
- `doc/release-1.0.rst` to `doc/release-1.3.rst`: what each release contains and its verdict
- `runs/`: the run table and records
- `murphi/README.rst`: what the protocol models check and the rules they fixed

## Status

Closed: releases 1.1, 1.2 and 1.3 (record and release runs SIGNOFF PASS; release 1.3 at commit 8068f31).
`signoff/pending` is empty. At the head, `signoff run --only lock,design,bench` passes for `hummock` and
`hummock_111`.

Left open:

- The 111 MHz grade's timing: on release 1.3's routed layout at 9.0 ns, 169 endpoints fail (`ret_ready`
  -0.714 ns, the bank queue entries and their gates, the BIST collar compares, `peak_pick`,
  `facet_correct`), and the trial at global route fails only at `ret_ready` (-0.504 ns).
- Two planted faults escape the testbench (`make bench-faults-missed`): the link FIFO accepting during a
  clear, and a return port reset that cuts a return at once. No return port reset in the bench meets a
  return in progress.
- Synthesis's own clock gate inference gives no gate on the whole chip (`tools/README.rst`), so the gates
  are written into the RTL.
- The link FIFO's clock gates are not placed by their registers, which are spread by bit over the FIFO.
- Release 1.1's target of at most 6,000 repair cells was missed (7,601); release 1.2 has 6,886.
- The timing models leave out the crossing bounds given with `-through` or `-to`.
- The fill covers the keep-out, which holds no cells, wires or straps.
- Synthesis still reads the platform's I/O Liberty, which differs from the kit's in the pads' input load.
- Mutants 17, 23 and 24 and control 96 of the default draw survive (`runs/2026-12-24-testbench-release.rst`).
