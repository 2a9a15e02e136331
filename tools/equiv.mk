# Equivalence of netlists with the RTL

# Real folder of the checks: the checker refuses a path through the build link
EQUIV_ROOT = $(shell readlink -f $(BUILD))/equiv
EQUIV_HINTS = $(shell readlink -f $(BUILD))/synth/hints
EQUIV_REMOVED_PORTS := scan_out
EQUIV_THREADS := 4
EQUIV_BUDGET_S := 600

EQUIV_ENV = SYNTH=$(SYNTH) EQUIV=$(EQUIV) EQUIV_ROOT=$(EQUIV_ROOT) EQUIV_HINTS=$(EQUIV_HINTS) \
            EQUIV_REMOVED_PORTS='$(EQUIV_REMOVED_PORTS)' EQUIV_THREADS=$(EQUIV_THREADS) \
            EQUIV_BUDGET_S=$(EQUIV_BUDGET_S)

# $(1) names the check and its folder, $(2) is the netlist
EQUIV_CHECK = $(EQUIV_ENV) tools/equiv.sh $(1) $(2)
EQUIV_CHECK_FAILS = $(EQUIV_ENV) tools/equiv.sh --expect-difference $(1) $(2)
# The same against a reference netlist $(3) in place of the RTL
EQUIV_CHECK_NETLISTS = $(EQUIV_ENV) EQUIV_GOLDEN=$(3) tools/equiv.sh $(1) $(2)
EQUIV_CHECK_NETLISTS_FAILS = $(EQUIV_ENV) EQUIV_GOLDEN=$(3) tools/equiv.sh --expect-difference $(1) $(2)
