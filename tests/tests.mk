# Tests: the reference model, the unit tests and the continuous-integration run

.PHONY: unit model_test ci

model_test:
	python3 -m unittest discover -s tests/model -v

unit:
	SIM_CMD='$(UNIT_SIM_CMD)' OUT=$(BUILD)/tests scripts/run_unit_tests.sh

# The register test of a block built at metal revision 1, while it expects revision 0: it must fail on REVISION
.PHONY: revision_case
revision_case:
	@mkdir -p $(BUILD)/tests
	@if timeout 300 $(call SIM_RUN,tests/regs/files.f,tb_regs) $(call SIM_PARAMETER,METAL_REVISION=1) \
		> $(BUILD)/tests/revision_case.log 2>&1; then \
		echo "revision_case: the register test passed a block at metal revision 1"; exit 1; fi
	@grep -q 'reset value of 0014: read 00001301, expected 00001300' $(BUILD)/tests/revision_case.log || \
		{ tail -5 $(BUILD)/tests/revision_case.log; echo "revision_case: failed for another reason"; exit 1; }
	@echo "revision_case: the register test failed the block at metal revision 1"

ci:
	scripts/ci.sh

# Whole sign-off from a clean checkout
.PHONY: signoff
signoff:
	scripts/signoff.sh
