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

.PHONY: floorplan-stream_unit place-stream_unit cts-stream_unit route-stream_unit \
        final-stream_unit views-stream_unit handoff-stream_unit picture-stream_unit \
        floorplan-bba_tile place-bba_tile cts-bba_tile route-bba_tile final-bba_tile views-bba_tile \
        handoff-bba_tile forwarded-clock picture-bba_tile \
        check-floorplan check-floorplan-stream_unit check-floorplan-bba_tile check-floorplan-case \
        check-pll-routing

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
# Layout stream
# ----------------------------------------------------------------------------

# The GDS is the final DEF with the kit's cell layouts merged in. The
# technology file for the stream is made per level, because it names the
# LEF files relative to the DEF's folder
KLAYOUT      ?= klayout
GDS_SCRIPTS  := $(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/util/generate_klayout_tech.py
KIT_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_GDS     := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call merge_gds,DIR,DESIGN,LEFS,GDS FILES,CELLS WITHOUT A LAYOUT)
define merge_gds
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(1)/klayout.lyt \
	  --lef-files $(3) --reference-dir $(1)
	GDS_ALLOW_EMPTY='$(5)' /usr/bin/time -f '6_gds: wall %e s, peak %M kB' -o $(1)/logs/6_gds.time \
	  $(KLAYOUT) -zz -rd design_name=$(2) -rd in_def=$(1)/6_final.def -rd in_files="$(4)" \
	  -rd seal_file="" -rd out_file=$(1)/6_final.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/6_gds.log 2>&1 || { tail -20 $(1)/logs/6_gds.log; exit 1; }
	@cat $(1)/logs/6_gds.time
endef

# ----------------------------------------------------------------------------
# Streaming unit
# ----------------------------------------------------------------------------

UNIT_DIR      := $(BUILD)/stream_unit
UNIT_NETLIST  ?= $(UNIT_DIR)/synth/synth.v
UNIT_SDC      ?= constraints/stream_unit/func.sdc
UNIT_VIEW_SDC ?= constraints/stream_unit/func_views.sdc
UNIT_VIEWS    := $(UNIT_DIR)/views
UNIT_LEFS     := $(KIT_LEFS)
UNIT_ENV       = BUILD_DIR=$(UNIT_DIR) NETLIST=$(UNIT_NETLIST) SDC_FILE=$(UNIT_SDC)

# the functional SDC sources the one for the views, so both are inputs
UNIT_SETUP := $(FLOW_LIB) flow/stream_unit/setup.tcl $(UNIT_SDC) $(UNIT_VIEW_SDC)

$(UNIT_DIR)/2_floorplan.odb $(UNIT_DIR)/2_floorplan.def &: \
    $(call stamps,$(UNIT_SETUP) flow/stream_unit/floorplan.tcl flow/stream_unit/pdn.tcl $(UNIT_NETLIST))
	$(call run_stage,$(UNIT_DIR),$(UNIT_ENV),flow/stream_unit/floorplan.tcl,2_floorplan)

$(UNIT_DIR)/3_place.odb $(UNIT_DIR)/3_place.def &: \
    $(call stamps,$(UNIT_SETUP) flow/stream_unit/place.tcl $(UNIT_DIR)/2_floorplan.odb)
	$(call run_stage,$(UNIT_DIR),$(UNIT_ENV),flow/stream_unit/place.tcl,3_place)

$(UNIT_DIR)/4_cts.odb $(UNIT_DIR)/4_cts.def &: \
    $(call stamps,$(UNIT_SETUP) flow/stream_unit/cts.tcl $(UNIT_DIR)/3_place.odb)
	$(call run_stage,$(UNIT_DIR),$(UNIT_ENV),flow/stream_unit/cts.tcl,4_cts)

$(UNIT_DIR)/5_route.odb $(UNIT_DIR)/5_route.def &: \
    $(call stamps,$(UNIT_SETUP) flow/stream_unit/route.tcl $(UNIT_DIR)/4_cts.odb)
	$(call run_stage,$(UNIT_DIR),$(UNIT_ENV),flow/stream_unit/route.tcl,5_route)

$(UNIT_DIR)/6_final.odb $(UNIT_DIR)/6_final.def $(UNIT_DIR)/6_final.v $(UNIT_DIR)/6_final.spef &: \
    $(call stamps,$(UNIT_SETUP) flow/stream_unit/final.tcl $(UNIT_DIR)/5_route.odb)
	$(call run_stage,$(UNIT_DIR),$(UNIT_ENV),flow/stream_unit/final.tcl,6_final)

$(UNIT_DIR)/6_final.gds: $(call stamps,$(UNIT_DIR)/6_final.def $(GDS_SCRIPTS))
	$(call merge_gds,$(UNIT_DIR),stream_unit,$(UNIT_LEFS),$(CELL_GDS),fakeram_256x64)

# one session a corner from the routed unit, so that no view takes another
# corner's delays
$(UNIT_VIEWS)/stream_unit_%.lib: \
    $(call stamps,$(UNIT_SETUP) flow/stream_unit/abstract.tcl $(UNIT_DIR)/6_final.odb)
	$(call run_stage,$(UNIT_DIR),$(UNIT_ENV) CORNER=$(shell echo $* | tr a-z A-Z) \
	  ABSTRACT_DIR=$(UNIT_VIEWS) VIEW_SDC_FILE=$(UNIT_VIEW_SDC),flow/stream_unit/abstract.tcl,views_$*)

$(UNIT_VIEWS)/stream_unit.lef: $(UNIT_VIEWS)/stream_unit_ss.lib

# The rest of the hand-off: netlist, parasitics and the constraints as
# timed, with the PLL's views beside the unit's
$(UNIT_VIEWS)/stream_unit.v: $(UNIT_DIR)/6_final.v
	cp $< $@

$(UNIT_VIEWS)/stream_unit.spef: $(UNIT_DIR)/6_final.spef
	cp $< $@

# One SDC a mode, each read alone on the routed database
$(UNIT_VIEWS)/stream_unit_%.sdc: \
    $(call stamps,$(UNIT_SETUP) flow/stream_unit/handoff.tcl constraints/stream_unit/%.sdc $(UNIT_DIR)/6_final.odb)
	$(call run_stage,$(UNIT_DIR),$(UNIT_ENV) SDC_FILE=constraints/stream_unit/$*.sdc HANDOFF_SDC=$@,flow/stream_unit/handoff.tcl,handoff_sdc_$*)

# The GDS is not copied. The hand-off names it by a relative link
$(BUILD)/handoff/stream_unit/stream_unit.gds: $(UNIT_DIR)/6_final.gds
	@mkdir -p $(dir $@)
	ln -sfn $$(realpath --relative-to=$(dir $@) $<) $@

PLL_VIEWS := $(wildcard views/pll/*)

$(BUILD)/handoff/bba_pll/%: views/pll/%
	@mkdir -p $(dir $@)
	cp $< $@

$(BUILD)/handoff/stream_unit/%: $(UNIT_VIEWS)/%
	@mkdir -p $(dir $@)
	cp $< $@

HANDOFF_UNIT := $(addprefix $(BUILD)/handoff/stream_unit/,stream_unit.lef stream_unit_ss.lib stream_unit_tt.lib \
                stream_unit_ff.lib stream_unit.v stream_unit.spef stream_unit_func.sdc stream_unit_shift.sdc \
                stream_unit.gds)
HANDOFF_PLL  := $(patsubst views/pll/%,$(BUILD)/handoff/bba_pll/%,$(PLL_VIEWS))

# The SDC of each mode and its stamps come from pattern rules, so make would
# take them for intermediate files and delete them after each call
.PRECIOUS: $(UNIT_VIEWS)/stream_unit_%.sdc $(STAMPS)/%.sum

# A manifest beside each level's views, with each view's checksum and size,
# lets a receiver see that what arrived is what was built. It is written on
# every call, since it names the checkout's commit
HANDOFF_COMMIT = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no),-modified)

define manifest
	$(PYTHON) scripts/handoff_manifest.py $(BUILD)/handoff/$(1) --commit $(HANDOFF_COMMIT) \
	  --expect $(notdir $(2))
endef

.PHONY: handoff-manifest-stream_unit handoff-manifest-bba_tile handoff-manifest-case
handoff-manifest-stream_unit: $(HANDOFF_UNIT) $(HANDOFF_PLL)
	$(call manifest,stream_unit,$(HANDOFF_UNIT))
	$(call manifest,bba_pll,$(HANDOFF_PLL))

handoff-stream_unit: handoff-manifest-stream_unit

floorplan-stream_unit: $(UNIT_DIR)/2_floorplan.odb
place-stream_unit: $(UNIT_DIR)/3_place.odb
cts-stream_unit: $(UNIT_DIR)/4_cts.odb
route-stream_unit: $(UNIT_DIR)/5_route.odb
final-stream_unit: $(UNIT_DIR)/6_final.odb $(UNIT_DIR)/6_final.gds
views-stream_unit: $(UNIT_VIEWS)/stream_unit.lef $(UNIT_VIEWS)/stream_unit_ss.lib \
                   $(UNIT_VIEWS)/stream_unit_tt.lib $(UNIT_VIEWS)/stream_unit_ff.lib

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

TOP_DIR      := $(BUILD)/bba_tile
TOP_NETLIST  ?= $(TOP_DIR)/synth/synth.v
TOP_SDC      ?= constraints/bba_tile/func.sdc
TOP_SHIFT_SDC := $(dir $(TOP_SDC))shift.sdc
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

$(TOP_DIR)/4_cts.odb $(TOP_DIR)/4_cts.def &: \
    $(call stamps,$(TOP_SETUP) flow/bba_tile/cts.tcl $(TOP_DIR)/3_place.odb)
	$(call run_stage,$(TOP_DIR),$(TOP_ENV),flow/bba_tile/cts.tcl,4_cts)

$(TOP_DIR)/4_shift.odb $(TOP_DIR)/4_shift.def &: \
    $(call stamps,$(TOP_SETUP) flow/bba_tile/shift_hold.tcl $(TOP_SHIFT_SDC) $(TOP_DIR)/4_cts.odb)
	$(call run_stage,$(TOP_DIR),$(TOP_ENV),flow/bba_tile/shift_hold.tcl,4_shift)

$(TOP_DIR)/5_route.odb $(TOP_DIR)/5_route.def &: \
    $(call stamps,$(TOP_SETUP) flow/bba_tile/route.tcl $(TOP_DIR)/4_shift.odb)
	$(call run_stage,$(TOP_DIR),$(TOP_ENV),flow/bba_tile/route.tcl,5_route)

$(TOP_DIR)/5_eco.odb $(TOP_DIR)/5_eco.def &: \
    $(call stamps,$(TOP_SETUP) flow/bba_tile/eco.tcl $(TOP_SHIFT_SDC) $(TOP_DIR)/5_route.odb)
	$(call run_stage,$(TOP_DIR),$(TOP_ENV),flow/bba_tile/eco.tcl,5_eco)

$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef &: \
    $(call stamps,$(TOP_SETUP) flow/bba_tile/final.tcl $(TOP_DIR)/5_eco.odb)
	$(call run_stage,$(TOP_DIR),$(TOP_ENV),flow/bba_tile/final.tcl,6_final)

# the SRAMs inside the unit and the PLL have no layout in the kit
$(TOP_DIR)/6_final.gds: $(call stamps,$(TOP_DIR)/6_final.def $(UNIT_DIR)/6_final.gds $(GDS_SCRIPTS))
	$(call merge_gds,$(TOP_DIR),bba_tile,$(KIT_LEFS) $(TOP_LEFS),$(CELL_GDS) $(UNIT_DIR)/6_final.gds,fakeram_256x64|bba_pll)

# The views are timed from the functional constraints less their port
# drivers. They are derived here rather than kept as a second file beside
# func.sdc, which would have to be kept in step by hand
TOP_VIEWS      := $(TOP_DIR)/views
TOP_VIEW_SDC   := $(TOP_VIEWS)/func_views.sdc
PLL_TT_FF_LIBS := $(foreach corner,tt ff,$(subst _ss.lib,_$(corner).lib,$(PLL_LIB)))

$(TOP_VIEW_SDC): $(call stamps,$(TOP_SDC))
	@mkdir -p $(dir $@)
	grep -v -E '^[[:space:]]*set_driving_cell' $(TOP_SDC) > $@.new
	! grep -n set_driving_cell $@.new
	mv $@.new $@

# one session a corner from the routed top, so that no view takes another
# corner's delays
$(TOP_VIEWS)/bba_tile_%.lib: \
    $(call stamps,$(TOP_SETUP) $(PLL_TT_FF_LIBS) $(TOP_VIEW_SDC) flow/bba_tile/abstract.tcl $(TOP_DIR)/6_final.odb)
	$(call run_stage,$(TOP_DIR),$(TOP_ENV) CORNER=$(shell echo $* | tr a-z A-Z) \
	  ABSTRACT_DIR=$(TOP_VIEWS) VIEW_SDC_FILE=$(TOP_VIEW_SDC),flow/bba_tile/abstract.tcl,views_$*)

$(TOP_VIEWS)/bba_tile.lef: $(TOP_VIEWS)/bba_tile_ss.lib

$(TOP_VIEWS)/bba_tile.v: $(TOP_DIR)/6_final.v
	@mkdir -p $(dir $@)
	cp $< $@

$(TOP_VIEWS)/bba_tile.spef: $(TOP_DIR)/6_final.spef
	@mkdir -p $(dir $@)
	cp $< $@

.PRECIOUS: $(TOP_VIEWS)/bba_tile_%.sdc

$(TOP_VIEWS)/bba_tile_%.sdc: \
    $(call stamps,$(TOP_SETUP) flow/bba_tile/handoff.tcl constraints/bba_tile/%.sdc $(TOP_DIR)/6_final.odb)
	$(call run_stage,$(TOP_DIR),$(TOP_ENV) SDC_FILE=constraints/bba_tile/$*.sdc HANDOFF_SDC=$@,flow/bba_tile/handoff.tcl,handoff_sdc_$*)

$(BUILD)/handoff/bba_tile/%: $(TOP_VIEWS)/%
	@mkdir -p $(dir $@)
	cp $< $@

# The LEF comes out of the SS session, which make sees only through the SS
# view. Without that view as an input, a new LEF is copied one call late
$(BUILD)/handoff/bba_tile/bba_tile.lef: $(TOP_VIEWS)/bba_tile.lef $(TOP_VIEWS)/bba_tile_ss.lib
	@mkdir -p $(dir $@)
	cp $< $@

# The GDS is not copied. The hand-off names it by a relative link
$(BUILD)/handoff/bba_tile/bba_tile.gds: $(TOP_DIR)/6_final.gds
	@mkdir -p $(dir $@)
	ln -sfn $$(realpath --relative-to=$(dir $@) $<) $@

# The top's netlist and SPEF hold the unit and the PLL as blocks, so their
# views go with it
HANDOFF_TOP := $(addprefix $(BUILD)/handoff/bba_tile/,bba_tile.lef bba_tile_ss.lib bba_tile_tt.lib \
               bba_tile_ff.lib bba_tile.v bba_tile.spef bba_tile_func.sdc bba_tile_shift.sdc bba_tile.gds)

handoff-manifest-bba_tile: $(HANDOFF_TOP) handoff-manifest-stream_unit
	$(call manifest,bba_tile,$(HANDOFF_TOP))

handoff-bba_tile: handoff-manifest-bba_tile

# The manifest must refuse a folder that lacks a view it expects
handoff-manifest-case:
	@mkdir -p $(BUILD)/checks/manifest_case
	cp tests/cases/handoff_manifest/stream_unit.lef $(BUILD)/checks/manifest_case/
	! $(PYTHON) scripts/handoff_manifest.py $(BUILD)/checks/manifest_case --expect stream_unit.lef stream_unit.gds \
	  2> $(BUILD)/checks/manifest_case.txt
	grep -qx 'ERROR: stream_unit.gds is missing' $(BUILD)/checks/manifest_case.txt

# Offset of the forwarded clock from the register mean, for integration, in
# one session a corner
$(TOP_DIR)/reports/forwarded_clock_%.txt: \
    $(call stamps,$(TOP_SETUP) flow/bba_tile/forwarded_clock.tcl $(TOP_DIR)/6_final.odb)
	$(call run_stage,$(TOP_DIR),$(TOP_ENV) CORNER=$(shell echo $* | tr a-z A-Z) \
	  FORWARDED_CLOCK_REPORT=$@,flow/bba_tile/forwarded_clock.tcl,forwarded_clock_$*)
	cat $@

forwarded-clock: $(TOP_DIR)/reports/forwarded_clock_ss.txt $(TOP_DIR)/reports/forwarded_clock_ff.txt

floorplan-bba_tile: $(TOP_DIR)/2_floorplan.odb
place-bba_tile: $(TOP_DIR)/3_place.odb
cts-bba_tile: $(TOP_DIR)/4_cts.odb
route-bba_tile: $(TOP_DIR)/5_route.odb
final-bba_tile: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds
views-bba_tile: $(TOP_VIEWS)/bba_tile.lef $(TOP_VIEWS)/bba_tile_ss.lib \
                $(TOP_VIEWS)/bba_tile_tt.lib $(TOP_VIEWS)/bba_tile_ff.lib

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

# the same, with the routed wires held off the PLL
check-pll-routing: $(TOP_DIR)/3_place.def $(TOP_DIR)/6_final.def
	$(PYTHON) scripts/check_floorplan.py bba_tile $< $(addprefix --lef ,$(TOP_LEFS)) --routed $(TOP_DIR)/6_final.def

# The check must fail on a unit with a rotated SRAM and a pin off its edge,
# and on one whose chains branch, miss a flop and end on a synchronizer's
# first stage, with a clock gate that scan_en does not open, and on a top
# with a wire across the PLL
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
	! $(PYTHON) scripts/check_floorplan.py bba_tile $(CASES)/top_wire_over_pll.def --lef $(PLL_LEF) \
	  --routed $(CASES)/top_wire_over_pll.def > $(BUILD)/check_floorplan/top_wire_over_pll.txt
	grep -E '^FAIL  pll:routing +1 signal nets' $(BUILD)/check_floorplan/top_wire_over_pll.txt

check-floorplan: check-floorplan-case check-floorplan-stream_unit
