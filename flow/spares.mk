# Reach of the spare cells on the final layout, and the check seen to fail on a copy without one cluster

# The leaf reach is held to the clock margins that make targets measured on the same layout
SPARE_REACH = $(call OPENROAD_PYTHON,scripts/spare_reach.py) $(1) flow/config $(BUILD)/targets/clock_full_slow.log
SPARE_CASE_TILE ?= 3_3

.PHONY: spare_reach spare_reach_case
spare_reach: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(BUILD)/targets
	@status=0; $(call SPARE_REACH,$(BUILD)/final/$(DESIGN).def) > $(BUILD)/targets/spare_reach.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL) ' $(BUILD)/targets/spare_reach.log; exit $$status

spare_reach_case: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(BUILD)/targets
	@python3 tests/cases/spares/remove_cluster.py $(BUILD)/final/$(DESIGN).def $(BUILD)/targets/spare_case.def \
		$(SPARE_CASE_TILE)
	@if $(call SPARE_REACH,$(BUILD)/targets/spare_case.def) > $(BUILD)/targets/spare_case.log 2>&1; then \
		echo "spare_reach passed a layout without cluster $(SPARE_CASE_TILE)"; exit 1; fi
	@grep -E '^FAIL  clusters: .*no cluster in tile $(subst _, ,$(SPARE_CASE_TILE))' $(BUILD)/targets/spare_case.log || \
		{ echo "spare_reach did not name the missing cluster $(SPARE_CASE_TILE)"; exit 1; }
	@grep -E '^FAIL  register reach ' $(BUILD)/targets/spare_case.log || \
		{ echo "spare_reach found every register in reach without cluster $(SPARE_CASE_TILE)"; exit 1; }
	@echo "spare_reach failed the layout without cluster $(SPARE_CASE_TILE)"

# The floorplan check seen to fail on a placed copy with one spare scan flop stitched into chain 0
.PHONY: check_floorplan_spare_case
check_floorplan_spare_case: $(BUILD)/place/$(DESIGN).odb
	@mkdir -p $(BUILD)/flow
	@python3 tests/cases/spares/stitch_spare.py $(BUILD)/place/$(DESIGN).def $(BUILD)/flow/spare_stitched.def \
		spare_$(SPARE_CASE_TILE)_scan_flop 0
	@if $(call OPENROAD_PYTHON,scripts/check_floorplan.py) $(BUILD)/flow/spare_stitched.def \
		> $(BUILD)/flow/check_floorplan_spare_case.log 2>&1; then \
		echo "check_floorplan passed a spare scan flop on a chain"; exit 1; fi
	@grep -E '^FAIL  spare scan flops: .*spare_$(SPARE_CASE_TILE)_scan_flop' $(BUILD)/flow/check_floorplan_spare_case.log || \
		{ echo "check_floorplan missed the spare scan flop on chain 0"; exit 1; }
	@echo "check_floorplan failed the spare scan flop on chain 0"

# The stages' spare check seen to stop on the final database with one spare flop removed
.PHONY: spare_check_case
spare_check_case: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(BUILD)/targets
	@if STAGE_DB=$(BUILD)/final/$(DESIGN).odb SPARE_CASE_CELL=spare_$(SPARE_CASE_TILE)_flop \
		$(call LAYOUT_RUN,tests/cases/spares/lose_spare.tcl) > $(BUILD)/targets/spare_check_case.log 2>&1; then \
		echo "the spare check passed a database that lost a spare cell"; exit 1; fi
	@grep -E '1 spare cells lost' $(BUILD)/targets/spare_check_case.log || \
		{ echo "the spare check did not stop on the lost spare cell"; exit 1; }
	@echo "the spare check stopped on the lost spare_$(SPARE_CASE_TILE)_flop"
