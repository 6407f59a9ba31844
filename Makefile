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

# The level databases that the project's checks and the hand-off views read
LAYOUT ?= $(BUILD)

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

# DESIGN
dmac_tile_RTL := $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/tile/*.v))
dmac_tile_SDC := constraints/dmac_tile/func.sdc
dmac_tile_BLACKBOXES :=
dmac_tile_BLOCK_LIBS :=

# The top reads the tile as a hardened block: its slow-corner timing view once the
# tile is abstracted, else a black box with guessed port timing (TILE_VIEW=blackbox).
TILE_VIEW ?= abstract
TILE_SLOW_LIB := $(BUILD)/dmac_tile/abstract/dmac_tile_slow.lib
dmac_top_RTL := $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/tile/*.v)) $(sort $(wildcard rtl/top/*.v))
dmac_top_SDC := constraints/dmac_top/func.sdc
dmac_top_BLACKBOXES := dmac_tile
dmac_top_BLOCK_LIBS := $(if $(filter abstract,$(TILE_VIEW)),$(TILE_SLOW_LIB))
dmac_top_BLOCK_DONE := $(if $(filter abstract,$(TILE_VIEW)),$(BUILD)/dmac_tile/abstract/done)
dmac_top_BLOCK_VIEWS := $(if $(filter abstract,$(TILE_VIEW)),$(BUILD)/dmac_tile/abstract/outputs.sha)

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
SRAM_VIEWS := $(BUILD)/sram_views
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
SDC_INPUTS = $(sort $(wildcard constraints/$(1)/*.sdc))

# $(1) level
define synth_level
$(BUILD)/$(1)/synth/inputs.sha: FORCE $(CELLS)/done $($(1)_BLOCK_DONE)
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
FLOW_INPUTS = $(sort $(wildcard flow/scripts/*.tcl flow/$(1)/*)) $(call SDC_INPUTS,$(1))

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

# CASES
# The bench's cases, written by its generator for the core period. The
# workload's stimulus must equal release 1.1's (R14) byte for byte:
# tests/released/workload_stimulus.sha256 holds that file's checksum.
CASES := $(BUILD)/cases
CORE_PERIOD_NS := 0.909
WORKLOAD_STIMULUS := tests/released/workload_stimulus.sha256

$(CASES)/inputs.sha: FORCE
	$(call hash_inputs,model/generate_cases.py model/dmac_model.py,$(CORE_PERIOD_NS))

$(CASES)/done: $(CASES)/inputs.sha
	@find $(CASES) -mindepth 1 -maxdepth 1 -type d -exec rm -rf {} +
	@$(call logged,$(CASES)/generate.log,python3 model/generate_cases.py --core-period-ns $(CORE_PERIOD_NS) --out $(CASES))
	$(call hash_outputs,$(CASES)/*/*)

.PHONY: cases
cases: $(CASES)/done

.PHONY: cases-check
cases-check: $(CASES)/done
	@( cd $(CASES) && sha256sum --strict --check $(abspath $(WORKLOAD_STIMULUS)) ) && \
	  echo "the workload's stimulus equals release 1.1's (R14)"

# A copy of the cases with one stimulus bit flipped must be refused.
.PHONY: cases-check-bad
cases-check-bad: $(CASES)/done
	@folder=$(BUILD)/tests/cases_check_bad; rm -rf $$folder; mkdir -p $$folder/workload; \
	word=$$(sed -n 2p $(CASES)/workload/stimulus.hex); word=$${word%?}$$(printf '%x' $$((0x$${word: -1} ^ 1))); \
	sed "2s/.*/$$word/" $(CASES)/workload/stimulus.hex > $$folder/workload/stimulus.hex; \
	if ( cd $$folder && sha256sum --strict --check $(abspath $(WORKLOAD_STIMULUS)) ) > $$folder/check.log 2>&1; then \
	  echo "FAIL the check took a changed stimulus word"; exit 1; \
	else echo "PASS the check refuses a changed stimulus word: $$(grep -m 1 workload $$folder/check.log)"; fi

# The readout alone, with lane values that the stream cannot reach:
# accumulators beyond 2^19, up to 2^23 - 1 and down to -2^23.
# $(1) readout RTL
READOUT_UNIT_FILES = $(FOUR_STATE_MODELS) rtl/common/dmac_clock_gate.v $(1) tb/readout_unit_tb.sv

.PHONY: readout-unit
readout-unit:
	@folder=$(BUILD)/tests/readout_unit; rm -rf $$folder; mkdir -p $$folder; \
	printf '%s\n' $(call READOUT_UNIT_FILES,rtl/tile/dmac_tile_readout.v) > $$folder/files.f; \
	if ( $(call SIM_RUN,$$folder/files.f,readout_unit_tb,$$folder/sim.log) ) && grep -q '^READOUT UNIT PASS' $$folder/sim.log; then \
	  echo "PASS readout unit: $$(grep -m 1 'rows compared' $$folder/sim.log)"; \
	else \
	  tail -n 5 $$folder/sim.log; echo "FAIL readout unit: see $$folder/sim.log"; exit 1; \
	fi

# The same bench on release 1.0's readout, which truncates, must find a lane.
RELEASE_1_0 := be3b243

.PHONY: readout-unit-bad
readout-unit-bad:
	@folder=$(BUILD)/tests/readout_unit_bad; rm -rf $$folder; mkdir -p $$folder; \
	git show $(RELEASE_1_0):rtl/tile/dmac_tile_readout.v > $$folder/dmac_tile_readout.v || \
	  { echo "FAIL readout unit: no release 1.0 readout at $(RELEASE_1_0)"; exit 1; }; \
	printf '%s\n' $(call READOUT_UNIT_FILES,$$folder/dmac_tile_readout.v) > $$folder/files.f; \
	if ( $(call SIM_RUN,$$folder/files.f,readout_unit_tb,$$folder/sim.log) ); then \
	  echo "FAIL readout unit: the release 1.0 readout passed"; exit 1; \
	elif grep -q '^READOUT UNIT FAIL lane' $$folder/sim.log; then \
	  echo "PASS readout unit: $$(grep -m 1 '^READOUT UNIT FAIL' $$folder/sim.log)"; \
	else \
	  echo "FAIL readout unit: no lane mismatch in $$folder/sim.log"; exit 1; \
	fi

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

# PICTURES
# A small picture of each level's final layout, drawn offscreen by OpenROAD's viewer
.PHONY: pictures
pictures: $(LEVELS:%=$(LAYOUT)/%/final/done)
	@for level in $(LEVELS); do \
	  echo "picture of $$level"; \
	  $(call logged,$(LAYOUT)/$$level/final/picture.log,LEVEL=$$level BUILD=$(LAYOUT)/$$level STAGE=final \
	    QT_QPA_PLATFORM=offscreen $(PIN) openroad -exit -no_init -no_splash scripts/layout_picture.tcl) || exit 1; \
	done

# A picture of each level's placement with its spare cells drawn in red and
# larger than they are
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

# TIMING CLASSES
# Endpoints of each level's final layout in LAYOUT that fail, or come within
# CLASSES_SLACK_MAX ps of failing, grouped by register, setup at SS and hold
# at FF in functional mode. It builds nothing, sorts misses and judges
# nothing.
CLASSES_SLACK_MAX ?= 0

.PHONY: timing-classes
timing-classes:
	@for level in $(LEVELS); do \
	  test -f $(LAYOUT)/$$level/final/done || { echo "no final layout of $$level in $(LAYOUT)"; exit 1; }; \
	  $(call logged,$(LAYOUT)/$$level/final/classes.log,LEVEL=$$level BUILD=$(LAYOUT)/$$level \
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
SIGNOFF_CONFIGS := dmac_tile_lp dmac_top_lp

.PHONY: bench-dmac_tile_lp bench-dmac_top_lp
bench-dmac_tile_lp bench-dmac_top_lp: bench-%: $(SRAM_VIEWS)/done $(CASES)/done
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS) --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff/ci_$*

# Before routing: the tile from its placed DEF, the top from its synthesized netlist
EARLY_dmac_tile := $(BUILD)/dmac_tile/place/place.def
EARLY_dmac_top := $(BUILD)/dmac_top/synth/netlist.v

.PHONY: early-dmac_tile early-dmac_top
early-dmac_tile: dmac_tile-place
early-dmac_top: dmac_top-synth
early-dmac_tile early-dmac_top: early-%: $(SRAM_VIEWS)/done $(CASES)/done
	$(SIGNOFF) run signoff/$*_lp.toml --early $(EARLY_$*) --out $(BUILD)/signoff/early_$*

# CYCLE COMPARISON
# Every bench case on release 2.2's RTL, taken from its release commit, and
# on this RTL, with every port of the top and of each tile compared at every
# clock edge
CYCLE_JOBS := 4

.PHONY: cycle-compare
cycle-compare: $(CASES)/done
	@python3 scripts/cycle_compare.py --cases $(CASES) --work $(BUILD)/cycle_compare --jobs $(CYCLE_JOBS)

# The comparison must fail on release 2.2's RTL with one register a cycle late.
.PHONY: cycle-compare-bad
cycle-compare-bad: $(CASES)/done
	@python3 scripts/cycle_compare.py --bad --cases $(CASES) --work $(BUILD)/cycle_compare_bad --jobs $(CYCLE_JOBS)

# FLOORPLAN CHECKS
.PHONY: floorplan-check
floorplan-check: dmac_tile-place
	LEVEL=dmac_tile BUILD=$(BUILD)/dmac_tile THREADS=$(THREADS) $(PIN) $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl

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
	  LEVEL=$$level STAGE=final BUILD=$(LAYOUT)/$$level $(PIN) $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl \
	    > $(FLOORPLAN_LOGS)/$$level.log 2>&1 || status=1; \
	  grep '^PASS\|^FAIL\|^NOTE\|passed,' $(FLOORPLAN_LOGS)/$$level.log || tail -n 20 $(FLOORPLAN_LOGS)/$$level.log; \
	done; \
	exit $$status

.PHONY: floorplan-bad
floorplan-bad: dmac_tile-place
	LAYOUT_TOOL="$(PIN) $(PNR) $(PNR_FLAGS)" sh tests/cases/floorplan_bad/run.sh dmac_tile

# Faults in copies of the top's final layout in LAYOUT
.PHONY: floorplan-bad-top
floorplan-bad-top: $(LAYOUT)/dmac_top/final/done $(LAYOUT)/dmac_tile/abstract/done
	LAYOUT=$(LAYOUT) LAYOUT_TOOL="$(PIN) $(PNR) $(PNR_FLAGS)" \
	  sh tests/cases/floorplan_bad/run.sh dmac_top

# Faults in copies of the tile's placed database, each of which must fail
# the spare cells' check that its case names
.PHONY: spares-bad
spares-bad: dmac_tile-place
	LAYOUT_TOOL="$(PIN) $(PNR) $(PNR_FLAGS)" sh tests/cases/spares_bad/run.sh \
	  $(BUILD)/dmac_tile/place/place.odb $(BUILD)/dmac_tile $(BUILD)/tests/spares_bad

# DROP-IN
# The tile's abstract must equal the released tile's in size, pins and
# obstructions, so that it fits the released top. The released abstract is
# release 1.1's, as R39 rebuilt it from that release's commit.
RELEASED_TILE_LEF := tests/released/dmac_tile.lef

.PHONY: drop-in
drop-in: $(BUILD)/dmac_tile/abstract/done
	python3 scripts/compare_abstract.py $(RELEASED_TILE_LEF) $(BUILD)/dmac_tile/abstract/dmac_tile.lef

# The comparison must refuse a copy of the tile's abstract with one pin
# moved 0.96 um along the edge.
ABSTRACT_BAD_PIN := bc_a_col[0]

.PHONY: drop-in-bad
drop-in-bad:
	@folder=$(BUILD)/tests/drop_in_bad; rm -rf $$folder; mkdir -p $$folder; \
	awk -v pin='$(ABSTRACT_BAD_PIN)' '$$1 == "PIN" { inside = ($$2 == pin) } \
	  inside && $$1 == "RECT" { $$2 -= 0.96; $$4 -= 0.96; moved = 1 } { print } END { exit !moved }' \
	  $(RELEASED_TILE_LEF) > $$folder/dmac_tile.lef || \
	  { echo "FAIL abstract: no pin $(ABSTRACT_BAD_PIN) to move"; exit 1; }; \
	if python3 scripts/compare_abstract.py $(RELEASED_TILE_LEF) $$folder/dmac_tile.lef > $$folder/compare.log 2>&1; then \
	  echo "FAIL abstract: the copy with $(ABSTRACT_BAD_PIN) moved passed the comparison"; exit 1; \
	elif grep -qF 'differs: pin $(ABSTRACT_BAD_PIN):' $$folder/compare.log; then \
	  cat $$folder/compare.log; echo "PASS abstract: the comparison refused $(ABSTRACT_BAD_PIN) moved"; \
	else \
	  cat $$folder/compare.log; echo "FAIL abstract: the comparison did not name $(ABSTRACT_BAD_PIN)"; exit 1; \
	fi

# The tile's pins, each on its released layer and place, from the released abstract
.PHONY: pin-template
pin-template:
	python3 scripts/pin_template.py $(RELEASED_TILE_LEF) --macro dmac_tile --out flow/dmac_tile/pins.tcl

# THE TOP'S OWN LOGIC
# The top's power less that of its tiles and SRAMs, against release 1.1's
# (R14: 163.648 mW less 155.777 mW of tiles and SRAMs). It must be at most
# OWN_LOGIC_SHARE of that.
OWN_LOGIC_R14_MW := 7.871
OWN_LOGIC_SHARE := 0.85
own_logic = python3 scripts/own_logic_power.py --top $(1) --tile $(2) --tiles 4 \
  --reference-mw $(OWN_LOGIC_R14_MW) --share $(OWN_LOGIC_SHARE)

.PHONY: own-logic-power
own-logic-power:
	@$(call own_logic,$(BUILD)/signoff/dmac_top_lp/report.json,$(BUILD)/signoff/dmac_tile_lp/report.json) \
	  | tee $(BUILD)/signoff/own_logic_power.txt

# A top report whose power is 1.2 mW over the bar must fail.
.PHONY: own-logic-power-bad
own-logic-power-bad:
	@status=0; output=$$($(call own_logic,tests/cases/own_logic_bad/dmac_top.json,tests/cases/own_logic_bad/dmac_tile.json)) \
	  || status=$$?; echo "$$output"; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL own logic' <<< "$$output"; then \
	  echo "FAIL the check passed a top above its bar"; exit 1; fi; \
	echo "PASS the check refuses a top above its bar"

# RELEASE 3.0
# Both levels from the RTL to GDS, then the sign-off command at each level
# and the project's own checks on the final layouts. The tile's sign-off run
# goes in the background beside the top's flow, and the top's beside the
# checks. Every make call gets the same thread count, because the stages'
# results and hashes depend on it.
SIGNOFF_THREADS := 8
SIGNOFF_JOBS := 5
PROJECT_CHECKS := cases-check cases-check-bad readout-unit readout-unit-bad cycle-compare cycle-compare-bad floorplan-check \
  floorplan-check-top floorplan-check-final floorplan-bad-top spares-bad drop-in drop-in-bad scan-shift-dmac_tile \
  scan-shift-dmac_top four-state four-state-netlist flat-timing port-timing sram-view-timing \
  cells-dmac_tile-final cells-dmac_top-final equiv-dmac_tile views
CHECK_MAKE = $(MAKE) --no-print-directory THREADS=$(SIGNOFF_THREADS) FOUR_STATE_STAGE=final SCAN_STAGE=final EQUIV_STAGE=final

# $(1) configuration. Runs in the background, its log under build/signoff.
signoff_background = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) > $(BUILD)/signoff/$(1).log 2>&1 &

.PHONY: signoff
signoff:
	$(MAKE) THREADS=$(SIGNOFF_THREADS) sram-views cases cells-dmac_tile-final
	$(MAKE) THREADS=$(SIGNOFF_THREADS) dmac_tile-abstract
	@mkdir -p $(BUILD)/signoff; status=0; \
	$(call signoff_background,dmac_tile_lp) tile=$$!; \
	$(MAKE) THREADS=$(SIGNOFF_THREADS) TILE_VIEW=abstract cells-dmac_top-final || status=1; \
	wait $$tile || status=1; cat $(BUILD)/signoff/dmac_tile_lp.log; \
	$(call signoff_background,dmac_top_lp) top=$$!; \
	for check in $(PROJECT_CHECKS) own-logic-power-bad; do $(CHECK_MAKE) $$check || status=1; done; \
	wait $$top || status=1; cat $(BUILD)/signoff/dmac_top_lp.log; \
	$(CHECK_MAKE) own-logic-power || status=1; \
	exit $$status

# RELEASE
# The release bars at both levels after make signoff in the same checkout.
# Each run writes to a folder of its own, so the top's run still reads the
# tile's sign-off run under build/signoff.
RELEASE := $(BUILD)/release

# $(1) configuration
release_run = $(SIGNOFF) run signoff/$(1).toml --release -j 3 --out $(RELEASE)/$(1) > $(RELEASE)/$(1).log 2>&1

.PHONY: release
release:
	@mkdir -p $(RELEASE); status=0; \
	$(call release_run,dmac_tile_lp) & tile=$$!; \
	$(call release_run,dmac_top_lp) || status=1; \
	wait $$tile || status=1; \
	tail -n 2 $(SIGNOFF_CONFIGS:%=$(RELEASE)/%.log); \
	exit $$status

# CI
# Steps run in order. A step whose prerequisite step failed is counted as failed without running.
CI_STEPS := bench-dmac_top_lp bench-dmac_tile_lp cases-check cases-check-bad readout-unit readout-unit-bad \
  cycle-compare cycle-compare-bad own-logic-power-bad drop-in-bad cells-bad dmac_tile-place cells-dmac_tile-place equiv-dmac_tile \
  early-dmac_tile floorplan-check floorplan-bad spares-bad scan-shift-dmac_tile scan-shift-bad four-state \
  four-state-bad dmac_top-synth cells-dmac_top-synth early-dmac_top
CI_NEEDS := cells-dmac_tile-place:dmac_tile-place equiv-dmac_tile:dmac_tile-place \
  early-dmac_tile:dmac_tile-place floorplan-check:dmac_tile-place floorplan-bad:dmac_tile-place \
  spares-bad:dmac_tile-place scan-shift-dmac_tile:dmac_tile-place scan-shift-bad:dmac_tile-place \
  cells-dmac_top-synth:dmac_top-synth early-dmac_top:dmac_top-synth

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

# $(1) level. Final netlists come from the checked layout.
four_state_stage = $(if $(filter final,$(FOUR_STATE_STAGE)),$(LAYOUT)/$(1)/final,$(BUILD)/$(1)/$(FOUR_STATE_STAGE))
four_state_netlist = $(call four_state_stage,$(1))/$(if $(filter final,$(FOUR_STATE_STAGE)),final.v,netlist.v)

# $(1) design files, $(2) folder
four_state = rm -rf $(2) && mkdir -p $(2) && \
  printf '%s\n' $(1) tb/four_state_tb.sv > $(2)/files.f && \
  { $(call SIM_RUN,$(2)/files.f,four_state_tb,$(2)/sim.log) || { tail -n 20 $(2)/sim.log; exit 1; }; } && \
  grep '^FOUR STATE' $(2)/sim.log && grep -q '^FOUR STATE PASS' $(2)/sim.log

.PHONY: four-state
four-state:
	@echo "four-state reset of dmac_top, RTL"
	@$(call four_state,$(FOUR_STATE_MODELS) $(dmac_top_RTL),$(BUILD)/four_state/rtl)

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
flat_run = FLAT_CORNER=$(1) FLAT_REPORTS=$(5) FLAT_SDC=$(4) FLAT_MACRO_VIEWS="$(MACRO_LIBS)" \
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

# STAGE POWER
# A level's power on the gate-level workload at any layout stage, for
# judging a change at the stage that shows it: the tile's netlist in all
# four copies with u_tile0 measured, or the top's netlist with the tiles as
# RTL and each counted at the tile's figure of the same stage. Parasitics
# are estimated from the placement before routing.
STAGE_POWER := $(BUILD)/stage_power

# $(1) level, $(2) stage
stage_power = LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1)/$(2) STAGE_DB=$(BUILD)/$(1)/$(2)/$(2).odb \
  OUT=$(STAGE_POWER)/$(1)_$(2) RTL="$(dmac_top_RTL)" BENCH=tb/dmac_tb.sv CASES=$(CASES) \
  SIM_MODELS="$(SIM_CELLS) $(SIM_GATES) $(SIM_MODELS)" SRAM_VIEWS=$(SRAM_VIEWS) THREADS=$(THREADS) \
  LAYOUT_TOOL="$(PNR) $(PNR_FLAGS)" $(PIN) bash scripts/stage_power.sh

stage-power-dmac_tile-%: $(BUILD)/dmac_tile/%/done $(CASES)/done $(SRAM_VIEWS)/done $(SIM_CELLS) $(SIM_GATES) FORCE
	@$(call stage_power,dmac_tile,$*)

stage-power-dmac_top-%: stage-power-dmac_tile-% $(BUILD)/dmac_top/%/done FORCE
	@BLOCK_VIEWS=$(BUILD)/dmac_tile/abstract BLOCK_POWER=dmac_tile=$(STAGE_POWER)/dmac_tile_$* \
	  $(call stage_power,dmac_top,$*)
