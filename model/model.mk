# Protocol models

MODEL_DIR := build/model
MODEL_NAMES := messages pipeline pipeline_damage
MODEL_CASES := counted_twice flag_not_carried no_early_report clear_without_wake
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
RUMUR ?= rumur
MODEL_CC ?= cc

.PHONY: model model-cases $(addprefix model-,$(MODEL_NAMES)) $(addprefix model-case-,$(MODEL_CASES))

model: $(addprefix model-,$(MODEL_NAMES))

# Copy the pipeline model with two lines and up to two damaged ways
$(MODEL_DIR)/pipeline_damage.m: model/pipeline.m
	@mkdir -p $(MODEL_DIR)
	sed -e 's/^  LINES: 3;$$/  LINES: 2;/' -e 's/^  DAMAGED_WAYS: 0;$$/  DAMAGED_WAYS: 2;/' $< > $@
	@grep -q '^  LINES: 2;$$' $@ && grep -q '^  DAMAGED_WAYS: 2;$$' $@ || { echo "model: $@ did not take its sizes"; rm -f $@; exit 1; }

# Copy the damaged-way run with one fault put in
$(MODEL_DIR)/case_%.m: tests/cases/model_%.sed $(MODEL_DIR)/pipeline_damage.m
	sed -f $< $(MODEL_DIR)/pipeline_damage.m > $@
	@! cmp -s $(MODEL_DIR)/pipeline_damage.m $@ || { echo "model: the case $< changed nothing"; rm -f $@; exit 1; }

# Generate the checker, then compile it without -march=native
define model_generate
	@mkdir -p $(MODEL_DIR)
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck \
	  --symmetry-reduction heuristic --output $@ $<
endef

$(MODEL_DIR)/%.c: model/%.m
	$(model_generate)

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(model_generate)

MODEL_BINARIES := $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES) $(addprefix case_,$(MODEL_CASES)))

.SECONDARY: $(addsuffix .m,$(filter-out %/messages %/pipeline,$(MODEL_BINARIES)))

$(MODEL_BINARIES): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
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

# Every bad case must stop with its own message, and a time-out is no failure
MODEL_EXPECT_counted_twice := request counted twice
MODEL_EXPECT_flag_not_carried := operation carries the reported flag of its request" failed
MODEL_EXPECT_no_early_report := request waiting over damaged ways has reported or will retry" failed
MODEL_EXPECT_clear_without_wake := liveness property "slice can always drain" violated

model-cases: $(addprefix model-case-,$(MODEL_CASES))

$(addprefix model-case-,$(MODEL_CASES)): model-case-%: $(MODEL_DIR)/case_%
	@echo "model: case $*, expecting a failure within $(MODEL_TIMEOUT) s, log $<.log"
	@expect='$(MODEL_EXPECT_$*)'; \
	start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $<.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	if [ $$status -eq 124 ]; then echo "model: case $* FAILED, no verdict within $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -eq 0 ] || grep -q 'No error found' $<.log; then echo "model: case $* FAILED, the bad model passed"; exit 1; fi; \
	grep -F -q "$$expect" $<.log || { tail -5 $<.log; echo "model: case $* FAILED without: $$expect"; exit 1; }; \
	grep -m1 -F "$$expect" $<.log | sed 's/^[[:space:]]*/    /'; \
	grep -A2 '^State Space Explored' $<.log | tail -1 | sed 's/^[[:space:]]*/    /'; \
	echo "model: case $* failed as expected in $$((end - start)) s"
