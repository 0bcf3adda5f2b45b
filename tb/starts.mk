# Port traces of a netlist from several random starts
#
# The bench is built on a netlist with the port trace (SF_PORT_TRACE) and
# registers, memories and the bench's four-state variables filled at random,
# and each run of a design description goes from three random starts and from
# all ones. Outputs that the interface qualifies, from the reset on, must be
# the same in every start: the slice's cycles after reset must not depend on
# power-up contents, nor the bench's stimulus on its own start state.
# scripts/trace_compare.py judges each run's traces.
#   make gate-start-compare START_NETLIST=build/flow/final.v START_JSON=design.json START_PERIOD=0.943

START_NETLIST ?= $(FAST_FLOW)/final.v
START_JSON ?= build/func/design.json
START_PERIOD ?= 0.833
START_NAME ?= $(subst /,_,$(patsubst build/%,%,$(basename $(START_NETLIST))))
START_DIR ?= build/starts/$(START_NAME)
START_THREADS ?= 4
# Runs: all of the description's, or the plusargs given, one string a line
START_RUNS ?=
# A sed file applied to the bench's sf_tb.sv, for the bad case
START_BENCH_CASE ?=

.PHONY: gate-start-compare gate-start-case

# Starts: three random seeds and all ones
START_SEEDS := seed1 seed2 seed3 ones

START_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(START_JSON)"))["bench"]["files"]))' 2>/dev/null)

gate-start-compare: func-src $(START_JSON)
	@test -s $(START_NETLIST) || { echo "gate-start-compare: no netlist $(START_NETLIST)"; echo "FAIL gate-start-compare"; exit 1; }
	@test -n "$(strip $(START_BENCH_FILES))" || { echo "gate-start-compare: no bench files in $(START_JSON)"; echo "FAIL gate-start-compare"; exit 1; }
	@rm -rf $(START_DIR)/bench $(START_DIR)/runs && mkdir -p $(START_DIR)/bench $(START_DIR)/runs
	@cp $(START_BENCH_FILES) $(START_DIR)/bench/
	$(if $(START_BENCH_CASE),@sed -i -f $(START_BENCH_CASE) $(START_DIR)/bench/sf_tb.sv)
	@sed -n -E 's/^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+.*/\1/p' $(START_NETLIST) | sort -u > $(START_DIR)/cells.txt
	@tclsh scripts/cell_models.tcl $(START_DIR)/cells.txt $(KIT_VERILOG) $(START_DIR)/cell_models.v
	@echo "gate-start-compare: building the traced bench on $(START_NETLIST), log $(START_DIR)/build.log"
	@$(GATE_SIM_BUILD) +define+SF_PORT_TRACE --top-module $(BENCH_TOP) --Mdir $(START_DIR)/obj -o ../$(BENCH_TOP) \
	    $(GATE_KIT_FILES) $(START_DIR)/cell_models.v sim/fakeram7_2048x39.v $(START_NETLIST) \
	    $(addprefix $(START_DIR)/bench/,$(notdir $(START_BENCH_FILES))) > $(START_DIR)/build.log 2>&1 \
	    || { tail -20 $(START_DIR)/build.log; echo "FAIL gate-start-compare: the bench did not build"; exit 1; }
	@if [ -n "$(START_RUNS)" ]; then printf '%s\n' $(START_RUNS); else \
	  python3 -c 'import json; print("\n".join(json.load(open("$(START_JSON)"))["bench"]["plusargs"]))'; fi > $(START_DIR)/runs.txt
	@test -s $(START_DIR)/runs.txt || { echo "gate-start-compare: no runs"; echo "FAIL gate-start-compare"; exit 1; }
	@echo "gate-start-compare: $$(wc -l < $(START_DIR)/runs.txt) runs at $(START_PERIOD) ns from $(START_SEEDS)"
	@number=0; while IFS= read -r run; do number=$$((number + 1)); \
	  for start in $(START_SEEDS); do echo "$$number $$start $$run"; done; done < $(START_DIR)/runs.txt \
	| xargs -P $(START_THREADS) -L 1 sh -c 'number=$$0; start=$$1; shift; \
	    case $$start in ones) options=+verilator+rand+reset+1;; *) options="+verilator+rand+reset+2 +verilator+seed+$${start#seed}";; esac; \
	    name=$(START_DIR)/runs/$$number.$$start; rm -f $$name.trace; \
	    $(START_DIR)/$(BENCH_TOP) "$$@" +period_ns=$(START_PERIOD) $$options +trace=$$name.trace > $$name.log 2>&1; \
	    echo $$? > $$name.status'
	@status=0; number=0; while IFS= read -r run; do number=$$((number + 1)); \
	  for start in $(START_SEEDS); do \
	    name=$(START_DIR)/runs/$$number.$$start; \
	    last=$$(grep -v '^- ' $$name.log | tail -n 1); \
	    if [ "$$(cat $$name.status 2>/dev/null)" != 0 -o "$$last" != "BENCH PASS" ]; then \
	      echo "  $$run from $$start: FAIL $$(grep -m 1 'BENCH FAIL\|%Error' $$name.log)"; status=1; fi; \
	  done; \
	  echo "$$run:"; \
	  python3 scripts/trace_compare.py $(START_DIR)/runs/$$number.seed1.trace \
	      $(addprefix $(START_DIR)/runs/$$number.,$(addsuffix .trace,$(filter-out seed1,$(START_SEEDS)))) \
	      > $(START_DIR)/runs/$$number.compare.txt || status=1; \
	  sed 's|^$(START_DIR)/runs/|  |' $(START_DIR)/runs/$$number.compare.txt; \
	done < $(START_DIR)/runs.txt; \
	[ $$status = 0 ] && echo "PASS gate-start-compare $(START_NETLIST)" || { echo "FAIL gate-start-compare $(START_NETLIST)"; exit 1; }

# The bad case: the bench with its clocks left to the random start must fail
gate-start-case:
	@echo "gate-start-case: the bench's clocks left to the random start, expecting gate-start-compare to fail"
	@if $(MAKE) --no-print-directory gate-start-compare START_DIR=$(START_DIR)_case START_RUNS=+test=protocol \
	    START_BENCH_CASE=tests/cases/bench_clock_start.sed > $(START_DIR)_case.log 2>&1; then \
	  cat $(START_DIR)_case.log; echo "gate-start-case: the comparison passed a bench that starts its clocks at random"; \
	  echo "FAIL gate-start-case"; exit 1; fi
	@grep -q "first clk difference\|first fclk difference" $(START_DIR)_case.log \
	    || { tail -20 $(START_DIR)_case.log; echo "gate-start-case: failed without a trace difference"; echo "FAIL gate-start-case"; exit 1; }
	@grep "difference\|reference:\|this one:\|seed\|ones" $(START_DIR)_case.log | head -12
	@echo "PASS gate-start-case"
