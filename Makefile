# Hawkesbury-ERU build

BUILD_DIR ?= build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

include tools/tools.mk

# Content stamps
# A stamp holds the hash of a stage's inputs and settings, and is rewritten only when
# that hash changes. Stages depend on stamps, not on their inputs' dates, so a stage is
# redone only when something it reads has new content.
# $(call content_stamp,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(strip $(2))'; sha256sum $(1) | cut -d' ' -f1; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

LAYOUT_LIBRARY := flow/lib/asap7.tcl flow/lib/layout.tcl flow/lib/scan.tcl
IMAGE_SCRIPT := flow/lib/image.tcl

# ---------------------------------------------------------------------------
# Slice (eru_slice)

SLICE_DIR := $(BUILD_DIR)/eru_slice
SLICE_RTL := rtl/common/eru_pkg.sv \
	$(filter-out rtl/common/eru_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
	$(sort $(wildcard rtl/slice/*.sv))
SLICE_SDC := constraints/eru_slice.func.sdc
SLICE_SETUP := flow/eru_slice/setup.tcl $(LAYOUT_LIBRARY) $(SLICE_SDC)

SLICE_NETLIST := $(SLICE_DIR)/synth/eru_slice.v
SLICE_FLOORPLAN := $(SLICE_DIR)/1_floorplan/1_floorplan.odb
SLICE_PDN := $(SLICE_DIR)/2_pdn/2_pdn.odb
SLICE_PLACE := $(SLICE_DIR)/3_place/3_place.odb
SLICE_CTS := $(SLICE_DIR)/4_cts/4_cts.odb
SLICE_GLOBAL_ROUTE := $(SLICE_DIR)/5_global_route/5_global_route.odb
SLICE_ROUTE := $(SLICE_DIR)/5_route/5_route.odb
SLICE_FINAL := $(SLICE_DIR)/6_final/6_final.odb
SLICE_GDS := $(SLICE_DIR)/6_final/6_final.gds
SLICE_VIEWS := $(SLICE_DIR)/views
SLICE_STAGES := 3_place 4_cts 5_global_route 5_route 6_final

ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL R,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ASAP7)/lef/fakeregfile_128x64.lef
ASAP7_GDS := $(foreach vt,L SL R,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ASAP7_SS_LIBERTY := $(foreach vt,LVT SLVT RVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SEQ_$(vt)_SS_nldm_220123.lib,$(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)))
MACRO_LIBERTY := $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib

# KLayout's Python module
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: synth-slice floorplan-slice place-slice check-floorplan-slice check-scan-slice clean-slice \
	cts-slice global-route-slice route-slice eco-slice views-slice equiv-slice check-flow-slice check-slvt-slice

synth-slice: $(SLICE_NETLIST)
floorplan-slice: $(SLICE_PDN)
place-slice: check-floorplan-slice

$(SLICE_DIR)/synth/inputs.sha: FORCE
	$(call content_stamp,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl flow/lib/asap7.tcl,$(SYNTH_VERSION) $(THREADS) $(SLICE_RTL))

$(SLICE_NETLIST): $(SLICE_DIR)/synth/inputs.sha
	$(call synthesize,eru_slice,$(SLICE_RTL),$(SLICE_SDC),$(@D)) 2>&1 | tee $(@D)/synth.log

$(SLICE_DIR)/1_floorplan/inputs.sha: $(SLICE_NETLIST) FORCE
	$(call content_stamp,$(SLICE_NETLIST) flow/eru_slice/floorplan.tcl $(SLICE_SETUP),$(LAYOUT_VERSION) $(THREADS))

$(SLICE_FLOORPLAN): $(SLICE_DIR)/1_floorplan/inputs.sha
	$(call layout_stage,flow/eru_slice/floorplan.tcl,$(@D),$(SLICE_NETLIST)) 2>&1 | tee $(@D)/floorplan.log

$(SLICE_DIR)/2_pdn/inputs.sha: $(SLICE_FLOORPLAN) FORCE
	$(call content_stamp,$(SLICE_FLOORPLAN) flow/eru_slice/pdn.tcl $(SLICE_SETUP) $(IMAGE_SCRIPT),$(LAYOUT_VERSION) $(OPENROAD_VERSION) $(THREADS))

$(SLICE_PDN): $(SLICE_DIR)/2_pdn/inputs.sha
	$(call layout_stage,flow/eru_slice/pdn.tcl,$(@D)) 2>&1 | tee $(@D)/pdn.log
	$(call layout_image,$(@D)/2_pdn.def,$(@D)/2_pdn.png,1) > $(@D)/image.log 2>&1

$(SLICE_DIR)/3_place/inputs.sha: $(SLICE_PDN) FORCE
	$(call content_stamp,$(SLICE_PDN) flow/eru_slice/place.tcl $(SLICE_SETUP) $(IMAGE_SCRIPT),$(LAYOUT_VERSION) $(OPENROAD_VERSION) $(THREADS))

$(SLICE_PLACE): $(SLICE_DIR)/3_place/inputs.sha
	$(call layout_stage,flow/eru_slice/place.tcl,$(@D)) 2>&1 | tee $(@D)/place.log
	$(call layout_image,$(@D)/3_place.def,$(@D)/3_place.png,0) > $(@D)/image.log 2>&1

check-floorplan-slice: $(SLICE_PLACE)
	$(PYTHON) scripts/check_floorplan.py $(SLICE_DIR)/3_place/3_place.def

# Scan chains of the placed slice: ports, lengths, clocks and ends
check-scan-slice: $(SLICE_PLACE)
	$(PYTHON) scripts/check_scan.py $(SLICE_DIR)/3_place/3_place.def --chains 24 --limit 500 --pending signoff/pending

# Clock tree, global route, detailed route, ECO
cts-slice: $(SLICE_CTS)
global-route-slice: $(SLICE_GLOBAL_ROUTE)
route-slice: $(SLICE_ROUTE)
eco-slice: $(SLICE_GDS) $(SLICE_DIR)/6_final/6_final.png

$(SLICE_DIR)/4_cts/inputs.sha: $(SLICE_PLACE) FORCE
	$(call content_stamp,$(SLICE_PLACE) flow/eru_slice/clock.tcl $(SLICE_SETUP),$(LAYOUT_VERSION) $(THREADS))

$(SLICE_CTS): $(SLICE_DIR)/4_cts/inputs.sha
	$(call layout_stage,flow/eru_slice/clock.tcl,$(@D)) 2>&1 | tee $(@D)/clock.log

$(SLICE_DIR)/5_global_route/inputs.sha: $(SLICE_CTS) FORCE
	$(call content_stamp,$(SLICE_CTS) flow/eru_slice/global_route.tcl $(SLICE_SETUP),$(LAYOUT_VERSION) $(THREADS))

$(SLICE_GLOBAL_ROUTE): $(SLICE_DIR)/5_global_route/inputs.sha
	$(call layout_stage,flow/eru_slice/global_route.tcl,$(@D)) 2>&1 | tee $(@D)/global_route.log

$(SLICE_DIR)/5_route/inputs.sha: $(SLICE_GLOBAL_ROUTE) FORCE
	$(call content_stamp,$(SLICE_GLOBAL_ROUTE) flow/eru_slice/route.tcl $(SLICE_SETUP),$(LAYOUT_VERSION) $(THREADS))

$(SLICE_ROUTE): $(SLICE_DIR)/5_route/inputs.sha
	$(call layout_stage,flow/eru_slice/route.tcl,$(@D)) 2>&1 | tee $(@D)/route.log

$(SLICE_DIR)/6_final/inputs.sha: $(SLICE_ROUTE) FORCE
	$(call content_stamp,$(SLICE_ROUTE) flow/eru_slice/eco.tcl $(SLICE_SETUP),$(LAYOUT_VERSION) $(THREADS))

$(SLICE_FINAL): $(SLICE_DIR)/6_final/inputs.sha
	$(call layout_stage,flow/eru_slice/eco.tcl,$(@D)) 2>&1 | tee $(@D)/eco.log

# The register file has no layout, so its cell stays empty, as in the stock flow.
$(SLICE_GDS): $(SLICE_FINAL) scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(SLICE_DIR)/6_final/6_final.def --top eru_slice \
		--tech $(ASAP7)/KLayout/asap7.lyt $(addprefix --lef ,$(ASAP7_LEFS)) $(addprefix --gds ,$(ASAP7_GDS)) \
		--allow-empty 'fakeregfile_.*' --output $@ 2>&1 | tee $(@D)/gds.log

# Gaps at short edges and corners on M2 and M3, over the whole GDS
.PHONY: check-gaps-slice
check-gaps-slice: $(SLICE_GDS)
	$(KLAYOUT_PYTHON) scripts/check_gaps.py $(SLICE_GDS) --top eru_slice --threads $(THREADS) \
		--places $(SLICE_DIR)/6_final/gaps.txt

$(SLICE_DIR)/6_final/6_final.png: $(SLICE_FINAL) $(IMAGE_SCRIPT)
	$(call layout_image,$(SLICE_DIR)/6_final/6_final.def,$@,0) > $(@D)/image.log 2>&1

# Views for the top: LEF abstract and one Liberty a corner, each in its own session
views-slice: $(SLICE_VIEWS)/eru_slice.lef $(foreach corner,SS TT FF,$(SLICE_VIEWS)/eru_slice_$(corner).lib)

# The abstract's M2 and M3 obstructions grow by 13 nm in front of the slice's short
# edges and round its corners, within 0.6 um of its outline, where the top's keep-outs
# (0.5 um in from the edge) let the top route: the top's router holds 18 nm to an
# obstruction's edge, and the kit asks up to 31 nm from a line end and 20 nm from a
# corner that the closed obstruction hides (scripts/abstract_clearance.py).
ABSTRACT_GROWN_LAYERS := M2 M3
ABSTRACT_GROWTH := 0.013
ABSTRACT_BAND := 0.6

$(SLICE_VIEWS)/inputs.sha: $(SLICE_FINAL) $(SLICE_GDS) FORCE
	$(call content_stamp,$(SLICE_FINAL) $(SLICE_DIR)/6_final/6_final.spef $(SLICE_GDS) flow/eru_slice/views.tcl \
		scripts/abstract_clearance.py $(SLICE_SETUP),$(LAYOUT_VERSION) $(ABSTRACT_GROWN_LAYERS) $(ABSTRACT_GROWTH) \
		$(ABSTRACT_BAND))

# The views' SDC has no set_driving_cell, which the timing model would add to every arc.
$(SLICE_VIEWS)/views.sdc: $(SLICE_VIEWS)/inputs.sha
	grep -v '^set_driving_cell' $(SLICE_SDC) > $@

$(SLICE_VIEWS)/eru_slice.lef: $(SLICE_VIEWS)/views.sdc
	VIEW_LEF=$(SLICE_VIEWS)/eru_slice_closed.lef $(call layout_stage,flow/eru_slice/views.tcl,$(SLICE_VIEWS)) \
		> $(SLICE_VIEWS)/lef.log 2>&1
	$(KLAYOUT_PYTHON) scripts/abstract_clearance.py $(SLICE_VIEWS)/eru_slice_closed.lef $@ \
		--layers $(ABSTRACT_GROWN_LAYERS) --grow $(ABSTRACT_GROWTH) --band $(ABSTRACT_BAND) \
		--gds $(SLICE_GDS) --top eru_slice >> $(SLICE_VIEWS)/lef.log 2>&1

$(SLICE_VIEWS)/eru_slice_%.lib: $(SLICE_VIEWS)/views.sdc
	VIEW_CORNER=$* VIEW_SDC=$< $(call layout_stage,flow/eru_slice/views.tcl,$(SLICE_VIEWS)) > $(SLICE_VIEWS)/$*.log 2>&1

# Equivalence of the final layout netlist with the RTL
SLICE_EQUIV := $(SLICE_DIR)/equiv

equiv-slice: $(SLICE_EQUIV)/passed

$(SLICE_EQUIV)/inputs.sha: $(SLICE_FINAL) $(SLICE_NETLIST) FORCE
	$(call content_stamp,$(SLICE_FINAL) $(SLICE_RTL) $(sort $(wildcard $(SLICE_DIR)/synth/stages/*)) \
		tools/equiv.sh tools/equiv_job.yaml scripts/remove_ports.py flow/lib/netlist.tcl,$(EQUIV_VERSION) $(SYNTH_VERSION) $(THREADS))

$(SLICE_EQUIV)/passed: $(SLICE_EQUIV)/inputs.sha
	rm -f $@
	$(call layout_netlist,$(SLICE_FINAL),$(@D)/netlist.v) > $(@D)/netlist.log 2>&1
	$(call equivalence,eru_slice,$(@D),$(@D)/netlist.v,$(SLICE_DIR)/synth/stages,\
		$(ASAP7_SS_LIBERTY) $(MACRO_LIBERTY),fakeregfile_128x64,clk,$(MACRO_LIBERTY),$(SLICE_RTL)) 2>&1 | tee $(@D)/equiv.out
	touch $@

# Flow gate: every stage's checks, against signoff/pending
check-flow-slice:
	$(PYTHON) scripts/check_flow.py --design eru_slice --pending signoff/pending \
		$(foreach stage,$(SLICE_STAGES),$(SLICE_DIR)/$(stage)/$(stage).checks)

check-slvt-slice:
	$(PYTHON) scripts/check_slvt.py $(lastword $(wildcard $(SLICE_DIR)/3_place/3_place.def $(SLICE_DIR)/6_final/6_final.def))

clean-slice:
	rm -rf $(SLICE_DIR)

# ---------------------------------------------------------------------------
# Bench, models and checks

include mk/top.mk
include mk/scan.mk
include mk/flat.mk
include mk/bench.mk
include mk/model.mk
include tools/sim.mk
include mk/check.mk

# Hand-off views and sign-off of both levels
include mk/handoff.mk
include mk/signoff.mk
