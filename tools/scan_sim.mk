# Simulator commands of the scan shift and four-state reset checks (mk/scan.mk)
#
# The scan shift runs in Poppy by default, four-state, so that a chain that does not
# flush its unknown start values fails too. SCAN_SIM=verilator runs it two-state in
# Verilator instead (about 90 s to build the slice, against a few seconds in Poppy).
# The four-state reset check needs unknowns, so it runs in Poppy only.

POPPY ?= poppy
VERILATOR ?= verilator
SCAN_SIM ?= poppy
SCAN_SIM_THREADS ?= 4
SCAN_SIM_SEED ?= 1

SCAN_SIM_VERSION := $(shell $(if $(filter verilator,$(SCAN_SIM)),$(VERILATOR),$(POPPY)) --version 2>/dev/null)
XCHECK_SIM_VERSION := $(shell $(POPPY) --version 2>/dev/null)

# One simulation: $(call scan_sim,FILE_LIST,TOP,FOLDER,LOG)
scan_sim_poppy = $(POPPY) sim -f $(1) --top $(2) --seed $(SCAN_SIM_SEED) --threads $(SCAN_SIM_THREADS) \
	--build-threads $(SCAN_SIM_THREADS) > $(4) 2>&1
scan_sim_verilator = $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	--top-module $(2) -f $(1) --Mdir $(3)/obj -o sim > $(4) 2>&1 && $(3)/obj/sim >> $(4) 2>&1
scan_sim = $(scan_sim_$(SCAN_SIM))

# Four-state, with registers and memories starting unknown: $(call xcheck_sim,FILE_LIST,TOP,LOG)
xcheck_sim = $(POPPY) sim -f $(1) --top $(2) --seed $(SCAN_SIM_SEED) --threads $(SCAN_SIM_THREADS) \
	--build-threads $(SCAN_SIM_THREADS) > $(3) 2>&1
