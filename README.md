# Hummock-HIST

Hummock-HIST is the receive processor of an industrial polygon-mirror lidar. It takes photon events
from a 32-pixel SPAD line sensor on a two-lane 100 MHz link, corrects them for the mirror facet,
builds a 32 x 512 range histogram for every pixel of the scan in eight 1024 x 64 SRAMs, and returns
the two strongest three-bin peaks of every column on an 8-bit forwarded-clock port. A host controls
it over SPI. It is one flat die in IHP SG13G2 with 77 pads, ten SRAMs and a 100 MHz core clock.

![Release 1.3 ECO nets](doc/figures/eco-1.3.png)

Release 1.3's nets over the cells around the spares it took, from the record run of commit 9a1d38a
(`make eco-picture`; `runs/2026-12-24-status-bit-eco.rst`): the return FIFO's `free` flops at the lower
right, the serializer's state flops at the upper right, the SPI target's address flops and the register
file's `read_data[7]` at the upper left. The whole die is in `doc/figures/layout.png` (release 1.2).

**Release 1.3 is signed off.** `make signoff SIGNOFF_ARGS=--release` ran from a clean checkout of commit
8068f31, rebuilt release 1.2 and its ECO to the filled, sealed GDS, the own checks and hand-off views of both,
and gave SIGNOFF PASS for both configurations with nothing pending. The testbench alone caught 27 of the 30
mutants of the patched RTL and 19 of 20 in control logic (`doc/release-1.3.rst`).

Release 1.3 adds `STATUS` bit 7, the return FIFO short of room for a pixel, to release 1.2 as a metal-only
ECO: 20 spare cells and 52 rerouted nets on Metal1 to Metal5, no cell added, removed, moved or resized, the
top metals unchanged (`doc/release-1.3.rst`). Release 1.2 (commit dcc5c3c, `doc/release-1.2.rst`) clocks
6,218 of the 7,866 registers through 235 latch clock gates. Release 1.1 (commit e9e96e2) recovered area on
the RTL of release 1.0 (commit be6290f).

**RTL.** Release 1.2's RTL, testbench, constraints and scripts stay as they are, and `make` rebuilds release
1.2 from them. Release 1.3's RTL and testbench changes are the patches in `eco/`, applied to a copy under
`build/eco`, and its layout is the ECO stage on release 1.2's routed database. Synthesis at high effort gives
36,514 cells for release 1.2 by sign-off's count. The outline is frozen at numbers derived from release 1.0's
synthesis (the plan, section Floorplan). An RTL change needs a reason from a report, a review or a failing
test, named in its commit.

## Targets and results

Figures are from release 1.3's record run of commit 9a1d38a from a clean checkout (`runs/signoff.csv`,
configuration `hummock_eco`); release 1.2's are the same but where the table says otherwise. "Bench" is the
sign-off bench check of the twelve testbench runs.

| target | specification | measured | source |
|---|---|---|---|
| Core clock, slow corner, OCV, setup | 10 ns, slack >= 0 | +0.297 ns, worst over every mode | sign-off slack |
| Hold, 50 ps uncertainty | slack >= 0 | +0.047 ns, worst over every mode and corner | sign-off slack |
| Clock gating checks | slack >= 0 | +0.677 ns setup, +0.224 ns hold | `make report-ports` |
| Port budgets | as the limits | passed in every mode | sign-off sdc |
| Shot retired, buffer drained | <= 300, <= 2,400 cycles | 271, 2,048 cycles | bench |
| Events lost at link peak | 0 | 0 | bench |
| Die area | <= 7,407,200 um2 | 7,407,107 um2 | sign-off goals |
| Power at the workload | 1.2: <= 110 mW; 1.3: within 1% of 102.85 mW | 102.85 mW | sign-off power, goals |
| Metal-only change | no cell added, removed, moved or resized; top metals kept | none; TopMetal1, TopMetal2 and their vias unchanged; 52 nets rerouted | sign-off frozen |
| Untouched wiring | as release 1.2 | 2,668 clock and 42,834 signal nets unchanged | ECO wiring comparison |
| Equivalence | netlist = RTL | passed against the patched RTL and its synthesis | sign-off equiv, rtl |
| Static IR drop at the workload | <= 1.6% per rail | 1.09% worst rail | sign-off ir |
| Clock skew, insertion (slow) | check limits | clk 0.262 ns, 2.393 ns | clock check |
| Decap | >= 75% of empty row area | 93.0% | decap check |
| Spare gates left | 2% of instances, 150 um reach | 1,100 free (2.39%), every cell within 122.4 um | spare check |
| DRC, LVS, antenna, density | clean | passed | sign-off drc, lvs, antenna |
| Scan | 8 equal chains | 983 to 984 flops, all shift on the final netlist | scan shift simulation |
| BIST fault classes | all caught | 8 classes in 3 SRAM kinds, RTL and final netlist | BIST fault simulation |
| RTL coverage | 90% lines and branches | 99.6% and 98.7% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 27 of 30 and 19 of 20 by the testbench alone on the patched RTL; 26 of 30 and 18 of 20 of a second draw (`--seed 2`) | sign-off mutants |

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs: function checks of both releases' RTL, the flow to global placement, placed timing, equivalence, early sign-off, and the project's own checks and self-tests |
| `make signoff` | release 1.2 rebuilt to the filled GDS, release 1.3's ECO on it, the own checks and hand-off views of both, and both sign-off runs |
| `make eco-layout`, `make eco-gds` | the ECO stage on release 1.2's routed database, and its filled, sealed GDS |
| `make eco-checks` | scan shift, four-state and BIST fault simulations of the ECO's netlist, floorplan, decap, clock and spare checks |
| `make eco-equivalence` | the ECO's final netlist proved against the patched RTL |
| `make handoff`, `make handoff-1.2` | the hand-off views of release 1.3 or 1.2, with their read-back |
| `make model` | the two Murphi models (needs Debian's `rumur`) |
| `make report-ports`, `make report-sram` | worst paths at each port and clock gate, and into and out of the SRAMs |
| `make equivalence-frozen` | release 1.2's netlists against release 1.1's RTL |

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

Closed: releases 1.1 and 1.2 (record and release runs SIGNOFF PASS), and release 1.3 (record run of commit 9a1d38a and release run of commit 8068f31, SIGNOFF PASS
for both configurations).
`signoff/pending` is empty.

Left open:

- Synthesis's own clock gate inference gives no gate on the whole chip (`tools/README.rst`), so the gates
  are written into the RTL.
- The link FIFO's clock gates are not placed by their registers, which are spread by bit over the FIFO.
- Release 1.1's target of at most 6,000 repair cells was missed (7,601); release 1.2 has 6,886.
- The timing models leave out the crossing bounds given with `-through` or `-to`.
- The fill covers the keep-out, which holds no cells, wires or straps.
- Synthesis still reads the platform's I/O Liberty, which differs from the kit's in the pads' input load.
- Mutants 17, 23 and 24 and control 96 of the default draw survive on the patched RTL, and six of the second
  draw, the same as on release 1.2's RTL (`runs/2026-12-24-testbench-release.rst`). Three of the second draw's
  are judged equivalent by reading alone.
