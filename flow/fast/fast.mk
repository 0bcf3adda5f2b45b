# 1.2 GHz grade: the release 1.1 sources at 833 ps on the updated kit
#
# The grade has its own build folder, constraints and layout settings, and runs
# the release's synthesis and layout stages with them. The released databases
# and their folders are untouched.

FAST_DIR := build/fast
FAST_KIT := $(abspath $(KIT_HOME))
FAST_TRACKS_KIT := $(KIT_SOURCE)
FAST_SDC := constraints/fast/sf_slice.sdc
FAST_SYNTH_SDC := constraints/fast/sf_slice_func.sdc
FAST_SETTINGS := flow/fast/settings.tcl
FAST_THREADS ?= 8
FAST_SYNTH_EFFORT ?= high
FAST_NETLIST := $(FAST_DIR)/synth/sf_slice.v
FAST_SYNTH_DONE := $(FAST_DIR)/synth.done
FAST_JSON := $(FAST_DIR)/design.json
FAST_PERIOD_NS := 0.833

# Slow corner of the updated kit, LVT first so that its units hold. SLVT
# sequential cells are banned by the update, so SLVT comes without SEQ.
FAST_LIB = $(FAST_KIT)/platforms/asap7/lib/NLDM
FAST_SYNTH_LIBERTY = \
	$(FAST_LIB)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	$(FAST_LIB)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
	$(FAST_LIB)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	$(FAST_LIB)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
	$(FAST_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(FAST_LIB)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
	$(FAST_LIB)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
	$(FAST_LIB)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
	$(FAST_LIB)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
	$(FAST_LIB)/fakeram7_2048x39.lib

# The layout stages' variables for the grade
FAST_FLOW_VARS = FLOW_DIR=$(FAST_DIR)/flow FLOW_NETLIST=$(FAST_NETLIST) FLOW_SDC=$(FAST_SDC) \
  FLOW_HOME=$(FAST_KIT) FLOW_SETTINGS_EXTRA=$(FAST_SETTINGS) FLOW_THREADS=$(FAST_THREADS) \
  FLOW_TRACKS_KIT=$(FAST_TRACKS_KIT)

.PHONY: fast-json fast-synth fast-floorplan fast-gplace fast-place fast-cts fast-groute fast-route fast-eco fast-final fast-gds

# Describe the grade: the release 1.1 description with clk at 833 ps
fast-json: $(FAST_JSON)
$(FAST_JSON): $(FUNC_JSON) flow/fast/design_json.py
	@mkdir -p $(FAST_DIR)
	python3 flow/fast/design_json.py $(FUNC_JSON) $(FAST_PERIOD_NS) $@

# Synthesize the release 1.1 sources at 833 ps
# The release's synthesis rule follows dates, so the grade's rule removes the
# netlist before it calls it, whenever the grade's inputs change.
fast-synth: $(FAST_SYNTH_DONE)
$(FAST_SYNTH_DONE): $(FUNC_STAMP) $(FUNC_JSON) constraints/fast/sf_slice.sdc $(FAST_SYNTH_SDC) tools/synth.tcl tools/mk/synth.mk \
  flow/fast/fast.mk $(KIT_DIR)/banned_cells.txt
	@test -n "$(FUNC_DESIGN_FILES)" || { echo "fast-synth: no design files in $(FUNC_JSON)"; exit 1; }
	@rm -f $@ $(FAST_NETLIST)
	$(MAKE) synth DESIGN_FILES="$(FUNC_DESIGN_FILES)" SYNTH_DIR=$(FAST_DIR)/synth SYNTH_THREADS=4 \
	  SYNTH_SDC=$(FAST_SYNTH_SDC) SYNTH_EFFORT=$(FAST_SYNTH_EFFORT) SYNTH_LIBERTY="$(FAST_SYNTH_LIBERTY)"
	@cat $(FAST_DIR)/synth/stages.txt
	@touch $@

# Layout, stage by stage, with the release's scripts
fast-floorplan: $(FAST_SYNTH_DONE)
	$(MAKE) floorplan $(FAST_FLOW_VARS)
fast-gplace: $(FAST_SYNTH_DONE)
	$(MAKE) $(FAST_DIR)/flow/4_gplace.odb $(FAST_FLOW_VARS)
fast-place: $(FAST_SYNTH_DONE)
	$(MAKE) place $(FAST_FLOW_VARS)
fast-cts: $(FAST_SYNTH_DONE)
	$(MAKE) cts $(FAST_FLOW_VARS)
fast-groute: $(FAST_SYNTH_DONE)
	$(MAKE) global-route $(FAST_FLOW_VARS)
fast-route: $(FAST_SYNTH_DONE)
	$(MAKE) route $(FAST_FLOW_VARS)
fast-eco: $(FAST_SYNTH_DONE)
	$(MAKE) eco $(FAST_FLOW_VARS)
fast-final: $(FAST_SYNTH_DONE)
	$(MAKE) final $(FAST_FLOW_VARS)
fast-gds: $(FAST_SYNTH_DONE)
	$(MAKE) gds $(FAST_FLOW_VARS)
fast-path-classes: $(FAST_SYNTH_DONE)
	$(MAKE) path-classes $(FAST_FLOW_VARS) CLASS_STAGE=$(CLASS_STAGE) CLASS_SPEF=$(CLASS_SPEF)

# The grade's own checks on its final layout
# The four-state run, the scan shift and the power ratio read the release 1.1
# RTL and bench at the grade's clock, and the grade's own chain record.
FAST_FLOW := $(FAST_DIR)/flow
FAST_CHECKS_DIR ?= $(CHECKS_DIR)/fast
FAST_ENV = FLOW_HOME=$(FAST_KIT) FLOW_DIR=$(FAST_FLOW) FLOW_THREADS=$(FAST_THREADS) FLOW_SDC=$(FAST_SDC) \
  FLOW_SETTINGS_EXTRA=$(FAST_SETTINGS) FLOW_TRACKS_KIT=$(FAST_TRACKS_KIT)
FAST_KIT_DIR = $(FAST_KIT)/platforms/asap7
FAST_CHECK_STAGE ?= final

# SLVT share that the grade's power plan allows, below the specification's 35%
# because each SLVT logic cell adds to the idle figure (specification, 1.2 GHz grade)
FAST_SLVT_MAX_PERCENT = 15

.PHONY: fast-json fast-floorplan-check fast-power-ratio fast-clock-report fast-checks fast-handoff fast-picture fast-path-classes

fast-floorplan-check: $(FAST_FLOW)/$(FAST_CHECK_STAGE).odb
	@echo "check-floorplan on $(FAST_FLOW)/$(FAST_CHECK_STAGE).odb"
	@$(FAST_ENV) CHECK_DESIGN=$(FAST_FLOW)/$(FAST_CHECK_STAGE).odb CHECK_SETTINGS=flow/settings.tcl \
	  CHECK_START=$(FAST_FLOW)/reports/outline.txt $(ROUTER_RUN) scripts/check_floorplan.tcl

fast-power-ratio: fast-final $(FUNC_JSON)
	@$(MAKE) --no-print-directory check-power-ratio POWER_DIR=$(FAST_CHECKS_DIR)/power BENCH_PERIOD=$(FAST_PERIOD_NS) \
	  BENCH_RTL="$(FUNC_DESIGN_FILES) $(FUNC_SRC)/sim/fakeram7_2048x39.v" BENCH_FILES="$(FUNC_BENCH_FILES)" \
	  KIT_LIBERTY=$(FAST_KIT_DIR)/lib/NLDM POWER_RC=$(FAST_KIT_DIR)/setRC.tcl POWER_SDC=$(FAST_SYNTH_SDC) \
	  POWER_LEF="$(addprefix $(FAST_KIT_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_2048x39.lef)" \
	  POWER_DEF=$(FAST_FLOW)/final.def POWER_SPEF=$(FAST_FLOW)/final.spef

# Insertion delay and skew at the port registers, on the final layout's own extraction
fast-clock-report: fast-final
	@$(MAKE) --no-print-directory clock-report $(FAST_FLOW_VARS) CLOCK_STAGE=final CLOCK_SPEF=$(FAST_FLOW)/final.spef

fast-checks: fast-final $(FUNC_JSON)
	@status=0; \
	$(MAKE) --no-print-directory fast-floorplan-check || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(FAST_FLOW)/final.v SCAN_RECORD=$(FAST_FLOW)/reports/scan_chains.txt \
	  SCAN_DIR=$(FAST_CHECKS_DIR)/scan || status=1; \
	$(MAKE) --no-print-directory check-xprop XPROP_RTL="$(FUNC_DESIGN_FILES) $(FUNC_SRC)/sim/fakeram7_2048x39.v" \
	  XPROP_DIR=$(FAST_CHECKS_DIR)/xprop XPROP_PLUSARGS=+period_ns=$(FAST_PERIOD_NS) || status=1; \
	$(MAKE) --no-print-directory check-cells CELLS_DESIGN=$(FAST_FLOW)/final.def BANNED_MAX=0 SLVT_MAX_PERCENT=$(FAST_SLVT_MAX_PERCENT) || status=1; \
	$(MAKE) --no-print-directory fast-power-ratio || status=1; \
	$(MAKE) --no-print-directory fast-clock-report || status=1; \
	exit $$status

# The grade's views for chip integration, on the updated kit
fast-handoff: fast-gds
	$(call handoff_views,$(FAST_FLOW),$(KIT_HOME),$(FAST_FLOW)/handoff,constraints/fast)

# Draw the grade's layout with its cells coloured by unit
fast-picture: fast-final
	$(MAKE) layout-picture $(FAST_FLOW_VARS) PICTURE_STAGE=final

# Prove a saved stage's netlist of the grade equal to the release 1.1 RTL
FAST_EQUIV_STAGE ?= 4_gplace
FAST_EQUIV_THREADS ?= 8
FAST_EQUIV_WALL_S ?= 1200
fast-equiv: $(FAST_SYNTH_DONE)
	$(MAKE) equiv EQUIV_NETLIST=$(FAST_FLOW)/$(FAST_EQUIV_STAGE).v EQUIV_NAME=fast_$(FAST_EQUIV_STAGE) \
	  EQUIV_STAGES=$(FAST_DIR)/synth/stages DESIGN_FILES="$(FUNC_DESIGN_FILES)" SYNTH_LIBERTY="$(FAST_SYNTH_LIBERTY)" \
	  EQUIV_THREADS=$(FAST_EQUIV_THREADS) EQUIV_WALL_S=$(FAST_EQUIV_WALL_S)
