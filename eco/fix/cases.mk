# Release 1.4 cases before the mend
#
# Each case must fail its run at every seed of FIX_BEFORE_SEEDS and every
# period of FIX_BEFORE_PERIODS, with its named message as the run's first
# failure. The macro wrapper's case runs the bench of tb/ on rtl/ with
# tests/cases/sram_parity_across_reset.sed applied, which gives the wrapper
# the parity check of release 1.3 back. The snoop and flush cases run the
# bench with eco/fix/bench.patch on the release 1.1 and release 1.3 copies,
# without eco/fix/rtl.patch.
#   make fix-before-cases FIX_BEFORE_SEEDS="1 2"

FIX_BEFORE_DIR := build/fix_before
FIX_BEFORE_SEEDS ?= $(SEEDS)
FIX_BEFORE_PERIODS ?= 0.943 0.833

FIX_SRAM_CASE := sram_parity_across_reset
FIX_SRAM_FILE := rtl/sf_sram_2048x39.sv
FIX_SRAM_RUN := reset_clk
FIX_SRAM_MESSAGE := %Error: .*sf_sram_2048x39: write on the read parity

FIX_STALE_RUN := reset_fclk
FIX_STALE_MESSAGE := CHECK FAILED: RSNP_RSP id [0-9]* answers the remote snoop of line [0-9a-f]* sent before the link last went down
FIX_RESTART_RUN := way_disable
FIX_RESTART_MESSAGE := CHECK FAILED: flush of global way [0-7] restarted by way [0-7], [0-9]* cycles after the INV of set 30: set [0-9]* holds 7 lines

.PHONY: fix-before-cases fix-before-build

# Copy a release's sources with the bench patch alone, and build the bench
# on the copy as its release's sim target does
# $(1) copy name, $(2) release folder, $(3) release description
define fix_before_build
	@mkdir -p $(FIX_BEFORE_DIR)/$(1)
	@rm -rf $(FIX_BEFORE_DIR)/$(1)/src
	@cp -r $(2) $(FIX_BEFORE_DIR)/$(1)/src
	@echo "fix-before: applying $(FIX_BENCH_PATCH) alone on $(2)"
	@cd $(FIX_BEFORE_DIR)/$(1)/src && patch -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $(CURDIR)/$(FIX_BENCH_PATCH) \
	    || { echo "fix-before: $(FIX_BENCH_PATCH) does not apply on $(2)"; echo "FAIL fix-before-cases"; exit 1; }
	@test -n "$$(python3 -c 'import json; print(json.load(open("$(3)"))["files"])')" \
	    || { echo "fix-before: no design files in $(3)"; echo "FAIL fix-before-cases"; exit 1; }
	@$(call sim_build,$(BENCH_TOP),$(FIX_BEFORE_DIR)/$(1),+define+SF_PLACEMENT_CHECK \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("$(3)"))["files"]))' | sed 's|$(2)/|$(FIX_BEFORE_DIR)/$(1)/src/|g') \
	    $(FIX_BEFORE_DIR)/$(1)/src/sim/fakeram7_2048x39.v $(BENCH_CELLS) \
	    $(addprefix $(FIX_BEFORE_DIR)/$(1)/src/,$(BENCH_FILES))) > $(FIX_BEFORE_DIR)/$(1)/build.log 2>&1 \
	    || { tail -20 $(FIX_BEFORE_DIR)/$(1)/build.log; echo "fix-before: the bench did not build on $(1)"; echo "FAIL fix-before-cases"; exit 1; }

endef

fix-before-build: $(FUNC_JSON) $(METAL_JSON) $(BENCH_CELLS) $(FIX_BENCH_PATCH)
	@test -s $(FIX_BENCH_PATCH) || { echo "fix-before: $(FIX_BENCH_PATCH) is empty"; echo "FAIL fix-before-cases"; exit 1; }
	@mkdir -p $(FIX_BEFORE_DIR)/sram/rtl
	@cp $(BENCH_RTL) $(FIX_BEFORE_DIR)/sram/rtl/
	@sed -f tests/cases/$(FIX_SRAM_CASE).sed $(FIX_SRAM_FILE) > $(FIX_BEFORE_DIR)/sram/rtl/$(notdir $(FIX_SRAM_FILE))
	@! cmp -s $(FIX_SRAM_FILE) $(FIX_BEFORE_DIR)/sram/rtl/$(notdir $(FIX_SRAM_FILE)) \
	    || { echo "the case tests/cases/$(FIX_SRAM_CASE).sed changed nothing"; echo "FAIL fix-before-cases"; exit 1; }
	@$(call sim_build,$(BENCH_TOP),$(FIX_BEFORE_DIR)/sram,$(addprefix $(FIX_BEFORE_DIR)/sram/rtl/,$(notdir $(BENCH_RTL))) \
	    $(BENCH_CELLS) $(BENCH_FILES)) > $(FIX_BEFORE_DIR)/sram/build.log 2>&1 \
	    || { tail -20 $(FIX_BEFORE_DIR)/sram/build.log; echo "fix-before: the bench did not build on the case"; echo "FAIL fix-before-cases"; exit 1; }
	$(call fix_before_build,func,$(FUNC_SRC),$(FUNC_JSON))
	$(call fix_before_build,metal,$(METAL_SRC),$(METAL_JSON))

# Run the runs of a case over the seeds, and require every one to fail with
# its message first
# $(1) bench folder, $(2) period, $(3) run, $(4) message
define fix_before_run
	@echo "fix-before: $(3) on $(1) at $(2) ns, seeds $(FIX_BEFORE_SEEDS), expecting '$(4)'"
	@if tb/seeds.sh $(1)/$(BENCH_TOP) $(1)/seeds/$(3)/$(2) $(2) $(SEED_JOBS) "$(FIX_BEFORE_SEEDS)" $(SEED_RUN_SECONDS) "+test=$(3)" \
	    > $(1)/seeds_$(3)_$(2).log 2>&1; then \
	  echo "$(3) passed on $(1) at $(2) ns"; echo "FAIL fix-before-cases"; exit 1; fi
	@grep "^FAIL" $(1)/seeds_$(3)_$(2).log | cut -c1-200
	@test "$$(grep -c '^FAIL $(3) .*$(4)' $(1)/seeds_$(3)_$(2).log)" = "$(words $(FIX_BEFORE_SEEDS))" \
	    || { echo "$(3) on $(1) at $(2) ns did not fail at every seed with '$(4)'"; echo "FAIL fix-before-cases"; exit 1; }

endef

fix-before-cases: fix-before-build
	$(foreach period,$(FIX_BEFORE_PERIODS),$(call fix_before_run,$(FIX_BEFORE_DIR)/sram,$(period),$(FIX_SRAM_RUN),$(FIX_SRAM_MESSAGE)))
	$(foreach copy,func metal,$(foreach period,$(FIX_BEFORE_PERIODS),\
	  $(call fix_before_run,$(FIX_BEFORE_DIR)/$(copy),$(period),$(FIX_STALE_RUN),$(FIX_STALE_MESSAGE))\
	  $(call fix_before_run,$(FIX_BEFORE_DIR)/$(copy),$(period),$(FIX_RESTART_RUN),$(FIX_RESTART_MESSAGE))))
	@echo "PASS fix-before-cases"

# Release 1.4 link-down mark held on one tracker entry
#
# Each case is a copy of a release 1.4 copy's RTL in which the mark of one
# tracker entry stays at 1 once the link is up (tests/cases/tracker_mark_stuck.sed
# with the entry for @ENTRY@). The victims run, seed 1, must fail on the snoop
# over live entries whose INV names that entry, as its first failure.
#   make fix-mark-cases FIX_MARK_ENTRIES=22

FIX_MARK_DIR := build/fix_mark
FIX_MARK_CASE := tracker_mark_stuck
FIX_MARK_ENTRIES ?= 3 22 23
FIX_MARK_RUN := victims
fix_mark_message = CHECK FAILED: remote snoop of line [0-9a-f]* with [0-9]* live tracker entries, INV id $(1), not answered

.PHONY: fix-mark-cases

# Build the bench on a copy with the mark of one entry held, and run it
# $(1) copy name, $(2) copy folder, $(3) design files, $(4) bench files,
# $(5) period, $(6) entry
define fix_mark_run
	@mkdir -p $(FIX_MARK_DIR)/$(1)_$(6)/rtl
	@sed 's/@ENTRY@/$(6)/g' tests/cases/$(FIX_MARK_CASE).sed > $(FIX_MARK_DIR)/$(1)_$(6)/case.sed
	@for file in $(3) $(2)/src/sim/fakeram7_2048x39.v; do \
	  cmp -s $$file $(FIX_MARK_DIR)/$(1)_$(6)/rtl/$${file##*/} || cp $$file $(FIX_MARK_DIR)/$(1)_$(6)/rtl/; done
	@sed -f $(FIX_MARK_DIR)/$(1)_$(6)/case.sed $(2)/src/rtl/sf_tracker.sv > $(FIX_MARK_DIR)/$(1)_$(6)/case.sv
	@! cmp -s $(2)/src/rtl/sf_tracker.sv $(FIX_MARK_DIR)/$(1)_$(6)/case.sv \
	    || { echo "the case tests/cases/$(FIX_MARK_CASE).sed changed nothing in $(2)/src/rtl/sf_tracker.sv"; echo "FAIL fix-mark-cases"; exit 1; }
	@cmp -s $(FIX_MARK_DIR)/$(1)_$(6)/case.sv $(FIX_MARK_DIR)/$(1)_$(6)/rtl/sf_tracker.sv \
	    || cp $(FIX_MARK_DIR)/$(1)_$(6)/case.sv $(FIX_MARK_DIR)/$(1)_$(6)/rtl/sf_tracker.sv
	@test -x $(FIX_MARK_DIR)/$(1)_$(6)/$(BENCH_TOP) -a -z "$$(find $(FIX_MARK_DIR)/$(1)_$(6)/rtl $(4) -newer $(FIX_MARK_DIR)/$(1)_$(6)/$(BENCH_TOP) 2>/dev/null)" \
	    || $(call sim_build,$(BENCH_TOP),$(FIX_MARK_DIR)/$(1)_$(6),+define+SF_PLACEMENT_CHECK \
	         $(addprefix $(FIX_MARK_DIR)/$(1)_$(6)/rtl/,$(notdir $(3) $(2)/src/sim/fakeram7_2048x39.v)) $(BENCH_CELLS) $(4)) \
	         > $(FIX_MARK_DIR)/$(1)_$(6)/build.log 2>&1 \
	    || { tail -20 $(FIX_MARK_DIR)/$(1)_$(6)/build.log; echo "fix-mark: the bench did not build on the $(1) copy with entry $(6) held"; echo "FAIL fix-mark-cases"; exit 1; }
	@echo "fix-mark: mark of tracker entry $(6) held on the $(1) copy, expecting $(FIX_MARK_RUN) to fail at $(5) ns"
	@if tb/run.sh $(FIX_MARK_DIR)/$(1)_$(6)/$(BENCH_TOP) $(FIX_MARK_DIR)/$(1)_$(6)/logs $(5) "+test=$(FIX_MARK_RUN) +seed=1"; then \
	  echo "$(FIX_MARK_RUN) passed on the $(1) copy with entry $(6) held"; echo "FAIL fix-mark-cases"; exit 1; fi
	@grep -m 1 "CHECK FAILED" $(FIX_MARK_DIR)/$(1)_$(6)/logs/test=$(FIX_MARK_RUN),seed=1.log \
	    | grep -q "$(call fix_mark_message,$(6))" \
	    || { echo "$(FIX_MARK_RUN) on the $(1) copy with entry $(6) held did not fail first with '$(call fix_mark_message,$(6))'"; \
	         echo "FAIL fix-mark-cases"; exit 1; }

endef

fix-mark-cases: $(FIX_JSON) $(FASTFIX_JSON) $(BENCH_CELLS)
	@test -n "$(FIX_DESIGN_FILES)" -a -n "$(FIX_BENCH_FILES)" || { echo "fix-mark: no design or bench files in $(FIX_JSON)"; echo "FAIL fix-mark-cases"; exit 1; }
	@test -n "$(FASTFIX_DESIGN_FILES)" -a -n "$(FASTFIX_BENCH_FILES)" || { echo "fix-mark: no design or bench files in $(FASTFIX_JSON)"; echo "FAIL fix-mark-cases"; exit 1; }
	$(foreach entry,$(FIX_MARK_ENTRIES),\
	  $(call fix_mark_run,fix,$(FIX_DIR),$(FIX_DESIGN_FILES),$(FIX_BENCH_FILES),$(BENCH_PERIOD),$(entry))\
	  $(call fix_mark_run,fastfix,$(FASTFIX_DIR),$(FASTFIX_DESIGN_FILES),$(FASTFIX_BENCH_FILES),$(FASTFIX_BENCH_PERIOD),$(entry)))
	@echo "PASS fix-mark-cases"
