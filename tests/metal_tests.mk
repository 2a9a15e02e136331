# Tests of a metal-only change: its patches of the testbench and of the register test, on the change's
# RTL and, to see every new check fail, on the base RTL at metal revision 0

.PHONY: metal_bench metal_bench_case metal_unit metal_unit_case

# Copies of the testbench and the register test, with eco/NAME/tb.patch and eco/NAME/regs_test.patch. A
# patch must apply exactly, so that an edit of the locked files that breaks it stops here.
METAL_PATCHES := $(wildcard $(ECO_DIR)/$(CHANGE)/tb.patch $(ECO_DIR)/$(CHANGE)/regs_test.patch)

$(METAL)/tb/patched: $(BASE_SOURCES) $(wildcard tb/*.json tb/*.sv tb/*/*.sv tests/regs/*) $(METAL_PATCHES)
	@test -n "$(CHANGE)" || { echo "metal tests: give CHANGE=NAME"; exit 1; }
	@rm -rf $(METAL)/tb $(METAL)/tests/regs
	@mkdir -p $(METAL)/tests
	cp -r $(BASE_TREE)/tb $(METAL)/tb
	cp -r $(BASE_TREE)/tests/regs $(METAL)/tests/regs
	@for patch_file in $(METAL_PATCHES); do \
		echo "patch -p1 --fuzz=0 < $$patch_file"; \
		patch -p1 -d $(METAL) --fuzz=0 --no-backup-if-mismatch < $$patch_file || exit 1; \
	done
	@touch $@

# Failures that the patched tests must show on the base RTL, one pattern a line, and nothing else
define METAL_UNIT_CASE_clk_switched
reset value of 0014: read 00001200, expected 00001201
read back of 0010: read [0-9a-f]*, expected
FLAGS after the clock levels changed: read 00000000, expected 00000800
FLAGS after writing zero to clk_switched: read 00000000, expected 00000800
clock level change 0: FLAGS once STATUS shows the clock levels: read 00000000
clock level change 1: FLAGS once STATUS shows the clock levels: read 00000000
clock level change 2: FLAGS once STATUS shows the clock levels: read 00000000
clock level change 3: FLAGS once STATUS shows the clock levels: read 00000000
clock level change 4: FLAGS once STATUS shows the clock levels: read 00000000
clock level change 5: FLAGS once STATUS shows the clock levels: read 00000000
clk_switched first read at edge 0 after a clock level change
clk_switched set for the irq: read 00000000, expected 00000800
no irq for clk_switched when enabled
no irq for clk_switched set while enabled
reg_irq 20 cfg edges after a clock level change
FLAGS after a register reset at half rate: read 00000000, expected 00000800
FLAGS after the return to full rate: read 00000000, expected 00000800
endef

define METAL_BENCH_CASE_clk_switched
CHECK FAIL half: IRQ_ENABLE with every bit written: register 0010 reads 000007ff, expected 00000fff
CHECK FAIL half: dp_clk to half: FLAGS 00000000 without clk_switched
CHECK FAIL half: dp_clk to half: reg_irq 0, expected 1
CHECK FAIL half: dp_clk to half, after writing 0 to clk_switched: FLAGS 00000000 without clk_switched
CHECK FAIL half: dp_clk back to full: FLAGS 00000000 without clk_switched
CHECK FAIL half: dp_clk back to full: reg_irq 0, expected 1
CHECK FAIL half: dp_clk to half: no rise of reg_irq to time a clear of clk_switched against
CHECK FAIL half: dp_clk back to full before the half-rate run: FLAGS 00000000 without clk_switched
CHECK FAIL half: dp_clk to half, not enabled: FLAGS 00000000 without clk_switched
CHECK FAIL half: core_clk to half: FLAGS 00000000 without clk_switched
CHECK FAIL half: clk_switched enabled while set: reg_irq 0, expected 1
CHECK FAIL half: REVISION: register 0014 reads 00001200, expected 00001201
CHECK FAIL rate_switch: dp_clk to half in mid-stream: reg_irq low
CHECK FAIL rate_switch: full to half in mid-stream: FLAGS 00000000 without clk_switched
CHECK FAIL rate_switch: full to half in mid-stream: reg_irq 0, expected 1
CHECK FAIL rate_switch: core_clk back to full in mid-stream: reg_irq low
CHECK FAIL rate_switch: half to full in mid-stream: FLAGS 00000000 without clk_switched
CHECK FAIL rate_switch: half to full in mid-stream: reg_irq 0, expected 1
CHECK FAIL rate_switch: core switched first: FLAGS [0-9a-f]* lacks 00000800
CHECK FAIL resets,reset_bounce: core reset at half rate: FLAGS [0-9a-f]* without clk_switched
CHECK FAIL resets,reset_bounce: core reset at half rate: reg_irq 0, expected 1
CHECK FAIL resets,reset_bounce: core back at half rate after its reset: FLAGS [0-9a-f]* without clk_switched
CHECK FAIL resets,reset_bounce: core back at half rate after its reset: reg_irq 0, expected 1
CHECK FAIL resets,reset_bounce: dp reset at half rate: FLAGS [0-9a-f]* without clk_switched
CHECK FAIL resets,reset_bounce: dp reset at half rate: reg_irq 0, expected 1
CHECK FAIL resets,reset_bounce: dp back at half rate after its reset: FLAGS [0-9a-f]* without clk_switched
CHECK FAIL resets,reset_bounce: dp back at half rate after its reset: reg_irq 0, expected 1
CHECK FAIL resets,reset_bounce: cfg reset at half rate: FLAGS [0-9a-f]* without clk_switched
CHECK FAIL resets,reset_bounce: core_clk back to full before the resets run: FLAGS [0-9a-f]* without clk_switched
CHECK FAIL resets,reset_bounce: core_clk back to full before the resets run: reg_irq 0, expected 1
CHECK FAIL resets,reset_bounce: dp_clk back to full before the resets run: FLAGS [0-9a-f]* without clk_switched
CHECK FAIL resets,reset_bounce: dp_clk back to full before the resets run: reg_irq 0, expected 1
endef

# The runs of the bench that hold the change's checks
METAL_BENCH_CASE_RUNS_clk_switched := half rate_switch resets,reset_bounce

# Every pattern of the variable named $(2) in the log $(1), and each line of $(1) that begins with $(3)
# among them. $(4): the target, which names the file of patterns
define expect_failures
	$(if $(strip $($(2))),,@echo "$(4): no failures are listed for $(CHANGE)"; exit 1)
	$(file >$(METAL)/tests/$(4).expected,$($(2)))
	@while read -r pattern; do \
		grep -q -e "$$pattern" $(1) || { echo "$(4): no failure matches: $$pattern"; exit 1; }; \
	done < $(METAL)/tests/$(4).expected
	@if grep -e '^$(3)' $(1) | grep -v -f $(METAL)/tests/$(4).expected; then \
		echo "$(4): failed for other reasons too"; exit 1; fi
endef

# Files of the RTL in folder $(1), packages first
metal_rtl_files = { LC_ALL=C ls $(1)/*_pkg.sv; LC_ALL=C ls $(1)/*.sv | grep -v '_pkg\.sv$$'; }

# The register test, with the copies' paths and the RTL of folder $(1)
metal_unit_files = sed -e 's|^rtl/|$(1)/|' -e 's|^tb/|$(METAL)/tb/|' -e 's|^tests/regs/|$(METAL)/tests/regs/|' \
                   $(METAL)/tests/regs/files.f

metal_unit: $(METAL)/rtl/patched $(METAL)/tb/patched
	@$(call metal_unit_files,$(METAL)/rtl) > $(METAL)/tests/unit.f
	@if timeout 300 $(call SIM_RUN,$(METAL)/tests/unit.f,tb_regs) > $(METAL)/tests/unit.log 2>&1 \
		&& grep -q '^TEST PASS' $(METAL)/tests/unit.log; then \
		echo "metal_unit: the register test passed on the RTL of $(CHANGE)"; \
	else \
		grep '^ERROR' $(METAL)/tests/unit.log | head -20; tail -3 $(METAL)/tests/unit.log; \
		echo "metal_unit: the register test failed on the RTL of $(CHANGE)"; exit 1; \
	fi

metal_unit_case: $(METAL)/tb/patched
	@$(call metal_unit_files,$(BASE_TREE)/rtl) > $(METAL)/tests/unit_case.f
	@if timeout 300 $(call SIM_RUN,$(METAL)/tests/unit_case.f,tb_regs) $(call SIM_PARAMETER,METAL_REVISION=0) \
		> $(METAL)/tests/unit_case.log 2>&1; then \
		echo "metal_unit_case: the register test of $(CHANGE) passed on the base RTL"; exit 1; fi
	$(call expect_failures,$(METAL)/tests/unit_case.log,METAL_UNIT_CASE_$(CHANGE),ERROR,metal_unit_case)
	@echo "metal_unit_case: the register test of $(CHANGE) failed on the base RTL at every new check"

# The bench on the base RTL, with the kit's cells and the macros' models from the copy
metal_bench_case: $(METAL)/tb/patched
	@test -n '$(METAL_BENCH_CASE_RUNS_$(CHANGE))' || { echo "metal_bench_case: no runs are listed for $(CHANGE)"; exit 1; }
	@rm -rf $(METAL)/bench_case
	@mkdir -p $(METAL)/bench_case
	@{ $(call metal_rtl_files,$(BASE_TREE)/rtl); ls $(METAL)/tb/cells/*.sv $(METAL)/tb/ram/*.sv; \
	   printf '%s\n' $(addprefix $(METAL)/,$(BENCH_FILES)); } > $(METAL)/bench_case/files.f
	@for test in $(METAL_BENCH_CASE_RUNS_$(CHANGE)); do \
		log=$(METAL)/bench_case/$$test.log; \
		timeout 600 $(call SIM_RUN,$(METAL)/bench_case/files.f,tb_rajang_pcon) +test=$$test > $$log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
		echo "metal_bench_case: $$test: $${verdict:-no verdict}"; \
		case "$$verdict" in "BENCH FAIL"*) ;; *) echo "metal_bench_case: $$test did not fail as a run"; exit 1;; esac; \
		cat $$log >> $(METAL)/bench_case/all.log; \
	done
	$(call expect_failures,$(METAL)/bench_case/all.log,METAL_BENCH_CASE_$(CHANGE),CHECK FAIL,metal_bench_case)
	@echo "metal_bench_case: the bench of $(CHANGE) failed on the base RTL at every new check"

# All runs of the change's bench on its RTL, as the sign-off runs them, through the change's configuration.
# Its entry change names this build's folder, whose design description names the copies of the RTL and
# the testbench.
METAL_CONFIG ?= signoff/$(DESIGN)_$(CHANGE).toml

metal_bench: $(METAL)/rtl/patched $(METAL)/tb/patched $(METAL)/design.json
	@test -f $(METAL_CONFIG) || { echo "metal_bench: $(METAL_CONFIG) is missing"; exit 1; }
	signoff run $(METAL_CONFIG) -D change=$(METAL) -j $(THREADS) --only design,bench --out $(METAL)/signoff/bench
