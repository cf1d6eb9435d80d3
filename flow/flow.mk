# ============================================================================
# flow.mk  Floorplan and placement stages of each level
# ============================================================================

# PNR is the router's command line from the tool include, and takes the
# stage script as its last word
PNR          ?= $(error PNR is not set; include the tool make file first)
PYTHON       ?= python3
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        ?= build

export PLATFORM_DIR

.PHONY: floorplan-stream_unit place-stream_unit views-stream_unit picture-stream_unit \
        floorplan-bba_tile place-bba_tile picture-bba_tile \
        check-floorplan check-floorplan-stream_unit check-floorplan-bba_tile check-floorplan-case

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage depends on the stamps of its inputs. A stamp is rewritten only
# when the content behind it changes, so a file that is touched or rebuilt
# unchanged reruns nothing
STAMPS := $(BUILD)/stamps

$(STAMPS)/%.sum: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

stamps = $(patsubst %,$(STAMPS)/%.sum,$(1))

FORCE:
.PHONY: FORCE

FLOW_LIB := flow/lib/common.tcl flow/lib/scan.tcl

# runs one stage script, keeping its log, its run time and peak memory, and
# showing the log's end on failure
define run_stage
	@mkdir -p $(1)/logs
	$(2) /usr/bin/time -f '$(4): wall %e s, peak %M kB' -o $(1)/logs/$(4).time $(PNR) $(3) \
	  > $(1)/logs/$(4).log 2>&1 || { tail -30 $(1)/logs/$(4).log; exit 1; }
	@cat $(1)/logs/$(4).time
endef

# ----------------------------------------------------------------------------
# Streaming unit
# ----------------------------------------------------------------------------

UNIT_DIR      := $(BUILD)/stream_unit
UNIT_NETLIST  ?= $(UNIT_DIR)/synth/synth.v
UNIT_SDC      ?= constraints/stream_unit/func.sdc
UNIT_VIEW_SDC ?= constraints/stream_unit/func_views.sdc
UNIT_VIEWS    := $(UNIT_DIR)/views
UNIT_ENV       = BUILD_DIR=$(UNIT_DIR) NETLIST=$(UNIT_NETLIST) SDC_FILE=$(UNIT_SDC)

# the functional SDC sources the one for the views, so both are inputs
UNIT_SETUP := $(FLOW_LIB) flow/stream_unit/setup.tcl $(UNIT_SDC) $(UNIT_VIEW_SDC)

$(UNIT_DIR)/2_floorplan.odb $(UNIT_DIR)/2_floorplan.def &: \
    $(call stamps,$(UNIT_SETUP) flow/stream_unit/floorplan.tcl flow/stream_unit/pdn.tcl $(UNIT_NETLIST))
	$(call run_stage,$(UNIT_DIR),$(UNIT_ENV),flow/stream_unit/floorplan.tcl,2_floorplan)

$(UNIT_DIR)/3_place.odb $(UNIT_DIR)/3_place.def &: \
    $(call stamps,$(UNIT_SETUP) flow/stream_unit/place.tcl $(UNIT_DIR)/2_floorplan.odb)
	$(call run_stage,$(UNIT_DIR),$(UNIT_ENV),flow/stream_unit/place.tcl,3_place)

# one session a corner, so that no view takes another corner's delays
$(UNIT_VIEWS)/stream_unit_%.lib: \
    $(call stamps,$(UNIT_SETUP) flow/stream_unit/abstract.tcl $(UNIT_DIR)/3_place.odb)
	$(call run_stage,$(UNIT_DIR),$(UNIT_ENV) CORNER=$(shell echo $* | tr a-z A-Z) \
	  ABSTRACT_DIR=$(UNIT_VIEWS) VIEW_SDC_FILE=$(UNIT_VIEW_SDC),flow/stream_unit/abstract.tcl,views_$*)

$(UNIT_VIEWS)/stream_unit.lef: $(UNIT_VIEWS)/stream_unit_ss.lib

floorplan-stream_unit: $(UNIT_DIR)/2_floorplan.odb
place-stream_unit: $(UNIT_DIR)/3_place.odb
views-stream_unit: $(UNIT_VIEWS)/stream_unit.lef $(UNIT_VIEWS)/stream_unit_ss.lib \
                   $(UNIT_VIEWS)/stream_unit_tt.lib $(UNIT_VIEWS)/stream_unit_ff.lib

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

TOP_DIR      := $(BUILD)/bba_tile
TOP_NETLIST  ?= $(TOP_DIR)/synth/synth.v
TOP_SDC      ?= constraints/bba_tile/func.sdc
PLL_LEF      ?= views/pll/bba_pll.lef
PLL_LIB      ?= views/pll/bba_pll_ss.lib
TOP_LEFS     := $(UNIT_VIEWS)/stream_unit.lef $(PLL_LEF)
TOP_LIBS     := $(UNIT_VIEWS)/stream_unit_ss.lib $(PLL_LIB)
TOP_ENV       = BUILD_DIR=$(TOP_DIR) NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
                MACRO_LEFS="$(TOP_LEFS)" MACRO_LIBS="$(TOP_LIBS)"

# the unit's TT and FF views are not read here, but are built with the SS
# view, so that sign-off never meets views of two different layouts
TOP_SETUP := $(FLOW_LIB) flow/bba_tile/setup.tcl $(TOP_SDC) $(TOP_LEFS) $(TOP_LIBS) \
             $(UNIT_VIEWS)/stream_unit_tt.lib $(UNIT_VIEWS)/stream_unit_ff.lib

$(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/2_floorplan.def &: \
    $(call stamps,$(TOP_SETUP) flow/bba_tile/floorplan.tcl flow/bba_tile/pdn.tcl $(TOP_NETLIST))
	$(call run_stage,$(TOP_DIR),$(TOP_ENV),flow/bba_tile/floorplan.tcl,2_floorplan)

$(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.def &: \
    $(call stamps,$(TOP_SETUP) flow/bba_tile/place.tcl $(TOP_DIR)/2_floorplan.odb)
	$(call run_stage,$(TOP_DIR),$(TOP_ENV),flow/bba_tile/place.tcl,3_place)

floorplan-bba_tile: $(TOP_DIR)/2_floorplan.odb
place-bba_tile: $(TOP_DIR)/3_place.odb

# ----------------------------------------------------------------------------
# Pictures and floorplan checks
# ----------------------------------------------------------------------------

# README-sized pictures of the placed levels, kept in runs/
runs/stream_unit_place.png: $(UNIT_DIR)/3_place.def
	$(PYTHON) scripts/layout_picture.py $< $@ --width 700

runs/bba_tile_place.png: $(TOP_DIR)/3_place.def
	$(PYTHON) scripts/layout_picture.py $< $@ --width 1200 $(addprefix --lef ,$(TOP_LEFS))

picture-stream_unit: runs/stream_unit_place.png
picture-bba_tile: runs/bba_tile_place.png

check-floorplan-stream_unit: $(UNIT_DIR)/3_place.def
	$(PYTHON) scripts/check_floorplan.py stream_unit $<

check-floorplan-bba_tile: $(TOP_DIR)/3_place.def
	$(PYTHON) scripts/check_floorplan.py bba_tile $< $(addprefix --lef ,$(TOP_LEFS))

# The check must fail on a unit with a rotated SRAM and a pin off its edge,
# and on one whose chains branch, miss a flop and end on a synchronizer's
# first stage, with a clock gate that scan_en does not open
CASES := tests/cases/check_floorplan

check-floorplan-case:
	@mkdir -p $(BUILD)/check_floorplan
	! $(PYTHON) scripts/check_floorplan.py stream_unit $(CASES)/unit_rotated_sram.def \
	  > $(BUILD)/check_floorplan/unit_rotated_sram.txt
	grep -E '^FAIL  macros:orientation' $(BUILD)/check_floorplan/unit_rotated_sram.txt
	grep -E '^FAIL  pins:edge' $(BUILD)/check_floorplan/unit_rotated_sram.txt
	! $(PYTHON) scripts/check_floorplan.py stream_unit $(CASES)/unit_broken_chains.def \
	  > $(BUILD)/check_floorplan/unit_broken_chains.txt
	grep -E '^FAIL  scan:chains' $(BUILD)/check_floorplan/unit_broken_chains.txt
	grep -E '^FAIL  scan:synchronizers' $(BUILD)/check_floorplan/unit_broken_chains.txt
	grep -E '^FAIL  scan:clock_gates' $(BUILD)/check_floorplan/unit_broken_chains.txt

check-floorplan: check-floorplan-case check-floorplan-stream_unit
