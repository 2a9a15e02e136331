# Glitch-free clock muxes of the routed netlist, simulated with the layout's delays at the slow and fast corners

include tools/mux_sdf.mk

MUX_SDF_DIR := $(BUILD)/mux_sdf
# Only the final stage has parasitics
SDF_STAGE ?= final
SDF_CORNERS := slow fast
SDF_NETLIST = $(BUILD)/$(SDF_STAGE)/$(DESIGN).v
SDF_SPEF = $(BUILD)/$(SDF_STAGE)/$(DESIGN).spef
MUX_SDF_TRIALS ?= 2000
MUX_SDF_SEED ?= 1
# More bench arguments, such as +single_switches to complete every switch before the next
MUX_SDF_ARGS ?=
MUX_SDF_TIMEOUT := 600

.PHONY: mux_sdf mux_sdf_case mux_sdf_files

mux_sdf_files: $(foreach corner,$(SDF_CORNERS),$(MUX_SDF_DIR)/$(DESIGN)_$(corner).sdf)

# One corner a run
$(MUX_SDF_DIR)/$(DESIGN)_%.sdf: $(SDF_NETLIST) $(SDF_SPEF) $(CONSTRAINTS) scripts/write_sdf.tcl
	@mkdir -p $(@D)
	$(call run_stage,sdf_$*,CORNER=$* NETLIST=$(SDF_NETLIST) SPEF=$(SDF_SPEF) SDC=constraints/full.sdc SDF=$@ \
		$(call OPENROAD_TCL,scripts/write_sdf.tcl))

# The clock part cut from the netlist into a run folder, and one simulation of it with its log, time and
# exit code. $(1): folder, $(2): corner, $(3): cut options, $(4): SDF, $(5): bench arguments
define mux_sdf_sim
	@rm -rf $(1) && mkdir -p $(1)
	@python3 tests/mux_sdf/clock_part.py $(3) $(SDF_NETLIST) $(MUX_SDF_DIR)/$(DESIGN)_$(2).sdf $(1) > $(1)/part.log
	@printf '%s\n' $(1)/clock_part.v $(1)/cells.v tests/mux_sdf/tb_mux_sdf.sv > $(1)/files.f
	@start=$$(date +%s); \
	timeout $(MUX_SDF_TIMEOUT) $(call SIM_SDF_RUN,$(1)/files.f,tb_mux_sdf,$(1),$(2)) +sdf=$(4) \
		+seed=$(MUX_SDF_SEED) $(5) > $(1)/sim.log 2>&1; \
	echo $$? > $(1)/sim.status; \
	echo "$$(( $$(date +%s) - start )) s" > $(1)/sim.time
endef

# The verdict of a run: exit 0, the bench's last TEST line a pass, and no message of the simulator. A
# warning there may be an SDF entry that found no cell or a timing check that fired. $(1): folder
mux_sdf_passed = test "$$(cat $(1)/sim.status)" = 0 && \
	test "$$(grep -E '^TEST (PASS|FAIL)' $(1)/sim.log | tail -n 1)" = "TEST PASS" && \
	! grep -iE 'warning|error' $(1)/sim.log | grep -qvE '^(MUX|TEST) '

# Both muxes at both corners: a line for each with its narrowest pulse, and the delays from the taps
mux_sdf: $(foreach corner,$(SDF_CORNERS),$(MUX_SDF_DIR)/$(DESIGN)_$(corner).sdf)
	$(call mux_sdf_sim,$(MUX_SDF_DIR)/slow,slow,,$(MUX_SDF_DIR)/slow/clock_part.sdf,+trials=$(MUX_SDF_TRIALS) $(MUX_SDF_ARGS))
	$(call mux_sdf_sim,$(MUX_SDF_DIR)/fast,fast,,$(MUX_SDF_DIR)/fast/clock_part.sdf,+trials=$(MUX_SDF_TRIALS) $(MUX_SDF_ARGS))
	@failed=0; \
	for corner in $(SDF_CORNERS); do \
		run=$(MUX_SDF_DIR)/$$corner; \
		if $(call mux_sdf_passed,$$run); then verdict=PASS; else verdict=FAIL; failed=1; fi; \
		echo "$$corner: $$verdict in $$(cat $$run/sim.time), exit $$(cat $$run/sim.status), log $$run/sim.log"; \
		grep -E ' tap: ' $$run/sim.log | sed 's/^/    /'; \
		for mux in core dp; do \
			line=$$(grep -E "^MUX $$mux " $$run/sim.log); \
			if [ -z "$$line" ]; then echo "FAIL $$mux mux $$corner: no result"; failed=1; continue; fi; \
			echo "$$line" | sed -E "s/^MUX ([a-z]+) (PASS|FAIL) /\2 \1 mux $$corner: /"; \
		done; \
		grep -iE 'warning|error' $$run/sim.log | grep -vE '^(MUX|TEST) ' | head -n 6 | sed 's/^/    /'; \
	done; \
	exit $$failed

# The same check seen to fail: on a copy whose gates follow the select straight, without the interlock,
# even with every switch completed before the next; and on an SDF without cells, as delays not applied
mux_sdf_case: $(MUX_SDF_DIR)/$(DESIGN)_slow.sdf
	$(call mux_sdf_sim,$(MUX_SDF_DIR)/case_cut,slow,--cut-interlock,$(MUX_SDF_DIR)/case_cut/clock_part.sdf,+trials=200 +single_switches)
	@run=$(MUX_SDF_DIR)/case_cut; grep -E '^MUX|^TEST' $$run/sim.log; \
	if $(call mux_sdf_passed,$$run); then echo "mux_sdf passed a netlist without the interlock"; exit 1; fi; \
	for mux in core dp; do \
		grep -qE "^ERROR .* $$mux (mux output|leaf clock pin) (high|low) pulse" $$run/sim.log || \
		{ echo "mux_sdf missed the short pulses of the $$mux mux without its interlock"; exit 1; }; \
	done
	@mkdir -p $(MUX_SDF_DIR)/case_empty
	@printf '(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "$(DESIGN)")\n (TIMESCALE 1ps)\n)\n' > $(MUX_SDF_DIR)/case_empty.sdf
	$(call mux_sdf_sim,$(MUX_SDF_DIR)/case_empty,slow,,$(MUX_SDF_DIR)/case_empty.sdf,+trials=20 +single_switches)
	@run=$(MUX_SDF_DIR)/case_empty; grep -E 'delays not applied|^TEST' $$run/sim.log; \
	if $(call mux_sdf_passed,$$run); then echo "mux_sdf passed a run without delays"; exit 1; fi; \
	for mux in core dp; do \
		grep -qE "^ERROR .* $$mux leaf clock pin .* delays not applied" $$run/sim.log || \
		{ echo "mux_sdf missed the missing delays of the $$mux mux"; exit 1; }; \
	done
	@echo "mux_sdf failed the netlist without the interlock and the run without delays"
