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

.PHONY: synth-slice floorplan-slice place-slice check-floorplan-slice clean-slice

synth-slice: $(SLICE_NETLIST)
floorplan-slice: $(SLICE_PDN)
place-slice: check-floorplan-slice

$(SLICE_DIR)/synth/inputs.sha: FORCE
	$(call content_stamp,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl flow/lib/asap7.tcl,$(GATESYN_VERSION) $(SLICE_RTL))

$(SLICE_NETLIST): $(SLICE_DIR)/synth/inputs.sha
	$(call synthesize,eru_slice,$(SLICE_RTL),$(SLICE_SDC),$(@D)) 2>&1 | tee $(@D)/synth.log

$(SLICE_DIR)/1_floorplan/inputs.sha: $(SLICE_NETLIST) FORCE
	$(call content_stamp,$(SLICE_NETLIST) flow/eru_slice/floorplan.tcl $(SLICE_SETUP),$(LAYPNR_VERSION))

$(SLICE_FLOORPLAN): $(SLICE_DIR)/1_floorplan/inputs.sha
	$(call layout_stage,flow/eru_slice/floorplan.tcl,$(@D),$(SLICE_NETLIST)) 2>&1 | tee $(@D)/floorplan.log

$(SLICE_DIR)/2_pdn/inputs.sha: $(SLICE_FLOORPLAN) FORCE
	$(call content_stamp,$(SLICE_FLOORPLAN) flow/eru_slice/pdn.tcl $(SLICE_SETUP) $(IMAGE_SCRIPT),$(LAYPNR_VERSION) $(OPENROAD_VERSION))

$(SLICE_PDN): $(SLICE_DIR)/2_pdn/inputs.sha
	$(call layout_stage,flow/eru_slice/pdn.tcl,$(@D)) 2>&1 | tee $(@D)/pdn.log
	$(call layout_image,$(@D)/2_pdn.def,$(@D)/2_pdn.png,1) > $(@D)/image.log 2>&1

$(SLICE_DIR)/3_place/inputs.sha: $(SLICE_PDN) FORCE
	$(call content_stamp,$(SLICE_PDN) flow/eru_slice/place.tcl $(SLICE_SETUP) $(IMAGE_SCRIPT),$(LAYPNR_VERSION) $(OPENROAD_VERSION))

$(SLICE_PLACE): $(SLICE_DIR)/3_place/inputs.sha
	$(call layout_stage,flow/eru_slice/place.tcl,$(@D)) 2>&1 | tee $(@D)/place.log
	$(call layout_image,$(@D)/3_place.def,$(@D)/3_place.png,0) > $(@D)/image.log 2>&1

check-floorplan-slice: $(SLICE_PLACE)
	$(PYTHON) scripts/check_floorplan.py $(SLICE_DIR)/3_place/3_place.def

clean-slice:
	rm -rf $(SLICE_DIR)
