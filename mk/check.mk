# Checks run by CI (make check)

CHECK_DIR := $(BUILD_DIR)/check
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: check check-model check-function-slice check-function-top check-early-slice \
	check-early-top check-flow

check:
	bash scripts/run_checks.sh $(BUILD_DIR)

check-model:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider tests

check-function-slice:
	$(SIGNOFF) run signoff/eru_slice.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) \
		--out $(CHECK_DIR)/eru_slice.function

check-function-top:
	$(SIGNOFF) run signoff/eru_top.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_CORES) \
		--out $(CHECK_DIR)/eru_top.function

check-early-slice: place-slice
	$(SIGNOFF) run signoff/eru_slice.toml --early $(SLICE_DIR)/3_place/3_place.def \
		--out $(CHECK_DIR)/eru_slice.early

check-early-top: place-top
	$(SIGNOFF) run signoff/eru_top.toml --early $(TOP_DIR)/3_place/3_place.def \
		--out $(CHECK_DIR)/eru_top.early
