# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
TOOLS := $(SYNTH) $(PNR) $(SIM) $(EQUIV)

# A new version of a tool redoes its stages.
SYNTH_VERSION = $(shell $(SYNTH) --version 2>&1 | head -n 1)
PNR_VERSION = $(shell $(PNR) --version 2>&1 | head -n 1)

# Yosys and ABC, run inside the tools, hang on a long TMPDIR.
export TMPDIR := /tmp

# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl

# The constraints source the sign-off command's SDC procedures from its install folder.
SYNTH_SDC_DIR := /opt/signoff

# $(1) level, $(2) RTL files, $(3) output folder. The level's other variables come from the Makefile.
SYNTH_RUN_FILES = SYNTH_TOP=$(1) \
  SYNTH_RTL="$(2)" \
  SYNTH_LIBS="$(SLOW_LIBS)" \
  SYNTH_BLOCK_LIBS="$(MACRO_LIBS) $($(1)_BLOCK_LIBS)" \
  SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" \
  SYNTH_SDC=$($(1)_SDC) \
  SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
  SYNTH_DONT_USE=$(CELLS)/dont_use.txt \
  SYNTH_OUT=$(3) \
  THREADS=$(THREADS) \
  $(SYNTH) $(SYNTH_SCRIPT)

# $(1) level
SYNTH_RUN = $(call SYNTH_RUN_FILES,$(1),$($(1)_RTL),$(BUILD)/$(1)/synth)

# The figure of merit of a run: cells, area and slack by the layout estimate
SYNTH_ESTIMATE = grep -h '\[FLOW-040\]' $(BUILD)/$(1)/synth/synth.log

# Synthesis only warns of an SDC command that it could not run, such as a
# file that the constraints source and it may not read: that fails the stage.
# $(1) synthesis folder
SYNTH_SDC_CHECK = if grep -h '\[SDC-002\]' $(1)/synth.log; then echo "FAILED: constraints not read, see $(1)/synth.log"; exit 1; fi

# LAYOUT
PNR_FLAGS = -exit -no_init -no_splash -threads $(THREADS)

# EQUIVALENCE
EQUIV_SCRIPT := tools/equiv.sh
EQUIV_BUDGET_S := 1800

# $(1) level, $(2) netlist, $(3) folder
EQUIV_RUN = SYNTH=$(SYNTH) EQUIV=$(EQUIV) PNR=$(PNR) \
  EQUIV_TOP=$(1) \
  EQUIV_RTL="$($(1)_RTL)" \
  EQUIV_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
  EQUIV_STAGES=$(BUILD)/$(1)/synth/stages \
  EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
  THREADS=$(THREADS) \
  $(PIN) bash $(EQUIV_SCRIPT) $(2) $(3)

# SIMULATION
# Four-state, compiled and run at once. A run exits non-zero on $error or $fatal.
SIM_SEED ?= 1
SIM_THREADS := 2

# $(1) file list, $(2) bench module, $(3) log, $(4) include folders, $(5) defines
SIM_RUN = $(SIM) sim -f $(1) --top $(2) $(addprefix -I ,$(4)) $(addprefix -D ,$(5)) \
  --seed $(SIM_SEED) --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > $(3) 2>&1

# FLAT TIMING
# The router's timer reads both levels and their parasitics in seconds, where
# OpenSTA alone takes minutes. The scripts use only OpenROAD's commands.
FLAT_TIMING_RUN = $(PNR) -exit -no_init -no_splash -threads $(FLAT_THREADS) $(1)
