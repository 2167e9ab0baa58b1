MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_CC ?= gcc
MODELS = link rx_pipeline staging_port_cmd staging_port_data

# The staging port model with each ring as the one followed with its credits, at the shortest link round trip
# that the interface states for a grant of the ring depth plus one (6 cycles: 7 + 6 from a take to the earliest
# arrival), and, for make model-bad, one cycle shorter.
STAGING_PORT_ROUND_TRIP := 6
staging_port_options = sed -e 's/^  TAKE_TO_ARRIVAL: [0-9]*;/  TAKE_TO_ARRIVAL: $(1);/' \
  -e 's/^  X_IS_CMD: [a-z]*;/  X_IS_CMD: $(2);/' model/staging_port.m > $@.new && \
  grep -q '^  TAKE_TO_ARRIVAL: $(1);' $@.new && grep -q '^  X_IS_CMD: $(2);' $@.new && mv $@.new $@

$(MODEL_BUILD)/staging_port_cmd.m: model/staging_port.m model/model.mk
	mkdir -p $(MODEL_BUILD)
	$(call staging_port_options,$(shell echo $$((7 + $(STAGING_PORT_ROUND_TRIP)))),true)

$(MODEL_BUILD)/staging_port_data.m: model/staging_port.m model/model.mk
	mkdir -p $(MODEL_BUILD)
	$(call staging_port_options,$(shell echo $$((7 + $(STAGING_PORT_ROUND_TRIP)))),false)

$(MODEL_BUILD)/staging_port_cmd_short.m: model/staging_port.m model/model.mk
	mkdir -p $(MODEL_BUILD)
	$(call staging_port_options,$(shell echo $$((6 + $(STAGING_PORT_ROUND_TRIP)))),true)

$(MODEL_BUILD)/staging_port_data_short.m: model/staging_port.m model/model.mk
	mkdir -p $(MODEL_BUILD)
	$(call staging_port_options,$(shell echo $$((6 + $(STAGING_PORT_ROUND_TRIP)))),false)

$(MODEL_BUILD)/staging_port_%.c: $(MODEL_BUILD)/staging_port_%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%.c) $(MODEL_BUILD)/staging_port_cmd_short.c $(MODEL_BUILD)/staging_port_data_short.c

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

# One cycle below the shortest round trip, the checker must find a credited flit dropped in each orientation.
.PHONY: model-bad
model-bad: $(MODEL_BUILD)/staging_port_cmd_short.verifier $(MODEL_BUILD)/staging_port_data_short.verifier
	for name in staging_port_cmd_short staging_port_data_short; do \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name.verifier > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E -A 2 'Status:|State Space Explored:' $(MODEL_BUILD)/$$name.log | grep -v '^--$$' | grep -v '^$$'; \
	  test $$status = 1 || { echo "model $$name: the checker did not fail (status $$status)"; exit 1; }; \
	  grep -q 'a credited flit found its ring full' $(MODEL_BUILD)/$$name.log || \
	    { echo "model $$name: the checker failed on something other than the drop"; exit 1; }; \
	  echo "model $$name: the drop was found, as it must be"; \
	done
