# Release 1.4 mends on patched copies of the release 1.1 and release 1.3 sources
#
# The patches are unified diffs against the release 1.1 copy, written with
# timestamps stripped from an edited copy of build/func/src:
#   diff -ruN a/rtl b/rtl | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/' > eco/fix/rtl.patch
#   diff -ruN a/tb b/tb | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/' > eco/fix/bench.patch
# where a/ holds the release 1.1 copy and b/ the edited one. They apply to the
# release 1.3 copy too, whose own patch changes none of their lines.

FIX_RTL_PATCH := eco/fix/rtl.patch
FIX_BENCH_PATCH := eco/fix/bench.patch

.PHONY: fix-src fix-json fix-synth fix-sim fix-sim-build fix-sim-seeds
.PHONY: fastfix-src fastfix-json fastfix-synth fastfix-sim fastfix-sim-build fastfix-sim-seeds

# Copy a release's sources and apply both patches
# $(1) copy name, $(2) its folder, $(3) the release copy's stamp, $(4) the
# release copy's folder. The copy is made again only on a change of content.
define fix_copy
$(2)/inputs.md5: $(3) FORCE
	@mkdir -p $(2)
	@test -f $(FIX_RTL_PATCH) -a -f $(FIX_BENCH_PATCH) || { echo "$(1)-src: missing $(FIX_RTL_PATCH) or $(FIX_BENCH_PATCH)"; exit 1; }
	@{ md5sum $(FIX_RTL_PATCH) $(FIX_BENCH_PATCH); cd $(4) && find rtl tb sim -type f | sort | xargs md5sum; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2)/src/.patched: $(2)/inputs.md5 eco/fix/fix.mk
	@rm -rf $(2)/src
	@mkdir -p $(2)/src
	@cp -r $(4)/rtl $(4)/tb $(4)/sim $(2)/src/
	@echo "$(1)-src: applying $(FIX_RTL_PATCH) on $(4)"
	@cd $(2)/src && patch -p1 --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$(FIX_RTL_PATCH) \
	    || { echo "$(1)-src: FAILED, $(FIX_RTL_PATCH) does not apply on $(4)"; exit 1; }
	@if [ -s $(FIX_BENCH_PATCH) ]; then \
	  echo "$(1)-src: applying $(FIX_BENCH_PATCH) on $(4)"; \
	  cd $(2)/src && patch -p1 --fuzz=0 --no-backup-if-mismatch < $(CURDIR)/$(FIX_BENCH_PATCH) \
	    || { echo "$(1)-src: FAILED, $(FIX_BENCH_PATCH) does not apply on $(4)"; exit 1; }; \
	else \
	  echo "$(1)-src: $(FIX_BENCH_PATCH) is empty, so the copy keeps its release's bench"; \
	fi
	@touch $$@
endef

FIX_DIR := build/fix
FIX_SRC := $(FIX_DIR)/src
FIX_JSON := $(FIX_DIR)/design.json
FASTFIX_DIR := build/fastfix
FASTFIX_SRC := $(FASTFIX_DIR)/src
FASTFIX_JSON := $(FASTFIX_DIR)/design.json

$(eval $(call fix_copy,fix,$(FIX_DIR),$(FUNC_STAMP),$(FUNC_SRC)))
$(eval $(call fix_copy,fastfix,$(FASTFIX_DIR),$(METAL_STAMP),$(METAL_SRC)))

fix-src: $(FIX_SRC)/.patched
fastfix-src: $(FASTFIX_SRC)/.patched

# Describe each copy: its release's description on the patched sources
fix-json: $(FIX_JSON)
$(FIX_JSON): $(FUNC_JSON) eco/fix/design_json.py $(FIX_SRC)/.patched
	python3 eco/fix/design_json.py $(FUNC_JSON) $(FUNC_SRC) $(FIX_SRC) $@

fastfix-json: $(FASTFIX_JSON)
$(FASTFIX_JSON): $(METAL_JSON) eco/fix/design_json.py $(FASTFIX_SRC)/.patched
	python3 eco/fix/design_json.py $(METAL_JSON) $(METAL_SRC) $(FASTFIX_SRC) $@

# Read a copy's file lists once its description exists. An empty list stops
# the recipe that needs it.
json_list = $(shell python3 -c 'import json; d = json.load(open("$(1)")); print(" ".join($(2)))')
FIX_DESIGN_FILES = $(call json_list,$(FIX_JSON),d["files"])
FIX_BENCH_FILES = $(call json_list,$(FIX_JSON),d["bench"]["files"])
FASTFIX_DESIGN_FILES = $(call json_list,$(FASTFIX_JSON),d["files"])
FASTFIX_BENCH_FILES = $(call json_list,$(FASTFIX_JSON),d["bench"]["files"])

# Synthesize each copy with its release's settings. The synthesis rule follows
# dates, so the netlist is removed first whenever an input changes.
FIX_SYNTH_DIR := $(FIX_DIR)/synth
FIX_SYNTH_DONE := $(FIX_DIR)/synth.done
FASTFIX_SYNTH_DIR := $(FASTFIX_DIR)/synth
FASTFIX_SYNTH_DONE := $(FASTFIX_DIR)/synth.done

fix-synth: $(FIX_SYNTH_DONE)
$(FIX_SYNTH_DONE): $(FIX_SRC)/.patched $(FIX_JSON) tools/synth.tcl tools/mk/synth.mk eco/fix/fix.mk $(wildcard constraints/*.sdc)
	@test -n "$(FIX_DESIGN_FILES)" || { echo "fix-synth: no design files in $(FIX_JSON)"; exit 1; }
	@rm -f $@ $(FIX_SYNTH_DIR)/sf_slice.v
	$(MAKE) synth DESIGN_FILES="$(FIX_DESIGN_FILES)" SYNTH_DIR=$(FIX_SYNTH_DIR) SYNTH_THREADS=4
	@touch $@

fastfix-synth: $(FASTFIX_SYNTH_DONE)
$(FASTFIX_SYNTH_DONE): $(FASTFIX_SRC)/.patched $(FASTFIX_JSON) constraints/fast/sf_slice.sdc $(FAST_SYNTH_SDC) tools/synth.tcl \
  tools/mk/synth.mk eco/fix/fix.mk $(KIT_DIR)/banned_cells.txt
	@test -n "$(FASTFIX_DESIGN_FILES)" || { echo "fastfix-synth: no design files in $(FASTFIX_JSON)"; exit 1; }
	@rm -f $@ $(FASTFIX_SYNTH_DIR)/sf_slice.v
	$(MAKE) synth DESIGN_FILES="$(FASTFIX_DESIGN_FILES)" SYNTH_DIR=$(FASTFIX_SYNTH_DIR) SYNTH_THREADS=4 \
	  SYNTH_SDC=$(FAST_SYNTH_SDC) SYNTH_EFFORT=$(FAST_SYNTH_EFFORT) SYNTH_LIBERTY="$(FAST_SYNTH_LIBERTY)"
	@cat $(FASTFIX_SYNTH_DIR)/stages.txt
	@touch $@

# Build and run the bench on each copy, with the probe that checks the cycle
# of each placed configuration write. The grade's copy runs at its own period
# unless BENCH_PERIOD is given on the command line.
FIX_BENCH_DIR := $(FIX_DIR)/bench
FASTFIX_BENCH_DIR := $(FASTFIX_DIR)/bench
FASTFIX_BENCH_PERIOD := $(if $(filter command line,$(origin BENCH_PERIOD)),$(BENCH_PERIOD),$(METAL_PERIOD_NS))

# $(1) copy name, $(2) its description, $(3) its folder, $(4) design files,
# $(5) bench files, $(6) bench folder, $(7) period
define fix_bench
$(1)-sim-build: $(2)
	@test -n "$(4)" -a -n "$(5)" || { echo "$(1)-sim: no design or bench files in $(2)"; exit 1; }
	$$(MAKE) sim-build BENCH_DIR=$(6) BENCH_RTL="$(4) $(3)/src/sim/fakeram7_2048x39.v" \
	  BENCH_FILES="$(5)" BENCH_DEFINES=+define+SF_PLACEMENT_CHECK
	@python3 -c 'import json; print("\n".join(json.load(open("$(2)"))["bench"]["plusargs"]))' > $(6)/runs.txt
	@test -s $(6)/runs.txt || { echo "$(1)-sim: no runs in $(2)"; exit 1; }

$(1)-sim: $(1)-sim-build
	@echo "$(1)-sim: $$$$(wc -l < $(6)/runs.txt) runs at $(7) ns"
	@set --; while IFS= read -r run; do set -- "$$$$@" "$$$$run"; done < $(6)/runs.txt; \
	  tb/run.sh $(6)/$(BENCH_TOP) $(6)/logs/$(7) $(7) "$$$$@" \
	  && echo "PASS $(1)-sim" || { echo "FAIL $(1)-sim"; exit 1; }

$(1)-sim-seeds: $(1)-sim-build
	@set --; while IFS= read -r run; do set -- "$$$$@" "$$$$run"; done < $(6)/runs.txt; \
	  tb/seeds.sh $(6)/$(BENCH_TOP) $(6)/seeds/$(7) $(7) $(SEED_JOBS) "$(SEEDS)" $(SEED_RUN_SECONDS) "$$$$@" \
	  && echo "PASS $(1)-sim-seeds" || { echo "FAIL $(1)-sim-seeds"; exit 1; }
endef

$(eval $(call fix_bench,fix,$(FIX_JSON),$(FIX_DIR),$$(FIX_DESIGN_FILES),$$(FIX_BENCH_FILES),$(FIX_BENCH_DIR),$(BENCH_PERIOD)))
$(eval $(call fix_bench,fastfix,$(FASTFIX_JSON),$(FASTFIX_DIR),$$(FASTFIX_DESIGN_FILES),$$(FASTFIX_BENCH_FILES),$(FASTFIX_BENCH_DIR),$(FASTFIX_BENCH_PERIOD)))
