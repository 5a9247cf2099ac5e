MODEL_DIR := build/model
MODEL_THREADS := 4
RUMUR := rumur
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off
MODEL_CC := cc -O2 -mcx16

.PHONY: model model-counterexamples model-tools

model-tools:
	@command -v $(RUMUR) >/dev/null || { echo "error: rumur not found (Debian package rumur)" >&2; exit 1; }
	@command -v cc >/dev/null || { echo "error: cc not found" >&2; exit 1; }

$(MODEL_DIR)/%.c: model/%.m | model-tools
	mkdir -p $(MODEL_DIR)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.checker: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# a failed property or an uncovered case ends the checker with a nonzero status
model: $(MODEL_DIR)/engine_protocol.checker $(MODEL_DIR)/policer_pipeline.checker
	$(MODEL_DIR)/engine_protocol.checker > $(MODEL_DIR)/engine_protocol.log
	tail -n 4 $(MODEL_DIR)/engine_protocol.log
	$(MODEL_DIR)/policer_pipeline.checker > $(MODEL_DIR)/policer_pipeline.log
	tail -n 4 $(MODEL_DIR)/policer_pipeline.log

# each design choice turned off must give a counterexample
COUNTEREXAMPLES := \
  engine_protocol:WIRE_GUARD \
  policer_pipeline:CAP_TEST \
  policer_pipeline:USE_AGE \
  policer_pipeline:CONFIG_BYPASS_DISTANCE_1

model-counterexamples: | model-tools
	mkdir -p $(MODEL_DIR)
	set -e; for case in $(COUNTEREXAMPLES); do \
	  name=$${case%%:*}; choice=$${case##*:}; \
	  variant=$(MODEL_DIR)/$$name.$$choice; \
	  sed "s/^  $$choice: true;/  $$choice: false;/" model/$$name.m > $$variant.m; \
	  grep -q "^  $$choice: false;" $$variant.m; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $$variant.c $$variant.m; \
	  $(MODEL_CC) -o $$variant.checker $$variant.c -lpthread; \
	  if $$variant.checker > $$variant.log; then \
	    echo "error: $$name with $$choice off found no counterexample" >&2; exit 1; \
	  fi; \
	  grep -A 2 "error trace for the error" $$variant.log | tail -n 1; \
	done
