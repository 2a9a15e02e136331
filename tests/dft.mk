# Scan shift and four-state reset simulations

include tools/dft.mk

DFT_DIR := $(BUILD)/dft
# place, or final for the routed netlist
DFT_STAGE ?= place
DFT_NETLIST = $(BUILD)/$(DFT_STAGE)/$(DESIGN).v
SCAN_REPORT := $(BUILD)/place/scan_chains.rpt
SCAN_CASE_CHAIN ?= 3
MACRO_MODELS := $(sort $(wildcard tb/ram/*.sv))
DFT_TIMEOUT := 600

.PHONY: scan_shift scan_case scan_gate_case xprop xprop_rtl xprop_netlist xprop_case

# A run folder with its own copy of the netlist and the kit models it uses, so that a stage
# rebuilt meanwhile cannot mix two netlists. $(1): folder, $(2): netlist
define dft_netlist
	@rm -rf $(1) && mkdir -p $(1)
	@cp $(2) $(1)/$(DESIGN).v
	@python3 tests/scan/netlist.py models $(1)/$(DESIGN).v $(1)/cells.v > /dev/null
endef

# Scan chains of the copy against the flow's report, and the shift bench's file list. $(1): folder
define scan_files
	@cp $(SCAN_REPORT) $(1)/scan_chains.rpt
	@python3 tests/scan/scan_chains.py $(1)/$(DESIGN).v $(1)/scan_chains.rpt $(1)/chains.f | tee $(1)/chains.txt
	@{ printf '%s\n' $(1)/$(DESIGN).v $(1)/cells.v $(MACRO_MODELS) tests/scan/tb_scan_shift.sv; \
	   cat $(1)/chains.f; } > $(1)/files.f
endef

# One simulation with its log and time; the bench's verdict is its last TEST line and the exit code.
# $(1): folder, $(2): bench, $(3): simulator options
define dft_sim
	@start=$$(date +%s); \
	timeout $(DFT_TIMEOUT) $(call SIM_RUN,$(1)/files.f,$(2)) $(3) > $(1)/sim.log 2>&1; \
	echo $$? > $(1)/sim.status; \
	echo "$(2) in $(1): $$(( $$(date +%s) - start )) s, exit $$(cat $(1)/sim.status)" | tee $(1)/sim.time
endef

dft_passed = test "$$(cat $(1)/sim.status)" = 0 && \
	test "$$(grep -E '^TEST (PASS|FAIL)' $(1)/sim.log | tail -n 1)" = "TEST PASS"

# Scan shift through all eight chains of the placed (or routed) netlist
scan_shift: $(BUILD)/$(DFT_STAGE)/$(DESIGN).odb
	$(call dft_netlist,$(DFT_DIR)/scan_$(DFT_STAGE),$(DFT_NETLIST))
	$(call scan_files,$(DFT_DIR)/scan_$(DFT_STAGE))
	$(call dft_sim,$(DFT_DIR)/scan_$(DFT_STAGE),tb_scan_shift,$(SIM_NETLIST_FLAGS))
	@grep -E '^(PASS|FAIL) chain|shifts at|^TEST' $(DFT_DIR)/scan_$(DFT_STAGE)/sim.log
	@$(call dft_passed,$(DFT_DIR)/scan_$(DFT_STAGE))

# The same bench on a copy with one flop cut out of one chain: it must fail on that chain alone
scan_case: $(BUILD)/$(DFT_STAGE)/$(DESIGN).odb
	@rm -rf $(DFT_DIR)/scan_case && mkdir -p $(DFT_DIR)/scan_case
	@python3 tests/cases/scan/break_chain.py $(DFT_NETLIST) $(DFT_DIR)/scan_case/broken.v $(SCAN_CASE_CHAIN)
	$(call dft_netlist,$(DFT_DIR)/scan_case/run,$(DFT_DIR)/scan_case/broken.v)
	$(call scan_files,$(DFT_DIR)/scan_case/run)
	$(call dft_sim,$(DFT_DIR)/scan_case/run,tb_scan_shift,$(SIM_NETLIST_FLAGS))
	@grep -E '^(PASS|FAIL) chain|^TEST' $(DFT_DIR)/scan_case/run/sim.log
	@if $(call dft_passed,$(DFT_DIR)/scan_case/run); then \
		echo "scan_case: the shift passed a broken chain"; exit 1; fi
	@test "$$(grep -c '^FAIL chain' $(DFT_DIR)/scan_case/run/sim.log)" = 1 && \
		grep -q '^FAIL chain $(SCAN_CASE_CHAIN):' $(DFT_DIR)/scan_case/run/sim.log || \
		{ echo "scan_case: the shift did not fail on chain $(SCAN_CASE_CHAIN) alone"; exit 1; }
	@echo "scan_case: the shift failed on the broken chain $(SCAN_CASE_CHAIN) and on no other"

# Outputs known after each reset: the RTL, then the placed (or routed) netlist
xprop: xprop_rtl xprop_netlist

xprop_rtl:
	@rm -rf $(DFT_DIR)/xprop_rtl && mkdir -p $(DFT_DIR)/xprop_rtl
	@printf '%s\n' $(RTL_FILES) tb/cells/kit_cells.sv tb/cells/tie_cells.sv $(MACRO_MODELS) tests/xprop/tb_xprop.sv \
		> $(DFT_DIR)/xprop_rtl/files.f
	$(call dft_sim,$(DFT_DIR)/xprop_rtl,tb_xprop,$(SIM_DFT_FLAGS))
	@grep -E 'unknown|reads|^TEST' $(DFT_DIR)/xprop_rtl/sim.log
	@$(call dft_passed,$(DFT_DIR)/xprop_rtl)

xprop_netlist: $(BUILD)/$(DFT_STAGE)/$(DESIGN).odb
	$(call dft_netlist,$(DFT_DIR)/xprop_$(DFT_STAGE),$(DFT_NETLIST))
	@printf '%s\n' $(DFT_DIR)/xprop_$(DFT_STAGE)/$(DESIGN).v $(DFT_DIR)/xprop_$(DFT_STAGE)/cells.v \
		$(MACRO_MODELS) tests/xprop/tb_xprop.sv > $(DFT_DIR)/xprop_$(DFT_STAGE)/files.f
	$(call dft_sim,$(DFT_DIR)/xprop_$(DFT_STAGE),tb_xprop,$(SIM_NETLIST_FLAGS))
	@grep -E 'unknown|reads|^TEST' $(DFT_DIR)/xprop_$(DFT_STAGE)/sim.log
	@$(call dft_passed,$(DFT_DIR)/xprop_$(DFT_STAGE))

# The same bench on a copy whose dp reset input is cut off inside the block: it must fail, with
# dp_tx_data unknown
XPROP_CASE_PORT ?= dp_rst_n
xprop_case: $(BUILD)/$(DFT_STAGE)/$(DESIGN).odb
	@rm -rf $(DFT_DIR)/xprop_case && mkdir -p $(DFT_DIR)/xprop_case
	@python3 tests/cases/xprop/cut_reset.py $(DFT_NETLIST) $(DFT_DIR)/xprop_case/cut.v $(XPROP_CASE_PORT)
	$(call dft_netlist,$(DFT_DIR)/xprop_case/run,$(DFT_DIR)/xprop_case/cut.v)
	@printf '%s\n' $(DFT_DIR)/xprop_case/run/$(DESIGN).v $(DFT_DIR)/xprop_case/run/cells.v \
		$(MACRO_MODELS) tests/xprop/tb_xprop.sv > $(DFT_DIR)/xprop_case/run/files.f
	$(call dft_sim,$(DFT_DIR)/xprop_case/run,tb_xprop,$(SIM_NETLIST_FLAGS))
	@grep -E 'samples unknown|^TEST' $(DFT_DIR)/xprop_case/run/sim.log
	@if $(call dft_passed,$(DFT_DIR)/xprop_case/run); then \
		echo "xprop_case: the bench passed a netlist whose dp reset is cut"; exit 1; fi
	@grep -qE '^dp_tx_data: [1-9][0-9]* of' $(DFT_DIR)/xprop_case/run/sim.log || \
		{ echo "xprop_case: the bench failed, but not on dp_tx_data"; exit 1; }
	@echo "xprop_case: the bench failed on the netlist with $(XPROP_CASE_PORT) cut, with dp_tx_data unknown"

# The same bench on a copy whose first inferred clock gate has its test enable tied low: its registers
# stop shifting, so the shift must fail
scan_gate_case: $(BUILD)/$(DFT_STAGE)/$(DESIGN).odb
	@rm -rf $(DFT_DIR)/scan_gate_case && mkdir -p $(DFT_DIR)/scan_gate_case
	@python3 tests/cases/scan/tie_gate_enable.py $(DFT_NETLIST) $(DFT_DIR)/scan_gate_case/tied.v
	$(call dft_netlist,$(DFT_DIR)/scan_gate_case/run,$(DFT_DIR)/scan_gate_case/tied.v)
	$(call scan_files,$(DFT_DIR)/scan_gate_case/run)
	$(call dft_sim,$(DFT_DIR)/scan_gate_case/run,tb_scan_shift,$(SIM_NETLIST_FLAGS))
	@grep -E '^(PASS|FAIL) chain|^TEST' $(DFT_DIR)/scan_gate_case/run/sim.log
	@if $(call dft_passed,$(DFT_DIR)/scan_gate_case/run); then \
		echo "scan_gate_case: the shift passed with a clock gate shut in shift"; exit 1; fi
	@echo "scan_gate_case: the shift failed with a clock gate shut in shift"
