# ============================================================================
# tools.mk  Synthesis and equivalence targets of both levels
# ============================================================================
# Included by the top Makefile and run from the repository root. A stage is
# rerun only when the content of its inputs or the tool's version changes:
# each stage keeps a list of input hashes whose time changes with it alone.

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SYNTH_LIBDIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

SYNTH_LEVELS := stream_unit bba_tile

# place and route: OpenROAD scripts of flow/ run in this tool
PNR := laypnr -exit

SYNTH_RTL_stream_unit := $(sort $(wildcard rtl/common/*.sv rtl/unit/*.sv))
SYNTH_RTL_bba_tile    := $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))

# kit Liberty at SS, as the synthesis script reads it
SYNTH_SS_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(SYNTH_LIBDIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(SYNTH_LIBDIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(SYNTH_LIBDIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIBDIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(SYNTH_LIBDIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(SYNTH_LIBDIR)/fakeram_256x64.lib

.PHONY: FORCE $(addprefix synth-,$(SYNTH_LEVELS)) $(addprefix equiv-,$(SYNTH_LEVELS))
FORCE:

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# $(call stamp,FILE,INPUTS,VERSION COMMAND)
define stamp
	@mkdir -p $(dir $(1))
	@{ $(3) 2>&1 | head -1; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

# ----------------------------------------------------------------------------
# Unit stand-in view for the top
# ----------------------------------------------------------------------------
# The top is synthesized against a Liberty of the unit's ports whose arcs are
# the unit's port budgets, until the unit's layout writes its own views.
STANDIN := build/bba_tile/synth/stream_unit_standin.lib

build/bba_tile/synth/standin.sha256: FORCE
	$(call stamp,$@,$(SYNTH_RTL_stream_unit) tools/unit_standin.tcl,gatesyn --version)

$(STANDIN): build/bba_tile/synth/standin.sha256
	gatesyn ports --top stream_unit -o build/bba_tile/synth/stream_unit.ports.json $(SYNTH_RTL_stream_unit)
	tclsh tools/unit_standin.tcl build/bba_tile/synth/stream_unit.ports.json $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_INPUTS_stream_unit := $(SYNTH_RTL_stream_unit) $(wildcard constraints/stream_unit/*.sdc) \
  tools/synth.tcl tools/sta_synth.tcl
SYNTH_INPUTS_bba_tile := $(SYNTH_RTL_bba_tile) $(wildcard constraints/bba_tile/*.sdc) \
  tools/synth.tcl tools/sta_synth.tcl views/pll/bba_pll_ss.lib views/pll/bba_pll.lef $(STANDIN)

SYNTH_BUILT_bba_tile := $(STANDIN)

define synth_rules
build/$(1)/synth/inputs.sha256: FORCE $(SYNTH_BUILT_$(1))
	$$(call stamp,$$@,$$(SYNTH_INPUTS_$(1)),gatesyn --version)

build/$(1)/synth/synth.v: build/$(1)/synth/inputs.sha256
	rm -rf build/$(1)/synth/stages
	gatesyn --run-record build/$(1)/synth/run.json tools/synth.tcl $(1) build/$(1)/synth $(STANDIN) \
	  > build/$(1)/synth/synth.log 2>&1 || { rm -f $$@; tail -20 build/$(1)/synth/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' build/$(1)/synth/synth.log
	for mode in func shift; do \
	  LEVEL=$(1) MODE=$$$$mode NETLIST=$$@ STANDIN=$(STANDIN) \
	    sta -no_init -exit tools/sta_synth.tcl > build/$(1)/synth/timing_$$$$mode.txt 2>&1 && \
	  grep -H 'worst slack' build/$(1)/synth/timing_$$$$mode.txt || { rm -f $$@; exit 1; }; \
	done
	cat build/$(1)/synth/counts.txt

synth-$(1): build/$(1)/synth/synth.v
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_rules,$(level))))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder of build/LEVEL/eqcheck with its inputs in in/. The scan
# outputs are taken off the reference and off a copy of the netlist, and the
# shift enable is held low: scan is compared in functional mode.
#
# The unit is proved on the last netlist of the flow that CI runs, after
# placement, scan and repair; the top on its synthesized netlist.
EQUIV_NETLIST_stream_unit := build/stream_unit/3_place.v
EQUIV_STAGE_stream_unit   := build/stream_unit/3_place.odb
EQUIV_NETLIST_bba_tile    := build/bba_tile/synth/synth.v
EQUIV_STAGE_bba_tile      := build/bba_tile/synth/synth.v

define eqcheck_rules
build/$(1)/eqcheck/inputs.sha256: FORCE $(EQUIV_STAGE_$(1))
	$$(call stamp,$$@,$$(SYNTH_RTL_$(1)) $(EQCHECK_LIBS_$(1)) $(EQUIV_NETLIST_$(1)) tools/eqcheck/$(1).yaml tools/drop_output.tcl,eqcheck --version)

build/$(1)/eqcheck/verdict.txt: build/$(1)/eqcheck/inputs.sha256
	rm -rf build/$(1)/eqcheck/in
	mkdir -p build/$(1)/eqcheck/in
	gatesyn ref --top $(1) $$(addprefix --lib ,$$(SYNTH_SS_LIBS) $(EQCHECK_LIBS_$(1))) --remove-port scan_out \
	  --findings build/$(1)/eqcheck/in/ref.findings -o build/$(1)/eqcheck/in/ref.v $$(SYNTH_RTL_$(1))
	tclsh tools/drop_output.tcl scan_out $(EQUIV_NETLIST_$(1)) build/$(1)/eqcheck/in/synth.v
	cp -r build/$(1)/synth/stages build/$(1)/eqcheck/in/stages
	$$(if $(EQCHECK_LIBS_$(1)),cp $(EQCHECK_LIBS_$(1)) build/$(1)/eqcheck/in/)
	sed 's|@LIBDIR@|$$(SYNTH_LIBDIR)|g' tools/eqcheck/$(1).yaml > build/$(1)/eqcheck/job.yaml
	rm -f build/$(1)/eqcheck/verdict.txt
	cd $$$$(realpath build/$(1)/eqcheck) && \
	  /usr/bin/time -f 'wall %e s, peak %M kB' -o time.txt eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$$$?; tail -1 run.log; cat time.txt; \
	  if [ $$$$status -eq 0 ]; then { tail -1 run.log; cat time.txt; } > verdict.txt; fi; exit $$$$status

equiv-$(1): build/$(1)/eqcheck/verdict.txt
endef
EQCHECK_LIBS_bba_tile := views/pll/bba_pll_ss.lib $(STANDIN)
build/bba_tile/eqcheck/inputs.sha256: $(STANDIN)
$(foreach level,$(SYNTH_LEVELS),$(eval $(call eqcheck_rules,$(level))))

# ============================================================================
# Reset and scan simulations
# ============================================================================
# Run from the repository root. Each check requires its bad case in
# tests/cases to fail first, for the reason the case was written for.

CHECKS       := build/checks
SIM          := poppy sim --timescale 1ns/1ps --threads 2
SIM_TIME      = /usr/bin/time -f '$(1): wall %e s, peak %M kB' -o $(2)

.PHONY: check-reset-x check-reset-x-case check-scan-shift check-scan-shift-unit \
        check-scan-shift-tile check-scan-shift-case

# ----------------------------------------------------------------------------
# Control outputs known in and after reset
# ----------------------------------------------------------------------------
RESET_X_FILES := $(filter-out rtl/top/bba_pll.sv,$(sort $(wildcard rtl/common/*.sv rtl/unit/*.sv rtl/top/*.sv))) \
  views/pll/bba_pll_model.sv $(sort $(wildcard tb/models/*.sv)) tb/reset_x_tb.sv

check-reset-x: check-reset-x-case
	@mkdir -p $(CHECKS)/reset_x
	$(call SIM_TIME,reset_x,$(CHECKS)/reset_x/time.txt) $(SIM) --top reset_x_tb $(RESET_X_FILES) \
	  > $(CHECKS)/reset_x/run.log 2>&1; status=$$?; \
	  grep -E '^(unknown|samples|RESET X)|ERROR' $(CHECKS)/reset_x/run.log; cat $(CHECKS)/reset_x/time.txt; \
	  test $$status -eq 0 && grep -qx 'RESET X PASS' $(CHECKS)/reset_x/run.log

check-reset-x-case:
	@mkdir -p $(CHECKS)/reset_x_case
	! $(SIM) --top reset_x_tb tests/cases/reset_x/bba_tile_desc_ready_x.sv tb/reset_x_tb.sv \
	  > $(CHECKS)/reset_x_case/run.log 2>&1
	grep -E '^unknown: desc_ready,' $(CHECKS)/reset_x_case/run.log
	grep -qx 'RESET X FAIL' $(CHECKS)/reset_x_case/run.log

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
# The placed netlists are taken as they stand, so that a check never starts
# the layout flow. Cell models are written from the kit's Liberty into the
# build folder. The chain lengths come from the placement log and the
# polarity from a trace of the netlist. The simulation runs even when the
# trace fails, so that a cut chain is seen in both.
SCAN_LIBS := $(filter-out %fakeram_256x64.lib,$(SYNTH_SS_LIBS))
SCAN_MODELS := tb/scan_shift_check.sv tb/models/fakeram_256x64.sv

# $(call scan_shift,DIR,NETLISTS,TRACE OPTIONS,BENCH TOP,BENCH FILES)
define scan_shift
	@mkdir -p $(1)
	python3 scripts/liberty_models.py $(addprefix --netlist ,$(2)) $(addprefix --lib ,$(SCAN_LIBS)) \
	  --skip fakeram_256x64 --skip bba_pll -o $(1)/cells.v
	rm -f $(1)/chains.args
	python3 scripts/scan_chains.py $(3) --plusargs $(1)/chains.args > $(1)/trace.log 2>&1; trace=$$?; \
	  cat $(1)/trace.log; \
	  $(call SIM_TIME,$(strip $(4)),$(1)/time.txt) $(SIM) -nospecify --seed 1 --top $(strip $(4)) $(SCAN_MODELS) $(5) \
	  $(1)/cells.v $(2) $$(cat $(1)/chains.args) > $(1)/run.log 2>&1; status=$$?; \
	  grep -E '^(chain|SCAN SHIFT)|ERROR' $(1)/run.log; cat $(1)/time.txt; \
	  test $$trace -eq 0 && test $$status -eq 0 && grep -qx 'SCAN SHIFT PASS' $(1)/run.log
endef

check-scan-shift: check-scan-shift-unit check-scan-shift-tile

check-scan-shift-unit: check-scan-shift-case build/stream_unit/3_place.v
	$(call scan_shift,$(CHECKS)/scan_shift_unit,build/stream_unit/3_place.v,\
	  --netlist build/stream_unit/3_place.v --top stream_unit \
	  --report "$$(grep -m1 '^scan: [0-9]* chains' build/stream_unit/logs/3_place.log)",\
	  scan_shift_unit_tb,tb/scan_shift_unit_tb.sv)

check-scan-shift-tile: check-scan-shift-case build/stream_unit/3_place.v build/bba_tile/3_place.v
	$(call scan_shift,$(CHECKS)/scan_shift_tile,build/stream_unit/3_place.v build/bba_tile/3_place.v,\
	  --netlist build/bba_tile/3_place.v --top bba_tile --unit build/stream_unit/3_place.v \
	  --report "$$(grep -m1 '^scan: [0-9]* chains' build/bba_tile/logs/3_place.log)",\
	  scan_shift_tile_tb,tb/scan_shift_tile_tb.sv views/pll/bba_pll_model.sv)

# chain 2 of the case is cut, so the trace and the simulation must both fail on it
check-scan-shift-case:
	! $(MAKE) --no-print-directory scan-shift-case-run
	grep -x 'FAIL  chain 2 stops at net c2_2 after 2 flops' $(CHECKS)/scan_shift_case/trace.log
	grep -E '^chain 2: .* [1-9][0-9]* mismatches' $(CHECKS)/scan_shift_case/run.log
	grep -qx 'SCAN SHIFT FAIL' $(CHECKS)/scan_shift_case/run.log

.PHONY: scan-shift-case-run
scan-shift-case-run:
	$(call scan_shift,$(CHECKS)/scan_shift_case,tests/cases/scan_shift/stream_unit_broken.v,\
	  --netlist tests/cases/scan_shift/stream_unit_broken.v --top stream_unit \
	  --report "$$(cat tests/cases/scan_shift/chains.txt)",\
	  scan_shift_unit_tb,tb/scan_shift_unit_tb.sv)

# ----------------------------------------------------------------------------
# Bench against recorded RTL faults
# ----------------------------------------------------------------------------
# Each case in tests/cases/bench_faults is a one-line RTL fault with the run
# that must catch it and the failure line expected. The patch is applied to a
# copy of the RTL in the build folder, never to rtl/ itself.
.PHONY: check-bench-faults

BENCH_FAULT_CASES := $(sort $(wildcard tests/cases/bench_faults/*.patch))
BENCH_FAULT_RTL   := $(filter-out rtl/top/bba_pll.sv,$(sort $(wildcard rtl/common/*.sv rtl/unit/*.sv rtl/top/*.sv)))
BENCH_FAULT_TB    := views/pll/bba_pll_model.sv $(sort $(wildcard tb/models/*.sv)) model/bba_model_pkg.sv \
                     tb/bba_tile_tb.sv

check-bench-faults:
	test -n "$(BENCH_FAULT_CASES)"
	@for case in $(BENCH_FAULT_CASES); do \
	  name=$$(basename $$case .patch); \
	  folder=$(CHECKS)/bench_faults/$$name; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/rtl || exit 1; \
	  patch -d $$folder -p1 --forward --no-backup-if-mismatch < $$case > $$folder/patch.log || { cat $$folder/patch.log; exit 1; }; \
	  run=$$(sed -n 's/^Run: //p' $$case); \
	  expected=$$(sed -n 's/^Fails: //p' $$case); \
	  test -n "$$run" && test -n "$$expected" || { echo "$$name: no Run or Fails line"; exit 1; }; \
	  $(SIM) --top bba_tile_tb $(addprefix $$folder/,$(BENCH_FAULT_RTL)) $(BENCH_FAULT_TB) $$run \
	    > $$folder/run.log 2>&1; \
	  if grep -qx 'BENCH FAIL' $$folder/run.log && grep -qF -- "$$expected" $$folder/run.log; then \
	    echo "$$name: $$run fails as expected"; \
	  else \
	    echo "$$name: $$run does not fail with: $$expected"; grep -E '^(FAIL|BENCH)' $$folder/run.log | head -5; exit 1; \
	  fi; \
	done
