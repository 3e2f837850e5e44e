# Hummock-HIST

Hummock-HIST is the receive processor of an industrial polygon-mirror lidar. It takes photon events
from a 32-pixel SPAD line sensor on a two-lane 100 MHz link, corrects them for the mirror facet,
builds a 32 x 512 range histogram for every pixel of the scan in eight 1024 x 64 SRAMs, and returns
the two strongest three-bin peaks of every column on an 8-bit forwarded-clock port. A host controls
it over SPI. It is one flat die in IHP SG13G2 with 77 pads, ten SRAMs and a 100 MHz core clock.

![Routed layout](doc/figures/layout.png)

Final layout of release 1.1, from the record run of commit 18281b5 (`make picture`;
`runs/2026-12-23-area-recovery.rst`), with the supply grid and signal wires hidden: the four bank
pairs facing their channels, the central channel, the north strip with the facet and return SRAMs,
the clock nets over the cells, and the empty northeast keep-out.

**Release 1.1 is signed off.** `make signoff SIGNOFF_ARGS=--record` ran from a clean checkout of commit
18281b5 to the filled, sealed GDS, the own checks, the hand-off views and the whole sign-off run, and gave
SIGNOFF PASS with 29 checks passed and nothing pending (`runs/2026-12-23-area-recovery.rst`). The command
takes `--record` and `--release` only in separate runs, so the release bars then ran from a clean checkout
of commit e9e96e2, which adds that record: `make signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS with 30
checks passed, the record check within 2% of `runs/signoff.csv` included, and the same figures. Release 1.1
is commit e9e96e2 (`doc/release-1.1.rst`).

Release 1.1 recovers area on the frozen RTL: 932,533 um2 of standard cells against release 1.0's
987,732 (5.6% less), 7,601 setup, design and hold repair cells against 12,517, and 326 tie cells on
SRAM pins against 2,526. Release 1.0 is commit be6290f
(`doc/release-1.0.rst`).

**RTL freeze.** The RTL is frozen as of commit 66005f8; later changes touched the testbench, the
constraints, the synthesis script and the layout flow only. Synthesis at high effort gives 45,811 cells by
sign-off's count (45,754 in the synthesis statistics) and 734,700 um2 of standard cells as the floorplan
counts them, 848,876 um2 with scan. The floorplan settings hold the core (1,994.88 x 1,995.84 um) and the
die (2,721.6 um square) as numbers derived from release 1.0's synthesis (the plan, section Floorplan), so
that the outline does not move with the netlist. The facet correction with its caches, the peak pickers, the
link FIFO and the histogram banks hold about 70% of the cells (the plan, section Size). After freeze an RTL
change needs a reason from a report, a review or a failing test, named in its commit.

## Targets and results

Figures are from the record run of commit 18281b5 from a clean checkout
(`runs/2026-12-23-area-recovery.rst`, figures in `runs/signoff.csv`); the release run of commit e9e96e2
repeated them. "Bench" is the sign-off bench check of the twelve testbench runs.

| target | specification | measured | source |
|---|---|---|---|
| Core clock, slow corner, OCV, setup | 10 ns, slack >= 0 | +0.263 ns routed and extracted, on the worst functional path (`ret_ready` to `u_ret_tx.ready_q`); the scan-in branches keep only a 40 ns bound in `func` | sign-off slack |
| Hold, 50 ps uncertainty | slack >= 0 | +0.095 ns worst over every mode and corner | sign-off slack |
| Scan shift and capture | 40 ns | +13.13 ns setup, +0.095 ns hold in `shift` | sign-off slack |
| Port budgets | as the limits | passed in every mode | sign-off sdc |
| Shot retired | <= 300 cycles | 271 cycles | bench `shot_cycles` |
| Closed buffer drained | <= 2,400 cycles | 2,048 cycles | bench `drain_cycles` |
| Events lost at link peak | 0 | 0 | bench `peak_lost_events` |
| Cells | ceiling 60,000 | 45,811 after synthesis | sign-off size |
| Die area | <= 7,407,200 um2 | 7,407,107 um2 | sign-off goals |
| Utilization | 53% | 52.3% | floorplan check |
| Static IR drop at the workload | <= 1.6% per rail | 1.34% VDD, 1.02% VSS at 120.7 mW | sign-off ir |
| Clock skew, insertion (slow) | check limits | clk 0.144 ns, 1.911 ns; link_clk 0.110 ns, 1.949 ns | clock check |
| Decap | >= 75% of empty row area | 85.3% | decap check |
| Spare groups | 2% of instances, 150 um reach | 2.33%, every cell within 123 um | spare check |
| LVS | clean | passed | sign-off lvs |
| Antenna | clean | passed, 0 nets | sign-off antenna |
| DRC and density | clean | passed: 863 rules and density, no marker | sign-off drc |
| Signal layers, routing rules | Metal1 to Metal5, clean | passed | sign-off routing |
| Scan | 8 equal chains | 8 chains of 983 to 984 flops, all shift on the final netlist | scan shift simulation |
| BIST fault classes | all caught | 8 classes in 3 SRAM kinds caught, on the RTL and the final netlist | BIST fault simulation |
| RTL coverage | 90% lines and branches | passed | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 | 93.3% (one more equivalent) and 100% | sign-off mutants |





## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs: lock, design, bench, coverage and mutant checks, synthesis, floorplan and global placement, placed timing in every mode, equivalence of the placed netlist with the RTL and of the synthesized and placed netlists with release 1.1's RTL, early sign-off, the floorplan, constraint, scan-head, cell count and gated-register self-tests, and the scan, reset, BIST and facet table rewrite simulations |
| `make model` | the two Murphi models of buffer ownership and the bank pipeline (needs Debian's `rumur`) |
| `make signoff` | the layout to the filled GDS, the project's own checks on it, the hand-off views, and the whole sign-off run |
| `make handoff` | the hand-off views from the final database, with their read-back |
| `make report-ports` | the worst setup and hold path at each port, every mode at both corners |
| `make check-cells` | the final layout's cells by origin, held to bounds a little above release 1.1's figures |
| `make check-gated` | the share of the final netlist's registers clocked through a clock gate, by unit, held to at least 0.60 |
| `make report-repair` | the repair and hold cells by the net they serve (`build/hummock/repair_cells.csv`) |
| `make report-sram` | the worst setup and hold into and out of the SRAMs, and their clock lead |
| `make table-rewrite` | the facet table rewritten while events flow on the link, every returned pixel scored against the reference model (`tests/table_rewrite_tb.sv`), and the same run on RTL whose facet caches miss the table write, which must fail (`table-rewrite-selftest`) |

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
- `doc/release-1.0.rst`, `doc/release-1.1.rst`: what each release contains and its verdict
- `runs/`: the run table and records
- `murphi/README.rst`: what the protocol models check and the rules they fixed

## Status

Closed: the specification, the RTL (frozen), the self-checking testbench with twelve runs (locked), the
protocol models, the constraints of the three modes, the flow from synthesis through an ECO stage on
the routed layout to a sealed, filled GDS, the hand-off views, the project's own checks, and release
1.1's record run of commit 18281b5 and release run of commit e9e96e2, each from a clean checkout and each
SIGNOFF PASS. `signoff/pending` is empty.

Left open, outside sign-off:

- Release 1.1's target of at most 6,000 setup, design and hold repair cells is missed (7,601; see the
  release 1.1 targets above and the run record).
- The timing models leave out the crossing bounds given with `-through` or `-to`.
- The fill covers the keep-out, which holds no cells, wires or straps.
- Synthesis still reads the platform's I/O Liberty, which differs from the kit's in the pads' input load.
- Two mutants survive that are equivalent at the pins (the plan's review table, R22).
