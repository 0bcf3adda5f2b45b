# Testbench runs

BENCH_DIR := build/bench
BENCH_TOP := sf_tb
BENCH_FILES := tb/sf_tb_pkg.sv tb/sf_ref_model.sv tb/sf_cluster_model.sv tb/sf_link_model.sv tb/sf_tb.sv
BENCH_CELLS := $(BENCH_DIR)/cells.v
BENCH_PERIOD := 0.943

# Take the design's files from design.json, or every RTL file until it lists them
BENCH_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
ifeq ($(strip $(BENCH_RTL)),)
BENCH_RTL := rtl/sf_pkg.sv $(filter-out rtl/sf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
BENCH_RTL += sim/fakeram7_2048x39.v

# One run for each entry, as sign-off runs them
BENCH_RUNS := workload latency idle reset_clk reset_fclk victims errors way_disable random:1 random:2 random:3 protocol

# Defines of a build, such as a checker that reaches inside the design
BENCH_DEFINES ?=

.PHONY: sim sim-build

sim-build: $(BENCH_DIR)/$(BENCH_TOP)

$(BENCH_CELLS):
	mkdir -p $(BENCH_DIR)
	$(call sim_cell_models,$@)

$(BENCH_DIR)/$(BENCH_TOP): $(BENCH_FILES) $(BENCH_RTL) $(BENCH_CELLS)
	mkdir -p $(BENCH_DIR)
	$(call sim_build,$(BENCH_TOP),$(BENCH_DIR),$(BENCH_DEFINES) $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES))

# Run one test: make sim-random SEED=2
SEED ?= 1
sim-%: $(BENCH_DIR)/$(BENCH_TOP)
	tb/run.sh $(BENCH_DIR)/$(BENCH_TOP) $(BENCH_DIR)/logs $(BENCH_PERIOD) "+test=$* +seed=$(SEED)"

sim: $(BENCH_DIR)/$(BENCH_TOP)
	tb/run.sh $(BENCH_DIR)/$(BENCH_TOP) $(BENCH_DIR)/logs $(BENCH_PERIOD) $(foreach run,$(BENCH_RUNS),"+test=$(firstword $(subst :, ,$(run))) +seed=$(or $(word 2,$(subst :, ,$(run))),1)")

# Run every run over each seed, up to four at a time. The random runs differ
# only by their seeds, so they become one run for each seed of the list.
SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12
SEED_JOBS ?= 4
SEED_RUN_SECONDS ?= 600
SEEDS_BENCH ?= $(BENCH_DIR)/$(BENCH_TOP)
SEEDS_LOGS ?= $(BENCH_DIR)/seeds/$(BENCH_PERIOD)

.PHONY: sim-seeds sim-seeds-case

sim-seeds: $(SEEDS_BENCH)
	@tb/seeds.sh $(SEEDS_BENCH) $(SEEDS_LOGS) $(BENCH_PERIOD) $(SEED_JOBS) "$(SEEDS)" $(SEED_RUN_SECONDS) \
	    $(foreach run,$(BENCH_RUNS),"+test=$(firstword $(subst :, ,$(run)))") \
	    && echo "PASS sim-seeds" || { echo "FAIL sim-seeds"; exit 1; }

# The bad case is a copy of the bench whose latency run wants every hit in
# 7 cycles, so that a hit that waits for a slot fails it. The
# target must list those runs and no other, and end with a failure.
SEEDS_CASE := seeds_latency_seven
SEEDS_CASE_DIR := $(BENCH_DIR)/seeds_case

$(SEEDS_CASE_DIR)/$(BENCH_TOP): $(BENCH_FILES) $(BENCH_RTL) $(BENCH_CELLS) tests/cases/$(SEEDS_CASE).sed
	@mkdir -p $(SEEDS_CASE_DIR)/tb
	@for file in $(BENCH_FILES); do cp $$file $(SEEDS_CASE_DIR)/tb/; done
	sed -f tests/cases/$(SEEDS_CASE).sed tb/sf_tb.sv > $(SEEDS_CASE_DIR)/tb/sf_tb.sv
	@! cmp -s tb/sf_tb.sv $(SEEDS_CASE_DIR)/tb/sf_tb.sv || { echo "the case tests/cases/$(SEEDS_CASE).sed changed nothing"; exit 1; }
	$(call sim_build,$(BENCH_TOP),$(SEEDS_CASE_DIR),$(BENCH_DEFINES) $(BENCH_RTL) $(BENCH_CELLS) $(addprefix $(SEEDS_CASE_DIR)/,$(BENCH_FILES)))

sim-seeds-case: $(SEEDS_CASE_DIR)/$(BENCH_TOP)
	@echo "bad case tests/cases/$(SEEDS_CASE).sed, expecting sim-seeds to fail latency at seeds 1 and 2"
	@if $(MAKE) --no-print-directory sim-seeds SEEDS="1 2" BENCH_RUNS="latency idle" SEEDS_BENCH=$(SEEDS_CASE_DIR)/$(BENCH_TOP) \
	    SEEDS_LOGS=$(SEEDS_CASE_DIR)/seeds > $(SEEDS_CASE_DIR)/seeds.log 2>&1; then \
	  cat $(SEEDS_CASE_DIR)/seeds.log; echo "sim-seeds passed the case $(SEEDS_CASE)"; echo "FAIL sim-seeds-case"; exit 1; fi
	@grep "^FAIL\|runs in" $(SEEDS_CASE_DIR)/seeds.log
	@test "$$(grep -c '^FAIL latency  *seed [12] .*RD_S hit of core' $(SEEDS_CASE_DIR)/seeds.log)" = 2 \
	    -a "$$(grep -c '^FAIL ' $(SEEDS_CASE_DIR)/seeds.log)" = 3 \
	    -a "$$(grep -c '^FAIL sim-seeds' $(SEEDS_CASE_DIR)/seeds.log)" = 1 \
	    || { echo "sim-seeds did not list exactly the two latency runs"; echo "FAIL sim-seeds-case"; exit 1; }
	@echo "PASS sim-seeds-case"

# Compare every run's port trace with the core clock gate as designed and
# forced open, and stop at the first difference. The bench is built apart,
# with the traces and the leaf gate check that reach inside the design.
GATE_COMPARE_DIR ?= $(BENCH_DIR)/gate_compare
GATE_COMPARE_BENCH ?= $(GATE_COMPARE_DIR)/$(BENCH_TOP)

.PHONY: sim-gate-compare

$(GATE_COMPARE_DIR)/$(BENCH_TOP): $(BENCH_FILES) $(BENCH_RTL) $(BENCH_CELLS)
	mkdir -p $(GATE_COMPARE_DIR)
	$(call sim_build,$(BENCH_TOP),$(GATE_COMPARE_DIR),+define+SF_GATE_COMPARE $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES))

sim-gate-compare: $(GATE_COMPARE_BENCH)
	@mkdir -p $(GATE_COMPARE_DIR)
	@test -x $(GATE_COMPARE_BENCH) || { echo "sim-gate-compare: no bench at $(GATE_COMPARE_BENCH)"; echo "FAIL sim-gate-compare"; exit 1; }
	@for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run#*:}; [ "$$seed" = "$$run" ] && seed=1; \
	  name=$$test-$$seed; \
	  for mode in gated open; do \
	    option=; [ $$mode = open ] && option=+gate_open; \
	    rm -f $(GATE_COMPARE_DIR)/$$name.$$mode.trace; \
	    $(GATE_COMPARE_BENCH) +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD) $$option +gate_check_report \
	        +trace=$(GATE_COMPARE_DIR)/$$name.$$mode.trace > $(GATE_COMPARE_DIR)/$$name.$$mode.log 2>&1; \
	    test -s $(GATE_COMPARE_DIR)/$$name.$$mode.trace \
	        || { echo "sim-gate-compare: $$name wrote no trace with the gate $$mode"; echo "FAIL sim-gate-compare"; exit 1; }; \
	  done; \
	  lines=$$(wc -l < $(GATE_COMPARE_DIR)/$$name.open.trace); \
	  if ! difference=$$(cmp $(GATE_COMPARE_DIR)/$$name.gated.trace $(GATE_COMPARE_DIR)/$$name.open.trace 2>&1); then \
	    line=$$(echo "$$difference" | sed -n 's/.* line \([0-9]*\).*/\1/p'); \
	    echo "sim-gate-compare: $$name differs at trace line $${line:-?} of $$lines"; \
	    [ -n "$$line" ] && echo "  gated: $$(sed -n "$${line}p" $(GATE_COMPARE_DIR)/$$name.gated.trace | cut -c1-160)"; \
	    [ -n "$$line" ] && echo "  open:  $$(sed -n "$${line}p" $(GATE_COMPARE_DIR)/$$name.open.trace | cut -c1-160)"; \
	    [ -n "$$line" ] || echo "  $$difference"; \
	    grep -m 1 "%Error\|BENCH FAIL\|sf_gate_check" $(GATE_COMPARE_DIR)/$$name.gated.log | sed 's/^/  gated run: /'; \
	    echo "FAIL sim-gate-compare"; exit 1; \
	  fi; \
	  closed=$$(grep -c "sf_gate_check" $(GATE_COMPARE_DIR)/$$name.gated.log); \
	  [ "$$closed" = 0 ] || { grep -m 1 "sf_gate_check" $(GATE_COMPARE_DIR)/$$name.gated.log; \
	      echo "sim-gate-compare: $$name enabled $$closed leaf gates under the closed core gate"; echo "FAIL sim-gate-compare"; exit 1; }; \
	  for mode in gated open; do \
	    last=$$(grep -v '^- ' $(GATE_COMPARE_DIR)/$$name.$$mode.log | tail -n 1); \
	    [ "$$last" = "BENCH PASS" ] \
	        || { echo "sim-gate-compare: $$name with the gate $$mode ended with '$$last'"; echo "FAIL sim-gate-compare"; exit 1; }; \
	  done; \
	  echo "sim-gate-compare: $$name same in $$lines trace lines"; \
	done; \
	echo "PASS sim-gate-compare"

# Check the flush rate cycle by cycle, in a bench built apart with a checker
# bound into the slice, on every run that flushes
FLUSH_CHECK_DIR ?= $(BENCH_DIR)/flush_check
FLUSH_CHECK_RTL ?= $(BENCH_RTL)
FLUSH_CHECK_RUNS ?= reset_clk errors way_disable protocol

.PHONY: sim-flush-check sim-flush-case

$(FLUSH_CHECK_DIR)/$(BENCH_TOP): $(BENCH_FILES) $(FLUSH_CHECK_RTL) $(BENCH_CELLS)
	mkdir -p $(FLUSH_CHECK_DIR)
	$(call sim_build,$(BENCH_TOP),$(FLUSH_CHECK_DIR),+define+SF_FLUSH_CHECK $(FLUSH_CHECK_RTL) $(BENCH_CELLS) $(BENCH_FILES))

sim-flush-check: $(FLUSH_CHECK_DIR)/$(BENCH_TOP)
	tb/run.sh $(FLUSH_CHECK_DIR)/$(BENCH_TOP) $(FLUSH_CHECK_DIR)/logs $(BENCH_PERIOD) $(foreach run,$(FLUSH_CHECK_RUNS),"+test=$(run) +seed=1")

# The bad cases are copies of the RTL whose walker starts its steps too late
# or too early, or its first operation a slot late, or whose ingress ends a
# step after its first way. Each names the file that it changes and the
# message with which the flush check must fail way_disable. The first two also name the message with which the bench's
# own one-way flush time must fail the run when the check only reports.
FLUSH_CASES := flush_spacing_sixteen flush_step_at_once flush_step_ends_early flush_first_late
FLUSH_CASE_DIR := $(BENCH_DIR)/flush_case

flush_spacing_sixteen_FILE := rtl/sf_scrub.sv
flush_spacing_sixteen_CHECK := flush operation due at free-clock cycle [0-9]* not started at cycle [0-9]*, with nothing else waiting
flush_spacing_sixteen_BENCH := one-way flush still running
flush_step_at_once_FILE := rtl/sf_scrub.sv
flush_step_at_once_CHECK := flush operation of set [0-9]* started 6 cycles after the walker's operation before, least 8
flush_step_at_once_BENCH := one-way flush ended [0-9]* cycles after the way-disable write, faster than one set every eight cycles
flush_step_ends_early_FILE := rtl/sf_ingress.sv
flush_step_ends_early_CHECK := flush step of set [0-9]* ended with ways [0-9a-f]* of [0-9a-f]*
flush_first_late_FILE := rtl/sf_scrub.sv
flush_first_late_CHECK := first flush operation of the WAY_DISABLE write of free-clock cycle [0-9]* due at cycle [0-9]* not started at cycle [0-9]*, with nothing else waiting

# Copy the RTL with the case applied, keeping the copy's dates while it
# stays the same, then build the bench on it and run way_disable
define flush_case_run
	@mkdir -p $(FLUSH_CASE_DIR)/$(1)/rtl
	@for file in $(BENCH_RTL); do cmp -s $$file $(FLUSH_CASE_DIR)/$(1)/rtl/$${file##*/} || cp $$file $(FLUSH_CASE_DIR)/$(1)/rtl/; done
	@sed -f tests/cases/$(1).sed $($(1)_FILE) > $(FLUSH_CASE_DIR)/$(1)/case.sv
	@! cmp -s $($(1)_FILE) $(FLUSH_CASE_DIR)/$(1)/case.sv || { echo "the case tests/cases/$(1).sed changed nothing"; echo "FAIL sim-flush-case"; exit 1; }
	@cmp -s $(FLUSH_CASE_DIR)/$(1)/case.sv $(FLUSH_CASE_DIR)/$(1)/rtl/$(notdir $($(1)_FILE)) \
	    || cp $(FLUSH_CASE_DIR)/$(1)/case.sv $(FLUSH_CASE_DIR)/$(1)/rtl/$(notdir $($(1)_FILE))
	@$(MAKE) --no-print-directory $(FLUSH_CASE_DIR)/$(1)/$(BENCH_TOP) FLUSH_CHECK_DIR=$(FLUSH_CASE_DIR)/$(1) \
	    FLUSH_CHECK_RTL="$(addprefix $(FLUSH_CASE_DIR)/$(1)/rtl/,$(notdir $(BENCH_RTL)))"
	@echo "bad case tests/cases/$(1).sed on $($(1)_FILE), expecting way_disable to fail"
	@if tb/run.sh $(FLUSH_CASE_DIR)/$(1)/$(BENCH_TOP) $(FLUSH_CASE_DIR)/$(1)/logs $(BENCH_PERIOD) "+test=way_disable +seed=1" \
	    $(if $($(1)_BENCH),"+test=way_disable +seed=1 +flush_check_report"); then \
	  echo "way_disable passed the case $(1)"; echo "FAIL sim-flush-case"; exit 1; fi
	@grep -q "CHECK FAILED: $($(1)_CHECK)" $(FLUSH_CASE_DIR)/$(1)/logs/test=way_disable,seed=1.log \
	    || { echo "the flush check did not fail the case $(1)"; echo "FAIL sim-flush-case"; exit 1; }
	$(if $($(1)_BENCH),@grep -q "CHECK FAILED: $($(1)_BENCH)" $(FLUSH_CASE_DIR)/$(1)/logs/test=way_disable$(,)seed=1$(,)flush_check_report.log \
	    || { echo "the bench's flush time did not fail the case $(1)"; echo "FAIL sim-flush-case"; exit 1; })

endef

, := ,

sim-flush-case:
	$(foreach case,$(FLUSH_CASES),$(call flush_case_run,$(case)))
	@echo "PASS sim-flush-case"

# Bad copies for the protocol cases whose acknowledges are held until their
# checks have run. Each names the file that it changes and the messages with
# which the protocol run must fail. The first two let an acknowledge go
# early in the bench, the third lets requests pass a waiting cluster victim.
PROTOCOL_CASES := protocol_victim_acked protocol_unique_acked tracker_match_skips_victims
PROTOCOL_CASE_DIR := $(BENCH_DIR)/protocol_case

protocol_victim_acked_FILE := tb/sf_tb.sv
protocol_victim_acked_CHECKS := case_victim_line_in_two_clusters: 1 INVs of line a wait, expected 2
protocol_unique_acked_FILE := tb/sf_tb.sv
protocol_unique_acked_CHECKS := case_waiting_entry_global_way: RD_U of v completed before the misses
tracker_match_skips_victims_FILE := rtl/sf_tracker.sv
tracker_match_skips_victims_CHECKS := case_victim_line_in_two_clusters: RD_U of line a completed while both INVs of a waited \
    | case_victim_line_in_two_clusters: RSNP_RSP of line a left while both INVs of a waited

# Copy the sources with the case applied, build the bench on the copy and
# run protocol, which must fail with every message of the case
define protocol_case_run
	@mkdir -p $(PROTOCOL_CASE_DIR)/$(1)
	@for file in $(BENCH_RTL) $(BENCH_FILES); do mkdir -p $(PROTOCOL_CASE_DIR)/$(1)/$$(dirname $$file); \
	    cmp -s $$file $(PROTOCOL_CASE_DIR)/$(1)/$$file || cp $$file $(PROTOCOL_CASE_DIR)/$(1)/$$file; done
	@sed -f tests/cases/$(1).sed $($(1)_FILE) > $(PROTOCOL_CASE_DIR)/$(1)/case.sv
	@! cmp -s $($(1)_FILE) $(PROTOCOL_CASE_DIR)/$(1)/case.sv || { echo "the case tests/cases/$(1).sed changed nothing"; echo "FAIL sim-protocol-case"; exit 1; }
	@cmp -s $(PROTOCOL_CASE_DIR)/$(1)/case.sv $(PROTOCOL_CASE_DIR)/$(1)/$($(1)_FILE) \
	    || cp $(PROTOCOL_CASE_DIR)/$(1)/case.sv $(PROTOCOL_CASE_DIR)/$(1)/$($(1)_FILE)
	@echo "bad case tests/cases/$(1).sed on $($(1)_FILE), expecting protocol to fail"
	@test $(PROTOCOL_CASE_DIR)/$(1)/$(BENCH_TOP) -nt $(PROTOCOL_CASE_DIR)/$(1)/$($(1)_FILE) \
	    || $(call sim_build,$(BENCH_TOP),$(PROTOCOL_CASE_DIR)/$(1),$(BENCH_DEFINES) $(addprefix $(PROTOCOL_CASE_DIR)/$(1)/,$(BENCH_RTL)) $(BENCH_CELLS) $(addprefix $(PROTOCOL_CASE_DIR)/$(1)/,$(BENCH_FILES))) \
	    > $(PROTOCOL_CASE_DIR)/$(1)/build.log 2>&1 || { tail -20 $(PROTOCOL_CASE_DIR)/$(1)/build.log; echo "FAIL sim-protocol-case"; exit 1; }
	@if tb/run.sh $(PROTOCOL_CASE_DIR)/$(1)/$(BENCH_TOP) $(PROTOCOL_CASE_DIR)/$(1)/logs $(BENCH_PERIOD) "+test=protocol +seed=1"; then \
	  echo "protocol passed the case $(1)"; echo "FAIL sim-protocol-case"; exit 1; fi
	@echo "$($(1)_CHECKS)" | tr '|' '\n' | sed 's/^ *//; s/ *$$//' | while IFS= read -r check; do \
	  grep -q "CHECK FAILED: $$check" $(PROTOCOL_CASE_DIR)/$(1)/logs/test=protocol,seed=1.log \
	      || { echo "protocol did not fail the case $(1) with '$$check'"; echo "FAIL sim-protocol-case"; exit 1; }; \
	done

endef

.PHONY: sim-protocol-case

sim-protocol-case: $(BENCH_CELLS)
	$(foreach case,$(PROTOCOL_CASES),$(call protocol_case_run,$(case)))
	@echo "PASS sim-protocol-case"
