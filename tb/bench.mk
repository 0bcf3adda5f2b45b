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
