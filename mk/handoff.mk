# ---------------------------------------------------------------------------
# Hand-off of both levels, from the routed databases

HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_TOP := $(HANDOFF_DIR)/eru_top
HANDOFF_SLICE := $(HANDOFF_DIR)/eru_slice
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := SS TT FF
HANDOFF_SCRIPT := flow/eru_top/handoff.tcl
HANDOFF_SETUP := $(HANDOFF_SCRIPT) flow/eru_top/setup.tcl flow/eru_top/scan.tcl flow/lib/extract.tcl $(LAYOUT_LIBRARY)

# The hand-off's sessions may run beside a layout run, so they take half its threads.
HANDOFF_THREADS ?= 4

# The clock reports time the top on the hand-off's SPEF. For a layout that extraction
# refuses, HANDOFF_CLOCK_WIRES=placement times them on placement estimates instead, as
# the route stage then does, and each report says so.
HANDOFF_CLOCK_WIRES ?= extracted
ifeq ($(filter extracted placement,$(HANDOFF_CLOCK_WIRES)),)
$(error HANDOFF_CLOCK_WIRES must be extracted or placement, not $(HANDOFF_CLOCK_WIRES))
endif
handoff_clock_spef := $(if $(filter placement,$(HANDOFF_CLOCK_WIRES)),,$(HANDOFF_TOP)/eru_top.spef)

HANDOFF_SLICE_FILES := $(addprefix $(HANDOFF_SLICE)/eru_slice,.odb .gds .v .spef .lef $(HANDOFF_CORNERS:%=_%.lib))
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/eru_top,.odb .gds .v .func.sdc .shift.sdc .lef) $(HANDOFF_TOP)/pins.txt \
	$(addprefix $(HANDOFF_TOP)/eru_top,.spef $(HANDOFF_CORNERS:%=_%.lib))
HANDOFF_CLOCKS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/clocks_%.txt)

# One session of the top's hand-off script, its log kept and its end shown on failure:
# $(call handoff_session,STEP,OUTPUT,CORNER,SPEF)
handoff_session = mkdir -p $(HANDOFF_LOGS) && \
	HANDOFF_STEP=$(1) HANDOFF_DB=$(HANDOFF_TOP)/eru_top.odb HANDOFF_OUT=$(2) HANDOFF_CORNER=$(3) \
	HANDOFF_SPEF=$(4) HANDOFF_SDC=$(HANDOFF_LOGS)/views.sdc STAGE_DIR=$(HANDOFF_LOGS) EXTRACT_TOOL='$(OPENROAD)' \
	LAYOUT_THREADS=$(HANDOFF_THREADS) SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_VIEWS)/eru_slice_$(or $(3),SS).lib \
	SLICE_FAST_LIB=$(SLICE_FAST) $(LAYOUT_TOOL) -exit $(HANDOFF_SCRIPT) > $(HANDOFF_LOGS)/$(notdir $(2)).log 2>&1 \
	|| { tail -n 5 $(HANDOFF_LOGS)/$(notdir $(2)).log; echo "handoff: $(1) failed, no $(2)"; exit 1; }

handoff_copy = mkdir -p $(@D) && cp $(1) $@

.PHONY: handoff handoff-slice handoff-top handoff-clocks clean-handoff

handoff: handoff-slice handoff-top
handoff-slice: $(HANDOFF_SLICE_FILES)
handoff-top: $(HANDOFF_TOP_FILES) $(HANDOFF_CLOCKS)
handoff-clocks: $(HANDOFF_CLOCKS)

# Slice
$(HANDOFF_SLICE)/eru_slice.odb: $(SLICE_FINAL)
	$(call handoff_copy,$<)

$(HANDOFF_SLICE)/eru_slice.gds: $(SLICE_GDS)
	$(call handoff_copy,$<)

$(HANDOFF_SLICE)/eru_slice.spef: $(SLICE_FINAL)
	$(call handoff_copy,$(SLICE_DIR)/6_final/6_final.spef)

$(HANDOFF_SLICE)/eru_slice.lef: $(SLICE_LEF)
	$(call handoff_copy,$<)

$(HANDOFF_SLICE)/eru_slice_%.lib: $(SLICE_VIEWS)/eru_slice_%.lib
	$(call handoff_copy,$<)

$(HANDOFF_SLICE)/eru_slice.v: $(HANDOFF_SLICE)/eru_slice.odb flow/lib/netlist.tcl
	@mkdir -p $(HANDOFF_LOGS)
	$(call layout_netlist,$<,$@) > $(HANDOFF_LOGS)/eru_slice.v.log 2>&1

# Top: copies, netlist and constraints
$(HANDOFF_TOP)/eru_top.odb: $(TOP_FINAL)
	$(call handoff_copy,$<)

$(HANDOFF_TOP)/eru_top.gds: $(TOP_GDS)
	$(call handoff_copy,$<)

$(HANDOFF_TOP)/eru_top.v: $(HANDOFF_TOP)/eru_top.odb flow/lib/netlist.tcl
	@mkdir -p $(HANDOFF_LOGS)
	$(call layout_netlist,$<,$@) > $(HANDOFF_LOGS)/eru_top.v.log 2>&1

$(HANDOFF_TOP)/eru_top.%.sdc: constraints/eru_top.%.sdc
	$(call handoff_copy,$<)

# The views' SDC has no set_driving_cell, which the timing model would add to every arc.
$(HANDOFF_LOGS)/views.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Top: abstract, pins, parasitics, timing views and clocks
$(HANDOFF_TOP)/eru_top.lef: $(HANDOFF_TOP)/eru_top.odb $(HANDOFF_SETUP)
	$(call handoff_session,abstract,$@)

$(HANDOFF_TOP)/pins.txt: $(HANDOFF_TOP)/eru_top.odb $(HANDOFF_SETUP)
	$(call handoff_session,pins,$@)

$(HANDOFF_TOP)/eru_top.spef: $(HANDOFF_TOP)/eru_top.odb $(HANDOFF_SETUP)
	$(call handoff_session,extract,$@)

$(HANDOFF_TOP)/eru_top_%.lib: $(HANDOFF_TOP)/eru_top.spef $(HANDOFF_LOGS)/views.sdc $(SLICE_VIEWS)/eru_slice_%.lib \
		$(HANDOFF_SETUP)
	$(call handoff_session,liberty,$@,$*,$<)

$(HANDOFF_DIR)/clocks_%.txt: $(HANDOFF_TOP)/eru_top.odb $(handoff_clock_spef) $(HANDOFF_LOGS)/views.sdc \
		$(SLICE_VIEWS)/eru_slice_%.lib $(HANDOFF_SETUP)
	$(call handoff_session,clocks,$@,$*,$(handoff_clock_spef))

clean-handoff:
	rm -rf $(HANDOFF_DIR)
