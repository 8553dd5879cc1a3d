# ---------------------------------------------------------------------------
# Flat timing: the top with its slices as hierarchy, one corner of one mode a session

FLAT_DIR := $(BUILD_DIR)/flat
FLAT_SCRIPT := scripts/flat_timing.tcl

# Top database and the source of its parasitics: placement or global_routing estimates,
# or an extracted SPEF file once the top is routed
FLAT_TOP_DB ?= $(TOP_PLACE)
FLAT_TOP_PARASITICS ?= placement
FLAT_TOP_CLOCK ?= ideal

# The slice's parasitics: OpenROAD's extraction of its routed DEF (flow/lib/extract.tcl),
# the extractor that sign-off reads both levels with and that the top's 6_final.spef
# comes from
FLAT_SLICE_SPEF ?= $(FLAT_DIR)/eru_slice.spef

$(FLAT_DIR)/eru_slice.spef: $(SLICE_FINAL) flow/lib/extract.tcl
	@mkdir -p $(@D)
	EXTRACT_DEF=$(SLICE_DIR)/6_final/6_final.def EXTRACT_SPEF=$@ EXTRACT_LEFS=$(ASAP7)/lef/fakeregfile_128x64.lef \
		$(OPENROAD) -no_init -no_splash -exit flow/lib/extract.tcl > $(FLAT_DIR)/eru_slice.spef.log 2>&1 \
		|| { tail -n 4 $(FLAT_DIR)/eru_slice.spef.log; rm -f $@; exit 1; }

# Each mode's constraints, top and slice: $(call flat_sdc,func|shift)
flat_sdc = FLAT_SDC=constraints/eru_top.$(1).sdc FLAT_SLICE_SDC=constraints/eru_slice.$(1).sdc

# One session: $(call flat_session,STEP,MODE)
flat_session = FLAT_STEP=$(1) FLAT_DIR=$(FLAT_DIR) FLAT_THREADS=$(THREADS) \
	FLAT_TOP_DB=$(FLAT_TOP_DB) FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) FLAT_TOP_CLOCK=$(FLAT_TOP_CLOCK) \
	FLAT_SLICE_SS_LIB=$(SLICE_SLOW) FLAT_SLICE_NETLIST=$(SLICE_DIR)/6_final/6_final.v \
	FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) $(call flat_sdc,$(2)) \
	$(LAYOUT_TOOL) -exit $(FLAT_SCRIPT) > $(FLAT_DIR)/$(1).log 2>&1 || { tail -n 4 $(FLAT_DIR)/$(1).log; exit 1; }

.PHONY: flat-timing bus-plan clean-flat

flat-timing: $(FLAT_SLICE_SPEF)
	@mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/segments*.t* $(FLAT_DIR)/ports_*.tsv $(FLAT_DIR)/clocks_*.tsv $(FLAT_DIR)/summary_*.txt \
		$(FLAT_DIR)/slice_ports.tsv $(FLAT_DIR)/flat.checks
	$(call flat_session,top,func)
	$(call flat_session,SS,func)
	$(call flat_session,FF,func)
	$(call flat_session,shift_SS,shift)
	$(call flat_session,shift_FF,shift)
	$(call flat_session,report,func)
	cat $(FLAT_DIR)/segments.txt

# Bus plan and the budgets' slack table, from the routed top's DEF and a flat timing
# run of the same layout. BUS_PLAN_RUN names the run for the documents' first lines.
BUS_PLAN_DEF ?= $(TOP_DIR)/6_final/6_final.def
BUS_PLAN_RUN ?=
BUS_PLAN_COMMIT ?= $(shell git describe --always --dirty 2>/dev/null)

bus-plan:
	$(PYTHON) scripts/bus_plan.py --def $(BUS_PLAN_DEF) --flat $(FLAT_DIR) --slice-lef $(SLICE_LEF) \
		$(addprefix --lef ,$(ASAP7_LEFS)) --setup flow/eru_top/setup.tcl --budgets doc/budgets.rst \
		--run '$(BUS_PLAN_RUN)' --commit '$(BUS_PLAN_COMMIT)' \
		--output doc/bus_plan.rst --budget-output doc/budgets_slack.rst

clean-flat:
	rm -rf $(FLAT_DIR)
