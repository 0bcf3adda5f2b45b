# Release 1.3 metal ECO of the 1.2 GHz grade on a patched copy of the release 1.1 sources

METAL_DIR := build/metal
METAL_SRC := $(METAL_DIR)/src
METAL_JSON := $(METAL_DIR)/design.json
METAL_RTL_PATCH := eco/metal/rtl.patch
METAL_BENCH_PATCH := eco/metal/bench.patch
METAL_RUNS := eco/metal/bench_runs.txt
METAL_STAMP := $(METAL_SRC)/.patched
METAL_SUMS := $(METAL_DIR)/inputs.md5
METAL_PERIOD_NS := 0.833

# The bench runs at the grade's period unless BENCH_PERIOD is given on the
# command line
METAL_BENCH_PERIOD := $(if $(filter command line,$(origin BENCH_PERIOD)),$(BENCH_PERIOD),$(METAL_PERIOD_NS))

.PHONY: metal-src metal-json metal-synth metal-sim metal-sim-build metal-sim-seeds FORCE

# Both patches are unified diffs against the release 1.1 copy, written with
# timestamps stripped from an edited copy of build/func/src:
#   diff -ruN a/rtl b/rtl | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/' > eco/metal/rtl.patch
#   diff -ruN a/tb b/tb | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/' > eco/metal/bench.patch
# where a/ holds the release 1.1 copy and b/ the edited one.

# Sum the patches and the release 1.1 copy, and keep the old sums file while
# they stay the same, so that the copy is made again only on a change of content
$(METAL_SUMS): $(FUNC_STAMP) FORCE
	@mkdir -p $(METAL_DIR)
	@test -f $(METAL_RTL_PATCH) -a -f $(METAL_BENCH_PATCH) || { echo "metal-src: missing $(METAL_RTL_PATCH) or $(METAL_BENCH_PATCH)"; exit 1; }
	@{ md5sum $(METAL_RTL_PATCH) $(METAL_BENCH_PATCH); cd $(FUNC_SRC) && find rtl tb sim -type f | sort | xargs md5sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Copy the release 1.1 sources and apply both patches
metal-src: $(METAL_STAMP)

$(METAL_STAMP): $(METAL_SUMS) eco/metal/metal.mk
	@rm -rf $(METAL_SRC)
	@mkdir -p $(METAL_SRC)
	@cp -r $(FUNC_SRC)/rtl $(FUNC_SRC)/tb $(FUNC_SRC)/sim $(METAL_SRC)/
	@echo "metal-src: applying $(METAL_RTL_PATCH)"
	@cd $(METAL_SRC) && patch -p1 --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$(METAL_RTL_PATCH) \
	    || { echo "metal-src: FAILED, $(METAL_RTL_PATCH) does not apply on $(FUNC_SRC)"; exit 1; }
	@echo "metal-src: applying $(METAL_BENCH_PATCH)"
	@cd $(METAL_SRC) && patch -p1 --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$(METAL_BENCH_PATCH) \
	    || { echo "metal-src: FAILED, $(METAL_BENCH_PATCH) does not apply on $(FUNC_SRC)"; exit 1; }
	@touch $@

# Describe the patched design: the release 1.1 description on the metal copy,
# with clk at the grade's period and the ECO's runs added
metal-json: $(METAL_JSON)

$(METAL_JSON): $(FUNC_JSON) $(METAL_RUNS) eco/metal/design_json.py $(METAL_STAMP)
	python3 eco/metal/design_json.py $(FUNC_JSON) $(FUNC_SRC) $(METAL_SRC) $(METAL_PERIOD_NS) $(METAL_RUNS) $@

# Read the copy's file lists once the description exists. An empty list stops
# the recipe that needs it.
METAL_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_JSON)"))["files"]))')
METAL_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_JSON)"))["bench"]["files"]))')

# Synthesize the patched copy with the grade's settings on the updated kit.
# The synthesis rule follows dates, so the netlist is removed first whenever
# an input changes.
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_SYNTH_DONE := $(METAL_DIR)/synth.done

metal-synth: $(METAL_SYNTH_DONE)

$(METAL_SYNTH_DONE): $(METAL_STAMP) $(METAL_JSON) constraints/fast/sf_slice.sdc $(FAST_SYNTH_SDC) tools/synth.tcl tools/mk/synth.mk \
  eco/metal/metal.mk $(KIT_DIR)/banned_cells.txt
	@test -n "$(METAL_DESIGN_FILES)" || { echo "metal-synth: no design files in $(METAL_JSON)"; exit 1; }
	@rm -f $@ $(METAL_SYNTH_DIR)/sf_slice.v
	@echo "metal-synth: $(words $(METAL_DESIGN_FILES)) files at $(METAL_PERIOD_NS) ns into $(METAL_SYNTH_DIR)"
	$(MAKE) synth DESIGN_FILES="$(METAL_DESIGN_FILES)" SYNTH_DIR=$(METAL_SYNTH_DIR) SYNTH_THREADS=4 \
	  SYNTH_SDC=$(FAST_SYNTH_SDC) SYNTH_EFFORT=$(FAST_SYNTH_EFFORT) SYNTH_LIBERTY="$(FAST_SYNTH_LIBERTY)"
	@cat $(METAL_SYNTH_DIR)/stages.txt
	@touch $@

# Build and run the bench on the patched copy, the added runs included, with
# the probe that checks the cycle of each placed configuration write
METAL_BENCH_DIR := $(METAL_DIR)/bench

metal-sim-build: $(METAL_JSON)
	@test -n "$(METAL_DESIGN_FILES)" -a -n "$(METAL_BENCH_FILES)" || { echo "metal-sim: no design or bench files in $(METAL_JSON)"; exit 1; }
	$(MAKE) sim-build BENCH_DIR=$(METAL_BENCH_DIR) \
	  BENCH_RTL="$(METAL_DESIGN_FILES) $(METAL_SRC)/sim/fakeram7_2048x39.v" \
	  BENCH_FILES="$(METAL_BENCH_FILES)" BENCH_DEFINES=+define+SF_PLACEMENT_CHECK
	@python3 -c 'import json; print("\n".join(json.load(open("$(METAL_JSON)"))["bench"]["plusargs"]))' > $(METAL_BENCH_DIR)/runs.txt
	@test -s $(METAL_BENCH_DIR)/runs.txt || { echo "metal-sim: no runs in $(METAL_JSON)"; exit 1; }

metal-sim: metal-sim-build
	@echo "metal-sim: $$(wc -l < $(METAL_BENCH_DIR)/runs.txt) runs at $(METAL_BENCH_PERIOD) ns"
	@set --; while IFS= read -r run; do set -- "$$@" "$$run"; done < $(METAL_BENCH_DIR)/runs.txt; \
	  tb/run.sh $(METAL_BENCH_DIR)/$(BENCH_TOP) $(METAL_BENCH_DIR)/logs/$(METAL_BENCH_PERIOD) $(METAL_BENCH_PERIOD) "$$@" \
	  && echo "PASS metal-sim" || { echo "FAIL metal-sim"; exit 1; }

# Run the same over each seed of SEEDS, as sim-seeds does
metal-sim-seeds: metal-sim-build
	@set --; while IFS= read -r run; do set -- "$$@" "$$run"; done < $(METAL_BENCH_DIR)/runs.txt; \
	  tb/seeds.sh $(METAL_BENCH_DIR)/$(BENCH_TOP) $(METAL_BENCH_DIR)/seeds/$(METAL_BENCH_PERIOD) $(METAL_BENCH_PERIOD) $(SEED_JOBS) \
	      "$(SEEDS)" $(SEED_RUN_SECONDS) "$$@" \
	  && echo "PASS metal-sim-seeds" || { echo "FAIL metal-sim-seeds"; exit 1; }
