# Metal-only changes on a released base: make metal_change CHANGE=NAME [BASE_COMMIT=SHA]
# A change is a patch of net edits (eco/NAME/patch.tcl) and, where the logic changes, a patch of the RTL
# (eco/NAME/rtl.patch). Its layout, netlists and views are built in $(BUILD)/metal_NAME.

CHANGE ?=
ECO_DIR ?= eco
METAL := $(BUILD)/metal_$(CHANGE)

# Base
# Without BASE_COMMIT the base is the build of this checkout, held to the sums that it commits. With it,
# the release commit is exported, built and held to the sums committed in it.
BASE_SUMS_FILES := $(DESIGN).odb $(DESIGN).def $(DESIGN).gds
BASE_COMMIT ?=
TOP_MAKEFILE := $(firstword $(MAKEFILE_LIST))
ifeq ($(BASE_COMMIT),)
BASE_TREE := .
BASE_FINAL := $(BUILD)/final
BASE_SUMS ?= runs/base_sums.txt
BASE_BUILT :=
BASE_SOURCES := $(RTL_FILES) design.json
else
BASE_TREE := $(METAL)/base/tree
BASE_FINAL := $(METAL)/base/build/final
BASE_SUMS ?= $(BASE_TREE)/runs/base_sums.txt
BASE_BUILT := $(BASE_FINAL)/$(DESIGN).gds
BASE_SOURCES := $(BASE_TREE)/Makefile
endif

.PHONY: base_sums base_check base_check_case metal_change metal_views metal_synth metal_targets

# The sums of the release build, committed with the release
base_sums:
	@{ echo "# SHA-256 sums of the released base layout, written by make base_sums from the release build;"; \
	   echo "# make base_check and every metal-only change hold the base to them"; \
	   cd $(BUILD)/final && sha256sum $(BASE_SUMS_FILES); } > runs/base_sums.txt
	@cat runs/base_sums.txt

base_check: $(BASE_BUILT)
	@grep -v '^#' $(BASE_SUMS) | (cd $(BASE_FINAL) && sha256sum --check --strict -) || \
		{ echo "base_check: the base in $(BASE_FINAL) differs from $(BASE_SUMS)"; exit 1; }

# The check seen to fail on sums that no base has, on each of its files
base_check_case: $(BASE_BUILT)
	@if $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) base_check BASE_SUMS=tests/cases/base_sums/wrong_sums.txt \
		> $(BUILD)/base_check_case.log 2>&1; then \
		cat $(BUILD)/base_check_case.log; echo "base_check passed a base against wrong sums"; exit 1; fi
	@for file in $(BASE_SUMS_FILES); do \
		grep -q "^$$file: FAILED" $(BUILD)/base_check_case.log || \
		{ cat $(BUILD)/base_check_case.log; echo "base_check missed the wrong sum of $$file"; exit 1; }; \
	done
	@echo "base_check failed the base against wrong sums of $(BASE_SUMS_FILES)"

ifneq ($(BASE_COMMIT),)
$(BASE_TREE)/Makefile:
	@rm -rf $(BASE_TREE)
	@mkdir -p $(BASE_TREE)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_TREE)

$(BASE_FINAL)/$(DESIGN).gds: $(BASE_TREE)/Makefile
	$(MAKE) -C $(BASE_TREE) final views BUILD=$(abspath $(METAL)/base/build) THREADS=$(THREADS)
endif

# The checked base, copied into the change's folder with its scan chain report, which no metal change
# alters. Each copy is renewed only when its content differs.
$(METAL)/base/$(DESIGN).odb: FORCE
	@test -n "$(CHANGE)" || { echo "metal_change: give CHANGE=NAME"; exit 1; }
	@test -f $(ECO_DIR)/$(CHANGE)/patch.tcl || { echo "metal_change: $(ECO_DIR)/$(CHANGE)/patch.tcl is missing"; exit 1; }
	@$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) base_check
	@mkdir -p $(@D)
	@for file in $(BASE_SUMS_FILES) $(DESIGN).v $(DESIGN).spef; do \
		cmp -s $(BASE_FINAL)/$$file $(@D)/$$file || cp $(BASE_FINAL)/$$file $(@D)/$$file; \
	done
	@mkdir -p $(METAL)/place
	@cmp -s $(BASE_FINAL)/../place/scan_chains.rpt $(METAL)/place/scan_chains.rpt || \
		cp $(BASE_FINAL)/../place/scan_chains.rpt $(METAL)/place/scan_chains.rpt

# Net edits on the base, then the edited nets routed while every other wire is held
$(METAL)/patch/$(DESIGN).odb: $(METAL)/base/$(DESIGN).odb $(ECO_DIR)/$(CHANGE)/patch.tcl flow/metal_change.tcl $(LAYOUT_INPUTS)
	@mkdir -p $(@D)
	$(call run_stage,patch,STAGE_DIR=$(@D) STAGE_DB=$< PATCH=$(ECO_DIR)/$(CHANGE)/patch.tcl \
		$(call LAYOUT_RUN,flow/metal_change.tcl))

$(METAL)/route/$(DESIGN).def: $(METAL)/patch/$(DESIGN).odb flow/metal_route.tcl
	@mkdir -p $(@D)
	$(call run_stage,route,STAGE_DIR=$(@D) PATCH_DEF=$(METAL)/patch/$(DESIGN).def \
		EDITED_NETS=$(METAL)/patch/edited_nets.txt KEPT_NETS=$(METAL)/patch/kept_nets.txt ROUTE_LAYERS=$(METAL)/patch/route_layers.txt \
		$(call LAYOUT_RUN,flow/metal_route.tcl))

$(METAL)/splice/$(DESIGN).def: $(METAL)/route/$(DESIGN).def scripts/metal_splice.py
	@mkdir -p $(@D)
	$(call run_stage,splice,python3 scripts/metal_splice.py --base $(METAL)/base/$(DESIGN).def \
		--patched $(METAL)/patch/$(DESIGN).def --routed $< --edited $(METAL)/patch/edited_nets.txt \
		--kept $(METAL)/patch/kept_nets.txt --tech-lef $(TECH_LEF) --out $@ \
		--report $(@D)/change.txt)

$(METAL)/import/$(DESIGN).odb: $(METAL)/splice/$(DESIGN).def flow/metal_import.tcl
	@mkdir -p $(@D)
	$(call run_stage,import,STAGE_DIR=$(@D) METAL_DEF=$< $(call LAYOUT_RUN,flow/metal_import.tcl))

# The final database, DEF, netlist and parasitics, timed in every mode as the flow's last stage is
$(METAL)/final/$(DESIGN).odb: $(METAL)/import/$(DESIGN).odb flow/metal_finish.tcl $(LAYOUT_INPUTS)
	@mkdir -p $(@D)
	$(call run_stage,final,STAGE_DIR=$(@D) STAGE_DB=$< BASE_VIOLATIONS=$(METAL)/patch/base_violations.txt \
		$(TREE_TIMING) $(call LAYOUT_RUN,flow/metal_finish.tcl))

$(METAL)/final/$(DESIGN).gds: $(METAL)/final/$(DESIGN).odb scripts/def2gds.py
	$(call run_stage,gds,$(call KLAYOUT_RUN,scripts/def2gds.py) -rd def_file=$(METAL)/final/$(DESIGN).def \
		-rd tech_file=$(KLAYOUT_TECH) -rd lef_files="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
		-rd cell_gds="$(CELL_GDS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" -rd out_file=$@)

# Views of the changed layout, by the flow's own rules on the change's folder
metal_views: $(METAL)/final/$(DESIGN).gds
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) views BUILD=$(METAL) -o $(METAL)/final/$(DESIGN).odb -o $(METAL)/final/$(DESIGN).gds

# The base's RTL with the change's patch, synthesized in the change's folder, and a design description of
# that copy for the change's sign-off. The copy's files are listed in the Makefile's order of rtl/.
METAL_RTL = $$({ LC_ALL=C ls $(METAL)/rtl/*_pkg.sv; LC_ALL=C ls $(METAL)/rtl/*.sv | grep -v '_pkg\.sv$$'; } | tr '\n' ' ')

$(METAL)/rtl/patched: $(BASE_SOURCES) $(wildcard $(ECO_DIR)/$(CHANGE)/rtl.patch)
	@rm -rf $(METAL)/rtl
	@mkdir -p $(METAL)
	cp -r $(BASE_TREE)/rtl $(METAL)/rtl
	@if [ -f $(ECO_DIR)/$(CHANGE)/rtl.patch ]; then patch -p1 -d $(METAL) --no-backup-if-mismatch < $(ECO_DIR)/$(CHANGE)/rtl.patch; fi
	@touch $@

# Where the change patches the testbench, the bench's files are those of its patched copy too.
METAL_BENCH := $(if $(wildcard $(ECO_DIR)/$(CHANGE)/tb.patch),$(METAL)/tb/patched)

$(METAL)/design.json: $(BASE_SOURCES) $(METAL)/rtl/patched $(METAL_BENCH)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		copy = lambda names, folder: [sys.argv[2] + "/" + name if name.startswith(folder) else name for name in names]; \
		design["files"] = copy(design["files"], "rtl/"); \
		design["bench"]["files"] = copy(design["bench"]["files"], "tb/") if sys.argv[4] else design["bench"]["files"]; \
		json.dump(design, open(sys.argv[3], "w"), indent=2)' $(BASE_TREE)/design.json $(METAL) $@ "$(METAL_BENCH)"

metal_synth: $(METAL)/rtl/patched $(METAL)/design.json
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) synth BUILD=$(METAL) RTL_FILES="$(METAL_RTL)"

metal_change: $(METAL)/final/$(DESIGN).gds metal_synth
	@$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) metal_views
	@cat $(METAL)/splice/change.txt

# Clock targets of the changed layout, in the same runs as make targets
metal_targets: $(METAL)/final/$(DESIGN).odb
	@mkdir -p $(METAL)/targets
	@failed=0; \
	for run in $(TARGET_RUNS); do \
		mode=$${run%:*}; corner=$${run#*:}; log=$(METAL)/targets/clock_$${mode}_$${corner}.log; \
		$(call CLOCK_TARGETS,$$mode,$$corner,$(METAL)/final/$(DESIGN).def,$(METAL)/final/$(DESIGN).spef) \
			> $$log 2>&1 || failed=1; \
		grep -E '^(PASS|FAIL) ' $$log | sed "s/^/$$mode $$corner: /"; \
	done; \
	exit $$failed

# Rehearsal of a metal-only change before a release: metal revision 1 on a scratch copy of this
# checkout's layout, its clock targets and its REVISION read on the changed netlist, and the sign-off
# command's frozen, equivalence, RTL, routing, timing and clock checks on it. Its layout is not released.
REHEARSAL := rev1
.PHONY: rehearsal
rehearsal:
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) metal_change CHANGE=$(REHEARSAL)
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) metal_targets CHANGE=$(REHEARSAL)
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) gate_revision gate_revision_case METAL_REVISION=1 \
		DFT_STAGE=metal_$(REHEARSAL)/final GATE_DIR=$(BUILD)/metal_$(REHEARSAL)/gate \
		-o $(BUILD)/metal_$(REHEARSAL)/final/$(DESIGN).odb
	signoff run signoff/rajang_pcon_$(REHEARSAL).toml -j 4 --only frozen,equiv,rtl,routing,slack,clocks \
		--out $(BUILD)/signoff/rajang_pcon_$(REHEARSAL)

# Release copies of a change's LEF and timing models in its own folder, held equal to a fresh build by the
# change's sign-off configuration
.PHONY: metal_release_views
metal_release_views:
	@mkdir -p $(ECO_DIR)/$(CHANGE)/views
	cp $(METAL)/views/$(DESIGN).lef $(METAL)/views/$(DESIGN)_*.lib $(ECO_DIR)/$(CHANGE)/views/

# A change from the base of its release commit (eco/NAME/base_commit) to its sign-off
.PHONY: change_signoff
change_signoff:
	@test -f $(ECO_DIR)/$(CHANGE)/base_commit || { echo "change_signoff: $(ECO_DIR)/$(CHANGE)/base_commit is missing"; exit 1; }
	scripts/change_signoff.sh $(CHANGE) $$(cat $(ECO_DIR)/$(CHANGE)/base_commit)

# The worst setup and hold path through each edited net, in every mode at SS and FF, for the record
CHANGE_PATH_RUNS := full:slow full:fast half:slow half:fast shift:slow shift:fast
.PHONY: metal_paths
metal_paths: $(METAL)/final/$(DESIGN).odb
	@mkdir -p $(METAL)/targets
	@for run in $(CHANGE_PATH_RUNS); do \
		mode=$${run%:*}; corner=$${run#*:}; \
		MODE=$$mode CORNER=$$corner NETS=$(METAL)/patch/edited_nets.txt DEF=$(METAL)/final/$(DESIGN).def \
			SPEF=$(METAL)/final/$(DESIGN).spef CONSTRAINTS_DIR=constraints OUT=$(METAL)/targets/paths_$${mode}_$${corner}.tsv \
			$(call OPENROAD_TCL,scripts/change_paths.tcl) > $(METAL)/targets/paths_$${mode}_$${corner}.log 2>&1 || \
			{ tail -5 $(METAL)/targets/paths_$${mode}_$${corner}.log; exit 1; }; \
	done
	@cat $(METAL)/targets/paths_*.tsv | awk -F '\t' 'NR == 1 || $$1 != "mode"' | column -t -s '	'
