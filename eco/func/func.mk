# Release 1.1 functional ECO on a patched copy of the sources

FUNC_DIR := build/func
FUNC_SRC := $(FUNC_DIR)/src
FUNC_JSON := $(FUNC_DIR)/design.json
FUNC_RTL_PATCH := eco/func/rtl.patch
FUNC_BENCH_PATCH := $(wildcard eco/func/bench.patch)
FUNC_RUNS := eco/func/bench_runs.txt
FUNC_STAMP := $(FUNC_SRC)/.patched

.PHONY: func-src func-synth func-sim func-sim-build func-sim-seeds

# Copy the sources and apply the patches. The bench patch is optional until
# it is written, and its absence is printed.
func-src: $(FUNC_STAMP)

$(FUNC_STAMP): $(FUNC_RTL_PATCH) $(FUNC_BENCH_PATCH) $(wildcard rtl/*.sv tb/* sim/*) eco/func/func.mk
	@rm -rf $(FUNC_SRC)
	@mkdir -p $(FUNC_SRC)
	@cp -r rtl tb sim $(FUNC_SRC)/
	@echo "func-src: applying $(FUNC_RTL_PATCH)"
	@cd $(FUNC_SRC) && patch -p1 --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$(FUNC_RTL_PATCH)
	@if [ -n "$(FUNC_BENCH_PATCH)" ]; then \
	  echo "func-src: applying $(FUNC_BENCH_PATCH)"; \
	  cd $(FUNC_SRC) && patch -p1 --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$(FUNC_BENCH_PATCH); \
	else \
	  echo "func-src: skipped the bench patch, eco/func/bench.patch does not exist"; \
	fi
	@touch $@

# Describe the patched design
$(FUNC_JSON): design.json $(FUNC_RUNS) eco/func/design_json.py $(FUNC_STAMP)
	python3 eco/func/design_json.py design.json $(FUNC_RUNS) $(FUNC_SRC) $@

# Read the copy's file lists once the description exists. An empty list stops
# the recipe that needs it.
FUNC_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FUNC_JSON)"))["files"]))')
FUNC_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FUNC_JSON)"))["bench"]["files"]))')

# Synthesize the patched copy with the settings of the release
func-synth: $(FUNC_JSON)
	@test -n "$(FUNC_DESIGN_FILES)" || { echo "func-synth: no design files in $(FUNC_JSON)"; exit 1; }
	$(MAKE) synth DESIGN_FILES="$(FUNC_DESIGN_FILES)" SYNTH_DIR=$(FUNC_DIR)/synth SYNTH_THREADS=4

# Build and run the bench on the patched copy, the added runs included, with
# the probe that checks the cycle of each placed configuration write
FUNC_BENCH_DIR := $(FUNC_DIR)/bench

func-sim-build: $(FUNC_JSON)
	@test -n "$(FUNC_DESIGN_FILES)" -a -n "$(FUNC_BENCH_FILES)" || { echo "func-sim: no design or bench files in $(FUNC_JSON)"; exit 1; }
	$(MAKE) sim-build BENCH_DIR=$(FUNC_BENCH_DIR) \
	  BENCH_RTL="$(FUNC_DESIGN_FILES) $(FUNC_SRC)/sim/fakeram7_2048x39.v" \
	  BENCH_FILES="$(FUNC_BENCH_FILES)" BENCH_DEFINES=+define+SF_PLACEMENT_CHECK
	@python3 -c 'import json; print("\n".join(json.load(open("$(FUNC_JSON)"))["bench"]["plusargs"]))' > $(FUNC_BENCH_DIR)/runs.txt
	@test -s $(FUNC_BENCH_DIR)/runs.txt || { echo "func-sim: no runs in $(FUNC_JSON)"; exit 1; }

func-sim: func-sim-build
	@set --; while IFS= read -r run; do set -- "$$@" "$$run"; done < $(FUNC_BENCH_DIR)/runs.txt; \
	  tb/run.sh $(FUNC_BENCH_DIR)/$(BENCH_TOP) $(FUNC_BENCH_DIR)/logs $(BENCH_PERIOD) "$$@"

# Run the same over each seed of SEEDS, as sim-seeds does
func-sim-seeds: func-sim-build
	@set --; while IFS= read -r run; do set -- "$$@" "$$run"; done < $(FUNC_BENCH_DIR)/runs.txt; \
	  tb/seeds.sh $(FUNC_BENCH_DIR)/$(BENCH_TOP) $(FUNC_BENCH_DIR)/seeds/$(BENCH_PERIOD) $(BENCH_PERIOD) $(SEED_JOBS) \
	      "$(SEEDS)" $(SEED_RUN_SECONDS) "$$@" \
	  && echo "PASS func-sim-seeds" || { echo "FAIL func-sim-seeds"; exit 1; }
