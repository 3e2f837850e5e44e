# Hummock-HIST

Hummock-HIST is the receive processor of an industrial polygon-mirror lidar. It takes photon events
from a 32-pixel SPAD line sensor on a two-lane 100 MHz link, corrects them for the mirror facet,
builds a 32 x 512 range histogram for every pixel of the scan in eight 1024 x 64 SRAMs, and returns
the two strongest three-bin peaks of every column on an 8-bit forwarded-clock port. A host controls
it over SPI. It is one flat die in IHP SG13G2 with 77 pads, ten SRAMs and a 100 MHz core clock.

![Routed layout](doc/figures/layout.png)

Final layout of release 1.2, from the record run of commit c742d9f (`make picture`;
`runs/2026-12-24-clock-gating.rst`), with the supply grid and signal wires hidden: the four bank
pairs facing their channels, the central channel, the north strip with the facet and return SRAMs,
the clock nets over the cells (densest over the link FIFO in the northwest, where each entry's gated clock
reaches registers spread across the FIFO), and the empty northeast keep-out.

**Release 1.2 is signed off.** `make signoff SIGNOFF_ARGS=--release` ran from a clean checkout of commit
dcc5c3c to the filled, sealed GDS, the own checks, the hand-off views and the whole sign-off run, and gave
SIGNOFF PASS with 30 checks passed and nothing pending. The testbench alone caught 27 of the 30 drawn mutants
and 19 of 20 in control logic, and the layout is that of the record run of commit c742d9f
(`runs/2026-12-24-testbench-release.rst`, `doc/release-1.2.rst`).

Release 1.2 clocks 6,218 of the 7,866 registers through 235 latch clock gates and draws 102.85 mW at the
workload against release 1.1's 120.74 mW (the plan, section Register clock gates; `doc/release-1.2.rst`).
Release 1.1 (commit e9e96e2, `doc/release-1.1.rst`) recovered area on the RTL of release 1.0 (commit be6290f,
`doc/release-1.0.rst`).

**RTL.** Release 1.2 changes the RTL for the clock gates alone, and the synthesized and placed netlists are
proved equal to release 1.1's RTL with `scan_en` and `test_mode` at 0. Synthesis at high effort gives
36,514 cells by sign-off's count. The floorplan settings hold the core (1,994.88 x 1,995.84 um) and
the die (2,721.6 um square) as numbers derived from release 1.0's synthesis (the plan, section Floorplan), so
that the outline does not move with the netlist. An RTL change needs a reason from a report, a review or a
failing test, named in its commit.

## Targets and results

Figures are from the record run of commit c742d9f from a clean checkout
(`runs/2026-12-24-clock-gating.rst`, figures in `runs/signoff.csv`); the release run of commit dcc5c3c repeated
them (`runs/2026-12-24-testbench-release.rst`). "Bench" is the
sign-off bench check of the twelve testbench runs.

| target | specification | measured | source |
|---|---|---|---|
| Core clock, slow corner, OCV, setup | 10 ns, slack >= 0 | +0.297 ns routed and extracted, worst over every mode; the scan-in branches keep only a 40 ns bound in `func` | sign-off slack |
| Hold, 50 ps uncertainty | slack >= 0 | +0.047 ns worst over every mode and corner | sign-off slack |
| Clock gating checks | slack >= 0 | +0.677 ns setup, +0.225 ns hold, worst over every mode and corner | `make report-ports`; sign-off slack |
| Scan shift and capture | 40 ns | +17.31 ns setup, +0.047 ns hold in `shift` | sign-off slack |
| Port budgets | as the limits | passed in every mode | sign-off sdc |
| Shot retired | <= 300 cycles | 271 cycles | bench `shot_cycles` |
| Closed buffer drained | <= 2,400 cycles | 2,048 cycles | bench `drain_cycles` |
| Events lost at link peak | 0 | 0 | bench `peak_lost_events` |
| Cells | ceiling 60,000 | 36,514 after synthesis | sign-off size |
| Die area | <= 7,407,200 um2 | 7,407,107 um2 | sign-off goals |
| Utilization | 53% for release 1.0's netlist, outline frozen | 47.7%: the clock gates removed the hold multiplexers, and no cell is added to make up the difference | floorplan check |
| Power at the workload | the project's goal: <= 110 mW | 102.85 mW | sign-off power, goals |
| Registers behind a clock gate | the project's goal: >= 60% | 79.0% | `make check-gated` |
| Static IR drop at the workload | <= 1.6% per rail | 1.09% VDD, 0.83% VSS at 102.9 mW | sign-off ir |
| Clock skew, insertion (slow) | check limits | clk 0.261 ns, 2.391 ns; link_clk 0.225 ns, 2.199 ns | clock check |
| Decap | >= 75% of empty row area | 93.0% | decap check |
| Spare groups | 2% of instances, 150 um reach | 2.43%, every cell within 123 um | spare check |
| LVS | clean | passed | sign-off lvs |
| Antenna | clean | passed | sign-off antenna |
| DRC and density | clean | passed: 863 rules and density, no marker | sign-off drc |
| Signal layers, routing rules | Metal1 to Metal5, clean | passed | sign-off routing |
| Scan | 8 equal chains | 8 chains of 983 to 984 flops, all shift on the final netlist | scan shift simulation |
| BIST fault classes | all caught | 8 classes in 3 SRAM kinds caught, on the RTL and the final netlist | BIST fault simulation |
| RTL coverage | 90% lines and branches | 99.6% and 98.7% by the testbench | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 27 of 30 (one more equivalent) and 19 of 20 by the testbench, in the release run of commit dcc5c3c; 26 of 30 and 18 of 20 of a second draw (`--seed 2`) | sign-off mutants |

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs: lock, design, bench, coverage and mutant checks, synthesis, floorplan and global placement, placed timing in every mode, equivalence of the placed netlist with the RTL and of the synthesized and placed netlists with release 1.1's RTL, early sign-off, the floorplan, constraint, scan-head, cell count and gated-register self-tests, and the scan, reset and BIST simulations |
| `make model` | the two Murphi models of buffer ownership and the bank pipeline (needs Debian's `rumur`) |
| `make signoff` | the layout to the filled GDS, the project's own checks on it, the hand-off views, and the whole sign-off run |
| `make handoff` | the hand-off views from the final database, with their read-back |
| `make report-ports` | the worst setup and hold path at each port, and the worst check at the clock gates' enables, every mode at both corners |
| `make check-cells` | the final layout's cells by origin, held to release 1.1's repair cells and cell area |
| `make equivalence-frozen` | proofs of the synthesized and the placed netlists against release 1.1's RTL, which had no register clock gates |
| `make report-gate-duty` | after `make signoff`: each clock gate group's enable duty and share of edges passed in the workload's power window |
| `make check-gated` | the share of the final netlist's registers clocked through a clock gate, by unit, held to at least 0.60 |
| `make report-repair` | the repair and hold cells by the net they serve (`build/hummock/repair_cells.csv`) |
| `make report-sram` | the worst setup and hold into and out of the SRAMs, and their clock lead |

The project needs the `signoff` command, which is its sign-off; only SIGNOFF PASS is signed off. The
synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are
described in `tools/README.rst`. The layout, picture and read-back scripts also use OpenROAD, OpenSTA
and KLayout, and the checks Python 3.

`build/` holds every generated file and is never committed. The flow restarts from the stage whose
inputs changed.

## Documents

- `doc/spec.rst`: the plan, with units, budgets, buffer ownership, memories, clocks and clock trees, test, floorplan and size
- `doc/interface.rst`: ports, formats, SPI, registers, resets and the outcome where requests meet
- `doc/design_review.rst`: review findings, fixes and the tests that cover them
- `doc/integration.rst`: board and host notes
- `doc/release-1.0.rst`, `doc/release-1.1.rst`, `doc/release-1.2.rst`: what each release contains and its verdict
- `runs/`: the run table and records
- `murphi/README.rst`: what the protocol models check and the rules they fixed

## Status

Closed: the specification, the self-checking testbench with twelve runs, the protocol models, the
constraints of the three modes, the flow from synthesis through an ECO stage on the routed layout to a sealed,
filled GDS, the hand-off views, the project's own checks, release 1.1 (record and release runs SIGNOFF PASS),
and release 1.2 (record run of commit c742d9f and release run of commit dcc5c3c, SIGNOFF PASS).
`signoff/pending` is empty.

Left open:

- Synthesis's own clock gate inference gives no gate on the whole chip (`tools/README.rst`), so the gates
  are written into the RTL.
- The link FIFO's clock gates are not placed by their registers, which are spread by bit over the FIFO.
- Release 1.1's target of at most 6,000 setup, design and hold repair cells was missed (7,601); release 1.2
  has 6,886.
- The timing models leave out the crossing bounds given with `-through` or `-to`.
- The fill covers the keep-out, which holds no cells, wires or straps.
- Synthesis still reads the platform's I/O Liberty, which differs from the kit's in the pads' input load.
- Mutants 17, 23 and 24 of the default draw survive, and six of the second draw, each with its reason in
  `runs/2026-12-24-testbench-release.rst`. Three of the second draw's are judged equivalent by reading alone.
