# Top-level testbench on the placed or routed netlist

GATE_DIR := $(BUILD)/gate
GATE_TESTS ?= reset_bounce rate_switch
# With the other lanes of make signoff beside it, reset_bounce had passed 26 of its 29 points on the routed
# netlist after 900 s
GATE_TIMEOUT := 1800
# The testbench with the interrupt's checks (tests/interrupt.mk)
BENCH_FILES = $(BUILD)/interrupt_bench/tb/tb_dp_monitor.sv $(BUILD)/interrupt_bench/tb/tb_rajang_pcon.sv

.PHONY: gate_bench gate_case

# The bench's file list in a run folder that dft_netlist has made. $(1): folder
define gate_files
	@printf '%s\n' $(1)/$(DESIGN).v $(1)/cells.v $(MACRO_MODELS) $(BENCH_FILES) > $(1)/files.f
endef

# One simulation for each run of $(2), each with its log, a TEST PASS or TEST FAIL line and its time. A run
# passes on exit 0 with BENCH PASS as its last verdict; passed and failed count them. $(1): folder, $(2): runs
define gate_runs
	passed=0; \
	failed=0; \
	for test in $(2); do \
		log=$(1)/$$test.log; \
		start=$$(date +%s); \
		timeout $(GATE_TIMEOUT) $(call SIM_RUN,$(1)/files.f,tb_rajang_pcon) $(SIM_NETLIST_FLAGS) +test=$$test \
			> $$log 2>&1; \
		status=$$?; \
		seconds=$$(( $$(date +%s) - start )); \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
		if [ $$status = 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
			echo "TEST PASS $$test ($$seconds s)"; \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); \
			if [ $$status = 124 ]; then reason="no end within $(GATE_TIMEOUT) s"; \
			elif [ -z "$$verdict" ]; then reason="no verdict, exit $$status"; \
			else reason="$$verdict"; fi; \
			echo "TEST FAIL $$test ($$seconds s): $$reason"; \
			grep -m 3 'CHECK FAIL' $$log | sed 's/^/    /'; \
		fi; \
	done
endef

# The runs of GATE_TESTS on a copy of the netlist of DFT_STAGE, zero delay
gate_bench: $(BUILD)/$(DFT_STAGE)/$(DESIGN).odb bench_design
	$(call dft_netlist,$(GATE_DIR)/$(DFT_STAGE),$(DFT_NETLIST))
	$(call gate_files,$(GATE_DIR)/$(DFT_STAGE))
	@$(call gate_runs,$(GATE_DIR)/$(DFT_STAGE),$(GATE_TESTS)); \
	echo "gate_bench: $$passed passed, $$failed failed"; \
	test $$failed = 0 && test $$passed -gt 0

# The same on a copy whose dp reset input is cut off inside the block: every run must fail
GATE_CASE_PORT ?= dp_rst_n
GATE_CASE_TESTS ?= reset_bounce
gate_case: $(BUILD)/$(DFT_STAGE)/$(DESIGN).odb bench_design
	@rm -rf $(GATE_DIR)/case && mkdir -p $(GATE_DIR)/case
	@python3 tests/cases/xprop/cut_reset.py $(DFT_NETLIST) $(GATE_DIR)/case/cut.v $(GATE_CASE_PORT)
	$(call dft_netlist,$(GATE_DIR)/case/run,$(GATE_DIR)/case/cut.v)
	$(call gate_files,$(GATE_DIR)/case/run)
	@$(call gate_runs,$(GATE_DIR)/case/run,$(GATE_CASE_TESTS)); \
	if [ $$passed != 0 ] || [ $$failed = 0 ]; then \
		echo "gate_case: the bench passed on a netlist whose $(GATE_CASE_PORT) is cut"; exit 1; fi; \
	echo "gate_case: every run failed on the netlist with $(GATE_CASE_PORT) cut"

# REVISION read through the register port of the routed netlist, and the same read held to the other
# metal revision, which must fail
.PHONY: gate_revision gate_revision_case
REVISION_DIR := $(GATE_DIR)/revision
# the metal revision that the netlist must read
METAL_REVISION ?= 0
gate_revision: $(BUILD)/$(DFT_STAGE)/$(DESIGN).odb
	$(call dft_netlist,$(REVISION_DIR),$(DFT_NETLIST))
	@printf '%s\n' $(REVISION_DIR)/$(DESIGN).v $(REVISION_DIR)/cells.v $(MACRO_MODELS) tests/revision/tb_revision.sv \
		> $(REVISION_DIR)/files.f
	@timeout $(GATE_TIMEOUT) $(call SIM_RUN,$(REVISION_DIR)/files.f,tb_revision) $(SIM_NETLIST_FLAGS) \
		+metal_revision=$(METAL_REVISION) > $(REVISION_DIR)/revision.log 2>&1 || { tail -5 $(REVISION_DIR)/revision.log; exit 1; }
	@grep -E '^REVISION|^TEST' $(REVISION_DIR)/revision.log

gate_revision_case: $(BUILD)/$(DFT_STAGE)/$(DESIGN).odb
	$(call dft_netlist,$(REVISION_DIR)_case,$(DFT_NETLIST))
	@printf '%s\n' $(REVISION_DIR)_case/$(DESIGN).v $(REVISION_DIR)_case/cells.v $(MACRO_MODELS) \
		tests/revision/tb_revision.sv > $(REVISION_DIR)_case/files.f
	@if timeout $(GATE_TIMEOUT) $(call SIM_RUN,$(REVISION_DIR)_case/files.f,tb_revision) $(SIM_NETLIST_FLAGS) \
		+metal_revision=$$(( 1 - $(METAL_REVISION) )) > $(REVISION_DIR)_case/revision.log 2>&1; then \
		echo "gate_revision_case: the netlist passed as metal revision $$(( 1 - $(METAL_REVISION) ))"; exit 1; fi
	@grep -q '^ERROR REVISION' $(REVISION_DIR)_case/revision.log || \
		{ tail -5 $(REVISION_DIR)_case/revision.log; echo "gate_revision_case: failed for another reason"; exit 1; }
	@echo "gate_revision_case: the netlist failed as metal revision $$(( 1 - $(METAL_REVISION) ))"
