# ============================================================================
# tools.mk  Synthesis and equivalence targets of both levels
# ============================================================================
# Included by the top Makefile and run from the repository root. A stage is
# rerun only when the content of its inputs or the tool's version changes:
# each stage keeps a list of input hashes whose time changes with it alone.

FLOW_HOME ?= /opt/orfs/flow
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
define eqcheck_rules
build/$(1)/eqcheck/inputs.sha256: FORCE build/$(1)/synth/synth.v
	$$(call stamp,$$@,$$(SYNTH_RTL_$(1)) $(EQCHECK_LIBS_$(1)) build/$(1)/synth/synth.v tools/eqcheck/$(1).yaml tools/drop_output.tcl,eqcheck --version)

build/$(1)/eqcheck/verdict.txt: build/$(1)/eqcheck/inputs.sha256
	rm -rf build/$(1)/eqcheck/in
	mkdir -p build/$(1)/eqcheck/in
	gatesyn ref --top $(1) $$(addprefix --lib ,$$(SYNTH_SS_LIBS) $(EQCHECK_LIBS_$(1))) --remove-port scan_out \
	  --findings build/$(1)/eqcheck/in/ref.findings -o build/$(1)/eqcheck/in/ref.v $$(SYNTH_RTL_$(1))
	tclsh tools/drop_output.tcl scan_out build/$(1)/synth/synth.v build/$(1)/eqcheck/in/synth.v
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
