# Protocol models, checked with Rumur

MODEL_NAMES := ntw_messages ntw_pipeline
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 600
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
	@set -e; for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  sed -n '/^State Space Explored/,$$p' $(MODEL_BUILD)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    grep -A2 'error trace for' $(MODEL_BUILD)/$$name.log | tail -1; \
	    echo "model $$name failed, see $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	done

.PRECIOUS: $(MODEL_BUILD)/%.c
$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

# The verifier uses 128-bit compare-and-swap, hence -mcx16.
$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread
