# Hummock-HIST build and checks. `make test` is what CI runs.

.DEFAULT_GOAL := test
THREADS ?= 4
CONFIG := signoff/hummock.toml

include tools/tools.mk
include Makefile.flow
include Makefile.checks
include Makefile.layout
include Makefile.handoff
include Makefile.eco

.PHONY: test function model signoff signoff-1.2 handoff handoff-1.2 report-gate-duty

# CI
test: tools-check function place report-place equivalence equivalence-frozen early check-floorplan check-floorplan-selftest \
      check-constraints-selftest check-scan-heads-selftest check-cells-selftest check-gated-selftest checks eco-bench

# FUNCTION
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

# PROTOCOL MODELS
model:
	$(MAKE) -C murphi

# FULL SIGN-OFF
# Release 1.2 is rebuilt to the filled GDS, the project's own checks run on it, the hand-off views are written and
# read back with the final netlist's simulations, then the sign-off command runs. Release 1.3 is the metal-only
# ECO on release 1.2's routed database, checked and signed off alike with its own configuration.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv. SIGNOFF_JOBS sets the sign-off run's cores
# apart from the flow's THREADS; the layout comes out the same at any thread count.
SIGNOFF_JOBS ?= $(THREADS)
signoff: signoff-1.2 signoff-1.3

signoff-1.2: finish checks check-clocks check-decap check-spares check-cells check-gated check-layout-selftest \
             report-ports report-repair report-sram
	$(MAKE) handoff-1.2
	signoff run $(CONFIG) --out build/signoff/hummock -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) report-gate-duty

# HAND-OFF
# The views of release 1.3 by default, and release 1.2's on request.
handoff: handoff-1.3

handoff-1.2:
	$(MAKE) handoff-die

# Enable duty and clock edges passed by each clock gate group, from the sign-off run's activity in the power
# window of the workload.
report-gate-duty:
	$(PYTHON) scripts/gate_duty.py --netlist build/hummock/final.v --activity build/signoff/hummock/activity/activity.tcl

# PICTURES
doc/figures/placed.png: build/hummock/place.def scripts/layout_picture.tcl
	DEF=$< PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl > build/hummock/logs/picture.log 2>&1
