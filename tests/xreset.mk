# Crossing resets pulsed alone against the running far ends: the RTL, the routed netlist, and a copy of
# the RTL whose FRL write pointer reaches the core end through its own crossing reset

XRESET_DIR := $(BUILD)/xreset
# final for the routed netlist, place for the placed one
XRESET_STAGE ?= final
XRESET_TIMEOUT := 900
XRESET_CASE_MESSAGE := core end sees wr_bin_at_rd

.PHONY: xreset xreset_gate xreset_case

# One run with its log; the verdict is the last TEST line and the exit code. $(1): folder, $(2): options
define xreset_sim
	@start=$$(date +%s); \
	timeout $(XRESET_TIMEOUT) $(call SIM_RUN,$(1)/files.f,tb_xreset) $(2) > $(1)/sim.log 2>&1; \
	echo $$? > $(1)/sim.status; \
	echo "tb_xreset in $(1): $$(( $$(date +%s) - start )) s, exit $$(cat $(1)/sim.status)"
	@grep -E '^ERROR|^event calibration|^slot queue|^TEST' $(1)/sim.log | head -60
endef

xreset_passed = test "$$(cat $(1)/sim.status)" = 0 && \
	test "$$(grep -E '^TEST (PASS|FAIL)' $(1)/sim.log | tail -n 1)" = "TEST PASS"

xreset:
	@rm -rf $(XRESET_DIR)/rtl && mkdir -p $(XRESET_DIR)/rtl
	@cp tests/xreset/files.f $(XRESET_DIR)/rtl/files.f
	$(call xreset_sim,$(XRESET_DIR)/rtl,)
	@$(call xreset_passed,$(XRESET_DIR)/rtl)

xreset_gate: $(BUILD)/$(XRESET_STAGE)/$(DESIGN).odb
	$(call dft_netlist,$(XRESET_DIR)/$(XRESET_STAGE),$(BUILD)/$(XRESET_STAGE)/$(DESIGN).v)
	@printf '%s\n' $(XRESET_DIR)/$(XRESET_STAGE)/$(DESIGN).v $(XRESET_DIR)/$(XRESET_STAGE)/cells.v \
		$(MACRO_MODELS) tests/xreset/tb_xreset.sv > $(XRESET_DIR)/$(XRESET_STAGE)/files.f
	$(call xreset_sim,$(XRESET_DIR)/$(XRESET_STAGE),$(SIM_NETLIST_FLAGS) $(call SIM_DEFINE,XRESET_NETLIST))
	@$(call xreset_passed,$(XRESET_DIR)/$(XRESET_STAGE))

# The planted fault must fail the run, and on the check that it breaks
xreset_case:
	@rm -rf $(XRESET_DIR)/case && mkdir -p $(XRESET_DIR)/case/rtl
	@cp rtl/*.sv $(XRESET_DIR)/case/rtl/
	@sh tests/cases/xreset/ungate_pointer.sh $(XRESET_DIR)/case/rtl/cdc_gray_pointer.sv
	@sed 's|^rtl/|$(XRESET_DIR)/case/rtl/|' tests/xreset/files.f > $(XRESET_DIR)/case/files.f
	$(call xreset_sim,$(XRESET_DIR)/case,)
	@if $(call xreset_passed,$(XRESET_DIR)/case); then \
		echo "xreset_case: the test passed a write pointer that ignores its crossing reset"; exit 1; fi
	@grep -q '$(XRESET_CASE_MESSAGE)' $(XRESET_DIR)/case/sim.log || \
		{ echo "xreset_case: the test failed, but not on the stale write pointer"; exit 1; }
	@echo "xreset_case: the test failed on the write pointer that ignores its crossing reset"
