# Hummock-HIST

Hummock-HIST is the receive processor of an industrial polygon-mirror lidar. It takes photon events
from a 32-pixel SPAD line sensor on a two-lane 100 MHz link, corrects them for the mirror facet,
builds a 32 x 512 range histogram for every pixel of the scan in eight 1024 x 64 SRAMs, and returns
the two strongest three-bin peaks of every column on an 8-bit forwarded-clock port. A host controls
it over SPI. It is one flat die in IHP SG13G2 with 77 pads, ten SRAMs and a 100 MHz core clock.

![Routed layout](doc/figures/layout.png)

Routed layout of the landed RTL (`make picture`; runs/2026-12-23-second-signoff.rst): the four bank pairs facing their channels, the central channel,
the north strip with the facet and return SRAMs, and the empty northeast keep-out.

**The design is not signed off.** The flow reaches a routed, filled and sealed GDS, and one whole
sign-off run has been made on it (21 checks passed, LVS and timing in every mode and corner among
them). Its failures, and the fixes made since, are in `runs/2026-12-23-first-signoff.rst`; what is
still open stands in `signoff/pending`.

## Targets and results

Placed figures are from the CI run of commit 06f46bb. Routed figures are from the sign-off run of the
rebuilt layout of the landed RTL (`runs/2026-12-23-second-signoff.rst`), and DRC and LVS from the whole
run of the layout before it (`runs/2026-12-23-first-signoff.rst`). "Bench" is the sign-off bench check
of the twelve testbench runs.

| target | specification | measured | source |
|---|---|---|---|
| Core clock, slow corner, OCV, setup | 10 ns, slack >= 0 | +0.372 ns placed; +0.415 ns routed and extracted | CI timing report; sign-off slack |
| Hold, 50 ps uncertainty | slack >= 0 | func and bist: +0.176 ns slow, -0.015 ns fast at one SRAM input; shift: -2.19 ns | sign-off slack (pending) |
| Port budgets | as the limits | passed in every mode | sign-off sdc |
| Shot retired | <= 300 cycles | 271 cycles | bench `shot_cycles` |
| Closed buffer drained | <= 2,400 cycles | 2,048 cycles | bench `drain_cycles` |
| Events lost at link peak | 0 | 0 | bench `peak_lost_events` |
| Cells | about 30,000 (ceiling 60,000) | 47,066 after synthesis | synthesis |
| Utilization | 53% | 52.8% (56.2% with placement repair) | floorplan check |
| Static IR drop at the workload | <= 1.6% per rail | 1.36% VDD, 1.02% VSS at 121 mW | sign-off ir |
| Decap | >= 75% of empty row area | 88.0% | decap check |
| Spare groups | 2% of instances, 150 um reach | 2.37%, every cell within 124 um | spare check |
| LVS | clean | passed (layout before the rebuild) | sign-off lvs |
| Antenna | clean | passed | sign-off antenna |
| DRC and density | clean | 15 windows of 800 um under the Metal2, Metal3 and Metal5 floors over the SRAMs | sign-off drc (pending) |
| Signal layers, routing rules | Metal1 to Metal5, clean | router's rules pass; routing within Metal5, but the bond pads carry the ports on TopMetal2 | sign-off routing (top_layer pending) |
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
| `make signoff` | the layout to the filled GDS, the project's own checks on it, and the whole sign-off run |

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
protocol models, the constraints of the three modes, the flow through global placement with scan, the
back end to a sealed GDS, and the project's own checks of floorplan, scan, reset, memory test, clock
latency, decap and spares.

Open:

- The mutant score is below its bar.
- No whole sign-off run of the landed commit exists: the rebuilt layout was judged without DRC, LVS
  and the function group, which ran on the layout before it.
- Hold in shift and one 15 ps hold miss at the fast corner, removal of the SPI frame reset in shift, and
  two crossing items about the reset requests.
- Metal density over the SRAM columns, and the pad ports' pins on TopMetal2 (`signoff/pending`).
- The cell count is above the planned 30,000, because the 64-entry link FIFO and the facet caches are
  flip-flops.
- RTL freeze is not declared.
