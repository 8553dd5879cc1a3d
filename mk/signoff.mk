# ---------------------------------------------------------------------------
# Sign-off of both levels (make signoff), outside CI
# Rebuilds each level to GDS, runs the sign-off command whole on the slice and then the
# top, then the project's own checks, and ends with one line a level. SIGNOFF_RECORD=1
# adds --record, which renews runs/signoff.csv.

SIGNOFF_RECORD ?= 0

.PHONY: signoff

signoff:
	SIGNOFF_RECORD=$(SIGNOFF_RECORD) SIGNOFF_CORES=$(SIGNOFF_CORES) PYTHON=$(PYTHON) \
		bash scripts/signoff_all.sh $(BUILD_DIR)
