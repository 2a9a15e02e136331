# Tests: the reference model, the unit tests and the continuous-integration run

.PHONY: unit model_test ci

model_test:
	python3 -m unittest discover -s tests/model -v

unit:
	SIM_CMD='$(UNIT_SIM_CMD)' OUT=$(BUILD)/tests scripts/run_unit_tests.sh

ci:
	scripts/ci.sh

# Whole sign-off from a clean checkout
.PHONY: signoff
signoff:
	scripts/signoff.sh
