# ---------------------------------------------------------------------------
# Sign-off of both levels (make signoff), outside CI
# Rebuilds each level to GDS, runs the sign-off command whole on the slice and then the
# top, then the project's own checks, and ends with one line a level. SIGNOFF_RECORD=1
# adds --record, which renews runs/signoff.csv. The slice's sign-off runs beside the
# top's flow on SIGNOFF_SLICE_CORES.
#
# make release runs the sign-off command's release bars on each level, on the layouts
# that make signoff built, each in its own folder. Nothing may be open for a level to
# pass them.

SIGNOFF_RECORD ?= 0
SIGNOFF_SLICE_CORES ?= 4
RELEASE_DIR := $(BUILD_DIR)/release
RELEASE_LEVELS ?= eru_slice eru_top

.PHONY: signoff release $(addprefix release-,eru_slice eru_top)

signoff:
	SIGNOFF_RECORD=$(SIGNOFF_RECORD) SIGNOFF_CORES=$(SIGNOFF_CORES) \
		SIGNOFF_SLICE_CORES=$(SIGNOFF_SLICE_CORES) PYTHON=$(PYTHON) \
		bash scripts/signoff_all.sh $(BUILD_DIR)

release: $(addprefix release-,$(RELEASE_LEVELS))

$(addprefix release-,eru_slice eru_top): release-%:
	mkdir -p $(RELEASE_DIR)
	$(SIGNOFF) run signoff/$*.toml --release -j $(SIGNOFF_CORES) --out $(RELEASE_DIR)/$* \
		-D build=$(BUILD_DIR) > $(RELEASE_DIR)/$*.verdict 2>&1; tail -n 1 $(RELEASE_DIR)/$*.verdict
	tail -n 1 $(RELEASE_DIR)/$*.verdict | grep -q '^SIGNOFF PASS'
