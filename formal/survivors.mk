# ============================================================================
# survivors.mk  Formal proofs for the surviving mutants
# ============================================================================

SURVIVOR_DIR   := build/survivors
SURVIVOR_SBY   := formal/survivors
SURVIVOR_CASES := tests/cases/survivors

# ----------------------------------------------------------------------------
# Proofs that must pass, as sby file and task
# ----------------------------------------------------------------------------

SURVIVOR_PROOFS := \
  rr_pick_rule.n8 \
  rr_pick_rule.n9 \
  read_bank_latency.latency \
  read_control_bound.bound \
  mac_total_equiv.survivor \
  addr_reset_equiv.survivor \
  task_modulo_pair.survivor \
  task_modulo_pair.reach \
  task_modulo_load.rule \
  task_modulo_load.reach \
  task_table_rule.table \
  task_port_rule.port \
  task_port_rule.port_reach \
  write_ack.bank \
  write_ack.bank_reach \
  write_ack.master \
  write_ack.master_reach \
  write_stage.control \
  write_stage.mac \
  write_stage.credit \
  write_stage.result_reach \
  write_window.window \
  write_window.window_reach

# The proof of survivor E on the whole miter ends undecided at its time-out,
# so it stands apart as a listed miss: check-survivors-open fails until it is
# decided. Survivor E is proved in two parts above (task_modulo_pair and
# task_modulo_load). The write master stage of E's second environment rule
# is undecided as well and waits here with it
SURVIVOR_OPEN := \
  task_modulo_equiv.survivor \
  write_stage.result

SURVIVOR_LABEL_rr_pick_rule.n8           := A  round-robin rule, N = 8
SURVIVOR_LABEL_rr_pick_rule.n9           := A  round-robin rule, N = 9
SURVIVOR_LABEL_read_bank_latency.latency := B  read bank answers a grant 5 cycles later
SURVIVOR_LABEL_read_control_bound.bound  := B  read control count at most 11
SURVIVOR_LABEL_mac_total_equiv.survivor  := C  lane 0 total valid, last5 stuck at 1
SURVIVOR_LABEL_addr_reset_equiv.survivor := D  product reset value 16
SURVIVOR_LABEL_task_modulo_equiv.survivor := E  coefficient modulo 0 decoded as 0, whole miter
SURVIVOR_LABEL_task_modulo_pair.survivor  := E  part 1, outputs equal while no working slot is loaded
SURVIVOR_LABEL_task_modulo_pair.reach     := E  part 1 reaches a request with 256 against 0
SURVIVOR_LABEL_task_modulo_load.rule      := E  part 2, no load of the working slot
SURVIVOR_LABEL_task_modulo_load.reach     := E  part 2 reaches a load beside a running task and a done
SURVIVOR_LABEL_task_table_rule.table      := E  rule 1, table dispatches to a target free a cycle earlier
SURVIVOR_LABEL_task_port_rule.port        := E  rule 1, a task word loads only a free slot
SURVIVOR_LABEL_task_port_rule.port_reach  := E  rule 1 reaches a reload after release and a payload word
SURVIVOR_LABEL_write_ack.bank             := E  rule 2, bank slice acknowledges its grants 3 cycles later
SURVIVOR_LABEL_write_ack.bank_reach       := E  rule 2 reaches a bank acknowledge of each slot
SURVIVOR_LABEL_write_ack.master           := E  rule 2, acknowledges never outrun accepted writes
SURVIVOR_LABEL_write_ack.master_reach     := E  rule 2 reaches a full slice and an acknowledge
SURVIVOR_LABEL_write_stage.control        := E  rule 2, control FIFO pops only last reads it holds
SURVIVOR_LABEL_write_stage.mac            := E  rule 2, MAC pipe gives only results it holds
SURVIVOR_LABEL_write_stage.credit         := E  rule 2, result FIFO never pushed full
SURVIVOR_LABEL_write_stage.result         := E  rule 2, write master writes only results it holds
SURVIVOR_LABEL_write_stage.result_reach   := E  rule 2 reaches a full write skid
SURVIVOR_LABEL_write_window.window        := E  rule 2, acknowledges never outrun outputs issued
SURVIVOR_LABEL_write_window.window_reach  := E  rule 2 reaches a last acknowledge and a done

# ----------------------------------------------------------------------------
# Bad cases, each must end with a failed assertion
# ----------------------------------------------------------------------------

SURVIVOR_FAULTS := \
  rr_pick_rule.case_n8 \
  rr_pick_rule.case_n9 \
  read_bank_latency.case_short \
  read_control_bound.unit_boundary \
  read_control_bound.case_blocked \
  mac_total_equiv.case_result \
  addr_reset_equiv.case_credits \
  task_modulo_equiv.free_inputs \
  task_modulo_equiv.case_high \
  task_modulo_pair.free_inputs \
  task_modulo_pair.case_high \
  task_modulo_load.free_inputs \
  task_table_rule.free_phase \
  task_port_rule.free_inputs \
  task_port_rule.case_release_slot \
  write_ack.case_bank_slot \
  write_ack.master_free \
  write_stage.free_responses \
  write_stage.case_result_last \
  write_stage.case_credit_double \
  write_stage.case_head_slot \
  write_window.free_pipe

SURVIVOR_LABEL_rr_pick_rule.case_n8             := A  rule on the survivor, N = 8
SURVIVOR_LABEL_rr_pick_rule.case_n9             := A  rule on the survivor, N = 9
SURVIVOR_LABEL_read_bank_latency.case_short     := B  read bank response one stage early
SURVIVOR_LABEL_read_control_bound.unit_boundary := B  count at the free unit boundary
SURVIVOR_LABEL_read_control_bound.case_blocked  := B  request_blocked stuck at 0
SURVIVOR_LABEL_mac_total_equiv.case_result      := C  result_valid without last5
SURVIVOR_LABEL_addr_reset_equiv.case_credits    := D  credit reset bit 4 inverted
SURVIVOR_LABEL_task_modulo_equiv.free_inputs    := E  survivor without the stated assumptions
SURVIVOR_LABEL_task_modulo_equiv.case_high      := E  modulo bit 8 set for nonzero fields
SURVIVOR_LABEL_task_modulo_pair.free_inputs     := E  part 1 without the load rule
SURVIVOR_LABEL_task_modulo_pair.case_high       := E  part 1, modulo bit 8 set for nonzero fields
SURVIVOR_LABEL_task_modulo_load.free_inputs     := E  part 2 without the stated assumptions
SURVIVOR_LABEL_task_table_rule.free_phase       := E  rule 1, table without the dispatch phase
SURVIVOR_LABEL_task_port_rule.free_inputs       := E  rule 1 without the table's dispatch rule
SURVIVOR_LABEL_task_port_rule.case_release_slot := E  rule 1, done collection releases the other slot
SURVIVOR_LABEL_write_ack.case_bank_slot         := E  rule 2, bank acknowledges the other slot
SURVIVOR_LABEL_write_ack.master_free            := E  rule 2, write slice without the bank rule
SURVIVOR_LABEL_write_stage.free_responses       := E  rule 2, control FIFO with free read responses
SURVIVOR_LABEL_write_stage.case_result_last     := E  rule 2, MAC pipe gives a result for every product
SURVIVOR_LABEL_write_stage.case_credit_double   := E  rule 2, each credit returned twice
SURVIVOR_LABEL_write_stage.case_head_slot       := E  rule 2, write slot taken from the index
SURVIVOR_LABEL_write_window.free_pipe           := E  rule 2, queue without the write path's rule

.PHONY: check-survivors check-survivors-open check-survivors-case survivor-copies

# ----------------------------------------------------------------------------
# Mutant copies
# ----------------------------------------------------------------------------
# Each patch names its RTL file on the "--- a/" line and is applied to a
# copy in its own folder. GNU patch will not write through the symbolic
# link that build can be, so the copy is written from standard output.
# Beside it stands a copy whose module is renamed with _mut, for the proofs
# that hold the original and the mutant in one design.
survivor-copies:
	@mkdir -p $(SURVIVOR_DIR)
	@for case in $(SURVIVOR_CASES)/*.patch; do \
	  name=$$(basename $$case .patch); \
	  source=$$(sed -n 's#^--- a/##p' $$case); \
	  test -f "$$source" || { echo "ERROR: $$case names no RTL file"; exit 1; }; \
	  rm -rf $(SURVIVOR_DIR)/$$name; \
	  mkdir -p $(SURVIVOR_DIR)/$$name; \
	  patch --quiet --fuzz=0 -o - $$source $$case > $(SURVIVOR_DIR)/$$name/$$(basename $$source) \
	    || { echo "ERROR: $$case does not apply to $$source"; exit 1; }; \
	  module=$$(sed -n 's/^module \([a-z0-9_]*\).*/\1/p' $$source); \
	  test -n "$$module" || { echo "ERROR: $$source declares no module"; exit 1; }; \
	  sed 's/^module '"$$module"'\b/module '"$$module"'_mut/' $(SURVIVOR_DIR)/$$name/$$(basename $$source) \
	    > $(SURVIVOR_DIR)/$$name/$$(basename $$source .sv)_mut.sv; \
	  grep -q "^module $${module}_mut\b" $(SURVIVOR_DIR)/$$name/$$(basename $$source .sv)_mut.sv \
	    || { echo "ERROR: $$name: no renamed copy of $$module"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Every run is one single-threaded engine, so make -jN takes N cores at
# most. sby resolves the [files] paths from its working folder, so it runs
# in the folder of the .sby files. The time is sby's elapsed clock time.
survivor_run = (cd $(SURVIVOR_SBY) && sby -f -d $(CURDIR)/$(SURVIVOR_DIR)/$(1) $(basename $(1)).sby \
  $(patsubst .%,%,$(suffix $(1)))) > $(SURVIVOR_DIR)/$(1).log 2>&1

survivor_time = $$(sed -n 's/.*summary: Elapsed clock time \[H:MM:SS (secs)\]: [0-9:]* (\([0-9]*\)).*/\1/p' \
  $(SURVIVOR_DIR)/$(1).log | tail -n 1)

survivor_step = $$(sed -n 's/.*summary: *failed assertion.* step \([0-9]*\).*/\1/p' $(SURVIVOR_DIR)/$(1).log | head -n 1)

survivor_prove = if $(call survivor_run,$(1)) && grep -q 'DONE (PASS, rc=0)' $(SURVIVOR_DIR)/$(1).log; then \
    echo "PASS  $(SURVIVOR_LABEL_$(1))  ($(1), $(call survivor_time,$(1)) s)"; \
  else \
    echo "FAIL  $(SURVIVOR_LABEL_$(1))  ($(1), $$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $(SURVIVOR_DIR)/$(1).log | tail -n 1), see $(SURVIVOR_DIR)/$(1).log)"; \
  fi;

survivor_refute = if ! $(call survivor_run,$(1)) \
    && grep -q 'DONE (FAIL, rc=2)' $(SURVIVOR_DIR)/$(1).log \
    && grep -q 'summary: *failed assertion' $(SURVIVOR_DIR)/$(1).log; then \
    echo "FAILS as required  $(SURVIVOR_LABEL_$(1))  ($(1), step $(call survivor_step,$(1)), $(call survivor_time,$(1)) s)"; \
  else \
    echo "ERROR  $(SURVIVOR_LABEL_$(1)) did not end with a failed assertion  ($(1), see $(SURVIVOR_DIR)/$(1).log)"; \
  fi;

# Each run writes its one line to a result file, so that make -j can run
# them side by side and every line is printed even when one fails.
survivor-proof-%: survivor-copies
	@rm -f $(SURVIVOR_DIR)/$*.result
	@{ $(call survivor_prove,$*) } > $(SURVIVOR_DIR)/$*.result; cat $(SURVIVOR_DIR)/$*.result

survivor-case-%: survivor-copies
	@rm -f $(SURVIVOR_DIR)/$*.result
	@{ $(call survivor_refute,$*) } > $(SURVIVOR_DIR)/$*.result; cat $(SURVIVOR_DIR)/$*.result

check-survivors: $(addprefix survivor-proof-,$(SURVIVOR_PROOFS))
	@failed=0; \
	for proof in $(SURVIVOR_PROOFS); do \
	  grep -q '^PASS ' $(SURVIVOR_DIR)/$$proof.result || failed=1; \
	done; \
	test $$failed -eq 0 || echo "ERROR: a survivor proof did not pass"; \
	exit $$failed

check-survivors-open: $(addprefix survivor-proof-,$(SURVIVOR_OPEN))
	@failed=0; \
	for proof in $(SURVIVOR_OPEN); do \
	  grep -q '^PASS ' $(SURVIVOR_DIR)/$$proof.result || failed=1; \
	done; \
	test $$failed -eq 0 || echo "ERROR: a survivor proof did not pass"; \
	exit $$failed

check-survivors-case: $(addprefix survivor-case-,$(SURVIVOR_FAULTS))
	@failed=0; \
	for fault in $(SURVIVOR_FAULTS); do \
	  grep -q '^FAILS as required ' $(SURVIVOR_DIR)/$$fault.result || failed=1; \
	done; \
	test $$failed -eq 0 || echo "ERROR: a bad case did not fail"; \
	exit $$failed
