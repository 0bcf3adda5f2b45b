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

.PHONY: sim sim-build

sim-build: $(BENCH_DIR)/$(BENCH_TOP)

$(BENCH_CELLS):
	mkdir -p $(BENCH_DIR)
	$(call sim_cell_models,$@)

$(BENCH_DIR)/$(BENCH_TOP): $(BENCH_FILES) $(BENCH_RTL) $(BENCH_CELLS)
	mkdir -p $(BENCH_DIR)
	$(call sim_build,$(BENCH_TOP),$(BENCH_DIR),$(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES))

# Run one test: make sim-random SEED=2
SEED ?= 1
sim-%: $(BENCH_DIR)/$(BENCH_TOP)
	tb/run.sh $(BENCH_DIR)/$(BENCH_TOP) $(BENCH_DIR)/logs $(BENCH_PERIOD) "+test=$* +seed=$(SEED)"

sim: $(BENCH_DIR)/$(BENCH_TOP)
	tb/run.sh $(BENCH_DIR)/$(BENCH_TOP) $(BENCH_DIR)/logs $(BENCH_PERIOD) $(foreach run,$(BENCH_RUNS),"+test=$(firstword $(subst :, ,$(run))) +seed=$(or $(word 2,$(subst :, ,$(run))),1)")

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

# Check the spacing and progress of flush operations cycle by cycle, in a
# bench built apart with a checker bound into the slice. The bad case is a
# copy of the RTL whose walker spaces its flush steps by sixteen cycles.
FLUSH_CHECK_DIR ?= $(BENCH_DIR)/flush_check
FLUSH_CHECK_RTL ?= $(BENCH_RTL)
FLUSH_CHECK_RUNS ?= reset_clk errors way_disable
FLUSH_CASE ?= tests/cases/flush_spacing_sixteen.sed
FLUSH_CASE_FILE ?= rtl/sf_scrub.sv
FLUSH_CASE_DIR ?= $(BENCH_DIR)/flush_case

.PHONY: sim-flush-check sim-flush-case

$(FLUSH_CHECK_DIR)/$(BENCH_TOP): $(BENCH_FILES) $(FLUSH_CHECK_RTL) $(BENCH_CELLS)
	mkdir -p $(FLUSH_CHECK_DIR)
	$(call sim_build,$(BENCH_TOP),$(FLUSH_CHECK_DIR),+define+SF_FLUSH_CHECK $(FLUSH_CHECK_RTL) $(BENCH_CELLS) $(BENCH_FILES))

sim-flush-check: $(FLUSH_CHECK_DIR)/$(BENCH_TOP)
	tb/run.sh $(FLUSH_CHECK_DIR)/$(BENCH_TOP) $(FLUSH_CHECK_DIR)/logs $(BENCH_PERIOD) $(foreach run,$(FLUSH_CHECK_RUNS),"+test=$(run) +seed=1")

# Copy the RTL with the case applied to one file
$(FLUSH_CASE_DIR)/rtl/stamp: $(BENCH_RTL) $(FLUSH_CASE)
	@mkdir -p $(FLUSH_CASE_DIR)/rtl
	cp $(BENCH_RTL) $(FLUSH_CASE_DIR)/rtl/
	sed -f $(FLUSH_CASE) $(FLUSH_CASE_FILE) > $(FLUSH_CASE_DIR)/rtl/$(notdir $(FLUSH_CASE_FILE))
	@cmp -s $(FLUSH_CASE_FILE) $(FLUSH_CASE_DIR)/rtl/$(notdir $(FLUSH_CASE_FILE)) \
	    && { echo "the case $(FLUSH_CASE) changed nothing"; exit 1; } || true
	@touch $@

# way_disable opens with a one-way flush while nothing else waits. On the
# copy, the flush check must fail the run there, and the bench's own flush
# time must fail the second run, in which the check only reports.
FLUSH_CASE_LOGS = $(FLUSH_CASE_DIR)/logs

sim-flush-case: $(FLUSH_CASE_DIR)/rtl/stamp
	@$(MAKE) --no-print-directory $(FLUSH_CASE_DIR)/$(BENCH_TOP) FLUSH_CHECK_DIR=$(FLUSH_CASE_DIR) \
	    FLUSH_CHECK_RTL="$(addprefix $(FLUSH_CASE_DIR)/rtl/,$(notdir $(BENCH_RTL)))"
	@echo "bad case $(FLUSH_CASE), expecting way_disable to fail twice"
	@if tb/run.sh $(FLUSH_CASE_DIR)/$(BENCH_TOP) $(FLUSH_CASE_LOGS) $(BENCH_PERIOD) "+test=way_disable +seed=1" \
	    "+test=way_disable +seed=1 +flush_check_report"; then echo "way_disable passed the case"; echo "FAIL sim-flush-case"; exit 1; fi
	@grep -q "CHECK FAILED: flush operation started .* with nothing else waiting" $(FLUSH_CASE_LOGS)/test=way_disable,seed=1.log \
	    || { echo "the flush check did not fail the run"; echo "FAIL sim-flush-case"; exit 1; }
	@grep -q "CHECK FAILED: one-way flush still running" $(FLUSH_CASE_LOGS)/test=way_disable,seed=1,flush_check_report.log \
	    || { echo "the bench did not fail the slow flush"; echo "FAIL sim-flush-case"; exit 1; }
	@grep -h -m 1 "CHECK FAILED" $(FLUSH_CASE_LOGS)/*.log
	@echo "PASS sim-flush-case"
