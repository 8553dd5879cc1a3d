# ---------------------------------------------------------------------------
# Flat timing: the top with its slices as hierarchy, one corner a session

FLAT_DIR := $(BUILD_DIR)/flat
FLAT_SCRIPT := scripts/flat_timing.tcl

# Top database and the source of its parasitics: placement or global_routing estimates,
# or an extracted SPEF file once the top is routed
FLAT_TOP_DB ?= $(TOP_PLACE)
FLAT_TOP_PARASITICS ?= placement
FLAT_TOP_CLOCK ?= ideal

flat_session = FLAT_STEP=$(1) FLAT_DIR=$(FLAT_DIR) FLAT_THREADS=$(THREADS) \
	FLAT_TOP_DB=$(FLAT_TOP_DB) FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) FLAT_TOP_CLOCK=$(FLAT_TOP_CLOCK) \
	FLAT_SLICE_SS_LIB=$(SLICE_SLOW) FLAT_SLICE_NETLIST=$(SLICE_DIR)/6_final/6_final.v \
	FLAT_SLICE_SPEF=$(SLICE_DIR)/6_final/6_final.spef FLAT_SDC=$(TOP_SDC) \
	$(LAYOUT_TOOL) -exit $(FLAT_SCRIPT) > $(FLAT_DIR)/$(1).log 2>&1 || { tail -n 4 $(FLAT_DIR)/$(1).log; exit 1; }

.PHONY: flat-timing clean-flat

flat-timing:
	@mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/segments*.t* $(FLAT_DIR)/summary_*.txt $(FLAT_DIR)/flat.checks
	$(call flat_session,top)
	$(call flat_session,SS)
	$(call flat_session,FF)
	$(call flat_session,report)
	cat $(FLAT_DIR)/segments.txt

clean-flat:
	rm -rf $(FLAT_DIR)
