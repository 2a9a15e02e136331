# The top-level testbench with the rate-switch interrupt's checks. The released testbench is held as it
# is, so make applies tests/interrupt/tb.patch to a copy, which the sign-off's bench, the netlist runs and
# interrupt_bench use.

INTERRUPT_DIR := $(BUILD)/interrupt_bench
INTERRUPT_RUNS := workload half rs_errors resets,reset_bounce rate_switch islands alloc cases lane_lead \
                  overload underflow mtp_counter
# Release 1.2, whose RTL has no interrupt: every new check must fail on it
INTERRUPT_CASE_COMMIT := 20309a5
INTERRUPT_CASE_RUNS := half rate_switch resets,reset_bounce

.PHONY: interrupt_bench interrupt_bench_case

# Patched copy of the testbench in folder $(1)
define interrupt_tb
	@rm -rf $(1)/tb && mkdir -p $(1)/tb
	@cp tb/tb_dp_monitor.sv tb/tb_rajang_pcon.sv $(1)/tb/
	@cd $(1) && patch -p1 --quiet < $(CURDIR)/tests/interrupt/tb.patch
endef

# Sources for the simulator: RTL folder $(1), then the kit's cells, the macros' models and the copy in $(2)
interrupt_files = { LC_ALL=C ls $(1)/*_pkg.sv; LC_ALL=C ls $(1)/*.sv | grep -v '_pkg\.sv$$'; \
                    ls tb/cells/*.sv tb/ram/*.sv; printf '%s\n' $(2)/tb/tb_dp_monitor.sv $(2)/tb/tb_rajang_pcon.sv; }

# The patched copy, and the design description that the sign-off reads: design.json with the copy as
# the bench. Both are files that make renews only when their sources change, so that runs side by side
# never see them rewritten.
$(INTERRUPT_DIR)/tb/tb_rajang_pcon.sv: tb/tb_rajang_pcon.sv tb/tb_dp_monitor.sv tests/interrupt/tb.patch
	$(call interrupt_tb,$(INTERRUPT_DIR))

$(INTERRUPT_DIR)/design.json: design.json $(INTERRUPT_DIR)/tb/tb_rajang_pcon.sv
	@python3 -c 'import json, sys; design = json.load(open("design.json")); \
		design["bench"]["files"] = [sys.argv[1] + "/" + name if name.startswith("tb/") else name \
		                            for name in design["bench"]["files"]]; \
		json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(INTERRUPT_DIR)

.PHONY: bench_design
bench_design: $(INTERRUPT_DIR)/design.json

interrupt_bench: bench_design
	@mkdir -p $(INTERRUPT_DIR)/runs
	@$(call interrupt_files,rtl,$(INTERRUPT_DIR)) > $(INTERRUPT_DIR)/runs/files.f
	@failed=0; \
	for test in $(INTERRUPT_RUNS); do \
		log=$(INTERRUPT_DIR)/runs/$$test.log; \
		timeout 600 $(call SIM_RUN,$(INTERRUPT_DIR)/runs/files.f,tb_rajang_pcon) +test=$$test > $$log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
		echo "interrupt_bench: $$test: $${verdict:-no verdict}"; \
		case "$$verdict" in "BENCH PASS") ;; *) grep '^CHECK FAIL' $$log | head -5; failed=1;; esac; \
	done; \
	exit $$failed

interrupt_bench_case:
	@rm -rf $(INTERRUPT_DIR)_case
	$(call interrupt_tb,$(INTERRUPT_DIR)_case)
	@mkdir -p $(INTERRUPT_DIR)_case/base
	@git archive $(INTERRUPT_CASE_COMMIT) rtl | tar -x -C $(INTERRUPT_DIR)_case/base
	@$(call interrupt_files,$(INTERRUPT_DIR)_case/base/rtl,$(INTERRUPT_DIR)_case) > $(INTERRUPT_DIR)_case/files.f
	@for test in $(INTERRUPT_CASE_RUNS); do \
		log=$(INTERRUPT_DIR)_case/$$test.log; \
		timeout 600 $(call SIM_RUN,$(INTERRUPT_DIR)_case/files.f,tb_rajang_pcon) +test=$$test > $$log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
		echo "interrupt_bench_case: $$test: $${verdict:-no verdict}"; \
		case "$$verdict" in "BENCH FAIL"*) ;; *) echo "interrupt_bench_case: $$test did not fail"; exit 1;; esac; \
		cat $$log >> $(INTERRUPT_DIR)_case/all.log; \
	done
	@while read -r pattern; do \
		grep -q -e "$$pattern" $(INTERRUPT_DIR)_case/all.log || { echo "interrupt_bench_case: no failure matches: $$pattern"; exit 1; }; \
	done < tests/interrupt/expected_failures.txt
	@if grep -e '^CHECK FAIL' $(INTERRUPT_DIR)_case/all.log | grep -v -f tests/interrupt/expected_failures.txt; then \
		echo "interrupt_bench_case: failed for other reasons too"; exit 1; fi
	@echo "interrupt_bench_case: the patched bench failed the RTL of release 1.2 at every interrupt check"
