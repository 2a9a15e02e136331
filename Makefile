# Rajang-PCON: synthesis and layout of the block rajang_pcon
# Tool commands live in tools/tools.mk and the flow's settings, by stage, in flow/config/.

include tools/tools.mk
include flow/config/common.mk
include flow/config/synth.mk
include flow/config/floorplan.mk
include flow/config/pdn.mk
include flow/config/place.mk

export NUM_CORES := $(THREADS)
export FLOW_DIR := $(CURDIR)/flow

# build/ links to a cache outside the checkout
BUILD ?= build
DESIGN := $(DESIGN_NAME)

RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
export RTL_FILES
CONSTRAINTS := $(wildcard constraints/*.sdc)

STAGES := synth floorplan pdn place

.PHONY: all $(STAGES) check_floorplan check_floorplan_case early clean_flow FORCE
all: place check_floorplan

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
pdn: $(BUILD)/pdn/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb

# Stage inputs
# A stage reruns when the content of its inputs changes, not their dates: inputs.sha holds their sums
# and the tool's version, and is rewritten only when one of them differs.
INPUTS_synth := $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk \
                flow/config/common.mk flow/config/synth.mk
INPUTS_floorplan := $(BUILD)/synth/$(DESIGN).v $(CONSTRAINTS) tools/tools.mk flow/config/common.mk \
                    flow/config/floorplan.mk flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl
INPUTS_pdn := $(BUILD)/floorplan/$(DESIGN).odb $(CONSTRAINTS) tools/tools.mk flow/config/common.mk \
              flow/config/pdn.mk flow/setup.tcl flow/pdn.tcl
INPUTS_place := $(BUILD)/pdn/$(DESIGN).odb $(CONSTRAINTS) tools/tools.mk flow/config/common.mk \
                flow/config/place.mk flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl

VERSION_synth := $(SYNTH) --version
VERSION_floorplan := $(LAYOUT) --version
VERSION_pdn := $(LAYOUT) --version
VERSION_place := $(LAYOUT) --version

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(DESIGN).v
$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/$(DESIGN).odb
$(BUILD)/place/inputs.sha: $(BUILD)/pdn/$(DESIGN).odb

$(BUILD)/%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_$*); $(VERSION_$*) 2>&1; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A stage's run: the tool's command, its log and its time
define run_stage
	@rm -f $@
	@start=$$(date +%s); \
	$(2) > $(@D)/$(1).log 2>&1 || { tail -20 $(@D)/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(@D)/runtime.txt
endef

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	$(call run_stage,synth,STAGE_DIR=$(@D) $(call SYNTH_RUN,$(@D)/synth))

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha
	$(call run_stage,floorplan,STAGE_DIR=$(@D) STAGE_NETLIST=$(BUILD)/synth/$(DESIGN).v \
		$(call LAYOUT_RUN,flow/floorplan.tcl))

$(BUILD)/pdn/$(DESIGN).odb: $(BUILD)/pdn/inputs.sha
	$(call run_stage,pdn,STAGE_DIR=$(@D) STAGE_DB=$(BUILD)/floorplan/$(DESIGN).odb \
		$(call LAYOUT_RUN,flow/pdn.tcl))

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha
	$(call run_stage,place,STAGE_DIR=$(@D) STAGE_DB=$(BUILD)/pdn/$(DESIGN).odb \
		$(call LAYOUT_RUN,flow/place.tcl))

# Floorplan and scan targets held against the placed design, and the check seen to fail on a bad case
check_floorplan: $(BUILD)/place/$(DESIGN).odb
	$(call OPENROAD_PYTHON,scripts/check_floorplan.py) $(BUILD)/place/$(DESIGN).def

check_floorplan_case:
	@mkdir -p $(BUILD)/flow
	@if $(call OPENROAD_PYTHON,scripts/check_floorplan.py) tests/cases/floorplan/bad_placement.def \
		tests/cases/floorplan/config > $(BUILD)/flow/check_floorplan_case.log 2>&1; then \
		echo "check_floorplan passed a bad placement"; exit 1; fi
	@while read -r check; do \
		grep -q "^FAIL  $$check:" $(BUILD)/flow/check_floorplan_case.log || \
		{ echo "check_floorplan missed the fault in: $$check"; exit 1; }; \
	done < tests/cases/floorplan/expected_failures.txt
	@echo "check_floorplan failed the bad placement on every planted fault"

# Constraints and taps of the placed design, in all three modes
early: $(BUILD)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).def

clean_flow:
	rm -rf $(addprefix $(BUILD)/,$(STAGES))
