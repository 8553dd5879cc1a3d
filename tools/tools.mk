# Tool commands, included by the Makefile

THREADS ?= 8

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Names the other make files use
LAYOUT_TOOL = $(LAYPNR)
OPENROAD ?= openroad
PYTHON ?= python3

# Versions join every stage's content stamp, so a new tool redoes the stages it runs.
SYNTH_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
LAYOUT_VERSION := $(shell $(LAYPNR) --version 2>/dev/null)
OPENROAD_VERSION := $(shell $(OPENROAD) -version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)

# Synthesis by tools/synth.tcl: $(call synthesize,TOP,FILES,SDC,FOLDER)
synthesize = SYNTH_TOP=$(1) SYNTH_FILES='$(2)' SYNTH_INCLUDE=rtl/common SYNTH_SDC=$(3) \
	SYNTH_DIR=$(4) SYNTH_THREADS=$(THREADS) $(GATESYN) tools/synth.tcl

# The layout tool's own commands, for the top's stage scripts
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# One layout stage: $(call layout_stage,SCRIPT,FOLDER,NETLIST)
layout_stage = STAGE_DIR=$(2) NETLIST=$(3) LAYOUT_THREADS=$(THREADS) $(LAYPNR) -exit $(1)

# A picture of a DEF, with or without supply nets: $(call layout_image,DEF,PNG,0|1)
layout_image = IMAGE_DEF=$(1) IMAGE_PNG=$(2) IMAGE_SUPPLY=$(3) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -no_splash -exit flow/lib/image.tcl

# Netlist of a layout database, without physical-only cells: $(call layout_netlist,DB,VERILOG)
layout_netlist = NETLIST_DB=$(1) NETLIST_OUT=$(2) $(LAYPNR) -exit flow/lib/netlist.tcl

# Equivalence with the RTL, with BOXES compared at their pins, read from BOX_LIBERTY:
# $(call equivalence,TOP,FOLDER,NETLIST,STAGES,LIBERTY,BOXES,CLOCKS,BOX_LIBERTY,RTL)
EQUIV_WALL ?= 1800
equivalence = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) PYTHON=$(PYTHON) THREADS=$(THREADS) EQUIV_WALL=$(EQUIV_WALL) \
	tools/equiv.sh $(1) $(2) $(3) $(4) '$(5)' '$(6)' '$(7)' --lib $(8) $(9)
