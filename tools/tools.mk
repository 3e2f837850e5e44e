# SYNTHESIS, LAYOUT AND EQUIVALENCE TOOLS
THREADS ?= 4
SYNTHESIS = gatesyn
LAYOUT = laypnr -threads $(THREADS) -exit
SIMULATOR = poppy

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
view_lib = $(firstword $(wildcard $(PLATFORM_LIB)/$(1)) $(KIT_REF)/$(2)/$(1))
SLOW_LIBS = $(call view_lib,sg13g2_stdcell_slow_1p08V_125C.lib,sg13g2_stdcell/lib) \
            $(call view_lib,sg13g2_io_slow_1p08V_3p0V_125C.lib,sg13g2_io/lib) \
            $(foreach macro,$(MACROS),$(call view_lib,$(macro)_slow_1p08V_125C.lib,sg13g2_sram/lib))

# SYNTHESIS
BUILD_DIR ?= build/hummock
$(BUILD_DIR)/synth.inputs: tools/synth.tcl

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.inputs
	THREADS=$(THREADS) GRADE=$(GRADE) $(SYNTHESIS) tools/synth.tcl $(BUILD_DIR) $(TOP) $(RTL_FILES) > $(LOG_DIR)/synth.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(LOG_DIR)/synth.log; cat $(BUILD_DIR)/synth.stats

# EQUIVALENCE
# The checker refuses paths through links and inputs in its working folder, so it runs in the real
# folder with its inputs one level below. Scan is held off by scan_en and test_mode at 0.
EQCHECK_DIR = $(BUILD_DIR)/eqcheck
EQCHECK_WALL ?= 1800

# The checker reads a pad as a box, which would stop scan_en and test_mode at the pad. Both sides therefore
# take the pads as plain wires, and the macros stay boxes compared at their pins.
EQCHECK_LIBS = $(filter-out %/sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBS))

# One proof: $(1) the job's name, $(2) the netlist, $(3) the RTL files of the reference. The stages of the
# synthesis guide every proof, also those against release 1.1's RTL.
define prove
	rm -rf $(EQCHECK_DIR)/$(1) && mkdir -p $(EQCHECK_DIR)/$(1)/in
	printf '%s\n' 'module sg13g2_IOPadIn (input pad, output p2c); assign p2c = pad; endmodule' \
	  'module sg13g2_IOPadOut16mA (input c2p, output pad); assign pad = c2p; endmodule' > $(EQCHECK_DIR)/$(1)/in/pads.v
	printf '%s\n' $(foreach pad,Vdd Vss IOVdd IOVss,'module sg13g2_IOPad$(pad) (); endmodule') > $(EQCHECK_DIR)/$(1)/supply_pads.v
	$(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(EQCHECK_LIBS)) --all-boxes \
	  --findings $(EQCHECK_DIR)/$(1)/in/findings.txt -o $(EQCHECK_DIR)/$(1)/in/reference.v \
	  $(EQCHECK_DIR)/$(1)/in/pads.v $(EQCHECK_DIR)/$(1)/supply_pads.v $(3) \
	  > $(LOG_DIR)/eqcheck_$(1)_ref.log 2>&1 || { tail -20 $(LOG_DIR)/eqcheck_$(1)_ref.log; exit 1; }
	cp -r $(BUILD_DIR)/synth_stages $(EQCHECK_DIR)/$(1)/in/stages
	cp $(2) $(EQCHECK_DIR)/$(1)/in/netlist.v
	sed -e 's|@LIBS@|$(foreach lib,$(EQCHECK_LIBS),"$(lib)",)|; s|,]|]|' \
	  -e 's|@TOP@|$(TOP)|g; s|@THREADS@|$(THREADS)|; s|@WALL@|$(EQCHECK_WALL)|' tools/eqcheck.yaml.in \
	  > $(EQCHECK_DIR)/$(1)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)/$(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  echo "$(1): $$(grep -h 'Verdict' eqcheck.log | tail -1 | sed 's/.*Verdict: //' | cut -c1-60)"; \
	  test $$status -eq 0 || { tail -5 eqcheck.log; exit $$status; }
endef

# The placed, stitched netlist against the RTL.
equivalence: $(BUILD_DIR)/place.v $(BUILD_DIR)/synth.v tools/eqcheck.yaml.in
	$(call prove,place,$(BUILD_DIR)/place.v,$(RTL_FILES))

# The netlists against release 2.3's function, the RTL of its last RTL commit: the synthesized one and the placed,
# stitched one. Later timing changes to the RTL must keep that function. Release 2.3's link receiver counts a dropped
# event a link cycle later, so the proof against release 2.0's function (commit 3611154) no longer passes. The RTL
# is taken from its commit, which a shallow clone lacks until it is fetched.
FROZEN_RTL_COMMIT = 16abdb2
FROZEN_DIR = $(BUILD_DIR)/frozen_rtl
equivalence-frozen: $(BUILD_DIR)/place.v $(BUILD_DIR)/synth.v tools/eqcheck.yaml.in
	git rev-parse -q --verify $(FROZEN_RTL_COMMIT)^{commit} > /dev/null || git fetch -q --unshallow \
	  || { echo "commit $(FROZEN_RTL_COMMIT) of the frozen RTL is not in this clone"; exit 1; }
	rm -rf $(FROZEN_DIR) && mkdir -p $(FROZEN_DIR)
	git archive $(FROZEN_RTL_COMMIT) rtl design.json | tar -x -C $(FROZEN_DIR)
	python3 -c 'import json; print(" ".join("$(FROZEN_DIR)/" + f for f in json.load(open("$(FROZEN_DIR)/design.json"))["files"]))' \
	  > $(FROZEN_DIR)/files.txt
	$(MAKE) -j 2 equivalence-frozen-synth equivalence-frozen-place

# The two proofs take minutes each, so they run side by side.
equivalence-frozen-synth:
	$(call prove,frozen_synth,$(BUILD_DIR)/synth.v,$$(cat $(FROZEN_DIR)/files.txt))

equivalence-frozen-place:
	$(call prove,frozen_place,$(BUILD_DIR)/place.v,$$(cat $(FROZEN_DIR)/files.txt))

# SIMULATION
SIM_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
             $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
             $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)

# The RTL runs without delays, so the SRAM models' timing checks are turned off.
# Gate-level and own-check runs: four states, cells without their timing.
SIM_RUN = $(SIMULATOR) sim --threads $(THREADS)
SIM_NO_TIMING = -nospecify

# One run of the testbench: $(1) the RTL files, $(2) the plusargs.
bench_run = $(SIM_RUN) $(1) $(BENCH_FILES) $(addprefix -v ,$(SIM_MODELS)) $(SIM_NO_TIMING) --top $(BENCH_TOP) $(2)

sim:
	$(SIMULATOR) sim $(RTL_FILES) $(BENCH_FILES) $(addprefix -v ,$(SIM_MODELS)) -nospecify \
	  --top $(BENCH_TOP) --threads $(THREADS) $(BENCH_PLUSARGS)

.PHONY: equivalence equivalence-frozen equivalence-frozen-synth equivalence-frozen-place sim tools-check

# TOOL CHECK
# Every tool is part of the machine image; a missing one fails the run.
tools-check:
	@for tool in $(SYNTHESIS) laypnr eqcheck $(SIMULATOR) signoff verilator python3; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# The final netlist against the RTL, for a layout changed after routing.
equivalence-final: $(BUILD_DIR)/final.v $(BUILD_DIR)/synth.v tools/eqcheck.yaml.in
	$(call prove,final,$(BUILD_DIR)/final.v,$(RTL_FILES))
