# Protocol models

MODEL_DIR := build/model
MODEL_NAMES := messages pipeline
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
RUMUR ?= rumur
MODEL_CC ?= cc

.PHONY: model $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

# Generate the checker, then compile it without -march=native
$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck \
	  --symmetry-reduction heuristic --output $@ $<

$(addprefix $(MODEL_DIR)/,$(MODEL_NAMES)): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# Fail on an error, a time-out or a log without the checker's final verdict
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_DIR)/%
	@echo "model: checking $*, limit $(MODEL_TIMEOUT) s on $(MODEL_THREADS) threads"
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -A2 '^State Space Explored' $(MODEL_DIR)/$*.log | tail -1 | sed "s/^[[:space:]]*/model: $*: /"; \
	if [ $$status -eq 124 ]; then echo "model: $* FAILED, no verdict within $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	  grep -m1 -B1 -A3 'error\|failed' $(MODEL_DIR)/$*.log; \
	  echo "model: $* FAILED (exit $$status), see $(MODEL_DIR)/$*.log"; exit 1; \
	fi; \
	echo "model: $* passed in $$((end - start)) s"
