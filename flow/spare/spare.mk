# Spare-cell variant of the 1.2 GHz grade
#
# The grade's netlist, constraints, outline, pins, macros and grid, with spare
# islands placed after global placement. The grade's own folder is untouched.

SPARE_DIR ?= build/spare
SPARE_FLOW := $(SPARE_DIR)/flow
SPARE_SETTINGS := flow/fast/settings.tcl flow/spare/settings.tcl
SPARE_THREADS ?= 8
SPARE_CHECKS_DIR ?= $(CHECKS_DIR)/spare
SPARE_CHECK_STAGE ?= final

SPARE_FLOW_VARS = FLOW_DIR=$(SPARE_FLOW) FLOW_NETLIST=$(FAST_NETLIST) FLOW_SDC=$(FAST_SDC) \
  FLOW_HOME=$(FAST_KIT) FLOW_SETTINGS_EXTRA="$(SPARE_SETTINGS)" FLOW_EXTRA_INPUTS=flow/spare/islands.tcl \
  FLOW_THREADS=$(SPARE_THREADS) FLOW_TRACKS_KIT=$(FAST_TRACKS_KIT)
SPARE_ENV = FLOW_HOME=$(FAST_KIT) FLOW_DIR=$(SPARE_FLOW) FLOW_THREADS=$(SPARE_THREADS) FLOW_SDC=$(FAST_SDC) \
  FLOW_SETTINGS_EXTRA="$(SPARE_SETTINGS)" FLOW_TRACKS_KIT=$(FAST_TRACKS_KIT)

.PHONY: spare-gplace spare-place spare-cts spare-groute spare-route spare-eco spare-final spare-gds \
  spare-floorplan-check spare-floorplan-cases spare-checks spare-handoff spare-picture spare-equiv spare-power-ratio \
  spare-clock-report

# Layout, stage by stage, with the grade's scripts
spare-gplace: $(FAST_SYNTH_DONE)
	$(MAKE) $(SPARE_FLOW)/4_gplace.odb $(SPARE_FLOW_VARS)
spare-place: $(FAST_SYNTH_DONE)
	$(MAKE) place $(SPARE_FLOW_VARS)
spare-cts: $(FAST_SYNTH_DONE)
	$(MAKE) cts $(SPARE_FLOW_VARS)
spare-groute: $(FAST_SYNTH_DONE)
	$(MAKE) global-route $(SPARE_FLOW_VARS)
spare-route: $(FAST_SYNTH_DONE)
	$(MAKE) route $(SPARE_FLOW_VARS)
spare-eco: $(FAST_SYNTH_DONE)
	$(MAKE) eco $(SPARE_FLOW_VARS)
spare-final: $(FAST_SYNTH_DONE)
	$(MAKE) final $(SPARE_FLOW_VARS)
spare-gds: $(FAST_SYNTH_DONE)
	$(MAKE) gds $(SPARE_FLOW_VARS)

# Hold a saved stage to the floorplan, scan and spare plan
spare-floorplan-check: $(SPARE_FLOW)/$(SPARE_CHECK_STAGE).odb
	@echo "check-floorplan on $(SPARE_FLOW)/$(SPARE_CHECK_STAGE).odb with the spare plan"
	@$(SPARE_ENV) CHECK_DESIGN=$(SPARE_FLOW)/$(SPARE_CHECK_STAGE).odb CHECK_SETTINGS=flow/settings.tcl \
	  CHECK_SPARES=flow/spare/settings.tcl CHECK_START=$(SPARE_FLOW)/reports/outline.txt $(ROUTER_RUN) scripts/check_floorplan.tcl

# Show that the spare checks fail on a short mix and on a short reach
spare-floorplan-cases: $(SPARE_FLOW)/$(SPARE_CHECK_STAGE).odb
	@mkdir -p $(SPARE_FLOW)/logs
	@for case in "tests/cases/spare_mix_short.tcl spare_mix" "tests/cases/spare_reach_short.tcl spare_reach"; do \
	  set -- $$case; \
	  echo "bad case $$1, expecting FAIL $$2"; \
	  if $(SPARE_ENV) CHECK_DESIGN=$(SPARE_FLOW)/$(SPARE_CHECK_STAGE).odb CHECK_SETTINGS=flow/settings.tcl CHECK_SPARES=$$1 \
	      $(ROUTER_RUN) scripts/check_floorplan.tcl > $(SPARE_FLOW)/logs/spare_case.log 2>&1; then \
	    echo "the check passed a bad case"; exit 1; fi; \
	  grep -q "^FAIL $$2" $(SPARE_FLOW)/logs/spare_case.log || { tail -5 $(SPARE_FLOW)/logs/spare_case.log; echo "the check did not fail on $$2"; exit 1; }; \
	  grep "^FAIL" $(SPARE_FLOW)/logs/spare_case.log; \
	done
	@echo "bad cases caught"

spare-power-ratio: $(FUNC_JSON)
	@$(MAKE) --no-print-directory check-power-ratio POWER_DIR=$(SPARE_CHECKS_DIR)/power BENCH_PERIOD=$(FAST_PERIOD_NS) \
	  BENCH_RTL="$(FUNC_DESIGN_FILES) $(FUNC_SRC)/sim/fakeram7_2048x39.v" BENCH_FILES="$(FUNC_BENCH_FILES)" \
	  KIT_LIBERTY=$(FAST_KIT_DIR)/lib/NLDM POWER_RC=$(FAST_KIT_DIR)/setRC.tcl POWER_SDC=$(FAST_SYNTH_SDC) \
	  POWER_LEF="$(addprefix $(FAST_KIT_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_2048x39.lef)" \
	  POWER_DEF=$(SPARE_FLOW)/final.def POWER_SPEF=$(SPARE_FLOW)/final.spef

spare-clock-report:
	@$(MAKE) --no-print-directory clock-report $(SPARE_FLOW_VARS) CLOCK_STAGE=final CLOCK_SPEF=$(SPARE_FLOW)/final.spef

# The variant's own checks on its final layout
spare-checks: $(FUNC_JSON)
	@status=0; \
	$(MAKE) --no-print-directory spare-floorplan-check || status=1; \
	$(MAKE) --no-print-directory spare-floorplan-cases || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(SPARE_FLOW)/final.v SCAN_RECORD=$(SPARE_FLOW)/reports/scan_chains.txt \
	  SCAN_DIR=$(SPARE_CHECKS_DIR)/scan || status=1; \
	$(MAKE) --no-print-directory check-cells CELLS_DESIGN=$(SPARE_FLOW)/final.def BANNED_MAX=0 SLVT_MAX_PERCENT=$(FAST_SLVT_MAX_PERCENT) || status=1; \
	$(MAKE) --no-print-directory spare-power-ratio || status=1; \
	$(MAKE) --no-print-directory spare-clock-report || status=1; \
	exit $$status

spare-handoff: spare-gds
	$(call handoff_views,$(SPARE_FLOW),$(KIT_HOME),$(SPARE_FLOW)/handoff,constraints/fast)

# Draw the variant's layout with its spare cells marked in white
spare-picture: spare-final
	@awk '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0} inside && $$1 == "-" && $$2 ~ /^spare_/ {print $$2}' \
	  $(SPARE_FLOW)/final.def > $(SPARE_FLOW)/reports/spare_cells.txt
	$(MAKE) layout-picture $(SPARE_FLOW_VARS) PICTURE_STAGE=final PICTURE_MARK=$(SPARE_FLOW)/reports/spare_cells.txt

# Prove a saved stage's netlist equal to the release 1.1 RTL
spare-equiv: $(FAST_SYNTH_DONE)
	$(MAKE) equiv EQUIV_NETLIST=$(SPARE_FLOW)/$(FAST_EQUIV_STAGE).v EQUIV_NAME=spare_$(FAST_EQUIV_STAGE) \
	  EQUIV_STAGES=$(FAST_DIR)/synth/stages DESIGN_FILES="$(FUNC_DESIGN_FILES)" SYNTH_LIBERTY="$(FAST_SYNTH_LIBERTY)" \
	  EQUIV_THREADS=$(FAST_EQUIV_THREADS) EQUIV_WALL_S=$(FAST_EQUIV_WALL_S)
