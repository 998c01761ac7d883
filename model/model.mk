# ----------------------------------------------------------------------------
# model.mk
# Model check options and negative runs
# ----------------------------------------------------------------------------

# Included by the top Makefile. A state with no enabled rule is a deadlock;
# the models' inputs always offer a step, so progress is checked by their
# liveness properties.
RUMUR_FLAGS += --deadlock-detection stuck

# Each negative run turns off one stall, bypass or mask (or sends sync
# responses on the operand class) and must end in a counterexample.
NEGATIVE_DIR      := $(MODEL_DIR)/negative
PIPELINE_SWITCHES := BYPASS_WRITE BYPASS_WRITTEN BANK_STALL COMPARE_PENDING \
                     WALKER_OR WALKER_INFLIGHT BYPASS_NEXT COMPARE_SELF

.PHONY: model-negative

model-negative:
	@mkdir -p $(NEGATIVE_DIR)
	sed 's/^  SHARED_CLASS *: false;/  SHARED_CLASS : true;/' model/sync_messages.m \
	  > $(NEGATIVE_DIR)/SHARED_CLASS.m
	grep -q "^  SHARED_CLASS : true;" $(NEGATIVE_DIR)/SHARED_CLASS.m
	for switch in $(PIPELINE_SWITCHES); do \
	  sed "s/^  $$switch *: true;/  $$switch : false;/" model/sync_pipeline.m \
	    > $(NEGATIVE_DIR)/$$switch.m; \
	  grep -q "^  $$switch : false;" $(NEGATIVE_DIR)/$$switch.m || exit 1; \
	done
	cd $(NEGATIVE_DIR) && for name in SHARED_CLASS $(PIPELINE_SWITCHES); do \
	  rumur $(RUMUR_FLAGS) --output $$name.c $$name.m > /dev/null || exit 1; \
	  cc $(MODEL_CFLAGS) -o $$name $$name.c -lpthread || exit 1; \
	  if timeout $(MODEL_LIMIT) ./$$name > $$name.log 2>&1; then \
	    echo "$$name: no counterexample"; exit 1; \
	  fi; \
	  grep -q "error trace" $$name.log || { echo "$$name: no trace"; exit 1; }; \
	  echo "$$name: counterexample found"; \
	done
