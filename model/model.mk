MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_CC ?= gcc
MODELS = link rx_pipeline

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%.c)

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# the checker's own deadlock test is off, since a finished run has no enabled rule; the liveness properties catch deadlock
.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%.verifier)
	for name in $(MODELS); do \
	  echo "model $$name"; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name.verifier > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E -A 2 'error trace for|violated|Status:|State Space Explored:' $(MODEL_BUILD)/$$name.log | grep -v '^--$$' | grep -v '^$$'; \
	  if [ $$status -eq 124 ]; then echo "model $$name did not finish in $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "model $$name failed with status $$status"; exit 1; fi; \
	  grep -q 'No error found' $(MODEL_BUILD)/$$name.log || exit 1; \
	done
