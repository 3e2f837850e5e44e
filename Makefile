# Hummock-HIST build and checks. `make test` is what CI runs.

.DEFAULT_GOAL := test
THREADS ?= 4
CONFIG := signoff/hummock.toml

include tools/tools.mk
include Makefile.flow
include Makefile.checks
include Makefile.layout
include Makefile.handoff

.PHONY: test function bench-111 model signoff report-gate-duty

# CI
test: tools-check function place report-place equivalence early check-floorplan check-floorplan-selftest \
      check-constraints-selftest check-scan-heads-selftest check-cells-selftest check-gds-stamps-selftest check-handoff-stamps-selftest check-gated-selftest checks bench-faults-selftest bench-checks bench-111

# FUNCTION
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

# The 111 MHz grade's description and bench: clk at 9.0 ns, link_clk at the sensor's 10 ns.
CONFIG_111 := signoff/hummock_111.toml
GRADE_111_DESIGN = build/designs/hummock_111.json

$(GRADE_111_DESIGN): design.json scripts/grade_design.py
	@mkdir -p $(dir $@)
	python3 scripts/grade_design.py design.json 111 > $@.new && mv $@.new $@

bench-111: $(GRADE_111_DESIGN)
	signoff run $(CONFIG_111) --only lock,design,bench --out build/signoff/bench_111 -j $(THREADS)

# PROTOCOL MODELS
model:
	$(MAKE) -C murphi

# FULL SIGN-OFF
# The layout is built to the filled GDS, the project's own checks run on it, the hand-off views are written and
# read back with the final netlist's simulations, then the sign-off command judges the one layout under each
# grade's configuration: the specification's limits at 100 MHz, and the 111 MHz grade's.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv. SIGNOFF_JOBS sets the sign-off run's cores
# apart from the flow's THREADS; the layout comes out the same at any thread count.
SIGNOFF_JOBS ?= $(THREADS)
# The two configurations run side by side, each with half of SIGNOFF_JOBS, because most of each run is the
# design rule check of the one GDS, much of which runs on one core.
signoff: $(GRADE_111_DESIGN) finish checks check-clocks check-decap check-spares check-cells check-gated check-layout-selftest \
         check-clear-end check-clear-end-selftest report-ports report-repair report-sram
	$(MAKE) --no-print-directory check-clocks report-ports report-sram REPORT_GRADE=100
	$(MAKE) handoff
	@mkdir -p build/signoff
	signoff run $(CONFIG) --out build/signoff/hummock -j $$(( ($(SIGNOFF_JOBS) + 1) / 2 )) $(SIGNOFF_ARGS) \
	  > build/signoff/hummock.log 2>&1 & first=$$!; \
	signoff run $(CONFIG_111) --out build/signoff/hummock_111 -j $$(( ($(SIGNOFF_JOBS) + 1) / 2 )) $(SIGNOFF_ARGS) \
	  > build/signoff/hummock_111.log 2>&1; second=$$?; wait $$first; first=$$?; \
	tail -n 3 build/signoff/hummock.log build/signoff/hummock_111.log; test $$first -eq 0 -a $$second -eq 0
	@case "$(SIGNOFF_ARGS)" in *--record*) for name in hummock hummock_111; do grep -q "^$$name," runs/signoff.csv \
	  || { echo "runs/signoff.csv holds no figures of $$name"; exit 1; }; done;; esac
	$(MAKE) report-gate-duty

# Enable duty and clock edges passed by each clock gate group, from the sign-off run's activity in the power
# window of the workload.
report-gate-duty:
	$(PYTHON) scripts/gate_duty.py --netlist build/hummock/final.v --activity build/signoff/hummock/activity/activity.tcl

# PICTURES
doc/figures/placed.png: build/hummock/place.def scripts/layout_picture.tcl
	DEF=$< PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_picture.tcl > build/hummock/logs/picture.log 2>&1
