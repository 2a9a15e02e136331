# Spare cells of a layout: their reach, the stages' check and the layout targets, and the cases that
# each must fail

# The base's final layout, or with CHANGE=NAME the metal change's, whose list eco/NAME/spares_used.txt
# names the spares it used (a change without the file used none). SPARE_DEF and SPARES_USED may also be
# given alone.
ifeq ($(CHANGE),)
SPARE_DEF ?= $(BUILD)/final/$(DESIGN).def
SPARE_TARGETS ?= $(BUILD)/targets
else
SPARE_DEF ?= $(BUILD)/metal_$(CHANGE)/final/$(DESIGN).def
SPARE_TARGETS ?= $(BUILD)/metal_$(CHANGE)/targets
SPARES_USED ?= $(wildcard $(ECO_DIR)/$(CHANGE)/spares_used.txt)
SPARE_BASE_DEF ?= $(BUILD)/metal_$(CHANGE)/base/$(DESIGN).def
endif
SPARES_USED ?=
SPARE_DB = $(SPARE_DEF:.def=.odb)
# Spare cells of a DEF, for a database that no longer records placement's count
SPARE_COUNT = $$(grep -cE '^ *- spare_[0-9]+_[0-9]+_[a-z0-9_]+ [A-Z]' $(1))

# The leaf reach is held to the clock margins that make targets (make metal_targets for a change)
# measured on the same layout
SPARE_REACH = $(call OPENROAD_PYTHON,scripts/spare_reach.py) $(1) flow/config $(2)/clock_full_slow.log $(3)
LAYOUT_TARGETS = $(call OPENROAD_PYTHON,scripts/layout_targets.py) $(1) $(2)
SPARE_CASE_TILE ?= 3_3

.PHONY: spare_reach spare_check layout_targets
spare_reach: $(SPARE_DB)
	@mkdir -p $(SPARE_TARGETS)
	@status=0; $(call SPARE_REACH,$(SPARE_DEF),$(SPARE_TARGETS),$(SPARES_USED)) > $(SPARE_TARGETS)/spare_reach.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|LEFT|register block) ' $(SPARE_TARGETS)/spare_reach.log; exit $$status

spare_check: $(SPARE_DB)
	@mkdir -p $(SPARE_TARGETS)
	@status=0; STAGE_DB=$(SPARE_DB) SPARES_USED=$(SPARES_USED) \
		SPARE_CELLS=$(if $(SPARE_BASE_DEF),$(call SPARE_COUNT,$(SPARE_BASE_DEF))) $(call LAYOUT_RUN,flow/spare_check.tcl) \
		> $(SPARE_TARGETS)/spare_check.log 2>&1 || status=1; \
	grep -E '^Spare cells|spare cells' $(SPARE_TARGETS)/spare_check.log; exit $$status

layout_targets: $(SPARE_DB)
	@mkdir -p $(SPARE_TARGETS)
	@status=0; $(call LAYOUT_TARGETS,$(SPARE_DEF),$(SPARES_USED)) > $(SPARE_TARGETS)/layout.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL) ' $(SPARE_TARGETS)/layout.log; exit $$status

# The cases run on the base: this checkout's final layout, or the checked base that a change copies
# into its folder. They take the clock margins of the layout under check, since only the spare
# checks are under test.
ifeq ($(CHANGE),)
SPARE_CASE_BASE ?= $(BUILD)/final
SPARE_CASE_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
else
SPARE_CASE_BASE ?= $(BUILD)/metal_$(CHANGE)/base
SPARE_CASE_NETLIST ?= $(BUILD)/metal_$(CHANGE)/synth/$(DESIGN).v
endif

# The reach seen to fail on a copy of the base without one cluster
.PHONY: spare_reach_case
spare_reach_case: $(SPARE_CASE_BASE)/$(DESIGN).odb
	@mkdir -p $(SPARE_TARGETS)
	@python3 tests/cases/spares/remove_cluster.py $(SPARE_CASE_BASE)/$(DESIGN).def $(SPARE_TARGETS)/spare_case.def \
		$(SPARE_CASE_TILE)
	@if $(call SPARE_REACH,$(SPARE_TARGETS)/spare_case.def,$(SPARE_TARGETS)) > $(SPARE_TARGETS)/spare_case.log 2>&1; then \
		echo "spare_reach passed a layout without cluster $(SPARE_CASE_TILE)"; exit 1; fi
	@grep -E '^FAIL  clusters: .*no cluster in tile $(subst _, ,$(SPARE_CASE_TILE))' $(SPARE_TARGETS)/spare_case.log || \
		{ echo "spare_reach did not name the missing cluster $(SPARE_CASE_TILE)"; exit 1; }
	@grep -E '^FAIL  register reach ' $(SPARE_TARGETS)/spare_case.log || \
		{ echo "spare_reach found every register in reach without cluster $(SPARE_CASE_TILE)"; exit 1; }
	@echo "spare_reach failed the layout without cluster $(SPARE_CASE_TILE)"

# Spares put to use on copies of the base: the stages' check, the reach, the layout targets and the
# cell count must count the cell as used and fail while no list names it, and accept it once the list
# does. On the base itself, the same list names a cell that is still a spare and must fail, and so must
# a list with a cell that is no spare and a cell named twice.
SPARE_USE_LIST := tests/cases/spares/used_nand2.txt
SPARE_BAD_LIST := tests/cases/spares/bad_list.txt
SPARE_USE_CASES := input:spare_$(SPARE_CASE_TILE)_nand2:A output:spare_$(SPARE_CASE_TILE)_xor2:Y
CELL_KINDS = python3 scripts/cell_kinds.py $(1) $(SPARE_CASE_NETLIST) $(2)
.PHONY: spare_use_case
spare_use_case: $(SPARE_CASE_BASE)/$(DESIGN).odb $(SPARE_CASE_NETLIST)
	@mkdir -p $(SPARE_TARGETS)
	@spares=$(call SPARE_COUNT,$(SPARE_CASE_BASE)/$(DESIGN).def); \
	for case in $(SPARE_USE_CASES); do \
		set -- $$(echo $$case | tr : ' '); edit=$$1; cell=$$2; kind=$${cell##spare_$(SPARE_CASE_TILE)_}; \
		def=$(SPARE_TARGETS)/spare_$$edit.def; log=$(SPARE_TARGETS)/spare_$$edit; \
		if STAGE_DB=$(SPARE_CASE_BASE)/$(DESIGN).odb CASE_DEF=$$def SPARE_CASE_EDIT="$$edit $$cell $$3" \
			SPARE_CASE_LIST=$$([ $$edit = input ] && echo $(SPARE_USE_LIST)) \
			$(call LAYOUT_RUN,tests/cases/spares/use_spare.tcl) > $$log.check.log 2>&1; then \
			echo "the spare check passed $$cell with its $$edit in use and not listed"; exit 1; fi; \
		grep -q "$$cell used but not listed: $$edit $$3" $$log.check.log || \
			{ tail -3 $$log.check.log; echo "the spare check did not stop on $$cell"; exit 1; }; \
		if [ $$edit = input ] && ! grep -q "accepted $$cell as listed" $$log.check.log; then \
			echo "the spare check did not accept $$cell as listed"; exit 1; fi; \
		if $(call SPARE_REACH,$$def,$(SPARE_TARGETS)) > $$log.reach.log 2>&1; then \
			echo "spare_reach passed $$cell with its $$edit in use and not listed"; exit 1; fi; \
		grep -E "^FAIL  spare use: .*$$cell used but not listed: $$edit $$3" $$log.reach.log || \
			{ echo "spare_reach did not name $$cell as used"; exit 1; }; \
		grep -E "^FAIL  register reach $$kind: " $$log.reach.log || \
			{ echo "spare_reach still counted $$cell in the reach of $$kind"; exit 1; }; \
		if $(call LAYOUT_TARGETS,$$def) > $$log.layout.log 2>&1; then \
			echo "layout_targets passed $$cell with its $$edit in use and not listed"; exit 1; fi; \
		grep -E "^FAIL  spare use: .*$$cell used but not listed" $$log.layout.log || \
			{ echo "layout_targets did not name $$cell as used"; exit 1; }; \
		grep -E "^PASS  spare cells: $$((spares - 1)) of " $$log.layout.log || \
			{ echo "layout_targets still counted $$cell as a spare"; exit 1; }; \
		if $(call CELL_KINDS,$$def) > $$log.kinds.log 2>&1; then \
			echo "cell_kinds passed $$cell with its $$edit in use and not listed"; exit 1; fi; \
		grep -E "$$cell used but not listed" $$log.kinds.log || { echo "cell_kinds did not name $$cell as used"; exit 1; }; \
	done
	@$(call CELL_KINDS,$(SPARE_TARGETS)/spare_input.def,$(SPARE_USE_LIST)) > $(SPARE_TARGETS)/spare_input.listed_kinds.log 2>&1; \
	grep -E '^used spare cells +0 +1$$' $(SPARE_TARGETS)/spare_input.listed_kinds.log || \
		{ echo "cell_kinds did not count the cell of $(SPARE_USE_LIST) as used"; exit 1; }
	@$(call SPARE_REACH,$(SPARE_TARGETS)/spare_input.def,$(SPARE_TARGETS),$(SPARE_USE_LIST)) > $(SPARE_TARGETS)/spare_input.listed.log 2>&1; \
	grep -E '^PASS  spare use: ' $(SPARE_TARGETS)/spare_input.listed.log || \
		{ echo "spare_reach did not accept the cell of $(SPARE_USE_LIST) as used"; exit 1; }
	@$(call LAYOUT_TARGETS,$(SPARE_TARGETS)/spare_input.def,$(SPARE_USE_LIST)) > $(SPARE_TARGETS)/spare_input.listed_layout.log 2>&1; \
	grep -E '^PASS  spare use: ' $(SPARE_TARGETS)/spare_input.listed_layout.log || \
		{ echo "layout_targets did not accept the cell of $(SPARE_USE_LIST) as used"; exit 1; }
	@if STAGE_DB=$(SPARE_CASE_BASE)/$(DESIGN).odb SPARES_USED=$(SPARE_USE_LIST) $(call LAYOUT_RUN,flow/spare_check.tcl) \
		> $(SPARE_TARGETS)/spare_listed.check.log 2>&1; then \
		echo "the spare check passed the base with a listed cell that is still a spare"; exit 1; fi
	@grep -q 'spare_$(SPARE_CASE_TILE)_nand2 listed but still a spare' $(SPARE_TARGETS)/spare_listed.check.log || \
		{ echo "the spare check did not name the listed spare"; exit 1; }
	@if $(call SPARE_REACH,$(SPARE_CASE_BASE)/$(DESIGN).def,$(SPARE_TARGETS),$(SPARE_USE_LIST)) > $(SPARE_TARGETS)/spare_listed.reach.log 2>&1; then \
		echo "spare_reach passed the base with a listed cell that is still a spare"; exit 1; fi
	@grep -E '^FAIL  spare use: .*spare_$(SPARE_CASE_TILE)_nand2 listed but still a spare' $(SPARE_TARGETS)/spare_listed.reach.log || \
		{ echo "spare_reach did not name the listed spare"; exit 1; }
	@if $(call LAYOUT_TARGETS,$(SPARE_CASE_BASE)/$(DESIGN).def,$(SPARE_USE_LIST)) > $(SPARE_TARGETS)/spare_listed.layout.log 2>&1; then \
		echo "layout_targets passed the base with a listed cell that is still a spare"; exit 1; fi
	@grep -E '^FAIL  spare use: .*spare_$(SPARE_CASE_TILE)_nand2 listed but still a spare' $(SPARE_TARGETS)/spare_listed.layout.log || \
		{ echo "layout_targets did not name the listed spare"; exit 1; }
	@if STAGE_DB=$(SPARE_CASE_BASE)/$(DESIGN).odb SPARES_USED=$(SPARE_BAD_LIST) $(call LAYOUT_RUN,flow/spare_check.tcl) \
		> $(SPARE_TARGETS)/spare_bad_list.check.log 2>&1; then \
		echo "the spare check passed the list $(SPARE_BAD_LIST)"; exit 1; fi
	@grep -q 'listed but no spare cell' $(SPARE_TARGETS)/spare_bad_list.check.log && \
		grep -q 'a cell listed twice' $(SPARE_TARGETS)/spare_bad_list.check.log || \
		{ echo "the spare check missed a fault of $(SPARE_BAD_LIST)"; exit 1; }
	@if $(call SPARE_REACH,$(SPARE_CASE_BASE)/$(DESIGN).def,$(SPARE_TARGETS),$(SPARE_BAD_LIST)) > $(SPARE_TARGETS)/spare_bad_list.reach.log 2>&1; then \
		echo "spare_reach passed the list $(SPARE_BAD_LIST)"; exit 1; fi
	@grep -E '^FAIL  spare use: .*listed but no spare cell.*listed twice' $(SPARE_TARGETS)/spare_bad_list.reach.log || \
		{ echo "spare_reach missed a fault of $(SPARE_BAD_LIST)"; exit 1; }
	@echo "the spare checks failed the unlisted input and output in use, the listed spare and the bad list, and accepted the listed input"

# The stages' spare check seen to stop on the base's database with one spare flop removed
.PHONY: spare_check_case
spare_check_case: $(SPARE_CASE_BASE)/$(DESIGN).odb
	@mkdir -p $(SPARE_TARGETS)
	@if STAGE_DB=$(SPARE_CASE_BASE)/$(DESIGN).odb SPARE_CASE_CELL=spare_$(SPARE_CASE_TILE)_flop \
		$(call LAYOUT_RUN,tests/cases/spares/lose_spare.tcl) > $(SPARE_TARGETS)/spare_check_case.log 2>&1; then \
		echo "the spare check passed a database that lost a spare cell"; exit 1; fi
	@grep -E '1 spare cells lost' $(SPARE_TARGETS)/spare_check_case.log || \
		{ echo "the spare check did not stop on the lost spare cell"; exit 1; }
	@echo "the spare check stopped on the lost spare_$(SPARE_CASE_TILE)_flop"

# The floorplan check seen to fail on a placed copy with one spare scan flop stitched into chain 0, both
# unlisted and listed as used (a used spare flop stays off the chains), and on the placed base with
# that flop listed while it is still a spare
SPARE_SCAN_LIST := tests/cases/spares/used_scan_flop.txt
CHECK_FLOORPLAN = $(call OPENROAD_PYTHON,scripts/check_floorplan.py) $(1) flow/config $(2)
.PHONY: check_floorplan_spare_case
check_floorplan_spare_case: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(BUILD)/flow
	@python3 tests/cases/spares/stitch_spare.py $(BUILD)/place/$(DESIGN).def $(BUILD)/flow/spare_stitched.def \
		spare_$(SPARE_CASE_TILE)_scan_flop 0
	@if $(call CHECK_FLOORPLAN,$(BUILD)/flow/spare_stitched.def) > $(BUILD)/flow/check_floorplan_spare_case.log 2>&1; then \
		echo "check_floorplan passed a spare scan flop on a chain"; exit 1; fi
	@grep -E '^FAIL  spare scan flops: .*spare_$(SPARE_CASE_TILE)_scan_flop' $(BUILD)/flow/check_floorplan_spare_case.log || \
		{ echo "check_floorplan missed the spare scan flop on chain 0"; exit 1; }
	@grep -E '^FAIL  spare use: .*spare_$(SPARE_CASE_TILE)_scan_flop used but not listed' $(BUILD)/flow/check_floorplan_spare_case.log || \
		{ echo "check_floorplan did not count the stitched spare scan flop as used"; exit 1; }
	@if $(call CHECK_FLOORPLAN,$(BUILD)/flow/spare_stitched.def,$(SPARE_SCAN_LIST)) \
		> $(BUILD)/flow/check_floorplan_spare_listed.log 2>&1; then \
		echo "check_floorplan passed a used spare scan flop on a chain"; exit 1; fi
	@grep -E '^PASS  spare use: ' $(BUILD)/flow/check_floorplan_spare_listed.log || \
		{ echo "check_floorplan did not accept the listed spare scan flop as used"; exit 1; }
	@grep -E '^FAIL  spare scan flops: .*spare_$(SPARE_CASE_TILE)_scan_flop on chain 0' $(BUILD)/flow/check_floorplan_spare_listed.log || \
		{ echo "check_floorplan missed the used spare scan flop on chain 0"; exit 1; }
	@if $(call CHECK_FLOORPLAN,$(BUILD)/place/$(DESIGN).def,$(SPARE_SCAN_LIST)) \
		> $(BUILD)/flow/check_floorplan_spare_base.log 2>&1; then \
		echo "check_floorplan passed the base with a listed spare scan flop that is still a spare"; exit 1; fi
	@grep -E '^FAIL  spare use: .*spare_$(SPARE_CASE_TILE)_scan_flop listed but still a spare' \
		$(BUILD)/flow/check_floorplan_spare_base.log || \
		{ echo "check_floorplan did not name the listed spare scan flop"; exit 1; }
	@echo "check_floorplan failed the spare scan flop on chain 0, listed or not, and the listed spare"
