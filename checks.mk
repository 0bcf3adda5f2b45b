# Project checks beside sign-off

CHECKS_DIR ?= build/checks
CHECKS_THREADS ?= 2
KIT_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_LIBERTY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
PLACED_DIR ?= build/flow

.PHONY: check-scan check-xprop check-cells check-power-ratio check-cases

# Gate-level simulation with the kit's cell models

GATE_KIT_FILES = $(filter-out %_SEQ_RVT_TT_220101.v,$(wildcard $(KIT_VERILOG)/asap7sc7p5t_*_RVT_*.v))

# Scan shift through every chain

SCAN_NETLIST ?= $(PLACED_DIR)/4_gplace.v
SCAN_RECORD ?= $(PLACED_DIR)/reports/scan_chains.txt
SCAN_DIR ?= $(CHECKS_DIR)/scan/$(basename $(notdir $(SCAN_NETLIST)))

# Run: $(1) netlist, $(2) chain record, $(3) folder
define scan_check
	@mkdir -p $(3)
	@echo "check-scan: tracing chains in $(1)"
	tclsh scripts/scan_trace.tcl $(1) $(2) $(3)
	tclsh scripts/cell_models.tcl $(3)/cells.txt $(KIT_VERILOG) $(3)/cell_models.v
	@md5sum $(3)/cell_models.v | cmp -s - $(3)/cell_models.v.stamp || md5sum $(3)/cell_models.v > $(3)/cell_models.v.stamp
	@echo "check-scan: building the simulation in $(3), log $(3)/build.log"
	@test $(3)/scan_shift_tb -nt $(1) -a $(3)/scan_shift_tb -nt scripts/scan_shift_tb.sv -a $(3)/scan_shift_tb -nt $(3)/cell_models.v.stamp \
	    && echo "check-scan: the simulation is up to date" || \
	$(GATE_SIM_BUILD) --top-module scan_shift_tb --Mdir $(3)/obj -o ../scan_shift_tb \
	    $(GATE_KIT_FILES) $(3)/cell_models.v sim/fakeram7_2048x39.v $(1) scripts/scan_shift_tb.sv \
	    > $(3)/build.log 2>&1 || { tail -20 $(3)/build.log; echo "FAIL check-scan: the simulation did not build"; exit 1; }
	@echo "check-scan: shifting"
	@$(3)/scan_shift_tb +expected=$(abspath $(3))/expected.txt $(GATE_SIM_RUN_FLAGS) 2>&1 | tee $(3)/shift.log | grep -v "^- "
	@grep -q "^SCAN PASS" $(3)/shift.log && echo "PASS check-scan $(1)" || { echo "FAIL check-scan $(1)"; exit 1; }
endef

check-scan:
	$(call scan_check,$(SCAN_NETLIST),$(SCAN_RECORD),$(SCAN_DIR))

# Four-state run with no unknown control output after reset

XPROP_DIR ?= $(CHECKS_DIR)/xprop
XPROP_RTL ?= $(filter-out sim/%,$(DESIGN_FILES)) sim/fakeram7_2048x39.v
XPROP_CASE ?= tests/cases/check_xprop_no_reset.sed
XPROP_CASE_FILE ?= rtl/sf_cluster_port.sv
XPROP_PLUSARGS ?=

# The clock gate cell is the LVT one, so its model is renamed from the kit's RVT model
$(XPROP_DIR)/cells.v:
	@mkdir -p $(dir $@)
	$(call sim_cell_models,$@)

# Run: $(1) RTL files, $(2) folder
# Assertion errors from the design's own checks also fail the run, because a
# run that ends in error proves nothing about the outputs.
define xprop_check
	@mkdir -p $(2)
	@printf '%s\n' $(XPROP_PLUSARGS) $(1) $(abspath $(XPROP_DIR))/cells.v scripts/xprop_tb.sv > $(2)/files.f
	@echo "check-xprop: four-state run of $(words $(1)) files, log $(2)/run.log"
	@$(call xprop_sim,$(2)/files.f,xprop_tb,$(2)/run.log) | grep "^xprop\|XPROP"
	@errors=$$(grep -c "^ERROR" $(2)/run.log); status=$$(cat $(2)/run.log.status); \
	if [ "$$status" = 0 ] && grep -q "^XPROP PASS" $(2)/run.log; then echo "PASS check-xprop"; \
	else grep -m 3 -A 1 "^ERROR" $(2)/run.log; \
	  echo "FAIL check-xprop, exit $$status, $$errors errors, log $(2)/run.log"; exit 1; fi
endef

check-xprop: $(XPROP_DIR)/cells.v
	$(call xprop_check,$(XPROP_RTL),$(XPROP_DIR)/rtl)

# Copy the RTL with one control register left without reset
$(XPROP_DIR)/bad/files: $(XPROP_RTL) $(XPROP_CASE)
	@mkdir -p $(XPROP_DIR)/bad/rtl
	cp $(XPROP_RTL) $(XPROP_DIR)/bad/rtl/
	sed -f $(XPROP_CASE) $(XPROP_CASE_FILE) > $(XPROP_DIR)/bad/rtl/$(notdir $(XPROP_CASE_FILE))
	@cmp -s $(XPROP_CASE_FILE) $(XPROP_DIR)/bad/rtl/$(notdir $(XPROP_CASE_FILE)) \
	    && { echo "the case $(XPROP_CASE) changed nothing"; exit 1; } || true
	@touch $@

check-xprop-case: $(XPROP_DIR)/cells.v $(XPROP_DIR)/bad/files
	$(call xprop_check,$(addprefix $(XPROP_DIR)/bad/rtl/,$(notdir $(XPROP_RTL))),$(XPROP_DIR)/bad)

# Standard-cell SLVT share and banned cells

SLVT_MAX_PERCENT = 35
CELLS_DESIGN ?= $(lastword $(sort $(wildcard $(PLACED_DIR)/[0-9]_*.def)))
BANNED_MAX ?=

check-cells:
	@test -n "$(CELLS_DESIGN)" || { echo "check-cells: no placed DEF in $(PLACED_DIR)"; echo "FAIL check-cells"; exit 1; }
	tclsh scripts/check_cells.tcl $(CELLS_DESIGN) $(SLVT_MAX_PERCENT) $(BANNED_MAX)

# Idle against full-load standard-cell power

IDLE_MAX_PERCENT = 15
POWER_MATCH_MIN = 95
POWER_DIR ?= $(CHECKS_DIR)/power
# Take the final layout with its extracted wires, or else the last one from
# placement on, so the clock tree counts once it exists
POWER_DEF ?= $(or $(wildcard $(PLACED_DIR)/final.def),$(lastword $(sort $(wildcard $(PLACED_DIR)/[5-9]_*.def))))
POWER_SPEF ?= $(if $(filter %/final.def,$(POWER_DEF)),$(dir $(POWER_DEF))final.spef)
POWER_SDC ?= constraints/sf_slice_func.sdc
POWER_FULL ?= $(POWER_DIR)/workload.act
POWER_IDLE ?= $(POWER_DIR)/idle.act
POWER_LIBERTY = $(foreach group,INVBUF_%_TT_nldm_220122.lib.gz SIMPLE_%_TT_nldm_211120.lib.gz AO_%_TT_nldm_211120.lib.gz \
	OA_%_TT_nldm_211120.lib.gz SEQ_%_TT_nldm_220123.lib,$(foreach flavour,RVT LVT SLVT,$(KIT_LIBERTY)/asap7sc7p5t_$(subst %,$(flavour),$(group)))) \
	$(KIT_LIBERTY)/fakeram7_2048x39.lib
POWER_LEF = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_2048x39.lef)
POWER_RC ?= $(FLOW_HOME)/platforms/asap7/setRC.tcl
POWER_TOOL ?= openroad

# Build the RTL testbench with the activity dump bound into it
$(POWER_DIR)/sf_tb: $(BENCH_FILES) $(BENCH_RTL) scripts/power_dump.sv
	@mkdir -p $(POWER_DIR)
	$(call sim_cell_models,$(POWER_DIR)/cells.v)
	@echo "check-power-ratio: building the testbench with the activity dump, log $(POWER_DIR)/build.log"
	@$(SIM_COMPILE) $(SIM_FLAGS) $(POWER_SIM_TRACE) --top-module sf_tb --Mdir $(POWER_DIR)/obj -o ../sf_tb \
	    $(BENCH_RTL) $(POWER_DIR)/cells.v $(BENCH_FILES) scripts/power_dump.sv > $(POWER_DIR)/build.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/build.log; echo "FAIL check-power-ratio: the testbench did not build"; exit 1; }

# Run once for the verdict and the window, then again to dump the window
$(POWER_DIR)/%.act: $(POWER_DIR)/sf_tb scripts/vcd_activity.py
	@echo "check-power-ratio: +test=$* on the RTL"
	@$(POWER_DIR)/sf_tb +test=$* +seed=1 +period_ns=$(BENCH_PERIOD) > $(POWER_DIR)/$*.log 2>&1; \
	last=$$(grep -v '^- ' $(POWER_DIR)/$*.log | tail -n 1); \
	[ "$$last" = "BENCH PASS" ] || { echo "check-power-ratio: +test=$* ended with '$$last'"; echo "FAIL check-power-ratio"; exit 1; }
	@from=$$(sed -n 's/^FIGURE [a-z]*_from_ns //p' $(POWER_DIR)/$*.log); \
	to=$$(sed -n 's/^FIGURE [a-z]*_to_ns //p' $(POWER_DIR)/$*.log); \
	[ -n "$$from" ] && [ -n "$$to" ] || { echo "check-power-ratio: no window in $(POWER_DIR)/$*.log"; echo "FAIL check-power-ratio"; exit 1; }; \
	echo "check-power-ratio: +test=$* dumping $$from ns to $$to ns"; \
	$(POWER_DIR)/sf_tb +test=$* +seed=1 +period_ns=$(BENCH_PERIOD) +dump=$(abspath $(POWER_DIR))/$*.vcd \
	    +dump_from_ns=$$from +dump_to_ns=$$to > $(POWER_DIR)/$*_dump.log 2>&1 \
	    || { tail -5 $(POWER_DIR)/$*_dump.log; echo "FAIL check-power-ratio: the dump run of +test=$* failed"; exit 1; }; \
	python3 scripts/vcd_activity.py $(POWER_DIR)/$*.vcd sf_tb.dut $@ $$(awk "BEGIN { print $$to - $$from }")

# Run: $(1) full-load activity, $(2) idle activity
define power_check
	{ POWER_DEF=$(POWER_DEF) POWER_SPEF='$(POWER_SPEF)' POWER_SDC=$(POWER_SDC) POWER_FULL=$(1) POWER_IDLE=$(2) \
	POWER_LIMIT=$(IDLE_MAX_PERCENT) POWER_MATCH_MIN=$(POWER_MATCH_MIN) POWER_LIBERTY='$(POWER_LIBERTY)' POWER_LEF='$(POWER_LEF)' \
	POWER_RC=$(POWER_RC) POWER_WORK=$(dir $(3))liberty $(POWER_TOOL) -exit -no_init -threads 1 scripts/power_ratio.tcl 2>&1; echo $$? > $(3).status; } \
	| tee $(3) | grep --line-buffered -v '^\[\(WARNING STA-1212\|INFO ODB\)'; exit $$(cat $(3).status)
endef

check-power-ratio: $(POWER_FULL) $(POWER_IDLE)
	@test -n "$(POWER_DEF)" || { echo "check-power-ratio: no placed DEF in $(PLACED_DIR)"; echo "FAIL check-power-ratio"; exit 1; }
	@echo "check-power-ratio: power of $(POWER_DEF), log $(POWER_DIR)/ratio.log"
	@$(call power_check,$(POWER_FULL),$(POWER_IDLE),$(POWER_DIR)/ratio.log)

# Every check on its bad input

SCAN_CASE_DIR = $(CHECKS_DIR)/scan/broken_chain
CASES_LOG = $(CHECKS_DIR)/cases

# Run: $(1) name, $(2) command, $(3) line that the failure must print
define expect_failure
	@mkdir -p $(CASES_LOG)
	@echo "check-cases: $(1), expecting FAIL, log $(CASES_LOG)/$(1).log"
	@start=$$(date +%s); \
	if ( $(2) ) > $(CASES_LOG)/$(1).log 2>&1; then echo "check-cases: $(1) passed a bad input"; echo "FAIL check-cases"; exit 1; fi; \
	grep -q "$(3)" $(CASES_LOG)/$(1).log || { tail -5 $(CASES_LOG)/$(1).log; echo "check-cases: $(1) failed without '$(3)'"; echo "FAIL check-cases"; exit 1; }; \
	grep -m 4 "$(3)\|^FAIL" $(CASES_LOG)/$(1).log | sed 's/^/    /'; \
	echo "check-cases: $(1) failed as expected in $$(( $$(date +%s) - start )) s"
endef

$(SCAN_CASE_DIR)/netlist.v: $(SCAN_NETLIST) tests/cases/check_scan_broken_chain.tcl
	@mkdir -p $(SCAN_CASE_DIR)
	tclsh scripts/scan_trace.tcl $(SCAN_NETLIST) none $(SCAN_CASE_DIR)/good > /dev/null
	tclsh tests/cases/check_scan_broken_chain.tcl $(SCAN_NETLIST) $(SCAN_CASE_DIR)/good/members.txt $@

# Copy the full-load activity without the macros' read data, or without the
# clock gates' outputs
$(CASES_LOG)/power_%.act: tests/cases/check_power_%.sed $(POWER_FULL)
	@mkdir -p $(dir $@)
	sed -f $< $(POWER_FULL) > $@
	@cmp -s $(POWER_FULL) $@ && { echo "the case $< changed nothing"; exit 1; } || true

POWER_CASES = $(CASES_LOG)/power_no_macro_outputs.act $(CASES_LOG)/power_no_gated_clocks.act

check-cases: $(SCAN_CASE_DIR)/netlist.v $(POWER_FULL) $(POWER_IDLE) $(POWER_CASES)
	$(call expect_failure,cells,tclsh scripts/check_cells.tcl tests/cases/check_cells_slvt.def $(SLVT_MAX_PERCENT) 0,SLVT share .* above)
	@grep -q "banned cells, at most 0" $(CASES_LOG)/cells.log || { echo "check-cases: cells did not count the banned cells"; echo "FAIL check-cases"; exit 1; }
	$(call expect_failure,xprop,$(MAKE) --no-print-directory check-xprop-case,outputs unknown in [1-9])
	$(call expect_failure,scan,$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(SCAN_CASE_DIR)/netlist.v SCAN_DIR=$(SCAN_CASE_DIR),^chain  5 .* FAIL)
	@grep -q "^5 .* stops at" $(CASES_LOG)/scan.log || { echo "check-cases: the trace did not find the break in chain 5"; echo "FAIL check-cases"; exit 1; }
	$(call expect_failure,power,$(call power_check,$(POWER_IDLE),$(POWER_FULL),$(CASES_LOG)/power_ratio.log),^idle is .* limit)
	$(call expect_failure,power_macros,$(call power_check,$(CASES_LOG)/power_no_macro_outputs.act,$(POWER_IDLE),$(CASES_LOG)/power_macros_ratio.log),no activity for macro output)
	$(call expect_failure,power_clocks,$(call power_check,$(CASES_LOG)/power_no_gated_clocks.act,$(POWER_IDLE),$(CASES_LOG)/power_clocks_ratio.log),no activity for gated clock)
	@echo "PASS check-cases"
