# Hummock-HIST

Hummock-HIST is the receive processor of an industrial polygon-mirror lidar. It takes photon events
from a 32-pixel SPAD line sensor on a two-lane 100 MHz link, corrects them for the mirror facet,
builds a 32 x 512 range histogram for every pixel of the scan in eight 1024 x 64 SRAMs, and returns
the two strongest three-bin peaks of every column on an 8-bit forwarded-clock port. A host controls
it over SPI. It is one flat die in IHP SG13G2 with 77 pads, ten SRAMs and a 100 MHz core clock.

![Placed floorplan](doc/figures/placed.png)

Global placement of commit 06f46bb (`make doc/figures/placed.png`), without the supply grid: the four
bank pairs facing their channels, the central channel, the north strip with the facet and return
SRAMs, and the empty northeast keep-out.

**The design is not signed off.** The flow reaches a routed and filled layout, but no whole sign-off
run has passed, and the open items stand in `signoff/pending`.

## Targets and results

Figures are from commit 06f46bb unless the source says otherwise. "Bench" is the sign-off bench
check of the twelve testbench runs. Routed figures come from the run record in
`runs/2026-12-23-clock-tree-and-route.rst`, taken with a configuration outside the repository.

| target | specification | measured | source |
|---|---|---|---|
| Core clock, slow corner, OCV, setup | 10 ns, slack >= 0 | +0.372 ns placed; +0.452 ns routed and extracted | CI timing report; run record |
| Hold at slow and fast | slack >= 0 | +0.227 ns slow, +0.050 ns fast (routed) | run record |
| Shot retired | <= 300 cycles | 271 cycles | bench `shot_cycles` |
| Closed buffer drained | <= 2,400 cycles | 2,048 cycles | bench `drain_cycles` |
| Events lost at link peak | 0 | 0 | bench `peak_lost_events` |
| Cells | about 30,000 (ceiling 60,000) | 47,066 after synthesis | synthesis |
| Utilization | 53% | 52.8% (56.2% with placement repair) | floorplan check |
| Static IR drop at the workload | <= 1.6% per rail | not yet measured | |
| Decap | >= 75% of empty row area | 88.3% | run record |
| Spare groups | 2% of instances, 150 um reach | 1,440 gates in 160 groups; reach not yet judged | run record |
| Antenna, DRC, LVS, density | clean | router: 0 violations; decks not yet run | run record |
| Scan | 8 equal chains | 8 chains of 982 to 983 flops, all shift | scan shift simulation |
| BIST fault classes | all caught | 8 classes in 3 SRAM kinds caught | BIST fault simulation |
| RTL coverage | 90% lines and branches | passed | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 | 76.7% and above 70% | sign-off mutants (pending) |

## Layout

| item | value |
|---|---|
| Die | 2,721.6 um square |
| Core | 1,993.4 x 1,995.8 um |
| Pair channel, central channel | 143.6 um, 416.5 um |
| Standard-cell area after synthesis | 741,605 um2 (plus 114,133 um2 of scan) |
| Bank queue depth | 4 (53,323 cells at 8, 47,408 at 4) |

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs: lock, design, bench, coverage and mutant checks, synthesis, floorplan and global placement, placed timing in every mode, equivalence of the placed netlist with the RTL, early sign-off, the floorplan and constraint self-tests, and the scan, reset and BIST simulations |
| `make model` | the two Murphi models of buffer ownership and the bank pipeline (needs Debian's `rumur`) |
| `make signoff` | the whole sign-off run |

The project needs the `signoff` command, which is its sign-off; only SIGNOFF PASS is signed off. The
synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are
described in `tools/README.rst`. The layout and picture scripts also use OpenROAD and KLayout, and the
checks Python 3.

`build/` holds every generated file and is never committed. The flow restarts from the stage whose
inputs changed.

## Documents

- `doc/spec.rst`: the plan, with units, budgets, buffer ownership, memories, clocks, test and floorplan
- `doc/interface.rst`: ports, formats, SPI, registers, resets and the outcome where requests meet
- `doc/design_review.rst`: review findings, fixes and the tests that cover them
- `doc/integration.rst`: board and host notes
- `runs/`: the run table and records
- `murphi/README.rst`: what the protocol models check and the rules they fixed

## Status

Closed: the specification, the RTL of every unit, the self-checking testbench with twelve runs, the
protocol models, the constraints of the three modes, the flow through global placement with scan, and
the project's own checks of floorplan, scan, reset and memory test.

Open:

- The mutant score is below its bar (`signoff/pending`).
- The whole sign-off run on the routed and filled layout, with IR drop, DRC and LVS, is still to pass.
- The cell count is above the planned 30,000, because the 64-entry link FIFO and the facet caches are
  flip-flops.
- RTL freeze is not declared.
