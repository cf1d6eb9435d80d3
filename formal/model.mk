# ============================================================================
# model.mk  Murphi models of the scheduler protocol
# ============================================================================

MODEL_DIR     := build/formal
MODEL_THREADS := 4
MODEL_CC      := cc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

# A configuration is named after its model, VARIANT and HOST_MODE, as in
# sched_messages.v0h1

# ----------------------------------------------------------------------------
# Checks that must pass
# ----------------------------------------------------------------------------

MODEL_CHECKS := \
  sched_messages.v0h0 \
  sched_messages.v0h1 \
  sched_messages.v0h2 \
  sched_pipeline.v0h0 \
  sched_pipeline.v0h1 \
  sched_pipeline.v0h2

# ----------------------------------------------------------------------------
# Broken variants and the message each must fail with
# ----------------------------------------------------------------------------

MODEL_FAULTS := \
  sched_messages.v1h0 \
  sched_messages.v2h0 \
  sched_messages.v3h0 \
  sched_messages.v4h0 \
  sched_messages.v5h0 \
  sched_messages.v6h0 \
  sched_messages.v0h3 \
  sched_pipeline.v1h0 \
  sched_pipeline.v2h0 \
  sched_pipeline.v3h0 \
  sched_pipeline.v4h0 \
  sched_pipeline.v5h0

MODEL_EXPECT_sched_messages.v1h0 := ownership:
MODEL_EXPECT_sched_messages.v2h0 := ownership:
MODEL_EXPECT_sched_messages.v3h0 := data:
MODEL_EXPECT_sched_messages.v4h0 := order:
MODEL_EXPECT_sched_messages.v5h0 := deadlock
MODEL_EXPECT_sched_messages.v6h0 := completion matched an entry with no input pending
MODEL_EXPECT_sched_messages.v0h3 := deadlock
MODEL_EXPECT_sched_pipeline.v1h0 := ownership:
MODEL_EXPECT_sched_pipeline.v2h0 := data:
MODEL_EXPECT_sched_pipeline.v3h0 := deadlock
MODEL_EXPECT_sched_pipeline.v4h0 := deadlock
MODEL_EXPECT_sched_pipeline.v5h0 := deadlock

.PHONY: model model-faults
.PRECIOUS: $(MODEL_DIR)/sched_messages.%.m $(MODEL_DIR)/sched_pipeline.%.m
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin

model: $(addprefix model-check-,$(MODEL_CHECKS))

model-faults: $(addprefix model-fault-,$(MODEL_FAULTS))

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

model_variant = $(word 1,$(subst h, ,$(patsubst v%,%,$(1))))
model_host    = $(word 2,$(subst h, ,$(patsubst v%,%,$(1))))

$(MODEL_DIR)/sched_messages.%.m: formal/sched_messages.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^\(  VARIANT *: *\)0;/\1$(call model_variant,$*);/' \
	    -e 's/^\(  HOST_MODE *: *\)0;/\1$(call model_host,$*);/' $< > $@

$(MODEL_DIR)/sched_pipeline.%.m: formal/sched_pipeline.m
	mkdir -p $(MODEL_DIR)
	sed -e 's/^\(  VARIANT *: *\)0;/\1$(call model_variant,$*);/' \
	    -e 's/^\(  HOST_MODE *: *\)0;/\1$(call model_host,$*);/' $< > $@

# The message model advances a finite measure on every step, so a state
# without successor is a deadlock. The pipeline model has a free-running
# clock, so a deadlock is a state whose every step returns to it.
$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) \
	  --deadlock-detection $(if $(findstring sched_pipeline,$*),stuttering,stuck) \
	  --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

model-check-%: $(MODEL_DIR)/%.bin
	@echo "model $*"
	@$< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	  grep -A2 "error trace for the error" $(MODEL_DIR)/$*.log; \
	  grep "not hit" $(MODEL_DIR)/$*.log; \
	  grep "states, " $(MODEL_DIR)/$*.log; \
	  test $$status -eq 0 && grep -q "No error found" $(MODEL_DIR)/$*.log

model-fault-%: $(MODEL_DIR)/%.bin
	@echo "model $* must fail with: $(MODEL_EXPECT_$*)"
	@! $< > $(MODEL_DIR)/$*.log 2>&1
	@grep -A2 "error trace for the error" $(MODEL_DIR)/$*.log \
	  | grep -F "$(MODEL_EXPECT_$*)"
	@grep "states, " $(MODEL_DIR)/$*.log
