# ============================================================================
# models.mk    Murphi model checks of the stripe lock
# ============================================================================

# Run from the repository root: make -f model/models.mk model
# Needs rumur (Debian package rumur) and a C compiler.

MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 3
MODEL_TIMEOUT ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

MODELS          := lock_messages lock_pipeline
MESSAGES_FAULTS := 1 2
PIPELINE_FAULTS := 1 2 3 4 5 6

.PHONY: model model-faults
.SECONDARY:

# ----------------------------------------------------------------------------
# Design checks
# ----------------------------------------------------------------------------

model: $(MODELS:%=$(MODEL_BUILD)/%.pass)

$(MODEL_BUILD)/%: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@.c $<
	$(MODEL_CC) -O2 -mcx16 -o $@ $@.c -lpthread

# A time-out or any reported error fails the check.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $<.log 2>&1 || { tail -n 60 $<.log; exit 1; }
	grep -q "No error found" $<.log
	grep "states, " $<.log
	touch $@

# ----------------------------------------------------------------------------
# Fault runs
# ----------------------------------------------------------------------------

# Each fault run takes one rule out of a model and must end with an error
# trace, so that every property is seen to fail once.
model-faults:
	mkdir -p $(MODEL_BUILD)
	set -e; \
	for spec in $(MESSAGES_FAULTS:%=lock_messages:%) $(PIPELINE_FAULTS:%=lock_pipeline:%); do \
	  name=$${spec%%:*}; \
	  fault=$${spec##*:}; \
	  variant=$(MODEL_BUILD)/$${name}_fault$$fault; \
	  sed "s/^  FAULT  *: 0;/  FAULT : $$fault;/" $(MODEL_DIR)/$$name.m > $$variant.m; \
	  grep -q "^  FAULT : $$fault;" $$variant.m; \
	  $(RUMUR) --threads $(MODEL_THREADS) --output $$variant.c $$variant.m; \
	  $(MODEL_CC) -O2 -mcx16 -o $$variant $$variant.c -lpthread; \
	  if timeout $(MODEL_TIMEOUT) $$variant > $$variant.log 2>&1; then \
	    echo "$$name fault $$fault: not caught"; exit 1; \
	  fi; \
	  grep -q "error trace" $$variant.log || { echo "$$name fault $$fault: no error trace"; exit 1; }; \
	  echo "$$name fault $$fault: $$(grep -A2 'error trace for' $$variant.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	done
