# ---------------------------------------------------------------------------
# Scan shift and four-state reset checks (tb/scan/), included by the Makefile after the
# slice and top rules. Simulator commands are in tools/scan_sim.mk.
#
#   make scan-slice          shift every chain of the slice's final netlist
#   make scan-top            the same on the top's final netlist with the slice netlist
#   make xcheck-slice        four-state reset of the slice's final netlist
#   make xcheck-slice-rtl    the same on the slice RTL
#   make xcheck-top          four-state reset of the top RTL
#   make xcheck-top-netlist  the same on the top's final netlist with the slice netlist
#   make scan-selftest       the scan shift check on small netlists, good and bad
#
# Each writes $(SCAN_DIR)/NAME/passed only when it passes, and is redone when the
# content stamp of its inputs changes. The inputs below can be set on the command line,
# for example to check a netlist of another build.

include tools/scan_sim.mk

SCAN_DIR ?= $(BUILD_DIR)/scan
SCAN_TOOLS := tb/scan/liberty_models.py tb/scan/netlist_tools.py tb/scan/scan_shift.py flow/lib/netlist.tcl

# Cell functions come from the installed Liberty files that synthesis reads.
SCAN_LIBERTY ?= $(ASAP7_SS_LIBERTY)
SCAN_MACRO_MODELS ?= sim/fakeregfile_128x64.sv

# Layout databases and chain files. A netlist named in SCAN_SLICE_NETLIST or
# SCAN_TOP_NETLIST is taken as it is instead of the database's.
SCAN_SLICE_DB ?= $(SLICE_FINAL)
SCAN_SLICE_NETLIST ?=
SCAN_SLICE_CHAINS ?= $(SLICE_DIR)/3_place/scan_chains.txt
SCAN_TOP_DB ?= $(TOP_FINAL)
SCAN_TOP_NETLIST ?=
SCAN_SLICE_INPUT = $(or $(SCAN_SLICE_NETLIST),$(SCAN_SLICE_DB))
SCAN_TOP_INPUT = $(or $(SCAN_TOP_NETLIST),$(SCAN_TOP_DB))
# The top's own chains (48 to 51), in the slice's format. SCAN_TOP_CHAIN_BASE is added to
# its indices, for a file that numbers them from 0.
SCAN_TOP_CHAINS ?= $(TOP_DIR)/3_place/scan_chains.txt
SCAN_TOP_CHAIN_BASE ?= 0
# Each arm: its first top chain, and the slice instances its chains run through in turn
SCAN_TOP_ARMS ?= 0:g_slice[0].u_slice,g_slice[1].u_slice,g_slice[2].u_slice,g_slice[3].u_slice \
	24:g_slice[4].u_slice,g_slice[5].u_slice,g_slice[6].u_slice,g_slice[7].u_slice

# Shift mode (constraints/*.shift.sdc): scan_en and test_mode high, every clock from the
# shift clock, resets held still and inactive.
SCAN_SLICE_SHIFT ?= --clock clk --hold scan_en=1 --hold test_mode=1 --hold rst_n=1
SCAN_TOP_SHIFT ?= --clock clk --clock hclk --hold scan_en=1 --hold test_mode=1 --hold rst_n=1 --hold hresetn=1
SCAN_SEED ?= 1

# The netlist of a database, or the netlist given: $(call scan_netlist,DB,NETLIST,OUT)
scan_netlist = $(if $(2),cp $(2) $(3),$(call layout_netlist,$(1),$(3)) > $(basename $(3)).log 2>&1)

# Cell models of the netlists given: $(call scan_models,FOLDER,NETLISTS)
scan_models = $(PYTHON) tb/scan/liberty_models.py --out $(1)/cells.v --scan-info $(1)/scan_cells.json \
	$(addprefix --netlist ,$(2)) $(addprefix --extra ,$(SCAN_MACRO_MODELS)) $(SCAN_LIBERTY)

# Prepare, simulate and check a shift: $(call scan_shift,FOLDER,TOP,NETLISTS,CHAINS,SHIFT)
define scan_shift
	$(PYTHON) tb/scan/scan_shift.py prepare --top $(2) $(addprefix --netlist ,$(3)) --chains $(4) \
		--model $(1)/cells.v $(addprefix --model ,$(SCAN_MACRO_MODELS)) --scan-info $(1)/scan_cells.json \
		--dir $(1)/shift --seed $(SCAN_SEED) $(5)
	$(call scan_sim,$(1)/shift/files.f,scan_shift_tb,$(1)/shift,$(1)/shift/sim.log) \
		|| { tail -n 20 $(1)/shift/sim.log; exit 1; }
	$(PYTHON) tb/scan/scan_shift.py check --dir $(1)/shift | tee $(1)/report.txt
endef

.PHONY: scan-slice scan-top scan-selftest xcheck-slice xcheck-slice-rtl xcheck-top xcheck-top-netlist clean-scan

# ---------------------------------------------------------------------------
# Scan shift of the slice

SCAN_SLICE := $(SCAN_DIR)/eru_slice

scan-slice: $(SCAN_SLICE)/passed

$(SCAN_SLICE)/inputs.sha: $(SCAN_SLICE_INPUT) FORCE
	$(call content_stamp,$(SCAN_SLICE_INPUT) $(SCAN_SLICE_CHAINS) $(SCAN_TOOLS) $(SCAN_LIBERTY) $(SCAN_MACRO_MODELS) \
		tools/scan_sim.mk,$(LAYOUT_VERSION) $(SCAN_SIM) $(SCAN_SIM_VERSION) $(SCAN_SLICE_SHIFT) $(SCAN_SEED))

$(SCAN_SLICE)/passed: $(SCAN_SLICE)/inputs.sha
	rm -f $@
	$(call scan_netlist,$(SCAN_SLICE_DB),$(SCAN_SLICE_NETLIST),$(@D)/netlist.v)
	$(call scan_models,$(@D),$(@D)/netlist.v)
	$(call scan_shift,$(@D),eru_slice,$(@D)/netlist.v,$(SCAN_SLICE_CHAINS),$(SCAN_SLICE_SHIFT))
	touch $@

# ---------------------------------------------------------------------------
# Scan shift of the top: its netlist, with the slice's netlist for the eight slices

SCAN_TOP := $(SCAN_DIR)/eru_top

scan-top: $(SCAN_TOP)/passed

$(SCAN_TOP)/inputs.sha: $(SCAN_TOP_INPUT) $(SCAN_SLICE_INPUT) FORCE
	$(call content_stamp,$(SCAN_TOP_INPUT) $(SCAN_SLICE_INPUT) $(SCAN_SLICE_CHAINS) $(wildcard $(SCAN_TOP_CHAINS)) \
		$(SCAN_TOOLS) $(SCAN_LIBERTY) $(SCAN_MACRO_MODELS) tools/scan_sim.mk,$(LAYOUT_VERSION) $(SCAN_SIM) \
		$(SCAN_SIM_VERSION) $(SCAN_TOP_SHIFT) $(SCAN_SEED) $(SCAN_TOP_ARMS) $(SCAN_TOP_CHAINS) $(SCAN_TOP_CHAIN_BASE))

$(SCAN_TOP)/passed: $(SCAN_TOP)/inputs.sha
	rm -f $@
	$(call scan_netlist,$(SCAN_TOP_DB),$(SCAN_TOP_NETLIST),$(@D)/netlist.v)
	$(call scan_netlist,$(SCAN_SLICE_DB),$(SCAN_SLICE_NETLIST),$(@D)/slice.v)
	$(PYTHON) tb/scan/scan_shift.py compose --slice-chains $(SCAN_SLICE_CHAINS) \
		$(foreach arm,$(SCAN_TOP_ARMS),--arm '$(arm)') --top-chains $(SCAN_TOP_CHAINS) \
		--top-chain-base $(SCAN_TOP_CHAIN_BASE) --out $(@D)/chains.txt
	$(call scan_models,$(@D),$(@D)/netlist.v $(@D)/slice.v)
	$(call scan_shift,$(@D),eru_top,$(@D)/netlist.v $(@D)/slice.v,$(@D)/chains.txt,$(SCAN_TOP_SHIFT))
	touch $@

# ---------------------------------------------------------------------------
# The check's own test: tb/scan/selftest.py writes small netlists and chain files, each
# with the verdict the check must reach (pass, fail, or error before the simulation).

SCAN_SELFTEST := $(SCAN_DIR)/selftest

scan-selftest:
	rm -rf $(SCAN_SELFTEST)
	$(PYTHON) tb/scan/selftest.py $(SCAN_SELFTEST)
	$(call scan_models,$(SCAN_SELFTEST)) $$(printf -- '--netlist %s ' $(SCAN_SELFTEST)/*/netlist.v) \
		> $(SCAN_SELFTEST)/models.log
	@passed=0; failed=0; \
	for case in $$(cat $(SCAN_SELFTEST)/cases); do \
	  dir=$(SCAN_SELFTEST)/$$case; expect=$$(cat $$dir/expect); \
	  if ! $(PYTHON) tb/scan/scan_shift.py prepare --top tiny --netlist $$dir/netlist.v --chains $$dir/chains.txt \
	      --model $(SCAN_SELFTEST)/cells.v --scan-info $(SCAN_SELFTEST)/scan_cells.json --dir $$dir/shift \
	      --clock clk --hold scan_en=1 --hold test_mode=1 --hold rst_n=1 > $$dir/report.txt 2>&1; then \
	    got=error; \
	  elif ! $(call scan_sim,$$dir/shift/files.f,scan_shift_tb,$$dir/shift,$$dir/shift/sim.log); then \
	    got=error; \
	  elif $(PYTHON) tb/scan/scan_shift.py check --dir $$dir/shift >> $$dir/report.txt 2>&1; then \
	    got=pass; \
	  else \
	    got=fail; \
	  fi; \
	  if [ "$$got" = "$$expect" ]; then verdict=PASS; passed=$$((passed + 1)); \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-12s expected %-5s got %-5s %s\n' "$$case" "$$expect" "$$got" "$$verdict"; \
	  grep -E ' FAIL |error|problem' $$dir/report.txt | cut -c1-150 | sed 's/^/    /'; \
	done; \
	echo "scan-selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ---------------------------------------------------------------------------
# Four-state reset checks in the simulator: the benches in tb/scan/ run on RTL or a netlist alike.

XCHECK_TOOLS := tb/scan/xcheck_report.svh tb/scan/liberty_models.py tools/scan_sim.mk
XCHECK_SLICE_CYCLES ?= 400
XCHECK_TOP_CYCLES ?= 1300

# Run a bench and keep its verdict: $(call xcheck_run,FOLDER,BENCH_TOP,FILES,CYCLES)
define xcheck_run
	@mkdir -p $(1)
	printf '%s\n' -Itb/scan $(3) +cycles=$(4) > $(1)/files.f
	$(call xcheck_sim,$(1)/files.f,$(2),$(1)/sim.log); status=$$?; \
		grep -E '^XCHECK|^xcheck:' $(1)/sim.log | tee $(1)/report.txt; \
		grep -qx 'XCHECK PASS' $(1)/sim.log && [ $$status -eq 0 ] \
		|| { echo "$(2): no pass (exit $$status), see $(1)/sim.log"; exit 1; }
endef

# Slice, final netlist
XCHECK_SLICE := $(SCAN_DIR)/xcheck_slice

xcheck-slice: $(XCHECK_SLICE)/passed

$(XCHECK_SLICE)/inputs.sha: $(SCAN_SLICE_INPUT) FORCE
	$(call content_stamp,$(SCAN_SLICE_INPUT) tb/scan/xcheck_slice_tb.sv $(XCHECK_TOOLS) $(SCAN_LIBERTY) \
		$(SCAN_MACRO_MODELS) flow/lib/netlist.tcl,$(LAYOUT_VERSION) $(XCHECK_SIM_VERSION) $(XCHECK_SLICE_CYCLES))

$(XCHECK_SLICE)/passed: $(XCHECK_SLICE)/inputs.sha
	rm -f $@
	$(call scan_netlist,$(SCAN_SLICE_DB),$(SCAN_SLICE_NETLIST),$(@D)/netlist.v)
	$(call scan_models,$(@D),$(@D)/netlist.v)
	$(call xcheck_run,$(@D),xcheck_slice_tb,$(@D)/cells.v $(SCAN_MACRO_MODELS) $(@D)/netlist.v \
		tb/scan/xcheck_slice_tb.sv,$(XCHECK_SLICE_CYCLES))
	touch $@

# Slice RTL
XCHECK_SLICE_RTL := $(SCAN_DIR)/xcheck_slice_rtl

xcheck-slice-rtl: $(XCHECK_SLICE_RTL)/passed

$(XCHECK_SLICE_RTL)/inputs.sha: FORCE
	$(call content_stamp,$(SLICE_RTL) $(SCAN_MACRO_MODELS) tb/scan/xcheck_slice_tb.sv $(XCHECK_TOOLS),\
		$(XCHECK_SIM_VERSION) $(XCHECK_SLICE_CYCLES) $(SLICE_RTL))

$(XCHECK_SLICE_RTL)/passed: $(XCHECK_SLICE_RTL)/inputs.sha
	rm -f $@
	$(call xcheck_run,$(@D),xcheck_slice_tb,-Irtl/common $(SLICE_RTL) $(SCAN_MACRO_MODELS) \
		tb/scan/xcheck_slice_tb.sv,$(XCHECK_SLICE_CYCLES))
	touch $@

# Top RTL
XCHECK_TOP := $(SCAN_DIR)/xcheck_top

xcheck-top: $(XCHECK_TOP)/passed

$(XCHECK_TOP)/inputs.sha: FORCE
	$(call content_stamp,$(TOP_RTL) $(SLICE_RTL) $(SCAN_MACRO_MODELS) tb/scan/xcheck_top_tb.sv $(XCHECK_TOOLS),\
		$(XCHECK_SIM_VERSION) $(XCHECK_TOP_CYCLES) $(TOP_RTL) $(SLICE_RTL))

$(XCHECK_TOP)/passed: $(XCHECK_TOP)/inputs.sha
	rm -f $@
	$(call xcheck_run,$(@D),xcheck_top_tb,-Irtl/common $(TOP_RTL) $(filter-out rtl/common/%,$(SLICE_RTL)) \
		$(SCAN_MACRO_MODELS) tb/scan/xcheck_top_tb.sv,$(XCHECK_TOP_CYCLES))
	touch $@

# Top, final netlist with the slice netlist
XCHECK_TOP_NETLIST := $(SCAN_DIR)/xcheck_top_netlist

xcheck-top-netlist: $(XCHECK_TOP_NETLIST)/passed

$(XCHECK_TOP_NETLIST)/inputs.sha: $(SCAN_TOP_INPUT) $(SCAN_SLICE_INPUT) FORCE
	$(call content_stamp,$(SCAN_TOP_INPUT) $(SCAN_SLICE_INPUT) tb/scan/xcheck_top_tb.sv $(XCHECK_TOOLS) $(SCAN_LIBERTY) \
		$(SCAN_MACRO_MODELS) flow/lib/netlist.tcl,$(LAYOUT_VERSION) $(XCHECK_SIM_VERSION) $(XCHECK_TOP_CYCLES))

$(XCHECK_TOP_NETLIST)/passed: $(XCHECK_TOP_NETLIST)/inputs.sha
	rm -f $@
	$(call scan_netlist,$(SCAN_TOP_DB),$(SCAN_TOP_NETLIST),$(@D)/netlist.v)
	$(call scan_netlist,$(SCAN_SLICE_DB),$(SCAN_SLICE_NETLIST),$(@D)/slice.v)
	$(call scan_models,$(@D),$(@D)/netlist.v $(@D)/slice.v)
	$(call xcheck_run,$(@D),xcheck_top_tb,$(@D)/cells.v $(SCAN_MACRO_MODELS) $(@D)/netlist.v $(@D)/slice.v \
		tb/scan/xcheck_top_tb.sv,$(XCHECK_TOP_CYCLES))
	touch $@

clean-scan:
	rm -rf $(SCAN_DIR)
