# ---------------------------------------------------------------------------
# Top (eru_top), on the slice's views

TOP_DIR := $(BUILD_DIR)/eru_top
TOP_RTL := rtl/common/eru_pkg.sv \
	$(filter-out rtl/common/eru_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
	$(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/eru_top.func.sdc
TOP_SETUP := flow/eru_top/setup.tcl flow/eru_top/scan.tcl $(LAYOUT_LIBRARY) $(LAYOUT_HOOKS) $(TOP_SDC)
TOP_IMAGE := flow/eru_top/image.tcl

TOP_NETLIST := $(TOP_DIR)/synth/eru_top.v
TOP_FLOORPLAN := $(TOP_DIR)/1_floorplan/1_floorplan.odb
TOP_PDN := $(TOP_DIR)/2_pdn/2_pdn.odb
TOP_PLACE := $(TOP_DIR)/3_place/3_place.odb
TOP_CTS := $(TOP_DIR)/4_cts/4_cts.odb
TOP_GLOBAL_ROUTE := $(TOP_DIR)/5_global_route/5_global_route.odb
TOP_ROUTE := $(TOP_DIR)/5_route/5_route.odb
TOP_FINAL := $(TOP_DIR)/6_final/6_final.odb
TOP_GDS := $(TOP_DIR)/6_final/6_final.gds
TOP_STAGES := 3_place 4_cts 5_global_route 5_route 6_final

# Slice views
# The slice flow writes them (views-slice): a LEF abstract with the corridor open, and one
# Liberty a corner, each in a session of its own and without set_driving_cell.
SLICE_LEF := $(SLICE_VIEWS)/eru_slice.lef
SLICE_SLOW := $(SLICE_VIEWS)/eru_slice_SS.lib
SLICE_FAST := $(SLICE_VIEWS)/eru_slice_FF.lib

# Every top stage reads the slice's abstract and its slow view. From the tree on, stages
# time SS and FF together, with the fast view too.
top_views = SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_SLOW) SLICE_FAST_LIB=$(SLICE_FAST)

# A picture of a top DEF, with or without supply nets: $(call top_image,DEF,PNG,0|1)
top_image = IMAGE_DEF=$(1) IMAGE_PNG=$(2) IMAGE_SUPPLY=$(3) $(top_views) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -no_splash -exit $(TOP_IMAGE)

.PHONY: synth-top floorplan-top place-top cts-top global-route-top route-top equiv-top check-floorplan-top \
	check-scan-top check-flow-top clean-top

synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP_PDN)
place-top: check-floorplan-top
cts-top: $(TOP_CTS)
global-route-top: $(TOP_GLOBAL_ROUTE)
route-top: $(TOP_GDS)

# Synthesis
# The slices are instances of the slow view's cell, and their RTL stays out.
# The bus stops keep their borders, so that the return lanes pass through them.
TOP_KEEP := eru_stop
$(TOP_DIR)/synth/inputs.sha: $(SLICE_SLOW) FORCE
	$(call content_stamp,$(TOP_RTL) $(TOP_SDC) $(SLICE_SLOW) tools/synth.tcl flow/lib/asap7.tcl,$(SYNTH_VERSION) $(TOP_RTL) $(TOP_KEEP))

$(TOP_NETLIST): $(TOP_DIR)/synth/inputs.sha
	SYNTH_KEEP='$(TOP_KEEP)' SYNTH_LIBERTY=$(SLICE_SLOW) $(call synthesize,eru_top,$(TOP_RTL),$(TOP_SDC),$(@D)) 2>&1 \
		| tee $(@D)/synth.log

# Floorplan and power grid
$(TOP_DIR)/1_floorplan/inputs.sha: $(TOP_NETLIST) $(SLICE_LEF) FORCE
	$(call content_stamp,$(TOP_NETLIST) $(SLICE_LEF) $(SLICE_SLOW) flow/eru_top/floorplan.tcl flow/eru_top/pins.tcl $(TOP_SETUP) $(TOP_IMAGE),$(LAYOUT_VERSION) $(OPENROAD_VERSION))

$(TOP_FLOORPLAN): $(TOP_DIR)/1_floorplan/inputs.sha
	$(top_views) $(call layout_stage,flow/eru_top/floorplan.tcl,$(@D),$(TOP_NETLIST)) 2>&1 | tee $(@D)/floorplan.log
	$(call top_image,$(@D)/1_floorplan.def,$(@D)/1_floorplan.png,0) > $(@D)/image.log 2>&1

$(TOP_DIR)/2_pdn/inputs.sha: $(TOP_FLOORPLAN) FORCE
	$(call content_stamp,$(TOP_FLOORPLAN) flow/eru_top/pdn.tcl $(TOP_SETUP) $(TOP_IMAGE),$(LAYOUT_VERSION) $(OPENROAD_VERSION))

$(TOP_PDN): $(TOP_DIR)/2_pdn/inputs.sha
	$(top_views) $(call layout_stage,flow/eru_top/pdn.tcl,$(@D)) 2>&1 | tee $(@D)/pdn.log
	$(call top_image,$(@D)/2_pdn.def,$(@D)/2_pdn.png,1) > $(@D)/image.log 2>&1

# Placement
$(TOP_DIR)/3_place/inputs.sha: $(TOP_PDN) FORCE
	$(call content_stamp,$(TOP_PDN) $(SLICE_SLOW) flow/eru_top/place.tcl $(TOP_SETUP) $(TOP_IMAGE),$(LAYOUT_VERSION) $(OPENROAD_VERSION))

$(TOP_PLACE): $(TOP_DIR)/3_place/inputs.sha
	$(top_views) $(call layout_stage,flow/eru_top/place.tcl,$(@D)) 2>&1 | tee $(@D)/place.log
	$(call top_image,$(@D)/3_place.def,$(@D)/3_place.png,0) > $(@D)/image.log 2>&1

# Clock tree
$(TOP_DIR)/4_cts/inputs.sha: $(TOP_PLACE) $(SLICE_FAST) FORCE
	$(call content_stamp,$(TOP_PLACE) $(SLICE_SLOW) $(SLICE_FAST) flow/eru_top/clock.tcl $(TOP_SETUP),$(LAYOUT_VERSION) $(THREADS))

$(TOP_CTS): $(TOP_DIR)/4_cts/inputs.sha
	$(top_views) $(call layout_stage,flow/eru_top/clock.tcl,$(@D)) 2>&1 | tee $(@D)/clock.log

# Global route
$(TOP_DIR)/5_global_route/inputs.sha: $(TOP_CTS) FORCE
	$(call content_stamp,$(TOP_CTS) $(SLICE_LEF) flow/eru_top/global_route.tcl $(TOP_SETUP),$(LAYOUT_VERSION) $(THREADS))

$(TOP_GLOBAL_ROUTE): $(TOP_DIR)/5_global_route/inputs.sha
	$(top_views) $(call layout_stage,flow/eru_top/global_route.tcl,$(@D)) 2>&1 | tee $(@D)/global_route.log

# Detailed route
$(TOP_DIR)/5_route/inputs.sha: $(TOP_GLOBAL_ROUTE) FORCE
	$(call content_stamp,$(TOP_GLOBAL_ROUTE) flow/eru_top/route.tcl $(TOP_SETUP),$(LAYOUT_VERSION) $(THREADS))

$(TOP_ROUTE): $(TOP_DIR)/5_route/inputs.sha
	$(top_views) $(call layout_stage,flow/eru_top/route.tcl,$(@D)) 2>&1 | tee $(@D)/route.log

# Repair of the last violations and the final database
$(TOP_DIR)/6_final/inputs.sha: $(TOP_ROUTE) FORCE
	$(call content_stamp,$(TOP_ROUTE) flow/eru_top/eco.tcl flow/lib/extract.tcl $(TOP_SETUP) $(TOP_IMAGE),$(LAYOUT_VERSION) $(OPENROAD_VERSION) $(THREADS))

# The stage's late steps and final timing read OpenROAD's extraction (flow/lib/extract.tcl).
$(TOP_FINAL): $(TOP_DIR)/6_final/inputs.sha
	$(top_views) EXTRACT_TOOL='$(OPENROAD)' $(call layout_stage,flow/eru_top/eco.tcl,$(@D)) 2>&1 | tee $(@D)/eco.log
	$(call top_image,$(@D)/6_final.def,$(@D)/6_final.png,0) > $(@D)/image.log 2>&1

# The slices come in as the slice's own GDS.
$(TOP_GDS): $(TOP_FINAL) $(SLICE_GDS) scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(TOP_DIR)/6_final/6_final.def --top eru_top \
		--tech $(ASAP7)/KLayout/asap7.lyt $(addprefix --lef ,$(ASAP7_LEFS) $(SLICE_LEF)) \
		$(addprefix --gds ,$(ASAP7_GDS) $(SLICE_GDS)) --allow-empty 'fakeregfile_.*' --output $@ 2>&1 | tee $(@D)/gds.log

# Gaps at short edges and corners on M2 and M3, over the whole GDS, the slices in it too
.PHONY: check-gaps-top
check-gaps-top: $(TOP_GDS)
	$(KLAYOUT_PYTHON) scripts/check_gaps.py $(TOP_GDS) --top eru_top --threads $(THREADS) \
		--places $(TOP_DIR)/6_final/gaps.txt

# Equivalence of the final layout netlist with the RTL
# The slices are boxes, compared at the pins of their slow view.
TOP_EQUIV := $(TOP_DIR)/equiv

equiv-top: $(TOP_EQUIV)/passed

$(TOP_EQUIV)/inputs.sha: $(TOP_FINAL) $(TOP_NETLIST) FORCE
	$(call content_stamp,$(TOP_FINAL) $(TOP_RTL) $(SLICE_SLOW) $(sort $(wildcard $(TOP_DIR)/synth/stages/*)) \
		tools/equiv.sh tools/equiv_job.yaml scripts/remove_ports.py flow/lib/netlist.tcl,$(EQUIV_VERSION) $(SYNTH_VERSION) $(THREADS))

$(TOP_EQUIV)/passed: $(TOP_EQUIV)/inputs.sha
	rm -f $@
	$(call layout_netlist,$(TOP_FINAL),$(@D)/netlist.v) > $(@D)/netlist.log 2>&1
	$(call equivalence,eru_top,$(@D),$(@D)/netlist.v,$(TOP_DIR)/synth/stages,\
		$(ASAP7_SS_LIBERTY) $(SLICE_SLOW),eru_slice,clk hclk,$(SLICE_SLOW),$(TOP_RTL)) 2>&1 | tee $(@D)/equiv.out
	touch $@

check-floorplan-top: $(TOP_PLACE)
	$(PYTHON) scripts/check_floorplan_top.py $(TOP_DIR)/3_place/3_place.def --slice-lef $(SLICE_LEF) \
		--pending signoff/pending

# Scan chains of the placed top, through the slices of each arm and the top's own four
check-scan-top: $(TOP_PLACE)
	$(PYTHON) scripts/check_scan.py $(TOP_DIR)/3_place/3_place.def --chains 52 --limit 2000 --slice-chains 24 \
		--slice-master eru_slice $(foreach arm,$(SCAN_TOP_ARMS),--arm '$(arm)') --pending signoff/pending \
		--unscanned-name '_sync\.(meta|q)(\$$|$$)'

# Flow gate: every top stage's checks, against signoff/pending
check-flow-top:
	$(PYTHON) scripts/check_flow.py --design eru_top --pending signoff/pending \
		$(foreach stage,$(TOP_STAGES),$(TOP_DIR)/$(stage)/$(stage).checks)

clean-top:
	rm -rf $(TOP_DIR)
