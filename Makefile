# ============================================================================
# Makefile  Build, layout and sign-off of the baseband accelerator tile
# ============================================================================

SHELL       := /bin/bash
ROOT        := $(CURDIR)
BUILD       := build
LEVELS      := stream_unit bba_tile
THREADS     ?= 4

.PHONY: all test ci model signoff signoff-stream_unit signoff-bba_tile check-bumps check-bumps-case \
        early-stream_unit early-bba_tile check-floorplan check-vt clean

all: place-bba_tile

# ----------------------------------------------------------------------------
# Tool and stage includes
# ----------------------------------------------------------------------------

include tools/tools.mk
include flow/flow.mk
include formal/model.mk
include formal/survivors.mk

# ----------------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------------

# The tile's checks, then the coverage of the unit's RTL by the same bench
test:
	signoff run signoff/bba_tile.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/test
	signoff run signoff/stream_unit.toml --only coverage --out $(BUILD)/signoff/test-stream_unit

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: test place-stream_unit equiv-stream_unit early-stream_unit early-bba_tile check-floorplan check-vt \
    check-bumps-case flat-timing-case port-timing-case handoff-manifest-case check-bench-faults

# SLVT share of the placed unit and the synthesized top; the bad case must fail
check-vt: place-stream_unit synth-bba_tile
	python3 scripts/check_vt_mix.py $(BUILD)/stream_unit/3_place.v $(BUILD)/bba_tile/synth/synth.v
	! python3 scripts/check_vt_mix.py tests/cases/vt_mix/slvt_heavy.v

early-stream_unit: place-stream_unit
	signoff run signoff/stream_unit.toml --early $(BUILD)/stream_unit/3_place.def --out $(BUILD)/signoff/early-stream_unit

early-bba_tile: synth-bba_tile
	signoff run signoff/bba_tile.toml --early $(BUILD)/bba_tile/synth/synth.v --out $(BUILD)/signoff/early-bba_tile

# ----------------------------------------------------------------------------
# Flat timing and clock tree across both levels
# ----------------------------------------------------------------------------
# One timer session a corner and mode on the final netlists and SPEFs of
# both levels. The case must fail first: one top netlist has lost a unit,
# and one run points at a SPEF that does not exist
.PHONY: flat-timing flat-timing-case

FLAT_CASES  := tests/cases/flat_timing
FLAT_TIMING := python3 scripts/flat_timing.py --jobs $(THREADS)

flat-timing: flat-timing-case final-stream_unit final-bba_tile
	$(FLAT_TIMING) --out $(BUILD)/flat_timing \
	  --top-netlist $(BUILD)/bba_tile/6_final.v --top-spef $(BUILD)/bba_tile/6_final.spef \
	  --unit-netlist $(BUILD)/stream_unit/6_final.v --unit-spef $(BUILD)/stream_unit/6_final.spef

flat-timing-case:
	! $(FLAT_TIMING) --sessions ss_func --out $(BUILD)/flat_timing/case_missing_unit \
	  --top-netlist $(FLAT_CASES)/bba_tile_seven_units.v --top-spef $(FLAT_CASES)/bba_tile_seven_units.spef \
	  --unit-netlist $(FLAT_CASES)/stream_unit.v --unit-spef $(FLAT_CASES)/stream_unit.spef
	grep -x 'ERROR: u_unit7 is not in bba_tile' $(BUILD)/flat_timing/case_missing_unit/ss_func/session.log
	! $(FLAT_TIMING) --sessions ss_func --out $(BUILD)/flat_timing/case_missing_spef \
	  --top-netlist $(FLAT_CASES)/bba_tile_seven_units.v --top-spef $(FLAT_CASES)/absent.spef \
	  --unit-netlist $(FLAT_CASES)/stream_unit.v --unit-spef $(FLAT_CASES)/stream_unit.spef
	grep -x "ERROR: missing input: top SPEF '$(FLAT_CASES)/absent.spef'" \
	  $(BUILD)/flat_timing/case_missing_spef/ss_func/session.log

# ----------------------------------------------------------------------------
# Core-clock port timing for integration
# ----------------------------------------------------------------------------
# One timer session a corner on the routed top netlist and SPEF, with the
# unit's timing view of the same corner. The case names a port that the
# tile does not have, and must fail before any timing is read
.PHONY: port-timing port-timing-case

PORT_TIMING := $(BUILD)/port_timing
PORT_ENV     = PLATFORM_DIR=$(PLATFORM_DIR) TOP_SDC=constraints/bba_tile/func.sdc

$(PORT_TIMING)/%.txt: scripts/port_timing.tcl constraints/bba_tile/func.sdc \
    $(BUILD)/bba_tile/6_final.v $(BUILD)/bba_tile/6_final.spef $(BUILD)/stream_unit/views/stream_unit_%.lib
	@mkdir -p $(dir $@)
	$(PORT_ENV) PORT_CORNER=$(shell echo $* | tr a-z A-Z) PORT_REPORT=$@ \
	  TOP_NETLIST=$(BUILD)/bba_tile/6_final.v TOP_SPEF=$(BUILD)/bba_tile/6_final.spef \
	  UNIT_LIB=$(BUILD)/stream_unit/views/stream_unit_$*.lib PLL_LIB=views/pll/bba_pll_$*.lib \
	  sta -no_init -exit scripts/port_timing.tcl > $(PORT_TIMING)/$*.log 2>&1 || { tail -20 $(PORT_TIMING)/$*.log; exit 1; }
	cat $@

port-timing: $(PORT_TIMING)/ss.txt $(PORT_TIMING)/ff.txt

port-timing-case: synth-bba_tile
	@mkdir -p $(PORT_TIMING)/case
	! $(PORT_ENV) PORT_CORNER=SS PORT_REPORT=$(PORT_TIMING)/case/ss.txt \
	  PORT_GROUPS='egress out {egress_tdata* egress_tkeep*}' \
	  TOP_NETLIST=$(BUILD)/bba_tile/synth/synth.v TOP_SPEF=none \
	  UNIT_LIB=$(BUILD)/bba_tile/synth/stream_unit_standin.lib PLL_LIB=views/pll/bba_pll_ss.lib \
	  sta -no_init -exit scripts/port_timing.tcl > $(PORT_TIMING)/case/ss.log 2>&1
	grep -x "ERROR: port group egress: 'egress_tkeep\*' matches no port" $(PORT_TIMING)/case/ss.log

# ----------------------------------------------------------------------------
# Sign-off, one level at a time
# ----------------------------------------------------------------------------

# The project's own checks on the final layouts of both levels come first
# (flat timing, scan shift, the four-state reset check, the floorplan and PLL
# routing checks, the Vt share, the forwarded clock), then the sign-off
# command whole, one level at a time, at the release bars, under which an
# open item fails, then the hand-off views of both levels. The command
# refuses --record at the release bars, so runs/signoff.csv is renewed by a
# run with --record before the release run, which compares against it
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?= --release
SIGNOFF_RUN   := signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

.PHONY: own-checks
own-checks: flat-timing check-scan-shift check-reset-x check-floorplan check-floorplan-bba_tile \
    check-pll-routing check-vt forwarded-clock

signoff: own-checks signoff-stream_unit signoff-bba_tile handoff-stream_unit handoff-bba_tile

signoff-stream_unit: final-stream_unit views-stream_unit handoff-stream_unit
	$(SIGNOFF_RUN) signoff/stream_unit.toml --out $(BUILD)/signoff/stream_unit

signoff-bba_tile: signoff-stream_unit final-bba_tile check-bumps check-bumps-case
	$(SIGNOFF_RUN) signoff/bba_tile.toml --out $(BUILD)/signoff/bba_tile

# The bump feed points are committed beside the sign-off configuration, and
# must match those of the floorplan just built
check-bumps: floorplan-bba_tile
	@mkdir -p $(BUILD)/checks
	python3 scripts/bump_sources.py $(BUILD)/bba_tile/2_floorplan.def $(BUILD)/checks/bba_tile.bumps.toml
	diff -I '^# Generated' signoff/bba_tile.bumps.toml $(BUILD)/checks/bba_tile.bumps.toml

# The generator must refuse a floorplan whose PLL supply has no M9 straps
check-bumps-case:
	@mkdir -p $(BUILD)/checks
	! python3 scripts/bump_sources.py tests/cases/bump_sources/no_pll_supply.def $(BUILD)/checks/case.bumps.toml \
	  2> $(BUILD)/checks/bump_case.txt
	grep -q 'no M9 straps on VDD_PLL' $(BUILD)/checks/bump_case.txt

clean:
	rm -rf $(BUILD)/*
