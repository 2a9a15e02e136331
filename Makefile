# Rajang-PCON: synthesis and layout of the block rajang_pcon
# Tool commands live in tools/tools.mk and the flow's settings, by stage, in flow/config/.

include tools/tools.mk
include tools/equiv.mk
include flow/config/common.mk
include flow/config/synth.mk
include flow/config/floorplan.mk
include flow/config/pdn.mk
include flow/config/place.mk
include flow/config/cts.mk
include flow/config/route.mk
include flow/config/finish.mk

export NUM_CORES := $(THREADS)
export FLOW_DIR := $(CURDIR)/flow

# build/ links to a cache outside the checkout
BUILD ?= build
DESIGN := $(DESIGN_NAME)

RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
export RTL_FILES
CONSTRAINTS := $(wildcard constraints/*.sdc)

STAGES := synth floorplan pdn place cts route eco final

.PHONY: all $(STAGES) check_floorplan check_floorplan_case equiv equiv_case equiv_rtl early clean_flow FORCE
all: place check_floorplan

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
pdn: $(BUILD)/pdn/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb
cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
eco: $(BUILD)/eco/$(DESIGN).odb
final: $(BUILD)/final/$(DESIGN).gds

# Stage inputs
# A stage reruns when the content of its inputs changes, not their dates: inputs.sha holds their sums
# and the tool's version, and is rewritten only when one of them differs.
INPUTS_synth := $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk \
                flow/config/common.mk flow/config/synth.mk
LAYOUT_INPUTS := $(CONSTRAINTS) tools/tools.mk tools/layout_hooks.tcl flow/config/common.mk flow/setup.tcl \
                 flow/rules/v1_spacing.lef
INPUTS_floorplan := $(BUILD)/synth/$(DESIGN).v $(LAYOUT_INPUTS) flow/config/floorplan.mk flow/floorplan.tcl \
                    flow/scan_swap.tcl
INPUTS_pdn := $(BUILD)/floorplan/$(DESIGN).odb $(LAYOUT_INPUTS) flow/config/pdn.mk flow/pdn.tcl
INPUTS_place := $(BUILD)/pdn/$(DESIGN).odb $(LAYOUT_INPUTS) flow/config/place.mk flow/place.tcl \
                flow/scan_stitch.tcl flow/spares.tcl flow/spare_check.tcl
INPUTS_cts := $(BUILD)/place/$(DESIGN).odb $(LAYOUT_INPUTS) flow/config/cts.mk flow/cts.tcl flow/cts_repair.tcl \
              flow/spare_check.tcl
INPUTS_route := $(BUILD)/cts/$(DESIGN).odb $(LAYOUT_INPUTS) flow/config/cts.mk flow/config/route.mk flow/route.tcl \
                flow/spare_check.tcl
INPUTS_eco := $(BUILD)/route/$(DESIGN).odb $(LAYOUT_INPUTS) flow/config/cts.mk flow/config/route.mk flow/eco.tcl \
              flow/spare_check.tcl
INPUTS_final := $(BUILD)/eco/$(DESIGN).odb $(LAYOUT_INPUTS) flow/config/finish.mk flow/finish.tcl \
                flow/spare_check.tcl

VERSION_synth := $(SYNTH) --version
VERSION_floorplan := $(LAYOUT) --version
VERSION_pdn := $(LAYOUT) --version
VERSION_place := $(LAYOUT) --version
VERSION_cts := $(LAYOUT) --version
VERSION_route := $(LAYOUT) --version
VERSION_eco := $(LAYOUT) --version
VERSION_final := $(LAYOUT) --version

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(DESIGN).v
$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/$(DESIGN).odb
$(BUILD)/place/inputs.sha: $(BUILD)/pdn/$(DESIGN).odb
$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(DESIGN).odb
$(BUILD)/route/inputs.sha: $(BUILD)/cts/$(DESIGN).odb
$(BUILD)/eco/inputs.sha: $(BUILD)/route/$(DESIGN).odb
$(BUILD)/final/inputs.sha: $(BUILD)/eco/$(DESIGN).odb

$(BUILD)/%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_$*); $(VERSION_$*) 2>&1; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A stage's run: the tool's command, its log and its time
define run_stage
	@rm -f $@
	@start=$$(date +%s); \
	$(2) > $(@D)/$(1).log 2>&1 || { tail -20 $(@D)/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(@D)/$(1).time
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

# From the clock tree on, setup and hold are timed in every mode at the slow and fast corners. The trees
# are built in a session of the full-rate constraints and repaired in one of all modes.
TREE_TIMING := CORNERS="$(TREE_CORNERS)" MODES="$(TREE_MODES)"

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha
	$(call run_stage,cts_tree,STAGE_DIR=$(@D) STAGE_DB=$(BUILD)/place/$(DESIGN).odb CORNERS="$(TREE_CORNERS)" \
		$(call LAYOUT_RUN,flow/cts.tcl))
	$(call run_stage,cts,STAGE_DIR=$(@D) STAGE_DB=$(@D)/tree.odb $(TREE_TIMING) \
		$(call LAYOUT_RUN,flow/cts_repair.tcl))

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha
	$(call run_stage,route,STAGE_DIR=$(@D) STAGE_DB=$(BUILD)/cts/$(DESIGN).odb $(TREE_TIMING) \
		$(call LAYOUT_RUN,flow/route.tcl))

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha
	$(call run_stage,eco,STAGE_DIR=$(@D) STAGE_DB=$(BUILD)/route/$(DESIGN).odb $(TREE_TIMING) \
		$(call LAYOUT_RUN,flow/eco.tcl))

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha
	$(call run_stage,final,STAGE_DIR=$(@D) STAGE_DB=$(BUILD)/eco/$(DESIGN).odb $(TREE_TIMING) \
		$(call LAYOUT_RUN,flow/finish.tcl))

# The layout with the cells' own layouts merged in, for sign-off's decks
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb scripts/def2gds.py
	$(call run_stage,gds,$(call KLAYOUT_RUN,scripts/def2gds.py) -rd def_file=$(BUILD)/final/$(DESIGN).def \
		-rd tech_file=$(KLAYOUT_TECH) -rd lef_files="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
		-rd cell_gds="$(CELL_GDS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" -rd out_file=$@)

# Hand-off views of the final layout: abstract, timing model of each mode and corner, constraints of
# each mode, netlist, parasitics and GDS. The views rerun, as a stage does, when the content of their
# inputs changes.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast
MODES := full half shift
VIEW_LIBS := $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).lib))
VIEW_FILES := $(VIEWS)/$(DESIGN).lef $(VIEW_LIBS) $(foreach mode,$(MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) \
              $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN).gds
export VIEW_HOOKS := $(CURDIR)/tools/view_hooks.tcl
INPUTS_views := $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).spef $(LAYOUT_INPUTS) flow/views.tcl \
                tools/view_hooks.tcl
VERSION_views := $(LAYOUT) --version
$(VIEWS)/inputs.sha: $(BUILD)/final/$(DESIGN).odb
VIEW_RUN = STAGE_DIR=$(VIEWS) STAGE_DB=$(BUILD)/final/$(DESIGN).odb VIEW=$(1) VIEW_FILE=$@ $(2) \
           $(call LAYOUT_RUN,flow/views.tcl)

.PHONY: views
views: $(VIEW_FILES)

# The timing models are written from constraints without driving cells, in every file that a mode sources
VIEW_CONSTRAINTS := $(addprefix $(VIEWS)/constraints/,$(notdir $(CONSTRAINTS)))
$(VIEWS)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	@sed '/^[[:space:]]*set_driving_cell/d' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS)/$(DESIGN).lef: $(VIEWS)/inputs.sha
	$(call run_stage,lef,$(call VIEW_RUN,lef))

# One session for each mode and corner (rajang_pcon_MODE_CORNER.lib), with that corner's libraries
# alone; the one set of extraction rules of the kit gives the same parasitics at every corner
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/inputs.sha $(VIEW_CONSTRAINTS)
	$(call run_stage,lib_$*,$(call VIEW_RUN,lib,MODE=$(word 1,$(subst _, ,$*)) CORNERS=$(word 2,$(subst _, ,$*)) \
		SDC_FILE=$(VIEWS)/constraints/$(word 1,$(subst _, ,$*)).sdc SPEF_FILE=$(BUILD)/final/$(DESIGN).spef))

$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/inputs.sha
	$(call run_stage,sdc_$*,$(call VIEW_RUN,sdc,SDC_FILE=constraints/$*.sdc))

$(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN).gds: $(VIEWS)/%: $(BUILD)/final/% $(BUILD)/final/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

# Each timing model held to the flat timing of the routed block, port by port, in its mode and at its
# corner, and the check seen to fail on the full-rate model under the half-rate budgets
STA := sta
STA_RUN := $(STA) -no_splash -exit -threads $(THREADS)
ABSTRACT_CHECK = python3 scripts/check_abstract.py --views $(VIEWS) --netlist $(BUILD)/final/$(DESIGN).v \
                 --spef $(BUILD)/final/$(DESIGN).spef --sta "$(STA_RUN)"

.PHONY: abstract_check abstract_check_case
abstract_check: $(VIEW_LIBS)
	$(ABSTRACT_CHECK) --out $(BUILD)/abstract_check

abstract_check_case: $(VIEW_LIBS)
	@mkdir -p $(BUILD)/abstract_check_case
	@if $(ABSTRACT_CHECK) --out $(BUILD)/abstract_check_case --model-mode full --modes half --corners slow \
		> $(BUILD)/abstract_check_case/check.log 2>&1; then \
		cat $(BUILD)/abstract_check_case/check.log; echo "abstract_check passed the full-rate model under half-rate budgets"; exit 1; fi
	@grep -E '^FAIL ' $(BUILD)/abstract_check_case/check.log
	@echo "abstract_check failed the full-rate model under half-rate budgets"

# Release copies of the LEF and the timing models in views/, which sign-off holds equal to a fresh build
.PHONY: release_views
release_views: $(VIEWS)/$(DESIGN).lef $(VIEW_LIBS)
	cp $^ views/

# A small picture of the layout
.PHONY: picture
picture: runs/$(DESIGN).png

runs/$(DESIGN).png: $(BUILD)/final/$(DESIGN).gds scripts/picture.py
	@mkdir -p $(@D)
	$(call KLAYOUT_RUN,scripts/picture.py) -rd gds_file=$< -rd out_file=$@

# The floorplan picture: cells coloured by unit, macros named. KLayout's Qt layer draws its text, so it runs
# with a window system that needs no display.
.PHONY: floorplan_picture
floorplan_picture: runs/$(DESIGN)_floorplan.png

runs/$(DESIGN)_floorplan.png: $(BUILD)/final/$(DESIGN).odb scripts/floorplan_picture.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rx -r scripts/floorplan_picture.py \
		-rd def_file=$(BUILD)/final/$(DESIGN).def -rd lef_files="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
		-rd out_file=$@

# Targets that sign-off does not measure, held to the final layout: utilization, outline, SLVT share and
# pin sides, and the insertion delay and skew of each clock domain in every mode (skew at both corners
# in full, where the functional and scan clocks share their trees)
TARGET_RUNS := full:slow half:slow full:fast shift:slow
CLOCK_TARGETS = MODE=$(1) CORNER=$(2) DEF=$(3) SPEF=$(4) CONSTRAINTS_DIR=constraints \
                $(call OPENROAD_TCL,scripts/clock_targets.tcl)

.PHONY: targets targets_cases
targets: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(BUILD)/targets
	@failed=0; \
	$(call OPENROAD_PYTHON,scripts/layout_targets.py) $(BUILD)/final/$(DESIGN).def $(SPARES_USED) > $(BUILD)/targets/layout.log 2>&1 \
		|| failed=1; \
	grep -E '^(PASS|FAIL) ' $(BUILD)/targets/layout.log; \
	for run in $(TARGET_RUNS); do \
		mode=$${run%:*}; corner=$${run#*:}; log=$(BUILD)/targets/clock_$${mode}_$${corner}.log; \
		$(call CLOCK_TARGETS,$$mode,$$corner,$(BUILD)/final/$(DESIGN).def,$(BUILD)/final/$(DESIGN).spef) \
			> $$log 2>&1 || failed=1; \
		grep -E '^(PASS|FAIL) ' $$log | sed "s/^/$$mode $$corner: /"; \
	done; \
	exit $$failed

# Each target script seen to fail on a bad input of tests/cases, on every fault planted there
targets_cases: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(BUILD)/targets
	@if $(call OPENROAD_PYTHON,scripts/layout_targets.py) tests/cases/layout_targets/bad_layout.def \
		> $(BUILD)/targets/layout_case.log 2>&1; then echo "layout_targets passed a bad layout"; exit 1; fi
	@while read -r target; do \
		grep -q "^FAIL  $$target:" $(BUILD)/targets/layout_case.log || \
		{ echo "layout_targets missed the fault in: $$target"; exit 1; }; \
	done < tests/cases/layout_targets/expected_failures.txt
	@echo "layout_targets failed the bad layout on every planted fault"
	@STAGE_DIR=$(BUILD)/targets STAGE_DB=$(BUILD)/final/$(DESIGN).odb CASE_DEF=$(BUILD)/targets/late_clocks.def \
		$(call LAYOUT_RUN,tests/cases/clock_targets/late_clocks.tcl) > $(BUILD)/targets/late_clocks.log 2>&1
	@if $(call CLOCK_TARGETS,full,slow,$(BUILD)/targets/late_clocks.def,) > $(BUILD)/targets/clock_case.log 2>&1; then \
		echo "clock_targets passed a bad layout"; exit 1; fi
	@while read -r target; do \
		grep -q "^FAIL  $${target%% *} .* $${target#* }" $(BUILD)/targets/clock_case.log || \
		{ echo "clock_targets missed the fault in: $$target"; exit 1; }; \
	done < tests/cases/clock_targets/expected_failures.txt
	@echo "clock_targets failed the bad layout on every planted fault"

# Insertion delay of frl_clk and dp_clk from their pins in each mode at the slow and fast corners, for the
# integration notes. It reads the constraints without driving cells that the Liberty views come from.
STA := sta
INSERTION_LIBS_slow = $(WC_LIB_FILES)
INSERTION_LIBS_fast = $(BC_LIB_FILES)
INSERTION_RUNS := $(foreach mode,$(MODES),$(mode)_slow $(mode)_fast)

.PHONY: clock_insertion
clock_insertion: $(foreach run,$(INSERTION_RUNS),$(BUILD)/targets/insertion_$(run).log)
	@for log in $^; do sed -n '/^clock /,$$p' $$log; done

$(BUILD)/targets/insertion_%.log: $(BUILD)/final/$(DESIGN).odb scripts/clock_insertion.tcl \
                                  $(foreach mode,common $(MODES),$(VIEWS)/constraints/$(mode).sdc)
	@mkdir -p $(@D)
	@echo "clock insertion: $*"
	@MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
		LIB_FILES="$(INSERTION_LIBS_$(word 2,$(subst _, ,$*)))" NETLIST=$(BUILD)/final/$(DESIGN).v \
		SPEF=$(BUILD)/final/$(DESIGN).spef CONSTRAINTS_DIR=$(VIEWS)/constraints \
		$(STA) -no_init -exit scripts/clock_insertion.tcl > $@.new 2>&1 || { tail -5 $@.new; exit 1; }
	@mv $@.new $@

# Worst paths of the final layout for the run records: five setup paths at SS in full and in half, and
# the five worst hold paths at FF over all modes, each path once with the mode that shows it first
WORST_PATH_RUNS := full:slow:setup half:slow:setup full:fast:hold half:fast:hold shift:fast:hold
WORST_PATHS = MODE=$(1) CORNER=$(2) CHECK=$(3) COUNT=5 DEF=$(BUILD)/final/$(DESIGN).def \
              SPEF=$(BUILD)/final/$(DESIGN).spef OUT=$(4) $(call OPENROAD_TCL,scripts/worst_paths.tcl)

.PHONY: worst_paths
worst_paths: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(BUILD)/reports
	@for run in $(WORST_PATH_RUNS); do \
		set -- $$(echo $$run | tr : ' '); \
		$(call WORST_PATHS,$$1,$$2,$$3,$(BUILD)/reports/worst_$$1_$$2_$$3.tsv) \
			> $(BUILD)/reports/worst_$$1_$$2_$$3.log 2>&1 || { tail -5 $(BUILD)/reports/worst_$$1_$$2_$$3.log; exit 1; }; \
	done
	@{ head -n 1 $(BUILD)/reports/worst_full_slow_setup.tsv; \
	   tail -q -n +2 $(BUILD)/reports/worst_full_slow_setup.tsv; \
	   tail -q -n +2 $(BUILD)/reports/worst_half_slow_setup.tsv; \
	   tail -q -n +2 $(BUILD)/reports/worst_*_fast_hold.tsv | sort -t '	' -k 4,4g | \
	     awk -F '	' '!seen[$$5 FS $$6]++' | head -n 5; \
	 } > $(BUILD)/reports/worst_paths.tsv
	@column -t -s '	' $(BUILD)/reports/worst_paths.tsv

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

# Equivalence of the placed netlist with the synthesized one, and the check seen to fail on a copy with
# one gate changed. The synthesized netlist against the RTL is equiv_rtl.
equiv: $(BUILD)/place/$(DESIGN).odb
	@$(call EQUIV_CHECK_NETLISTS,place,$(BUILD)/place/$(DESIGN).v,$(BUILD)/synth/$(DESIGN).v)

equiv_case: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(BUILD)/equiv
	@python3 tests/cases/equiv/swap_gate.py $(BUILD)/place/$(DESIGN).v $(BUILD)/equiv/$(DESIGN)_swapped.v 'u_regs/rdata_q[0]'
	@$(call EQUIV_CHECK_NETLISTS_FAILS,case,$(BUILD)/equiv/$(DESIGN)_swapped.v,$(BUILD)/synth/$(DESIGN).v)

equiv_rtl: $(BUILD)/synth/$(DESIGN).v
	@$(call EQUIV_CHECK,rtl,$(BUILD)/synth/$(DESIGN).v)

# Constraints and taps of the placed design, in all three modes
early: $(BUILD)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).def

clean_flow:
	rm -rf $(addprefix $(BUILD)/,$(STAGES))
include tests/tests.mk
include tests/dft.mk
include tests/mux_sdf.mk
include tests/gate.mk
include flow/spares.mk
include tests/xreset.mk
include flow/metal_change.mk
include tests/metal_tests.mk
include tests/interrupt.mk
