include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
CELLS := $(BUILD)/cells
THREADS := 4
# Optional core list, such as CPUS=8-11, to pin every tool run
CPUS ?=
PIN := $(if $(CPUS),taskset -c $(CPUS))
SIGNOFF := signoff

LEVELS := dmac_tile dmac_top

# The level databases that the project's checks and the hand-off views read:
# release 1.1's by default, those of release 1.0 with LAYOUT=build.
LAYOUT ?= $(BUILD)/eco

# KIT
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM
VTS := RVT LVT SLVT
CELL_GROUPS := SIMPLE INVBUF AO OA SEQ

# $(1) corner, SS or FF
corner_libs = $(foreach vt,$(VTS),$(foreach group,$(CELL_GROUPS),\
  $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*))))

SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)

# Typical-only views, used at every corner with the constraints' derate
MACROS := fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64
MACRO_LIBS := $(MACROS:%=$(LIB_DIR)/%.lib)

KIT_LIBS := $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*.lib*))
KIT_LEFS := $(sort $(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_*_1x_*.lef))

# SPEED GRADE
# Empty for releases 1.0 and 1.1, which run at 1.1 GHz. GRADE=1200 builds the
# 1.2 GHz grade (release 2.0): release 1.1's RTL, the patched copy under
# RELEASE_BUILD/eco/source, laid out anew with the settings in
# flow/LEVEL_1200 and the constraints in constraints/LEVEL_1200, in a build
# folder of its own (make grade-... below sets BUILD to it). The scripts read
# GRADE from the environment.
GRADE ?=
export GRADE
GRADE_TAG := $(if $(GRADE),_$(GRADE))
# The build folder of releases 1.0 and 1.1, which holds release 1.1's sources
RELEASE_BUILD ?= $(BUILD)
ifneq ($(GRADE),)
ifeq ($(abspath $(BUILD)),$(abspath $(RELEASE_BUILD)))
$(error GRADE=$(GRADE) would build into the folder of releases 1.0 and 1.1: use make grade-TARGET)
endif
endif

# DESIGN
dmac_tile_RTL := $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/tile/*.v))
dmac_tile_SDC := constraints/dmac_tile$(GRADE_TAG)/func.sdc
dmac_tile_BLACKBOXES :=
dmac_tile_BLOCK_LIBS :=

# The top reads the tile as a hardened block: its slow-corner timing view once the
# tile is abstracted, else a black box with guessed port timing (TILE_VIEW=blackbox).
TILE_VIEW ?= abstract
TILE_SLOW_LIB := $(BUILD)/dmac_tile/abstract/dmac_tile_slow.lib
dmac_top_RTL := $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/tile/*.v)) $(sort $(wildcard rtl/top/*.v))
dmac_top_SDC := constraints/dmac_top$(GRADE_TAG)/func.sdc
dmac_top_BLACKBOXES := dmac_tile
dmac_top_BLOCK_LIBS := $(if $(filter abstract,$(TILE_VIEW)),$(TILE_SLOW_LIB))
dmac_top_BLOCK_DONE := $(if $(filter abstract,$(TILE_VIEW)),$(BUILD)/dmac_tile/abstract/done)
dmac_top_BLOCK_VIEWS := $(if $(filter abstract,$(TILE_VIEW)),$(BUILD)/dmac_tile/abstract/outputs.sha)

# Release 1.0's RTL files, which release 1.1 patches in a copy
dmac_tile_BASE_RTL := $(dmac_tile_RTL)
dmac_top_BASE_RTL := $(dmac_top_RTL)

# A grade synthesizes release 1.1's RTL.
ifneq ($(GRADE),)
dmac_tile_RTL := $(dmac_tile_RTL:%=$(RELEASE_BUILD)/eco/source/%)
dmac_top_RTL := $(dmac_top_RTL:%=$(RELEASE_BUILD)/eco/source/%)
GRADE_SOURCE_DONE := $(RELEASE_BUILD)/eco/source/done
endif

# STAMPS
# A stage reruns when the hash of its inputs changes, not their dates: the
# inputs.sha file is rewritten only when its content differs.
# $(1) input files, $(2) words that also select the result, such as a command
define hash_inputs
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) output files, as shell patterns. The next stage hashes outputs.sha.
define hash_outputs
	@shopt -s nullglob; outputs=($(1)); \
	if [ $${#outputs[@]} -eq 0 ]; then echo "no output in $(@D)"; exit 1; fi; \
	sha256sum "$${outputs[@]}" > $(@D)/outputs.sha.new
	@if cmp -s $(@D)/outputs.sha.new $(@D)/outputs.sha; then rm $(@D)/outputs.sha.new; \
	else mv $(@D)/outputs.sha.new $(@D)/outputs.sha; fi
	@touch $@
endef

# $(1) log, $(2) command. The log's end is shown when it fails.
logged = ( $(2) ) > $(1) 2>&1 || { tail -n 30 $(1); echo "FAILED: see $(1)"; exit 1; }

.PHONY: FORCE
FORCE:

.PHONY: all
all: dmac_tile-final dmac_top-final

# SRAM POWER VIEWS
# The sign-off counts each SRAM at the specification's power alone, so it reads
# copies of the kit's views without their placeholder power tables. The flow
# keeps the kit's views, whose timing is the same.
SRAM_VIEWS := $(RELEASE_BUILD)/sram_views
SRAM_VIEW_SCRIPT := scripts/sram_power_views.py

$(SRAM_VIEWS)/inputs.sha: FORCE
	$(call hash_inputs,$(SRAM_VIEW_SCRIPT) $(MACRO_LIBS))

$(SRAM_VIEWS)/done: $(SRAM_VIEWS)/inputs.sha
	@$(call logged,$(SRAM_VIEWS)/run.log,python3 $(SRAM_VIEW_SCRIPT) --out $(SRAM_VIEWS) $(MACRO_LIBS))
	@cat $(SRAM_VIEWS)/run.log
	$(call hash_outputs,$(MACROS:%=$(SRAM_VIEWS)/%.lib))

.PHONY: sram-views
sram-views: $(SRAM_VIEWS)/done

# The copies must time exactly as the kit's views: the same report of the
# paths into and out of the SRAMs, on each level's final layout at each corner.
SRAM_TIMING := $(BUILD)/sram_timing
SRAM_TIMING_CORNERS := slow typical fast

# $(1) level, $(2) corner, $(3) SRAM view folder, $(4) report
sram_timing_run = $(call logged,$(4).log,LEVEL=$(1) BUILD=$(LAYOUT)/$(1) CORNER=$(2) SRAM_LIB_DIR=$(3) \
  REPORT=$(4) $(PIN) $(PNR) $(PNR_FLAGS) scripts/sram_view_timing.tcl)

# $(1) level, $(2) corner, $(3) view folder under test, as shell words; fails when the reports differ
sram_timing_compare = { kit=$(SRAM_TIMING)/$(1)_$(2)_kit.rpt; copy=$(SRAM_TIMING)/$(1)_$(2)_$$(basename $(3)).rpt; \
  $(call sram_timing_run,$(1),$(2),$(LIB_DIR),$$kit) && $(call sram_timing_run,$(1),$(2),$(3),$$copy) && \
  if cmp -s <(tail -n +2 $$kit) <(tail -n +2 $$copy); then \
    echo "$(1) $(2): same SRAM timing, $$(grep -m 1 'worst slack max' $$kit)"; \
  else echo "$(1) $(2): SRAM timing differs from the kit's views"; false; fi; }

.PHONY: sram-view-timing
sram-view-timing: $(SRAM_VIEWS)/done $(LEVELS:%=$(LAYOUT)/%/final/done)
	@mkdir -p $(SRAM_TIMING); status=0; \
	for level in $(LEVELS); do for corner in $(SRAM_TIMING_CORNERS); do \
	  $(call sram_timing_compare,$$level,$$corner,$(SRAM_VIEWS)) || status=1; \
	done; done; exit $$status

# The comparison must fail on a view whose setup and hold constraints were changed.
.PHONY: sram-view-timing-bad
sram-view-timing-bad: $(SRAM_VIEWS)/done $(LAYOUT)/dmac_tile/final/done
	@mkdir -p $(SRAM_TIMING)/bad_views
	@cp $(MACROS:%=$(SRAM_VIEWS)/%.lib) $(SRAM_TIMING)/bad_views
	@sed -i 's/"0.050, 0.050"/"0.250, 0.250"/' $(SRAM_TIMING)/bad_views/fakeregfile_64x64.lib
	@if $(call sram_timing_compare,dmac_tile,slow,$(SRAM_TIMING)/bad_views); then \
	  echo "the comparison passed a changed view"; exit 1; \
	else echo "the comparison refused the changed view, as it must"; fi

# CELL LIST
CELL_SCRIPT := scripts/cell_list.py

$(CELLS)/inputs.sha: FORCE
	$(call hash_inputs,$(CELL_SCRIPT) $(KIT_LIBS) $(KIT_LEFS))

$(CELLS)/done: $(CELLS)/inputs.sha
	@$(call logged,$(CELLS)/derive.log,python3 $(CELL_SCRIPT) derive --out $(CELLS) \
	  $(KIT_LEFS:%=--lef %) $(KIT_LIBS))
	@cat $(CELLS)/derive.log
	$(call hash_outputs,$(CELLS)/approved.txt $(CELLS)/dont_use.txt $(CELLS)/physical.txt)

.PHONY: cells
cells: $(CELLS)/done

# $(1) netlist or DEF, $(2) report
cell_check = python3 $(CELL_SCRIPT) check --cells $(CELLS) $(MACROS:%=--block %) --block dmac_tile $(1) | tee $(2)

# Instance count by Vt of a level at a stage, such as cells-dmac_tile-place
stage_netlist = $(if $(filter synth,$(2)),$(BUILD)/$(1)/synth/netlist.v,$(BUILD)/$(1)/$(2)/$(2).def)

define cells_level
cells-$(1)-%: $(CELLS)/done $(BUILD)/$(1)/%/done
	@$$(call cell_check,$$(call stage_netlist,$(1),$$*),$(BUILD)/$(1)/$$*/cells.txt)
endef

$(foreach level,$(LEVELS),$(eval $(call cells_level,$(level))))

# The check must fail on each netlist of the bad case, for the reason that the file names.
CELL_BAD := $(sort $(wildcard tests/cases/cell_list_bad/*.v))

.PHONY: cells-bad
cells-bad: $(CELLS)/done
	@test -n "$(CELL_BAD)" || { echo "no netlist in tests/cases/cell_list_bad"; exit 1; }
	@for netlist in $(CELL_BAD); do \
	  expected=$$(sed -n 's|^// expect: ||p' $$netlist); \
	  status=0; output=$$($(call cell_check,$$netlist,/dev/null)) || status=$$?; \
	  echo "$$output"; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL: .*$$expected" <<< "$$output"; then \
	    echo "cells-bad: $$netlist was not refused for '$$expected'"; exit 1; fi; \
	  echo "cells-bad: $$netlist refused as expected"; \
	done

# SYNTHESIS
# Every constraint file that a level's modes read. $(1) level
SDC_INPUTS = $(sort $(wildcard constraints/$(1)/*.sdc \
  $(if $(GRADE),constraints/$(1)$(GRADE_TAG)/*.sdc constraints/grade$(GRADE_TAG).sdc)))

# $(1) level
define synth_level
$(BUILD)/$(1)/synth/inputs.sha: FORCE $(CELLS)/done $($(1)_BLOCK_DONE) $(GRADE_SOURCE_DONE)
	$$(call hash_inputs,$(SYNTH_SCRIPT) tools/tools.mk $($(1)_RTL) $(call SDC_INPUTS,$(1)) $(CELLS)/outputs.sha \
	  $(SLOW_LIBS) $(MACRO_LIBS) $($(1)_BLOCK_LIBS),$$(SYNTH_VERSION) $$(call SYNTH_RUN,$(1)))

$(BUILD)/$(1)/synth/done: $(BUILD)/$(1)/synth/inputs.sha
	@rm -rf $(BUILD)/$(1)/synth/stages
	@echo "synthesis of $(1)"
	@$$(call logged,$(BUILD)/$(1)/synth/synth.log,$(PIN) env $$(call SYNTH_RUN,$(1)))
	@$$(call SYNTH_SDC_CHECK,$(BUILD)/$(1)/synth)
	@$$(call cell_check,$(BUILD)/$(1)/synth/netlist.v,$(BUILD)/$(1)/synth/cells.txt) > /dev/null || true
	@{ $$(call SYNTH_ESTIMATE,$(1)); cat $(BUILD)/$(1)/synth/results.txt $(BUILD)/$(1)/synth/cells.txt; } \
	  > $(BUILD)/$(1)/synth/report.txt
	@cat $(BUILD)/$(1)/synth/report.txt
	$$(call hash_outputs,$(BUILD)/$(1)/synth/netlist.v)

.PHONY: $(1)-synth
$(1)-synth: $(BUILD)/$(1)/synth/done
endef

$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

# LAYOUT
FLOW_INPUTS = $(sort $(wildcard flow/scripts/*.tcl flow/$(1)/* $(if $(GRADE),flow/$(1)$(GRADE_TAG)/*))) $(call SDC_INPUTS,$(1))

# GDS
# The final DEF is streamed with the kit's cell layouts and the platform's
# layer map. The SRAMs have no layout and stay empty cells. The tile's own
# GDS goes into the top's.
PYTHON_EXE ?= python3
KIT_CELL_LEFS := $(foreach vt,R L SL SRAM,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_CELL_GDS := $(foreach vt,R L SL SRAM,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
dmac_tile_SRAMS := fakeregfile_64x64 fakeram_256x64
dmac_top_SRAMS := fakeregfile_128x64 fakeregfile_64x64

# $(1) level, $(2) layout folder, by default the build folder
merge_gds = $(PYTHON_EXE) scripts/merge_gds.py --def $(or $(2),$(BUILD))/$(1)/final/final.def --top $(1) \
  --lyt $(PLATFORM)/KLayout/asap7.lyt --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(addprefix --lef ,$(KIT_CELL_LEFS) $($(1)_SRAMS:%=$(PLATFORM)/lef/%.lef) \
    $(foreach block,$($(1)_BLACKBOXES),$(or $(2),$(BUILD))/$(block)/abstract/$(block).lef)) \
  $(addprefix --gds ,$(KIT_CELL_GDS) $(foreach block,$($(1)_BLACKBOXES),$(or $(2),$(BUILD))/$(block)/final/final.gds)) \
  $(addprefix --blackbox ,$(sort $($(1)_SRAMS) $(foreach block,$($(1)_BLACKBOXES),$($(block)_SRAMS)))) \
  --out $(or $(2),$(BUILD))/$(1)/final/final.gds

# The top's final stage streams the tile's layout, so it follows the tile's.
dmac_top_final_NEEDS := $(BUILD)/dmac_tile/final/done
dmac_top_final_INPUTS := $(BUILD)/dmac_tile/final/outputs.sha

# $(1) level, $(2) stage, $(3) previous stage
define layout_stage
$(BUILD)/$(1)/$(2)/inputs.sha: FORCE $(BUILD)/$(1)/$(3)/done $($(1)_$(2)_NEEDS)
	$$(call hash_inputs,$(call FLOW_INPUTS,$(1)) $(BUILD)/$(1)/$(3)/outputs.sha $(CELLS)/outputs.sha \
	  $($(1)_BLOCK_VIEWS) $($(1)_$(2)_INPUTS) $(if $(filter final,$(2)),scripts/merge_gds.py),$$(PNR_VERSION) $$(PNR) $$(PNR_FLAGS))

$(BUILD)/$(1)/$(2)/done: $(BUILD)/$(1)/$(2)/inputs.sha
	@test -f flow/scripts/$(2).tcl || { echo "flow/scripts/$(2).tcl is not written yet"; exit 1; }
	@echo "$(2) of $(1)"
	@$$(call logged,$(BUILD)/$(1)/$(2)/run.log,LEVEL=$(1) BUILD=$(BUILD)/$(1) THREADS=$(THREADS) \
	  $(PIN) $$(PNR) $$(PNR_FLAGS) -log $(BUILD)/$(1)/$(2)/$(2).log flow/scripts/$(2).tcl)
	$(if $(filter final,$(2)),@echo "GDS of $(1)"; $$(call logged,$(BUILD)/$(1)/final/gds.log,$$(call merge_gds,$(1))))
	$$(call hash_outputs,$(BUILD)/$(1)/$(2)/*.odb $(BUILD)/$(1)/$(2)/*.def $(BUILD)/$(1)/$(2)/*.v \
	  $(BUILD)/$(1)/$(2)/*.spef $(BUILD)/$(1)/$(2)/*.gds)

.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(1)/$(2)/done
endef

$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),floorplan,synth)))
$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),place,floorplan)))
$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),cts,place)))
$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),route,cts)))
$(foreach level,$(LEVELS),$(eval $(call layout_stage,$(level),final,route)))

# TILE ABSTRACT
# Each corner's timing view is written in a session of its own, since a session
# with several corners gives the fast view the slow clock-to-output.
ABSTRACT_CORNERS := slow typical fast

# The stage that the abstract is written from is a setting of the tile's flow.
ABSTRACT_SOURCE := $(or $(shell sed -n 's/^set abstract_source  *//p' flow/dmac_tile/config.tcl 2>/dev/null),final)

$(BUILD)/dmac_tile/abstract/inputs.sha: FORCE $(BUILD)/dmac_tile/$(ABSTRACT_SOURCE)/done
	$(call hash_inputs,$(call FLOW_INPUTS,dmac_tile) $(BUILD)/dmac_tile/$(ABSTRACT_SOURCE)/outputs.sha,\
	  $(PNR_VERSION) $(PNR) $(PNR_FLAGS) $(ABSTRACT_CORNERS))

$(BUILD)/dmac_tile/abstract/done: $(BUILD)/dmac_tile/abstract/inputs.sha
	@test -f flow/scripts/abstract.tcl || { echo "flow/scripts/abstract.tcl is not written yet"; exit 1; }
	@for corner in $(ABSTRACT_CORNERS); do \
	  echo "abstract of dmac_tile, $$corner corner"; \
	  $(call logged,$(BUILD)/dmac_tile/abstract/run_$$corner.log,LEVEL=dmac_tile BUILD=$(BUILD)/dmac_tile \
	    THREADS=$(THREADS) CORNER=$$corner $(PIN) $(PNR) $(PNR_FLAGS) flow/scripts/abstract.tcl) || exit 1; \
	done
	$(call hash_outputs,$(BUILD)/dmac_tile/abstract/*.lef $(BUILD)/dmac_tile/abstract/*.lib \
	  $(BUILD)/dmac_tile/abstract/*.clock)

.PHONY: dmac_tile-abstract
dmac_tile-abstract: $(BUILD)/dmac_tile/abstract/done

# ECO: RELEASE 1.1
# Release 1.0 builds as above and is the ECO's start. The patch in eco/
# brings the RTL, model and bench of release 1.1 into a copy under
# build/eco/source, where the copy's generator writes every case anew: in
# tests/cases for 909 ps, and in a folder of its own for the 1.2 GHz grade's
# core period, which the grade's runs name with +cases. The ECO takes the
# changed cones of the new synthesis into the tile's routed database. The
# top keeps its layout and takes the new tile's layout and views.
ECO := $(RELEASE_BUILD)/eco
ECO_SOURCE := $(ECO)/source
GRADE_PERIOD_PS := $(shell sed -n 's/^set core_period //p' constraints/grade_1200.sdc)
GRADE_PERIOD_NS := $(shell python3 -c 'print($(GRADE_PERIOD_PS) / 1000)')
GRADE_CASES := $(ECO_SOURCE)/tests/cases_$(GRADE_PERIOD_PS)ps
ECO_PATCH := eco/release_1_1.patch
ECO_COPIED := rtl tb model tests
ECO_COPIED_FILES := $(sort $(wildcard rtl/*/*.v tb/*.sv model/*.py tests/cases/*/*))
ECO_START := $(BUILD)/dmac_tile/route/route.odb
dmac_tile_ECO_RTL := $(dmac_tile_BASE_RTL:%=$(ECO_SOURCE)/%)
dmac_top_ECO_RTL := $(dmac_top_BASE_RTL:%=$(ECO_SOURCE)/%)

$(ECO_SOURCE)/inputs.sha: FORCE
	$(call hash_inputs,$(ECO_PATCH) $(ECO_COPIED_FILES) scripts/compare_cases.py,$(GRADE_PERIOD_PS))

$(ECO_SOURCE)/done: $(ECO_SOURCE)/inputs.sha
	@echo "release 1.1 sources in $(ECO_SOURCE)"
	@cd $(ECO_SOURCE) && rm -rf $(ECO_COPIED)
	@cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	@patch -s -p1 --fuzz=0 -d $(ECO_SOURCE) < $(ECO_PATCH)
	@$(call logged,$(ECO_SOURCE)/cases.log,python3 $(ECO_SOURCE)/model/generate_cases.py)
	@$(call logged,$(ECO_SOURCE)/cases_$(GRADE_PERIOD_PS)ps.log,python3 $(ECO_SOURCE)/model/generate_cases.py \
	  --core-period-ns $(GRADE_PERIOD_NS) --out $(GRADE_CASES))
	@python3 scripts/compare_cases.py $(ECO_SOURCE)/tests/cases $(GRADE_CASES) > $(ECO_SOURCE)/cases_compare.log \
	  || { cat $(ECO_SOURCE)/cases_compare.log; exit 1; }
	$(call hash_outputs,$(dmac_top_ECO_RTL) $(ECO_SOURCE)/tb/*.sv $(ECO_SOURCE)/model/*.py $(ECO_SOURCE)/tests/cases/*/* \
	  $(GRADE_CASES)/*/*)

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/done

# The ECO's tree reads the kit's cell list and SRAM views where release 1.0 does.
$(ECO)/cells $(ECO)/sram_views:
	@mkdir -p $(ECO)
	@ln -sfn ../$(@F) $@

# SYNTHESIS OF RELEASE 1.1
$(ECO)/dmac_tile/synth/inputs.sha: FORCE $(CELLS)/done $(ECO_SOURCE)/done
	$(call hash_inputs,$(SYNTH_SCRIPT) tools/tools.mk $(dmac_tile_ECO_RTL) $(dmac_tile_SDC) $(CELLS)/outputs.sha \
	  $(SLOW_LIBS) $(MACRO_LIBS),$(SYNTH_VERSION) $(call SYNTH_RUN_FILES,dmac_tile,$(dmac_tile_ECO_RTL),$(ECO)/dmac_tile/synth))

$(ECO)/dmac_tile/synth/done: $(ECO)/dmac_tile/synth/inputs.sha
	@rm -rf $(@D)/stages
	@echo "synthesis of dmac_tile, release 1.1"
	@$(call logged,$(@D)/synth.log,$(PIN) env $(call SYNTH_RUN_FILES,dmac_tile,$(dmac_tile_ECO_RTL),$(@D)))
	@$(call SYNTH_SDC_CHECK,$(@D))
	@grep -h '\[FLOW-040\]' $(@D)/synth.log
	$(call hash_outputs,$(@D)/netlist.v)

# TARGET NETLIST
# The new synthesis with the start database's scan flops and chains
$(ECO)/dmac_tile/target/inputs.sha: FORCE $(ECO)/dmac_tile/synth/done $(BUILD)/dmac_tile/route/done $(ECO)/cells
	$(call hash_inputs,eco/scan_map.tcl eco/target_netlist.tcl flow/dmac_tile/config.tcl flow/scripts/read_views.tcl \
	  $(ECO)/dmac_tile/synth/outputs.sha $(BUILD)/dmac_tile/route/outputs.sha $(CELLS)/outputs.sha,$(PNR_VERSION))

$(ECO)/dmac_tile/target/done: $(ECO)/dmac_tile/target/inputs.sha
	@echo "target netlist of the ECO"
	@$(call logged,$(@D)/scan_map.log,BUILD=$(ECO)/dmac_tile ECO_START=$(ECO_START) ECO_OUT=$(@D) \
	  $(PIN) $(PNR) $(PNR_FLAGS) eco/scan_map.tcl)
	@$(call logged,$(@D)/target.log,BUILD=$(ECO)/dmac_tile ECO_NETLIST=$(ECO)/dmac_tile/synth/netlist.v ECO_OUT=$(@D) \
	  $(PIN) $(PNR) $(PNR_FLAGS) eco/target_netlist.tcl)
	@tail -n 1 $(@D)/target.log
	$(call hash_outputs,$(@D)/target.v)

# ECO ON THE ROUTED TILE
$(ECO)/dmac_tile/route/inputs.sha: FORCE $(ECO)/dmac_tile/target/done
	$(call hash_inputs,eco/eco_tile.tcl $(ECO_UPDATE_STEP) $(call FLOW_INPUTS,dmac_tile) $(ECO)/dmac_tile/target/outputs.sha \
	  $(BUILD)/dmac_tile/route/outputs.sha $(CELLS)/outputs.sha,$(PNR_VERSION) $(PNR) $(PNR_FLAGS))

$(ECO)/dmac_tile/route/done: $(ECO)/dmac_tile/route/inputs.sha
	@echo "ECO of dmac_tile"
	@$(call logged,$(@D)/run.log,LEVEL=dmac_tile BUILD=$(ECO)/dmac_tile ECO_START=$(ECO_START) \
	  ECO_UPDATE_STEP=$(ECO_UPDATE_STEP) ECO_TARGET=$(ECO)/dmac_tile/target/target.v THREADS=$(THREADS) \
	  $(PIN) $(PNR) $(PNR_FLAGS) -log $(@D)/route.log eco/eco_tile.tcl)
	@grep -h '^changes:' $(@D)/run.log
	$(call hash_outputs,$(@D)/*.odb $(@D)/*.def $(@D)/*.v)

# Fill, parasitics and GDS as in release 1.0
$(ECO)/dmac_tile/final/inputs.sha: FORCE $(ECO)/dmac_tile/route/done
	$(call hash_inputs,$(call FLOW_INPUTS,dmac_tile) scripts/merge_gds.py $(ECO)/dmac_tile/route/outputs.sha \
	  $(CELLS)/outputs.sha,$(PNR_VERSION) $(PNR) $(PNR_FLAGS))

$(ECO)/dmac_tile/final/done: $(ECO)/dmac_tile/final/inputs.sha
	@echo "final of dmac_tile, release 1.1"
	@$(call logged,$(@D)/run.log,LEVEL=dmac_tile BUILD=$(ECO)/dmac_tile THREADS=$(THREADS) \
	  $(PIN) $(PNR) $(PNR_FLAGS) -log $(@D)/final.log flow/scripts/final.tcl)
	@$(call logged,$(@D)/gds.log,$(call merge_gds,dmac_tile,$(ECO)))
	$(call hash_outputs,$(@D)/*.odb $(@D)/*.def $(@D)/*.v $(@D)/*.spef $(@D)/*.gds)

$(ECO)/dmac_tile/abstract/inputs.sha: FORCE $(ECO)/dmac_tile/final/done
	$(call hash_inputs,$(call FLOW_INPUTS,dmac_tile) $(ECO)/dmac_tile/final/outputs.sha,\
	  $(PNR_VERSION) $(PNR) $(PNR_FLAGS) $(ABSTRACT_CORNERS))

$(ECO)/dmac_tile/abstract/done: $(ECO)/dmac_tile/abstract/inputs.sha
	@for corner in $(ABSTRACT_CORNERS); do \
	  echo "abstract of dmac_tile, release 1.1, $$corner corner"; \
	  $(call logged,$(@D)/run_$$corner.log,LEVEL=dmac_tile BUILD=$(ECO)/dmac_tile ABSTRACT_SOURCE=final \
	    THREADS=$(THREADS) CORNER=$$corner $(PIN) $(PNR) $(PNR_FLAGS) flow/scripts/abstract.tcl) || exit 1; \
	done
	$(call hash_outputs,$(@D)/*.lef $(@D)/*.lib $(@D)/*.clock)

# The top's layout is release 1.0's. Its wires end on the tile's pins, so the
# stage first compares the ECO tile's abstract with release 1.0's in size,
# pins and obstructions, and stops on any difference. The layout script then
# reads release 1.0's final DEF onto the new abstract and writes the top's
# database, DEF and netlist. The parasitics are copies of release 1.0's,
# because no wire of the top changes. The GDS is streamed again with the new
# tile's layout.
ECO_TOP_PARASITICS := slow.spef typical.spef fast.spef

$(ECO)/dmac_top/final/inputs.sha: FORCE $(BUILD)/dmac_top/final/done $(BUILD)/dmac_tile/abstract/done \
  $(ECO)/dmac_tile/abstract/done $(ECO)/cells
	$(call hash_inputs,eco/eco_top.tcl scripts/compare_abstract.py scripts/merge_gds.py flow/scripts/config.tcl \
	  flow/scripts/read_views.tcl flow/scripts/check_supply.tcl flow/dmac_top/config.tcl \
	  $(BUILD)/dmac_top/final/outputs.sha $(BUILD)/dmac_tile/abstract/outputs.sha $(ECO)/dmac_tile/final/outputs.sha \
	  $(ECO)/dmac_tile/abstract/outputs.sha $(CELLS)/outputs.sha,$(PNR_VERSION) $(PNR) $(PNR_FLAGS))

$(ECO)/dmac_top/final/done: $(ECO)/dmac_top/final/inputs.sha
	@echo "final of dmac_top, release 1.1: the 1.0 layout on the new tile's abstract"
	@rm -f $(@D)/*.odb $(@D)/*.def $(@D)/*.v $(@D)/*.spef $(@D)/*.gds
	@$(call logged,$(@D)/abstract.log,python3 scripts/compare_abstract.py $(BUILD)/dmac_tile/abstract/dmac_tile.lef \
	  $(ECO)/dmac_tile/abstract/dmac_tile.lef)
	@tail -n 1 $(@D)/abstract.log
	@$(call logged,$(@D)/run.log,LEVEL=dmac_top BUILD=$(ECO)/dmac_top ECO_START=$(BUILD)/dmac_top/final/final.def \
	  THREADS=$(THREADS) $(PIN) $(PNR) $(PNR_FLAGS) -log $(@D)/final.log eco/eco_top.tcl)
	@cp $(ECO_TOP_PARASITICS:%=$(BUILD)/dmac_top/final/%) $(@D)/
	@$(call logged,$(@D)/gds.log,$(call merge_gds,dmac_top,$(ECO)))
	$(call hash_outputs,$(@D)/*.odb $(@D)/*.def $(@D)/*.v $(@D)/*.spef $(@D)/*.gds)

.PHONY: eco eco-dmac_tile eco-dmac_top
eco-dmac_tile: $(ECO)/dmac_tile/abstract/done
eco-dmac_top: $(ECO)/dmac_top/final/done
eco: eco-dmac_tile eco-dmac_top

# The bench and cases of release 1.1 on the RTL of release 1.0: the run
# rounding must fail on a readout beat.
.PHONY: eco-rounding-bad
eco-rounding-bad: $(ECO_SOURCE)/done
	@folder=$(BUILD)/tests/eco_rounding_bad; rm -rf $$folder; mkdir -p $$folder; \
	printf '%s\n' $(FOUR_STATE_MODELS) $(dmac_top_RTL) $(ECO_SOURCE)/tb/dmac_tb.sv +test=rounding > $$folder/files.f; \
	if ( $(call SIM_RUN,$$folder/files.f,dmac_tb,$$folder/sim.log) ); then \
	  echo "FAIL rounding: the release 1.0 RTL passed the rounding run"; exit 1; \
	elif grep -q '^BENCH FAIL readout' $$folder/sim.log; then \
	  echo "PASS rounding: $$(grep -m 1 '^BENCH FAIL readout' $$folder/sim.log)"; \
	else \
	  echo "FAIL rounding: no readout mismatch in $$folder/sim.log"; exit 1; \
	fi

# The comparison of the top's ECO stage must refuse a copy of the ECO tile's
# abstract with one pin moved 0.96 um along the edge. The target reads
# both abstracts as they stand and builds no layout. CI builds neither, so it
# is not a CI step.
ABSTRACT_BAD_PIN := bc_a_col[0]

.PHONY: eco-abstract-bad
eco-abstract-bad: $(BUILD)/dmac_tile/abstract/dmac_tile.lef $(ECO)/dmac_tile/abstract/dmac_tile.lef
	@folder=$(BUILD)/tests/eco_abstract_bad; rm -rf $$folder; mkdir -p $$folder; \
	awk -v pin='$(ABSTRACT_BAD_PIN)' '$$1 == "PIN" { inside = ($$2 == pin) } \
	  inside && $$1 == "RECT" { $$2 -= 0.96; $$4 -= 0.96; moved = 1 } { print } END { exit !moved }' \
	  $(ECO)/dmac_tile/abstract/dmac_tile.lef > $$folder/dmac_tile.lef || \
	  { echo "FAIL abstract: no pin $(ABSTRACT_BAD_PIN) to move"; exit 1; }; \
	if python3 scripts/compare_abstract.py $(BUILD)/dmac_tile/abstract/dmac_tile.lef $$folder/dmac_tile.lef \
	  > $$folder/compare.log 2>&1; then \
	  echo "FAIL abstract: the copy with $(ABSTRACT_BAD_PIN) moved passed the comparison"; exit 1; \
	elif grep -qF 'differs: pin $(ABSTRACT_BAD_PIN):' $$folder/compare.log; then \
	  cat $$folder/compare.log; echo "PASS abstract: the comparison refused $(ABSTRACT_BAD_PIN) moved"; \
	else \
	  cat $$folder/compare.log; echo "FAIL abstract: the comparison did not name $(ABSTRACT_BAD_PIN)"; exit 1; \
	fi

# The readout of release 1.1 alone, with lane values that the stream cannot
# reach: accumulators beyond 2^19, up to 2^23 - 1 and down to -2^23.
# $(1) readout RTL
READOUT_UNIT_FILES = $(FOUR_STATE_MODELS) $(ECO_SOURCE)/rtl/common/dmac_clock_gate.v $(1) $(ECO_SOURCE)/tb/readout_unit_tb.sv

.PHONY: eco-readout-unit
eco-readout-unit: $(ECO_SOURCE)/done
	@folder=$(BUILD)/tests/eco_readout_unit; rm -rf $$folder; mkdir -p $$folder; \
	printf '%s\n' $(call READOUT_UNIT_FILES,$(ECO_SOURCE)/rtl/tile/dmac_tile_readout.v) > $$folder/files.f; \
	if ( $(call SIM_RUN,$$folder/files.f,readout_unit_tb,$$folder/sim.log) ) && grep -q '^READOUT UNIT PASS' $$folder/sim.log; then \
	  echo "PASS readout unit: $$(grep -m 1 'rows compared' $$folder/sim.log)"; \
	else \
	  tail -n 5 $$folder/sim.log; echo "FAIL readout unit: see $$folder/sim.log"; exit 1; \
	fi

# The same bench on the readout of release 1.0 must find a truncated lane.
.PHONY: eco-readout-unit-bad
eco-readout-unit-bad: $(ECO_SOURCE)/done
	@folder=$(BUILD)/tests/eco_readout_unit_bad; rm -rf $$folder; mkdir -p $$folder; \
	printf '%s\n' $(call READOUT_UNIT_FILES,rtl/tile/dmac_tile_readout.v) > $$folder/files.f; \
	if ( $(call SIM_RUN,$$folder/files.f,readout_unit_tb,$$folder/sim.log) ); then \
	  echo "FAIL readout unit: the release 1.0 readout passed"; exit 1; \
	elif grep -q '^READOUT UNIT FAIL lane' $$folder/sim.log; then \
	  echo "PASS readout unit: $$(grep -m 1 '^READOUT UNIT FAIL' $$folder/sim.log)"; \
	else \
	  echo "FAIL readout unit: no lane mismatch in $$folder/sim.log"; exit 1; \
	fi

# RELEASE 2.0: THE 1.2 GHZ GRADE
# The grade's targets are the ordinary ones with grade- in front, such as
# make grade-dmac_tile-place or grade-flat-timing: they run in a make of
# their own with GRADE=1200, in the grade's build folder, which is also the
# layout folder that its checks and views read.
# The grade always builds with make signoff's thread count, since the
# stages' results and hashes depend on it.
GRADE_BUILD := $(BUILD)/grade_1200
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=1200 BUILD=$(GRADE_BUILD) RELEASE_BUILD=$(BUILD) LAYOUT=$(GRADE_BUILD) \
  THREADS=$(SIGNOFF_THREADS)

ifeq ($(GRADE),)
grade-%: FORCE
	+$(GRADE_MAKE) $*
endif

# The grade's checks on release 2.2's layouts: make grade22-CHECK. The top's
# layout is release 2.2's and the tile is release 2.1's, each check's
# results go under build/grade_1200_eco, and the spares' checks read the
# change's mapping.
GRADE22_MAKE = $(GRADE_MAKE) LAYOUT=$(ECO22) VIEWS=$(ECO22)/views FLAT_BUILD=$(ECO22)/flat_timing \
  FOUR_STATE_BUILD=$(ECO22)/four_state PORT_TIMING_BUILD=$(ECO22)/port_timing SPARE_MAP=$(ECO22_MAP)

ifeq ($(GRADE),)
grade22-%: FORCE
	+$(GRADE22_MAKE) $*
endif

# DROP-IN
# The grade's tile keeps the released tile's pins, each on its released layer
# and place, from a file that this target writes from release 1.0's abstract.
.PHONY: pin-template
pin-template: $(BUILD)/dmac_tile/abstract/done
	python3 scripts/pin_template.py $(BUILD)/dmac_tile/abstract/dmac_tile.lef --macro dmac_tile \
	  --out flow/dmac_tile_1200/pins.tcl

# The grade's tile abstract must equal release 1.0's in size, pins and
# obstructions, so that either tile fits either top. The comparison is the
# one of release 1.1's top stage, which make eco-abstract-bad shows failing.
ifneq ($(GRADE),)
.PHONY: drop-in
drop-in: $(BUILD)/dmac_tile/abstract/done $(RELEASE_BUILD)/dmac_tile/abstract/done
	python3 scripts/compare_abstract.py $(RELEASE_BUILD)/dmac_tile/abstract/dmac_tile.lef \
	  $(BUILD)/dmac_tile/abstract/dmac_tile.lef
endif

# THE GRADE'S BENCH
# Release 1.1's bench at the grade's core period, on the cases that its
# generator writes for that period (make eco-source). Every run must pass.
# Two bad inputs must fail on the figure of short_frames: release 1.1's
# cases, whose least figure is set for 909 ps, and the grade's case with its
# least figure set one update above the figure that the grade's run measures.
# The cases' own comparison must refuse a stimulus word changed by one bit.
GRADE_BENCH_RUNS := workload peak config readout_stall short_frames reset_core reset_stream reset_cross \
  reset_random reset_ones reset_packet_cut rounding
GRADE_BENCH := $(RELEASE_BUILD)/grade_bench

# $(1) folder, $(2) cases folder, $(3) run
grade_bench_run = rm -rf $(1); mkdir -p $(1); \
  printf '%s\n' $(abspath $(FOUR_STATE_MODELS) $(dmac_top_ECO_RTL) $(ECO_SOURCE)/tb/dmac_tb.sv) +test=$(3) \
    +period_ns=$(GRADE_PERIOD_NS) +cases=$(abspath $(2)) > $(1)/files.f; \
  ( cd $(1) && $(call SIM_RUN,files.f,dmac_tb,sim.log) )

# $(1) folder, $(2) cases folder: short_frames must fail on its figure
grade_bench_refused = if $(call grade_bench_run,$(1),$(2),short_frames); then \
    echo "FAIL short_frames on $(2) passed at $(GRADE_PERIOD_PS) ps"; status=1; \
  elif grep -q '^BENCH FAIL .* updates per 1000 cycles' $(1)/sim.log; then \
    echo "PASS short_frames on $(2) fails: $$(grep -m 1 '^BENCH FAIL' $(1)/sim.log)"; \
  else tail -n 5 $(1)/sim.log; echo "FAIL short_frames on $(2): no figure miss"; status=1; fi

.PHONY: grade-bench
grade-bench: $(ECO_SOURCE)/done
	@folder=$(GRADE_BENCH); status=0; \
	for run in $(GRADE_BENCH_RUNS); do \
	  if $(call grade_bench_run,$$folder/$$run,$(GRADE_CASES),$$run) && grep -q '^BENCH PASS' $$folder/$$run/sim.log; then \
	    echo "PASS $$run at $(GRADE_PERIOD_PS) ps: $$(grep -m 1 '^FIGURE' $$folder/$$run/sim.log || tail -n 1 $$folder/$$run/sim.log)"; \
	  else tail -n 5 $$folder/$$run/sim.log; echo "FAIL $$run: see $$folder/$$run/sim.log"; status=1; fi; \
	done; \
	$(call grade_bench_refused,$$folder/release,$(ECO_SOURCE)/tests/cases); \
	figure=$$(sed -n 's/^FIGURE conflict_deltas_per_kcycle //p' $$folder/short_frames/sim.log); \
	if [ -z "$$figure" ]; then echo "FAIL no figure of short_frames at $(GRADE_PERIOD_PS) ps"; status=1; else \
	  above=$$folder/above_cases; rm -rf $$above; mkdir -p $$above; cp -r $(GRADE_CASES)/short_frames $$above/; \
	  sed -i "5s/.*/$$(printf '%08x' $$((figure + 1)))/" $$above/short_frames/counts.hex; \
	  echo "short_frames with its least figure at $$((figure + 1)), one above the $$figure measured"; \
	  $(call grade_bench_refused,$$folder/above,$$above); \
	fi; \
	bad=$$folder/bad_cases; rm -rf $$bad; cp -r $(GRADE_CASES) $$bad; \
	word=$$(sed -n 2p $$bad/workload/stimulus.hex); word=$${word%?}$$(printf '%x' $$((0x$${word: -1} ^ 1))); \
	sed -i "2s/.*/$$word/" $$bad/workload/stimulus.hex; \
	if python3 scripts/compare_cases.py $(ECO_SOURCE)/tests/cases $$bad > $$folder/bad_cases.log 2>&1; then \
	  echo "FAIL the case comparison took a changed stimulus word"; status=1; \
	else echo "PASS the case comparison refuses a changed stimulus word: $$(grep -m 1 workload $$folder/bad_cases.log)"; fi; \
	exit $$status

# RELEASE 2.2: METAL-ONLY FIX OF AN OVERLONG FRAME
# Release 2.1's routed top takes a functional change in its metal and vias
# alone, with its spare cells. Two patches on top of release 1.1's, applied
# to a copy under build/eco/source_2_2: first the bench, model and cases,
# then the parser's RTL. Release 2.1's layouts stay as make rebuilds them in
# the grade's folder; release 2.2 has its own, build/grade_1200_eco, where
# dmac_tile and cells are links to the grade's, since the tile is release
# 2.1's. The stages run in the grade's make (make grade-eco22-...).
ECO22_PATCHES := eco/release_2_2_bench.patch eco/release_2_2_rtl.patch
ECO22_SOURCE := $(RELEASE_BUILD)/eco/source_2_2
ECO22_CASES := $(ECO22_SOURCE)/tests/cases_$(GRADE_PERIOD_PS)ps
ECO22 := $(RELEASE_BUILD)/grade_1200_eco
ECO22_MAP := eco/release_2_2.map
ECO22_CHANGE := eco/release_2_2_change.txt
ECO22_RELEASED := eco/release_2_1.sha256
dmac_top_ECO22_RTL := $(dmac_top_BASE_RTL:%=$(ECO22_SOURCE)/%)

$(ECO22_SOURCE)/inputs.sha: FORCE
	$(call hash_inputs,$(ECO_PATCH) $(ECO22_PATCHES) $(ECO_COPIED_FILES),$(GRADE_PERIOD_PS))

$(ECO22_SOURCE)/done: $(ECO22_SOURCE)/inputs.sha
	@echo "release 2.2 sources in $(ECO22_SOURCE)"
	@cd $(ECO22_SOURCE) && rm -rf $(ECO_COPIED)
	@cp -r $(ECO_COPIED) $(ECO22_SOURCE)/
	@for patch in $(ECO_PATCH) $(ECO22_PATCHES); do \
	  patch -s -p1 --fuzz=0 -d $(ECO22_SOURCE) < $$patch || { echo "FAILED: $$patch does not apply"; exit 1; }; \
	done
	@$(call logged,$(ECO22_SOURCE)/cases.log,python3 $(ECO22_SOURCE)/model/generate_cases.py \
	  --out $(ECO22_SOURCE)/tests/cases)
	@$(call logged,$(ECO22_SOURCE)/cases_$(GRADE_PERIOD_PS)ps.log,python3 $(ECO22_SOURCE)/model/generate_cases.py \
	  --core-period-ns $(GRADE_PERIOD_NS) --out $(ECO22_CASES))
	$(call hash_outputs,$(dmac_top_ECO22_RTL) $(ECO22_SOURCE)/tb/*.sv $(ECO22_SOURCE)/model/*.py \
	  $(ECO22_SOURCE)/tests/cases/*/* $(ECO22_CASES)/*/*)

.PHONY: eco22-source
eco22-source: $(ECO22_SOURCE)/done

# THE OVERLONG RUN
# Release 2.2's bench at the grade's core period: the run overlong must pass
# on release 2.2's RTL and fail on release 2.1's, which is release 1.1's, and
# a case set written for 909 ps must be refused at 833 ps.
ECO22_BENCH := $(RELEASE_BUILD)/eco22_bench

# $(1) folder, $(2) RTL files, $(3) cases folder, $(4) run, $(5) core period in ns
eco22_bench_run = rm -rf $(1); mkdir -p $(1); \
  printf '%s\n' $(abspath $(FOUR_STATE_MODELS) $(2) $(ECO22_SOURCE)/tb/dmac_tb.sv) +test=$(4) \
    +period_ns=$(5) +cases=$(abspath $(3)) > $(1)/files.f; \
  ( cd $(1) && $(call SIM_RUN,files.f,dmac_tb,sim.log) )

.PHONY: eco22-bench
eco22-bench: $(ECO22_SOURCE)/done $(ECO_SOURCE)/done
	@folder=$(ECO22_BENCH); status=0; \
	if $(call eco22_bench_run,$$folder/release_2_2,$(dmac_top_ECO22_RTL),$(ECO22_CASES),overlong,$(GRADE_PERIOD_NS)) \
	  && grep -q '^BENCH PASS' $$folder/release_2_2/sim.log; then \
	  echo "PASS overlong on release 2.2's RTL: $$(tail -n 1 $$folder/release_2_2/sim.log)"; \
	else tail -n 5 $$folder/release_2_2/sim.log; echo "FAIL overlong on release 2.2's RTL"; status=1; fi; \
	if $(call eco22_bench_run,$$folder/release_2_1,$(dmac_top_ECO_RTL),$(ECO22_CASES),overlong,$(GRADE_PERIOD_NS)); then \
	  echo "FAIL overlong passed on release 2.1's RTL"; status=1; \
	elif grep -q '^BENCH FAIL' $$folder/release_2_1/sim.log; then \
	  echo "PASS overlong fails on release 2.1's RTL: $$(grep -m 1 '^BENCH FAIL' $$folder/release_2_1/sim.log)"; \
	else tail -n 5 $$folder/release_2_1/sim.log; echo "FAIL overlong on release 2.1's RTL: no BENCH FAIL"; status=1; fi; \
	if $(call eco22_bench_run,$$folder/period,$(dmac_top_ECO22_RTL),$(ECO22_SOURCE)/tests/cases,workload,$(GRADE_PERIOD_NS)); then \
	  echo "FAIL the 909 ps cases passed at $(GRADE_PERIOD_PS) ps"; status=1; \
	elif grep -q '^BENCH FAIL.*period' $$folder/period/sim.log; then \
	  echo "PASS the 909 ps cases are refused at $(GRADE_PERIOD_PS) ps: $$(grep -m 1 '^BENCH FAIL' $$folder/period/sim.log)"; \
	else tail -n 5 $$folder/period/sim.log; echo "FAIL the 909 ps cases at $(GRADE_PERIOD_PS) ps: no period refusal"; status=1; fi; \
	exit $$status

# THE RELEASED START
# The checksums of release 2.1 as released, from the grade's build folder of
# that run: make release-2-1-checksums RELEASED=FOLDER.
ECO22_START_FILES := dmac_top/final/final.def dmac_top/final/final.v dmac_tile/final/final.def dmac_tile/final/final.v \
  dmac_tile/abstract/dmac_tile.lef $(ABSTRACT_CORNERS:%=dmac_tile/abstract/dmac_tile_%.lib)

.PHONY: release-2-1-checksums
release-2-1-checksums:
	@test -n "$(RELEASED)" || { echo "give RELEASED=<the grade's build folder of release 2.1's run>"; exit 1; }
	@{ echo "# Release 2.1 as released (R32): checksums of the files that release 2.2's ECO"; \
	  echo "# stage starts from, written by make release-2-1-checksums RELEASED=<R32's grade build folder>."; \
	  cd $(RELEASED) && sha256sum $(ECO22_START_FILES); } > $(ECO22_RELEASED).new
	@mv $(ECO22_RELEASED).new $(ECO22_RELEASED)

# $(1) folder that holds a grade build's files
eco22_released = grep -v '^\#' $(abspath $(ECO22_RELEASED)) | ( cd $(1) && sha256sum --strict --check - )

ifneq ($(GRADE),)
$(ECO22)/cells $(ECO22)/dmac_tile:
	@mkdir -p $(ECO22)
	@ln -sfn ../$(notdir $(BUILD))/$(@F) $@

# The spare clusters' list that the floorplan check reads is release 2.1's
# placement stage's, since release 2.2 keeps its placement.
$(ECO22)/dmac_top/place:
	@mkdir -p $(ECO22)/dmac_top
	@ln -sfn ../../$(notdir $(BUILD))/dmac_top/place $@

# The start must be release 2.1 as released: a copy of it with one
# coordinate of the top's DEF changed must be refused.
.PHONY: eco22-start-bad
eco22-start-bad: $(BUILD)/dmac_top/final/done $(BUILD)/dmac_tile/abstract/done
	@folder=$(ECO22_BENCH)/start_bad; rm -rf $$folder; \
	for file in $(ECO22_START_FILES); do mkdir -p $$folder/$$(dirname $$file); \
	  ln -s $(abspath $(BUILD))/$$file $$folder/$$file; done; \
	rm $$folder/dmac_top/final/final.def; \
	sed '0,/^DIEAREA ( \([0-9]*\) /s//DIEAREA ( 1\1 /' $(BUILD)/dmac_top/final/final.def > $$folder/dmac_top/final/final.def; \
	cmp -s $$folder/dmac_top/final/final.def $(BUILD)/dmac_top/final/final.def && \
	  { echo "FAIL the altered start equals the rebuilt one"; exit 1; }; \
	if ( $(call eco22_released,$$folder) ) > $$folder/check.log 2>&1; then \
	  echo "FAIL the altered start passed the comparison"; exit 1; \
	elif grep -q '^dmac_top/final/final.def: FAILED' $$folder/check.log; then \
	  echo "PASS the altered start is refused: $$(grep -m 1 FAILED $$folder/check.log)"; \
	else cat $$folder/check.log; echo "FAIL the comparison did not name the top's DEF"; exit 1; fi


# SYNTHESIS OF RELEASE 2.2
# The patched RTL synthesized alone, the reference of the equivalence check
$(ECO22)/dmac_top/synth/inputs.sha: FORCE $(CELLS)/done $(ECO22_SOURCE)/done $(dmac_top_BLOCK_DONE)
	$(call hash_inputs,$(SYNTH_SCRIPT) tools/tools.mk $(dmac_top_ECO22_RTL) $(call SDC_INPUTS,dmac_top) \
	  $(CELLS)/outputs.sha $(SLOW_LIBS) $(MACRO_LIBS) $(dmac_top_BLOCK_LIBS),\
	  $(SYNTH_VERSION) $(call SYNTH_RUN_FILES,dmac_top,$(dmac_top_ECO22_RTL),$(ECO22)/dmac_top/synth))

$(ECO22)/dmac_top/synth/done: $(ECO22)/dmac_top/synth/inputs.sha
	@rm -rf $(@D)/stages
	@echo "synthesis of dmac_top, release 2.2"
	@$(call logged,$(@D)/synth.log,$(PIN) env $(call SYNTH_RUN_FILES,dmac_top,$(dmac_top_ECO22_RTL),$(@D)))
	@$(call SYNTH_SDC_CHECK,$(@D))
	@grep -h '\[FLOW-040\]' $(@D)/synth.log
	$(call hash_outputs,$(@D)/netlist.v)

# START
# Release 2.1's final top as make rebuilt it, compared with the released
# layout by checksum, and its dont_touch marks
$(ECO22)/dmac_top/start/inputs.sha: FORCE $(BUILD)/dmac_top/final/done $(BUILD)/dmac_tile/abstract/done \
  $(ECO22)/cells $(ECO22)/dmac_tile
	$(call hash_inputs,$(ECO22_RELEASED) eco/dont_touch.tcl $(BUILD)/dmac_top/final/outputs.sha \
	  $(BUILD)/dmac_tile/final/outputs.sha $(BUILD)/dmac_tile/abstract/outputs.sha,$(PNR_VERSION))

$(ECO22)/dmac_top/start/done: $(ECO22)/dmac_top/start/inputs.sha
	@echo "start of release 2.2: release 2.1 as released"
	@$(call logged,$(@D)/released.log,$(call eco22_released,$(BUILD)))
	@echo "release 2.1's rebuilt layout equals the released one: $$(grep -c ': OK$$' $(@D)/released.log) files"
	@$(call logged,$(@D)/dont_touch.log,ECO_START_DB=$(BUILD)/dmac_top/final/final.odb ECO_OUT=$(@D)/dont_touch.txt \
	  $(PIN) $(PNR) $(PNR_FLAGS) eco/dont_touch.tcl)
	$(call hash_outputs,$(@D)/dont_touch.txt)

# The mapping is an input of the stage. This target writes it anew from the
# change's slots and release 2.1's layout, and eco22-map-check compares.
# $(1) mapping file
eco22_map = ECO_START=$(BUILD)/dmac_top/final/final.def ECO_CHANGE=$(ECO22_CHANGE) ECO_MAP=$(1) \
  ECO_TILE_LEF=$(BUILD)/dmac_tile/abstract/dmac_tile.lef $(PIN) $(PNR) $(PNR_FLAGS) eco/choose_spares.tcl

.PHONY: eco22-map eco22-map-check
eco22-map: $(ECO22)/dmac_top/start/done
	@$(call logged,$(ECO22)/dmac_top/start/map.log,$(call eco22_map,$(ECO22_MAP)))
	@grep '^slot' $(ECO22)/dmac_top/start/map.log

eco22-map-check: $(ECO22)/dmac_top/start/done
	@$(call logged,$(ECO22)/dmac_top/start/map_check.log,$(call eco22_map,$(ECO22)/dmac_top/start/release_2_2.map))
	@diff $(ECO22_MAP) $(ECO22)/dmac_top/start/release_2_2.map && \
	  echo "the committed mapping is the one that release 2.1's layout gives: $$(grep '^slot' \
	    $(ECO22)/dmac_top/start/map_check.log | tr '\n' ' ')"

# METAL-ONLY ROUTE
# A session of its own from the final DEF routes the new connections on M1
# to M5 with every other net held as special wiring, and the route's nets
# are spliced into the start's DEF.
$(ECO22)/dmac_top/route/inputs.sha: FORCE $(ECO22)/dmac_top/start/done
	$(call hash_inputs,eco/metal_route.tcl eco/splice_def.py $(ECO22_MAP) flow/scripts/config.tcl flow/dmac_top/config.tcl \
	  flow/dmac_top_1200/config.tcl $(ECO22)/dmac_top/start/outputs.sha,$(PNR_VERSION) $(PNR) $(PNR_FLAGS))

$(ECO22)/dmac_top/route/done: $(ECO22)/dmac_top/route/inputs.sha
	@echo "metal-only route of dmac_top, release 2.2"
	@$(call logged,$(@D)/run.log,ECO_START=$(BUILD)/dmac_top/final/final.def ECO_MAP=$(ECO22_MAP) \
	  ECO_TILE_LEF=$(BUILD)/dmac_tile/abstract/dmac_tile.lef ECO_OUT=$(@D) THREADS=$(THREADS) \
	  $(PIN) $(PNR) $(PNR_FLAGS) -log $(@D)/route.log eco/metal_route.tcl)
	@grep -h '^nets \|^held\|^metal-only' $(@D)/run.log
	@$(call logged,$(@D)/splice.log,python3 eco/splice_def.py --start $(BUILD)/dmac_top/final/final.def \
	  --routed $(@D)/routed.def --nets $(@D)/nets.txt --out $(@D)/patched.def)
	@cat $(@D)/splice.log
	$(call hash_outputs,$(@D)/patched.def $(@D)/nets.txt)

# FINAL
# The patched DEF is the final layout. Checks, netlist, parasitics and the
# GDS with release 2.1's tile
$(ECO22)/dmac_top/final/inputs.sha: FORCE $(ECO22)/dmac_top/route/done | $(ECO22)/dmac_top/place
	$(call hash_inputs,eco/metal_final.tcl eco/changed_paths.tcl scripts/merge_gds.py $(ECO22_MAP) $(call FLOW_INPUTS,dmac_top) \
	  $(ECO22)/dmac_top/route/outputs.sha $(ECO22)/dmac_top/start/outputs.sha $(BUILD)/dmac_tile/final/outputs.sha \
	  $(BUILD)/dmac_tile/abstract/outputs.sha $(CELLS)/outputs.sha,$(PNR_VERSION) $(PNR) $(PNR_FLAGS))

$(ECO22)/dmac_top/final/done: $(ECO22)/dmac_top/final/inputs.sha
	@echo "final of dmac_top, release 2.2"
	@rm -f $(@D)/*.odb $(@D)/*.def $(@D)/*.v $(@D)/*.spef $(@D)/*.gds
	@cp $(ECO22)/dmac_top/route/patched.def $(@D)/final.def
	@$(call logged,$(@D)/run.log,LEVEL=dmac_top BUILD=$(ECO22)/dmac_top ECO_PATCHED=$(@D)/final.def \
	  ECO_MAP=$(ECO22_MAP) ECO_DONT_TOUCH=$(ECO22)/dmac_top/start/dont_touch.txt THREADS=$(THREADS) \
	  $(PIN) $(PNR) $(PNR_FLAGS) -log $(@D)/final.log eco/metal_final.tcl)
	@grep -h '^patched layout' $(@D)/run.log
	@for corner in $(ABSTRACT_CORNERS); do \
	  $(call logged,$(@D)/changed_paths_$$corner.log,BUILD=$(ECO22)/dmac_top CORNER=$$corner ECO_MAP=$(ECO22_MAP) \
	    THREADS=$(THREADS) $(PIN) $(PNR) $(PNR_FLAGS) eco/changed_paths.tcl) || exit 1; \
	  grep -h '^changed path' $(@D)/changed_paths_$$corner.log; \
	done
	@echo "GDS of dmac_top, release 2.2"
	@$(call logged,$(@D)/gds.log,$(call merge_gds,dmac_top,$(ECO22)))
	$(call hash_outputs,$(@D)/*.odb $(@D)/*.def $(@D)/*.v $(@D)/*.spef $(@D)/*.gds)

.PHONY: eco22-final eco22-dmac_top
eco22-final: $(ECO22)/dmac_top/final/done
eco22-dmac_top: $(ECO22)/dmac_top/final/done $(ECO22)/dmac_top/synth/done

# Faults in copies of release 2.2's final top, each of which must fail the
# spare cells' check that its case names against the change's mapping. The
# clusters' list is release 2.1's placement stage's.
.PHONY: eco22-spares-bad
eco22-spares-bad: $(ECO22)/dmac_top/final/done
	LAYOUT_TOOL="$(PIN) $(PNR) $(PNR_FLAGS)" sh tests/cases/eco_spares_bad/run.sh \
	  $(ECO22)/dmac_top/final/final.odb $(BUILD)/dmac_top $(ECO22)/tests/eco_spares_bad $(ECO22_MAP)

# The cell list of the patched top, with the spares that the change uses
# counted as design cells
.PHONY: cells-eco22
cells-eco22: $(CELLS)/done $(ECO22)/dmac_top/final/done
	@python3 $(CELL_SCRIPT) check --cells $(CELLS) $(MACROS:%=--block %) --block dmac_tile --spare-map $(ECO22_MAP) \
	  $(ECO22)/dmac_top/final/final.def | tee $(ECO22)/dmac_top/final/cells.txt
endif

# HAND-OFF VIEWS
# Every view of a level comes from its final database. The GDS, netlist and
# parasitics are the final stage's own files. The LEF and the timing views are
# written as the tile's abstract is, one corner a session, and the constraints
# of each mode as they resolve on the final layout. The views are rebuilt only
# when the final stage's outputs or the scripts that write them change.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_SCRIPTS := flow/scripts/abstract.tcl flow/scripts/views.tcl flow/scripts/read_views.tcl

# The top's views read the tile's timing views, as its own flow does.
dmac_top_VIEW_NEEDS := $(LAYOUT)/dmac_tile/abstract/done
dmac_top_VIEW_INPUTS := $(LAYOUT)/dmac_tile/abstract/outputs.sha

# $(1) level
view_files = $(addprefix $(VIEWS)/$(1)/$(1),.gds .lef .v $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef) \
  $(VIEW_MODES:%=_%.sdc))

# $(1) level
define views_level
$(VIEWS)/$(1)/inputs.sha: FORCE $(LAYOUT)/$(1)/final/done $(CELLS)/done $($(1)_VIEW_NEEDS)
	$$(call hash_inputs,$(VIEW_SCRIPTS) flow/$(1)/config.tcl $(VIEW_MODES:%=constraints/$(1)/%.sdc) $(CELL_SCRIPT) \
	  $(LAYOUT)/$(1)/final/outputs.sha $(CELLS)/outputs.sha $($(1)_VIEW_INPUTS),$$(PNR_VERSION) $(VIEW_CORNERS) $(VIEW_MODES))

$(VIEWS)/$(1)/done: $(VIEWS)/$(1)/inputs.sha
	@echo "hand-off views of $(1)"
	@find $(VIEWS)/$(1) -mindepth 1 -maxdepth 1 ! -name inputs.sha -exec rm -rf {} +
	@cp $(LAYOUT)/$(1)/final/final.gds $(VIEWS)/$(1)/$(1).gds
	@cp $(LAYOUT)/$(1)/final/final.v $(VIEWS)/$(1)/$(1).v
	@for corner in $(VIEW_CORNERS); do \
	  cp $(LAYOUT)/$(1)/final/$$$$corner.spef $(VIEWS)/$(1)/$(1)_$$$$corner.spef || exit 1; \
	  $(call logged,$(VIEWS)/$(1)/abstract_$$$$corner.log,LEVEL=$(1) BUILD=$(LAYOUT)/$(1) CORNER=$$$$corner \
	    ABSTRACT_SOURCE=final ABSTRACT_FOLDER=$(VIEWS)/$(1) THREADS=$(THREADS) \
	    $(PIN) $(PNR) $(PNR_FLAGS) flow/scripts/abstract.tcl) || exit 1; \
	done
	@for mode in $(VIEW_MODES); do \
	  $(call logged,$(VIEWS)/$(1)/sdc_$$$$mode.log,LEVEL=$(1) BUILD=$(LAYOUT)/$(1) MODE=$$$$mode \
	    VIEWS_FOLDER=$(VIEWS)/$(1) THREADS=$(THREADS) $(PIN) $(PNR) $(PNR_FLAGS) flow/scripts/views.tcl) || exit 1; \
	done
	@for file in $(call view_files,$(1)); do \
	  test -s $$$$file || { echo "view $$$$file is missing or empty"; exit 1; }; \
	done
	@$$(call cell_check,$(VIEWS)/$(1)/$(1).v,$(VIEWS)/$(1)/cells.txt)
	$$(call hash_outputs,$(call view_files,$(1)))

.PHONY: views-$(1)
views-$(1): $(VIEWS)/$(1)/done
endef

$(foreach level,$(LEVELS),$(eval $(call views_level,$(level))))

.PHONY: views
views: $(LEVELS:%=views-%)

# The grade's views also give release 2.2's top.
ifneq ($(GRADE),)
ifeq ($(abspath $(LAYOUT)),$(abspath $(BUILD)))
views: views-eco22

.PHONY: views-eco22
views-eco22: $(ECO22)/dmac_top/final/done
	+$(MAKE) --no-print-directory LAYOUT=$(ECO22) VIEWS=$(ECO22)/views views-dmac_top
endif
endif

# PICTURES
# A small picture of each level's final layout, drawn offscreen by OpenROAD's viewer
# For release 1.1, a third picture shows the cells that the ECO added to the tile.
.PHONY: pictures
pictures: $(LEVELS:%=$(LAYOUT)/%/final/done)
	@for level in $(LEVELS); do \
	  echo "picture of $$level"; \
	  $(call logged,$(LAYOUT)/$$level/final/picture.log,LEVEL=$$level BUILD=$(LAYOUT)/$$level STAGE=final \
	    QT_QPA_PLATFORM=offscreen $(PIN) openroad -exit -no_init -no_splash scripts/layout_picture.tcl) || exit 1; \
	done
	@if [ -f $(LAYOUT)/dmac_tile/route/changes.rpt ]; then \
	  echo "picture of the cells that the ECO added to dmac_tile"; \
	  $(call logged,$(LAYOUT)/dmac_tile/final/picture_eco_cells.log,LEVEL=dmac_tile BUILD=$(LAYOUT)/dmac_tile STAGE=final \
	    ONLY_CELLS=$(LAYOUT)/dmac_tile/route/changes.rpt QT_QPA_PLATFORM=offscreen $(PIN) \
	    openroad -exit -no_init -no_splash scripts/layout_picture.tcl) || exit 1; \
	fi

# A picture of each level's placement with its spare cells drawn in red and
# larger than they are, for a build with spares (make grade-spare-pictures).
.PHONY: spare-pictures
spare-pictures: $(LEVELS:%=$(LAYOUT)/%/place/done)
	@for level in $(LEVELS); do \
	  echo "picture of $$level's spare cells"; \
	  $(call logged,$(LAYOUT)/$$level/place/spare_picture.log,LEVEL=$$level BUILD=$(LAYOUT)/$$level \
	    RECTANGLES=$(LAYOUT)/$$level/place/spare_rectangles.txt $(PIN) openroad -exit -no_init -no_splash \
	    scripts/spare_picture.tcl) || exit 1; \
	  $(PYTHON_EXE) scripts/spare_picture.py $(LAYOUT)/$$level/place/spare_rectangles.txt \
	    $(LAYOUT)/$$level/place/place_spares.png --width 900 || exit 1; \
	done

# Pictures of release 2.2's top: the spare cells in use and the change's new
# wire over the final layout, and the change's area zoomed. Wire that is in
# release 2.2 and not in release 2.1 counts as new.
.PHONY: eco22-pictures
eco22-pictures: FORCE
	+$(GRADE_MAKE) eco22-final
	@echo "pictures of release 2.2's change in dmac_top"
	@$(call logged,$(ECO22)/dmac_top/final/eco_picture.log,LEVEL=dmac_top BUILD=$(ECO22)/dmac_top \
	  NETS=$(ECO22)/dmac_top/route/nets.txt MAP=$(ECO22_MAP) RECTANGLES=$(ECO22)/dmac_top/final/eco_rectangles.txt \
	  $(PIN) openroad -exit -no_init -no_splash scripts/eco_picture.tcl)
	@$(call logged,$(ECO22)/dmac_top/final/eco_picture_2_1.log,LEVEL=dmac_top BUILD=$(GRADE_BUILD)/dmac_top \
	  NETS=$(ECO22)/dmac_top/route/nets.txt MAP=$(ECO22_MAP) RECTANGLES=$(ECO22)/dmac_top/final/eco_rectangles_2_1.txt \
	  $(PIN) openroad -exit -no_init -no_splash scripts/eco_picture.tcl)
	$(PYTHON_EXE) scripts/eco_picture.py $(ECO22)/dmac_top/final/eco_rectangles.txt \
	  $(ECO22)/dmac_top/final/eco_rectangles_2_1.txt $(ECO22)/dmac_top/final/dmac_top_2_2_eco.png \
	  $(ECO22)/dmac_top/final/dmac_top_2_2_eco_zoom.png --width 900 \
	  --title "dmac_top release 2.2, metal-only change on release 2.1's layout" \
	  --zoom-title "dmac_top release 2.2, area of the change"

# TIMING CLASSES
# Endpoints of each level's final layout in LAYOUT that fail, or come within
# CLASSES_SLACK_MAX ps of failing, grouped by register, setup at SS and hold
# at FF in functional mode. With CLASSES_GRADE=1200 and LAYOUT=build/eco it
# times release 1.1's layouts against the grade. It builds nothing, sorts
# misses and judges nothing.
CLASSES_SLACK_MAX ?= 0
CLASSES_GRADE ?= $(GRADE)

.PHONY: timing-classes
timing-classes:
	@for level in $(LEVELS); do \
	  test -f $(LAYOUT)/$$level/final/done || { echo "no final layout of $$level in $(LAYOUT)"; exit 1; }; \
	  $(call logged,$(LAYOUT)/$$level/final/classes.log,GRADE=$(CLASSES_GRADE) LEVEL=$$level BUILD=$(LAYOUT)/$$level \
	    THREADS=$(THREADS) \
	    CLASSES_OUT=$(LAYOUT)/$$level/final/classes.txt CLASSES_SLACK_MAX=$(CLASSES_SLACK_MAX) \
	    $(PIN) $(PNR) $(PNR_FLAGS) scripts/timing_classes.tcl) || exit 1; \
	  echo "$$level, $(LAYOUT)"; cat $(LAYOUT)/$$level/final/classes.txt; \
	done

# EQUIVALENCE
# The last netlist of the tile's flow against the RTL: the placed database after
# scan insertion, EQUIV_STAGE=synth for the synthesized netlist.
EQUIV_STAGE ?= place
equiv_netlist = $(if $(filter synth,$(EQUIV_STAGE)),$(BUILD)/$(1)/synth/netlist.v,$(BUILD)/$(1)/$(EQUIV_STAGE)/$(EQUIV_STAGE).odb)

.PHONY: equiv-dmac_tile
equiv-dmac_tile: $(BUILD)/dmac_tile/$(EQUIV_STAGE)/done
	@echo "equivalence of dmac_tile at $(EQUIV_STAGE)"
	@$(call EQUIV_RUN,dmac_tile,$(call equiv_netlist,dmac_tile),$(BUILD)/dmac_tile/equiv_$(EQUIV_STAGE))

# SIGN-OFF
SIGNOFF_CI_CHECKS := lock,design,bench,mutants,coverage

.PHONY: bench-dmac_tile bench-dmac_top
bench-dmac_tile bench-dmac_top: bench-%: $(SRAM_VIEWS)/done
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --only $(SIGNOFF_CI_CHECKS)

# The configurations of release 1.1 read the patched copy of the RTL and bench.
.PHONY: bench-dmac_tile_eco bench-dmac_top_eco
bench-dmac_tile_eco bench-dmac_top_eco: bench-%: $(SRAM_VIEWS)/done $(ECO_SOURCE)/done
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/ci_$*

# Release 2.2's configuration reads the copy with both of its patches.
.PHONY: bench-dmac_top_1200_eco
bench-dmac_top_1200_eco: $(SRAM_VIEWS)/done $(ECO22_SOURCE)/done
	$(SIGNOFF) run signoff/dmac_top_1200_eco.toml -j $(THREADS) --only $(SIGNOFF_CI_CHECKS) \
	  --out $(BUILD)/signoff/ci_dmac_top_1200_eco

# The grade's configurations in CI: the lock and the design checks. Its RTL and
# bench are release 1.1's, whose bench, mutants and coverage run above.
.PHONY: design-dmac_tile_1200 design-dmac_top_1200
design-dmac_tile_1200 design-dmac_top_1200: design-%: $(SRAM_VIEWS)/done $(ECO_SOURCE)/done
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --only lock,design --out $(BUILD)/signoff/ci_$*

# Before routing: the tile from its placed DEF, the top from its synthesized netlist
EARLY_dmac_tile := $(BUILD)/dmac_tile/place/place.def
EARLY_dmac_top := $(BUILD)/dmac_top/synth/netlist.v

.PHONY: early-dmac_tile early-dmac_top
early-dmac_tile: dmac_tile-place
early-dmac_top: dmac_top-synth
early-dmac_tile early-dmac_top: early-%: $(SRAM_VIEWS)/done
	$(SIGNOFF) run signoff/$*$(GRADE_TAG).toml --early $(EARLY_$*)

.PHONY: floorplan-check
floorplan-check: dmac_tile-place
	@script=$$(ls scripts/check_floorplan.* 2>/dev/null | head -n 1); \
	test -n "$$script" || { echo "scripts/check_floorplan is not written yet"; exit 1; }; \
	case $$script in \
	  *.tcl) LEVEL=dmac_tile BUILD=$(BUILD)/dmac_tile THREADS=$(THREADS) $(PIN) $(PNR) $(PNR_FLAGS) $$script ;; \
	  *.py) LEVEL=dmac_tile BUILD=$(BUILD)/dmac_tile python3 $$script ;; \
	  *) LEVEL=dmac_tile BUILD=$(BUILD)/dmac_tile bash $$script ;; \
	esac

# The top's placed layout, which reads the tile's abstract
.PHONY: floorplan-check-top
floorplan-check-top: dmac_top-place $(BUILD)/dmac_tile/abstract/done
	LEVEL=dmac_top BUILD=$(BUILD)/dmac_top THREADS=$(THREADS) $(PIN) $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl

# Both levels' final layouts in LAYOUT. The top reads the tile's abstract of
# the same release. The starting utilization is left to floorplan-check.
FLOORPLAN_LOGS = $(LAYOUT)/floorplan_check

.PHONY: floorplan-check-final
floorplan-check-final: $(LEVELS:%=$(LAYOUT)/%/final/done) $(LAYOUT)/dmac_tile/abstract/done
	@mkdir -p $(FLOORPLAN_LOGS); status=0; \
	for level in $(LEVELS); do \
	  echo "floorplan check of $$level on $(LAYOUT)/$$level/final"; \
	  map=; [ $$level = dmac_top ] && map=$(SPARE_MAP); \
	  LEVEL=$$level STAGE=final BUILD=$(LAYOUT)/$$level SPARE_MAP=$$map $(PIN) $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl \
	    > $(FLOORPLAN_LOGS)/$$level.log 2>&1 || status=1; \
	  grep '^PASS\|^FAIL\|^NOTE\|passed,' $(FLOORPLAN_LOGS)/$$level.log || tail -n 20 $(FLOORPLAN_LOGS)/$$level.log; \
	done; \
	exit $$status

# Faults in copies of the grade tile's placed database, each of which must
# fail the spare cells' check that its case names
.PHONY: spares-bad
spares-bad: dmac_tile-place
	LAYOUT_TOOL="$(PIN) $(PNR) $(PNR_FLAGS)" sh tests/cases/spares_bad/run.sh \
	  $(BUILD)/dmac_tile/place/place.odb $(BUILD)/dmac_tile $(BUILD)/tests/spares_bad

# Release 1.0 from the RTL to GDS at both levels, the ECO of release 1.1 on
# it, the 1.2 GHz grade (release 2.1) and the metal-only ECO of release 2.2
# on the grade's top, then the sign-off command on release 1.1 and on the
# grade at each level and on release 2.2's top, and the project's own checks
# on each set of final layouts. The sign-off runs go in the background beside
# the next flow or the checks, up to three at a time.
# Every make call gets the same thread count, because the stages' results
# and hashes depend on it.
SIGNOFF_THREADS := 8
SIGNOFF_JOBS := 5
PROJECT_CHECKS := eco-readout-unit eco-abstract-bad floorplan-check floorplan-check-final floorplan-bad-top scan-shift-dmac_tile \
  scan-shift-dmac_top four-state four-state-netlist flat-timing sram-view-timing views
GRADE_CHECKS := bench floorplan-check floorplan-check-top floorplan-check-final spares-bad drop-in scan-shift-dmac_tile \
  scan-shift-dmac_top four-state-netlist flat-timing port-timing sram-view-timing cells-dmac_tile-final cells-dmac_top-final \
  equiv-dmac_tile views
GRADE22_CHECKS := eco22-bench eco22-start-bad eco22-map-check cells-eco22 floorplan-check-final eco22-spares-bad \
  scan-shift-dmac_top four-state-netlist flat-timing port-timing
CHECK_MAKE = $(MAKE) --no-print-directory THREADS=$(SIGNOFF_THREADS) FOUR_STATE_STAGE=final SCAN_STAGE=final EQUIV_STAGE=final

# $(1) configuration. Runs in the background, its log under build/signoff.
signoff_background = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) > $(BUILD)/signoff/$(1).log 2>&1 &

.PHONY: signoff
signoff:
	$(MAKE) THREADS=$(SIGNOFF_THREADS) sram-views cells-dmac_tile-final
	$(MAKE) THREADS=$(SIGNOFF_THREADS) dmac_tile-abstract eco-dmac_tile
	@mkdir -p $(BUILD)/signoff; status=0; \
	$(call signoff_background,dmac_tile_eco) tile_eco=$$!; \
	$(MAKE) THREADS=$(SIGNOFF_THREADS) TILE_VIEW=abstract cells-dmac_top-final eco-dmac_top || status=1; \
	wait $$tile_eco || status=1; cat $(BUILD)/signoff/dmac_tile_eco.log; \
	$(call signoff_background,dmac_top_eco) top_eco=$$!; \
	$(GRADE_MAKE) dmac_tile-abstract || status=1; \
	$(call signoff_background,dmac_tile_1200) tile_grade=$$!; \
	$(GRADE_MAKE) dmac_top-final || status=1; \
	$(GRADE_MAKE) eco22-dmac_top || status=1; \
	wait $$tile_grade || status=1; cat $(BUILD)/signoff/dmac_tile_1200.log; \
	$(call signoff_background,dmac_top_1200) top_grade=$$!; \
	for check in $(PROJECT_CHECKS); do $(CHECK_MAKE) LAYOUT=$(ECO) $$check || status=1; done; \
	wait $$top_eco || status=1; cat $(BUILD)/signoff/dmac_top_eco.log; \
	$(call signoff_background,dmac_top_1200_eco) top_eco22=$$!; \
	for check in $(GRADE_CHECKS); do $(CHECK_MAKE) grade-$$check || status=1; done; \
	for check in $(GRADE22_CHECKS); do $(CHECK_MAKE) grade22-$$check || status=1; done; \
	wait $$top_grade || status=1; cat $(BUILD)/signoff/dmac_top_1200.log; \
	wait $$top_eco22 || status=1; cat $(BUILD)/signoff/dmac_top_1200_eco.log; \
	exit $$status

# RELEASE
# The release bars on both levels of release 1.1 and of the grade, and on
# release 2.2's top, after make signoff in the same checkout. Each run writes
# to a folder of its own, so the tops' runs still read the tiles' sign-off
# runs under build/signoff.
RELEASE := $(BUILD)/release
RELEASE_CONFIGS := dmac_tile_eco dmac_top_eco dmac_tile_1200 dmac_top_1200 dmac_top_1200_eco

# $(1) configuration
release_run = $(SIGNOFF) run signoff/$(1).toml --release -j 3 --out $(RELEASE)/$(1) > $(RELEASE)/$(1).log 2>&1

# At most two tops run at a time: in R38's first try three tops at once ran
# out of memory. The tiles and the grade's top run in the background, and
# release 1.1's top and then release 2.2's in the foreground.
.PHONY: release
release:
	@mkdir -p $(RELEASE); status=0; \
	for config in dmac_tile_eco dmac_tile_1200 dmac_top_1200; do \
	  $(call release_run,$$config) & jobs="$$jobs $$!"; \
	done; \
	$(call release_run,dmac_top_eco) || status=1; \
	$(call release_run,dmac_top_1200_eco) || status=1; \
	for job in $$jobs; do wait $$job || status=1; done; \
	tail -n 2 $(RELEASE_CONFIGS:%=$(RELEASE)/%.log); \
	exit $$status

.PHONY: floorplan-bad
floorplan-bad: dmac_tile-place
	LAYOUT_TOOL="$(PIN) $(PNR) $(PNR_FLAGS)" sh tests/cases/floorplan_bad/run.sh dmac_tile

# Faults in copies of the top's final layout in LAYOUT
.PHONY: floorplan-bad-top
floorplan-bad-top: $(LAYOUT)/dmac_top/final/done $(LAYOUT)/dmac_tile/abstract/done
	LAYOUT=$(LAYOUT) LAYOUT_TOOL="$(PIN) $(PNR) $(PNR_FLAGS)" \
	  sh tests/cases/floorplan_bad/run.sh dmac_top

# CI
# Steps run in order. A step whose prerequisite step failed is counted as failed without running.
CI_STEPS := bench-dmac_top bench-dmac_tile bench-dmac_top_eco bench-dmac_tile_eco eco-rounding-bad \
  eco-readout-unit eco-readout-unit-bad cells-bad dmac_tile-place cells-dmac_tile-place \
  equiv-dmac_tile early-dmac_tile dmac_top-synth cells-dmac_top-synth early-dmac_top floorplan-check \
  floorplan-bad scan-shift-dmac_tile scan-shift-bad four-state four-state-bad \
  design-dmac_tile_1200 design-dmac_top_1200 grade-bench grade-dmac_tile-place grade-early-dmac_tile \
  grade-floorplan-check grade-spares-bad bench-dmac_top_1200_eco eco22-bench
CI_NEEDS := cells-dmac_tile-place:dmac_tile-place equiv-dmac_tile:dmac_tile-place \
  early-dmac_tile:dmac_tile-place floorplan-check:dmac_tile-place \
  floorplan-bad:dmac_tile-place scan-shift-dmac_tile:dmac_tile-place scan-shift-bad:dmac_tile-place \
  cells-dmac_top-synth:dmac_top-synth early-dmac_top:dmac_top-synth grade-early-dmac_tile:grade-dmac_tile-place \
  grade-floorplan-check:grade-dmac_tile-place grade-spares-bad:grade-dmac_tile-place

.PHONY: ci
ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo; echo "=== $$step"; \
	  needs=""; for pair in $(CI_NEEDS); do [ "$${pair%%:*}" = $$step ] && needs=$${pair#*:}; done; \
	  if [ -n "$$needs" ] && [[ " $$failures " == *" $$needs "* ]]; then \
	    echo "not run: $$needs failed"; failed=$$((failed + 1)); failures="$$failures $$step"; continue; fi; \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory TILE_VIEW=blackbox EQUIV_STAGE=place $$step; then \
	    passed=$$((passed + 1)); echo "=== $$step passed in $$((SECONDS - start)) s"; \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; echo "=== $$step FAILED in $$((SECONDS - start)) s"; fi; \
	done; \
	echo; [ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: tools-check
tools-check:
	@missing=0; for tool in $(TOOLS) $(SIGNOFF); do \
	  if command -v $$tool > /dev/null; then echo "found $$tool: $$(command -v $$tool)"; \
	  else echo "missing $$tool: it must be installed on the machine"; missing=1; fi; \
	done; \
	[ -n "$(FLOW_HOME)" ] && [ -d "$(PLATFORM)" ] || { echo "missing the ASAP7 platform under FLOW_HOME"; missing=1; }; \
	exit $$missing

.PHONY: clean
clean:
	rm -rf $(BUILD)/cells $(BUILD)/dmac_tile $(BUILD)/dmac_top

# SCAN SHIFT
# Each chain of a level is traced from scan_in to scan_out in the netlist and its
# DEF, then flushed in the simulator with the kit's cells and both clocks at the
# shift period. The top's chains run through the tiles' own netlists.
SCAN_STAGE ?= place
SCAN_TILE_STAGE ?= $(SCAN_STAGE)
SIM_CELLS := $(BUILD)/sim_cells/cells.v
SIM_MODELS := rtl/models/ICGx2_ASAP7_75t_R.v $(MACROS:%=rtl/models/%.v)

# Final netlists come from the checked layout, the others from the build.
# The final stage writes final.v where the others write netlist.v.
# $(1) stage
scan_root = $(if $(filter final,$(1)),$(LAYOUT),$(BUILD))

# $(1) level, $(2) stage
scan_netlist = $(call scan_root,$(2))/$(1)/$(2)/$(if $(filter final,$(2)),final.v,netlist.v)
scan_def = $(call scan_root,$(2))/$(1)/$(2)/$(2).def
scan_done = $(call scan_root,$(2))/$(1)/$(2)/done

SCAN_NETLISTS_dmac_tile = $(call scan_netlist,dmac_tile,$(SCAN_STAGE))
SCAN_DEFS_dmac_tile = $(call scan_def,dmac_tile,$(SCAN_STAGE))
SCAN_NETLISTS_dmac_top = $(call scan_netlist,dmac_top,$(SCAN_STAGE)) $(call scan_netlist,dmac_tile,$(SCAN_TILE_STAGE))
SCAN_DEFS_dmac_top = $(call scan_def,dmac_top,$(SCAN_STAGE)) $(call scan_def,dmac_tile,$(SCAN_TILE_STAGE))

# $(1) level
scan_folder = $(call scan_root,$(SCAN_STAGE))/$(1)/scan_shift_$(SCAN_STAGE)

# Cell models from the Liberty files. The clock gate, which they leave out, is
# modelled in rtl/models, and physical cells get empty modules.
$(SIM_CELLS): $(SLOW_LIBS) $(CELLS)/done
	@mkdir -p $(@D)
	@yosys -q -l $(@D)/cells.log -p '$(foreach lib,$(SLOW_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new'
	@sed 's/.*/module &; endmodule/' $(CELLS)/physical.txt >> $@.new
	@mv $@.new $@

# The clock tree and repair resize the clock gates. Every clock gate of the
# list has the same pins and function, so each gets a copy of the model.
SIM_GATE := ICGx2_ASAP7_75t_R
SIM_GATES := $(BUILD)/sim_cells/clock_gates.v

$(SIM_GATES): rtl/models/$(SIM_GATE).v $(CELLS)/done
	@mkdir -p $(@D)
	@gates=$$(grep '^ICG' $(CELLS)/approved.txt | grep -vx $(SIM_GATE)); \
	test -n "$$gates" || { echo "no clock gate in $(CELLS)/approved.txt"; exit 1; }; \
	for gate in $$gates; do sed "s/$(SIM_GATE)/$$gate/" $<; done > $@.new
	@mv $@.new $@

# $(1) top module, $(2) netlists, $(3) DEFs, $(4) folder
scan_shift = rm -rf $(4) && mkdir -p $(4) && \
  python3 scripts/scan_chains.py --top $(1) $(addprefix --netlist ,$(2)) $(addprefix --def ,$(3)) \
    --json $(4)/chains.json --include $(4)/scan_chains.svh | tee $(4)/trace.log && \
  printf '%s\n' $(SIM_CELLS) $(SIM_GATES) $(SIM_MODELS) $(2) tb/scan_shift_tb.sv > $(4)/files.f && \
  { $(call SIM_RUN,$(4)/files.f,scan_shift_tb,$(4)/sim.log,$(4),$(if $(filter dmac_top,$(1)),LEVEL_TOP)) \
    || { tail -n 20 $(4)/sim.log; exit 1; }; } && \
  grep '^SCAN SHIFT' $(4)/sim.log && grep -q '^SCAN SHIFT PASS' $(4)/sim.log

.PHONY: scan-shift-dmac_tile scan-shift-dmac_top
scan-shift-dmac_tile: $(call scan_done,dmac_tile,$(SCAN_STAGE))
scan-shift-dmac_top: $(call scan_done,dmac_top,$(SCAN_STAGE)) $(call scan_done,dmac_tile,$(SCAN_TILE_STAGE))
scan-shift-dmac_tile scan-shift-dmac_top: scan-shift-%: $(SIM_CELLS) $(SIM_GATES)
	@echo "scan shift of $* at $(SCAN_STAGE) in $(call scan_root,$(SCAN_STAGE))"
	@$(call scan_shift,$*,$(SCAN_NETLISTS_$*),$(SCAN_DEFS_$*),$(call scan_folder,$*))

# Each faulty copy of the tile's netlist must fail, for the reason that the case file gives.
SCAN_BAD := tests/cases/scan_shift_bad

.PHONY: scan-shift-bad
scan-shift-bad: scan-shift-dmac_tile
	@status=0; \
	while read -r fault expected; do \
	  folder=$(BUILD)/tests/scan_shift_bad/$$fault; mkdir -p $$folder; \
	  python3 $(SCAN_BAD)/break.py --chains $(call scan_folder,dmac_tile)/chains.json --fault $$fault \
	    $(SCAN_NETLISTS_dmac_tile) $$folder/netlist.v || { status=1; continue; }; \
	  if ( $(call scan_shift,dmac_tile,$$folder/netlist.v,$(SCAN_DEFS_dmac_tile),$$folder/run) ) \
	    > $$folder/check.log 2>&1; then \
	    echo "FAIL $$fault: the scan shift check passed"; status=1; \
	  elif grep -qF "$$expected" $$folder/check.log; then \
	    echo "PASS $$fault: $$(grep -m 1 -F "$$expected" $$folder/check.log)"; \
	  else \
	    echo "FAIL $$fault: no '$$expected' in $$folder/check.log"; status=1; \
	  fi; \
	done < $(SCAN_BAD)/faults.txt; \
	exit $$status

# FOUR-STATE RESET
# From an unknown start, both resets at their minimum length with both clocks
# running. No control output may be unknown once the reset has acted.
FOUR_STATE_MODELS := $(sort $(wildcard rtl/models/*.v))
FOUR_STATE_STAGE ?= synth
FOUR_STATE_BUILD ?= $(BUILD)/four_state

# The RTL of the release whose layout is checked
FOUR_STATE_RTL := $(if $(filter $(ECO),$(LAYOUT)),$(dmac_top_ECO_RTL),$(dmac_top_RTL))
FOUR_STATE_RTL_DONE := $(if $(filter $(ECO),$(LAYOUT)),$(ECO_SOURCE)/done)

# $(1) level. Final netlists come from the checked layout.
four_state_stage = $(if $(filter final,$(FOUR_STATE_STAGE)),$(LAYOUT)/$(1)/final,$(BUILD)/$(1)/$(FOUR_STATE_STAGE))
four_state_netlist = $(call four_state_stage,$(1))/$(if $(filter final,$(FOUR_STATE_STAGE)),final.v,netlist.v)

# $(1) design files, $(2) folder
four_state = rm -rf $(2) && mkdir -p $(2) && \
  printf '%s\n' $(1) tb/four_state_tb.sv > $(2)/files.f && \
  { $(call SIM_RUN,$(2)/files.f,four_state_tb,$(2)/sim.log) || { tail -n 20 $(2)/sim.log; exit 1; }; } && \
  grep '^FOUR STATE' $(2)/sim.log && grep -q '^FOUR STATE PASS' $(2)/sim.log

.PHONY: four-state
four-state: $(FOUR_STATE_RTL_DONE)
	@echo "four-state reset of dmac_top, RTL"
	@$(call four_state,$(FOUR_STATE_MODELS) $(FOUR_STATE_RTL),$(BUILD)/four_state/rtl)

# The same bench on the netlists of both levels
.PHONY: four-state-netlist
four-state-netlist: $(SIM_CELLS) $(SIM_GATES) $(LEVELS:%=$(call four_state_stage,%)/done)
	@echo "four-state reset of dmac_top, $(FOUR_STATE_STAGE) netlists in $(LAYOUT)"
	@$(call four_state,$(SIM_CELLS) $(SIM_GATES) $(FOUR_STATE_MODELS) \
	  $(call four_state_netlist,dmac_tile) $(call four_state_netlist,dmac_top),\
	  $(FOUR_STATE_BUILD)/$(FOUR_STATE_STAGE))

# A copy of the RTL whose output valid register has no reset must fail.
FOUR_STATE_BAD := tests/cases/four_state_bad

.PHONY: four-state-bad
four-state-bad:
	@folder=$(BUILD)/tests/four_state_bad; rm -rf $$folder; mkdir -p $$folder/rtl; \
	patch -s --fuzz=0 -r - -o - rtl/top/dmac_readout.v $(FOUR_STATE_BAD)/no_valid_reset.patch > $$folder/rtl/dmac_readout.v \
	  || { echo "FAIL: $(FOUR_STATE_BAD)/no_valid_reset.patch does not apply"; exit 1; }; \
	files="$(FOUR_STATE_MODELS) $(filter-out rtl/top/dmac_readout.v,$(dmac_top_RTL)) $$folder/rtl/dmac_readout.v"; \
	if ( $(call four_state,$$files,$$folder/run) ) > $$folder/check.log 2>&1; then \
	  echo "FAIL no_valid_reset: the four-state check passed"; exit 1; \
	elif grep -q 'm_axis_tvalid is x' $$folder/check.log; then \
	  echo "PASS no_valid_reset: $$(grep -m 1 'm_axis_tvalid is x' $$folder/check.log)"; \
	else \
	  echo "FAIL no_valid_reset: no unknown m_axis_tvalid in $$folder/check.log"; exit 1; \
	fi

# FLAT TIMING
# Both levels' netlists and parasitics in one session a corner, with the top's
# constraints: slack across the tile boundary and inside the tiles, the clock
# latency of the registers on either side of the boundary, and the nets left
# without parasitics. FLAT_STAGE=place (or cts, route) takes both levels from
# that stage, with parasitics estimated from the placement, for early figures
# only. FLAT_TILE_STAGE sets the tile's stage alone.
FLAT_BUILD := $(BUILD)/flat_timing
FLAT_CORNERS := slow fast
FLAT_THREADS := 2
FLAT_STAGE ?= final
FLAT_TILE_STAGE ?= $(FLAT_STAGE)

# $(1) level, $(2) stage. Final layouts are those of LAYOUT.
flat_stage = $(if $(filter final,$(2)),$(LAYOUT),$(BUILD))/$(1)/$(2)
flat_netlist = $(call flat_stage,$(1),$(2))/$(if $(filter final,$(2)),final.v,netlist.v)

# $(1) level, $(2) stage, $(3) corner
flat_spef = $(if $(filter final,$(2)),$(LAYOUT)/$(1)/final/$(3).spef,$(FLAT_BUILD)/estimate/$(1).spef)

# $(1) corner
flat_tile_spef = $(call flat_spef,dmac_tile,$(FLAT_TILE_STAGE),$(1))
flat_top_spef = $(call flat_spef,dmac_top,$(FLAT_STAGE),$(1))

# $(1) level, $(2) stage
flat_estimate = $(if $(filter-out final,$(2)),@mkdir -p $(FLAT_BUILD)/estimate && \
  $(call logged,$(FLAT_BUILD)/estimate/$(1).log,LEVEL=$(1) BUILD=$(BUILD)/$(1) THREADS=$(FLAT_THREADS) \
    FLAT_LAYOUT=$(BUILD)/$(1)/$(2)/$(2).odb FLAT_SPEF=$(call flat_spef,$(1),$(2)) \
    $(PIN) $(call FLAT_TIMING_RUN,scripts/flat_timing_estimate.tcl)))

# $(1) corner, $(2) tile parasitics, $(3) top parasitics, $(4) constraints, $(5) reports
flat_run = FLAT_CORNER=$(1) FLAT_REPORTS=$(5) FLAT_SDC=$(4) \
  FLAT_TILE_NETLIST=$(call flat_netlist,dmac_tile,$(FLAT_TILE_STAGE)) FLAT_TILE_SPEF=$(2) \
  FLAT_TOP_NETLIST=$(call flat_netlist,dmac_top,$(FLAT_STAGE)) FLAT_TOP_SPEF=$(3) \
  $(PIN) $(call FLAT_TIMING_RUN,scripts/flat_timing.tcl) > $(5).log 2>&1

.PHONY: flat-timing
flat-timing: $(call flat_stage,dmac_tile,$(FLAT_TILE_STAGE))/done $(call flat_stage,dmac_top,$(FLAT_STAGE))/done
	@echo "flat timing of dmac_tile at $(FLAT_TILE_STAGE) and dmac_top at $(FLAT_STAGE), final layouts in $(LAYOUT)$(if \
	  $(filter-out final,$(FLAT_TILE_STAGE) $(FLAT_STAGE)), (parasitics estimated from the placement))"
	$(call flat_estimate,dmac_tile,$(FLAT_TILE_STAGE))
	$(call flat_estimate,dmac_top,$(FLAT_STAGE))
	@mkdir -p $(FLAT_BUILD); status=0; \
	for corner in $(FLAT_CORNERS); do \
	  start=$$SECONDS; \
	  $(call flat_run,$$corner,$(call flat_tile_spef,$$corner),$(call flat_top_spef,$$corner),$(dmac_top_SDC),$(FLAT_BUILD)/$$corner) \
	    || status=1; \
	  grep '^FAIL\|^flat timing' $(FLAT_BUILD)/$$corner.log || tail -n 20 $(FLAT_BUILD)/$$corner.log; \
	  echo "$$corner corner timed in $$((SECONDS - start)) s, reports in $(FLAT_BUILD)/$$corner"; \
	done; \
	exit $$status

# PORT TIMING
# Clock to output at the top's stream ports on the final layout in LAYOUT,
# one corner a session, for the integration notes.
PORT_TIMING_CORNERS := slow typical fast
PORT_TIMING_BUILD ?= $(BUILD)/port_timing

.PHONY: port-timing
port-timing: $(LAYOUT)/dmac_top/final/done
	@mkdir -p $(PORT_TIMING_BUILD); status=0; \
	for corner in $(PORT_TIMING_CORNERS); do \
	  LEVEL=dmac_top BUILD=$(LAYOUT)/dmac_top PORT_CORNER=$$corner $(PIN) $(call FLAT_TIMING_RUN,scripts/port_timing.tcl) \
	    > $(PORT_TIMING_BUILD)/$$corner.log 2>&1 || status=1; \
	  grep '^port timing' $(PORT_TIMING_BUILD)/$$corner.log || { tail -n 5 $(PORT_TIMING_BUILD)/$$corner.log; status=1; }; \
	done; \
	exit $$status

# Each fault, in a copy of the top's constraints or of the tile's parasitics,
# must fail the check for the reason that the case file gives.
FLAT_BAD := tests/cases/flat_timing_bad

.PHONY: flat-timing-bad
flat-timing-bad: $(call flat_stage,dmac_tile,$(FLAT_TILE_STAGE))/done $(call flat_stage,dmac_top,$(FLAT_STAGE))/done
	$(call flat_estimate,dmac_tile,$(FLAT_TILE_STAGE))
	$(call flat_estimate,dmac_top,$(FLAT_STAGE))
	@status=0; \
	while read -r fault corner expected; do \
	  folder=$(FLAT_BUILD)/bad/$$fault; rm -rf $$folder; mkdir -p $$folder; \
	  python3 $(FLAT_BAD)/break.py --fault $$fault --sdc $(dmac_top_SDC) \
	    --spef $(call flat_tile_spef,$$corner) --out $$folder || { status=1; continue; }; \
	  if $(call flat_run,$$corner,$$folder/tile.spef,$(call flat_top_spef,$$corner),$$folder/func.sdc,$$folder/run); then \
	    echo "FAIL $$fault: the flat timing check passed"; status=1; \
	  elif grep -qF "$$expected" $$folder/run.log; then \
	    echo "PASS $$fault: $$(grep -m 1 -F "$$expected" $$folder/run.log)"; \
	  else \
	    echo "FAIL $$fault: no '$$expected' in $$folder/run.log"; status=1; \
	  fi; \
	done < $(FLAT_BAD)/faults.txt; \
	exit $$status

# SUPPLY FEED POINTS
# The top's bumps per rail, and the tile's landing points under the top's M7
# straps. Both files are committed and read by the sign-off.
BUMP_PITCH := 43.2

.PHONY: power-sources
power-sources: dmac_top-final dmac_tile-final
	python3 scripts/power_sources.py --bump-pitch $(BUMP_PITCH) $(BUILD)/dmac_top/final/final.def $(BUILD)/dmac_tile/final/final.def
