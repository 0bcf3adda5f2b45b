# Metal-only ECO on the spare-cell layout

METAL_ECO_DIR ?= build/metal_eco
METAL_ECO_START ?= $(SPARE_FLOW)
METAL_PLAN ?= eco/metal/plan.txt
METAL_ECO_THREADS ?= 8
METAL_ECO_STAMPS = $(METAL_ECO_DIR)/stamps
METAL_KIT = $(FAST_KIT)/platforms/asap7
METAL_ECO_ENV = FLOW_HOME=$(FAST_KIT) FLOW_DIR=$(METAL_ECO_DIR) FLOW_THREADS=$(METAL_ECO_THREADS) FLOW_SDC=$(FAST_SDC) \
  FLOW_SETTINGS_EXTRA="$(SPARE_SETTINGS)" FLOW_TRACKS_KIT=$(FAST_TRACKS_KIT) METAL_PLAN=$(METAL_PLAN)

.PHONY: metal-eco metal-eco-gds metal-eco-masks metal-eco-equiv metal-eco-checks metal-eco-handoff metal-eco-picture

$(METAL_ECO_STAMPS)/%.md5: FORCE
	@mkdir -p $(dir $@)
	@test -f $* || { echo "missing input $*"; exit 1; }
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

metal_eco_stamp = $(addprefix $(METAL_ECO_STAMPS)/,$(addsuffix .md5,$(1)))

# Take the routed spare-cell layout with its scan record
$(METAL_ECO_DIR)/0_start.odb: $(call metal_eco_stamp,$(METAL_ECO_START)/final.odb $(METAL_ECO_START)/final.def $(METAL_ECO_START)/final.spef $(METAL_ECO_START)/final.gds)
	@mkdir -p $(METAL_ECO_DIR)/reports
	cp $(METAL_ECO_START)/final.odb $@
	cp $(METAL_ECO_START)/final.def $(METAL_ECO_DIR)/0_start.def
	cp $(METAL_ECO_START)/final.v $(METAL_ECO_DIR)/0_start.v
	cp $(METAL_ECO_START)/final.spef $(METAL_ECO_DIR)/0_start.spef
	cp $(METAL_ECO_START)/final.gds $(METAL_ECO_DIR)/0_start.gds
	cp $(METAL_ECO_START)/reports/scan_chains.txt $(METAL_ECO_DIR)/reports/scan_chains.txt

# Reconnect the spare cells of the plan and route their nets again
metal-eco: $(METAL_ECO_DIR)/final.odb
$(METAL_ECO_DIR)/final.odb: $(METAL_ECO_DIR)/0_start.odb $(call metal_eco_stamp,eco/metal/eco.tcl eco/metal/layout.mk $(METAL_PLAN) \
  flow/setup.tcl flow/settings.tcl flow/corners.tcl $(SPARE_SETTINGS) $(FAST_SDC))
	@mkdir -p $(METAL_ECO_DIR)/logs
	@echo "metal eco on $(METAL_ECO_START)/final.odb with $(METAL_PLAN), log $(METAL_ECO_DIR)/logs/eco.log"
	@$(METAL_ECO_ENV) $(ROUTER_RUN) eco/metal/eco.tcl > $(METAL_ECO_DIR)/logs/eco.log 2>&1 \
	  || { tail -30 $(METAL_ECO_DIR)/logs/eco.log; echo "metal eco failed, log $(METAL_ECO_DIR)/logs/eco.log"; rm -f $@; exit 1; }
	@grep -h "^metal eco: [0-9]\|^WNS\|^TNS\|^cells:\|^router violations\|^antenna\|^supply" $(METAL_ECO_DIR)/logs/eco.log

# Merge the cells' layouts into the ECO's DEF
metal-eco-gds: $(METAL_ECO_DIR)/final.gds
$(METAL_ECO_DIR)/final.gds: $(METAL_ECO_DIR)/final.odb scripts/gds_merge.py
	@echo "GDS merge of $(METAL_ECO_DIR)/final.def"
	@$(GDS_MERGE) -rd design=$(METAL_ECO_DIR)/final.def -rd out=$@ -rd tech=$(METAL_KIT)/KLayout/asap7.lyt \
	  -rd lefs="$(METAL_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(METAL_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(METAL_KIT)/lef/fakeram7_2048x39.lef" \
	  -rd cells="$(foreach vt,R L SL,$(METAL_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  > $(METAL_ECO_DIR)/logs/gds.log 2>&1 || { tail -20 $(METAL_ECO_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@grep -h "^vias\|^cells\|^pins\|^wrote" $(METAL_ECO_DIR)/logs/gds.log

# List the mask layers that the ECO changes, which may only be metal and via layers
metal-eco-masks: $(METAL_ECO_DIR)/final.gds
	@echo "comparing $(METAL_ECO_DIR)/0_start.gds with $(METAL_ECO_DIR)/final.gds layer by layer"
	@klayout -zz -r scripts/gds_mask_diff.py -rd before=$(METAL_ECO_DIR)/0_start.gds -rd after=$(METAL_ECO_DIR)/final.gds \
	  -rd layers=$(METAL_KIT)/KLayout/asap7.lyp -rd report=$(METAL_ECO_DIR)/reports/mask_layers.txt -rd allowed='^(M[1-9]|V[1-8]) ' \
	  | tee $(METAL_ECO_DIR)/logs/mask_layers.log | tail -25
	@grep -q "^gds_mask_diff: PASS" $(METAL_ECO_DIR)/logs/mask_layers.log || { echo "FAIL metal-eco-masks"; exit 1; }

# Prove the ECO's netlist equal to the patched RTL
METAL_EQUIV_WALL_S ?= 1800
metal-eco-equiv: $(METAL_ECO_DIR)/final.odb $(METAL_SYNTH_DONE)
	$(MAKE) equiv EQUIV_NETLIST=$(METAL_ECO_DIR)/final.v EQUIV_NAME=$(notdir $(METAL_ECO_DIR)) \
	  EQUIV_STAGES=$(METAL_SYNTH_DIR)/stages DESIGN_FILES="$(METAL_DESIGN_FILES)" SYNTH_LIBERTY="$(FAST_SYNTH_LIBERTY)" \
	  EQUIV_THREADS=8 EQUIV_WALL_S=$(METAL_EQUIV_WALL_S)

# The ECO's own checks on its final layout
# The floorplan check holds the islands with the plan's spares taken, and the
# four-state run, the scan shift and the power ratio read the patched RTL and
# bench at the grade's clock.
METAL_CHECKS_DIR ?= $(CHECKS_DIR)/metal_eco
METAL_ECO_ENV_CHECK = FLOW_HOME=$(FAST_KIT) FLOW_DIR=$(METAL_ECO_DIR) FLOW_THREADS=$(METAL_ECO_THREADS) FLOW_SDC=$(FAST_SDC) \
  FLOW_SETTINGS_EXTRA="$(SPARE_SETTINGS)" FLOW_TRACKS_KIT=$(FAST_TRACKS_KIT)

metal-eco-floorplan-check: $(METAL_ECO_DIR)/final.odb
	@echo "check-floorplan on $(METAL_ECO_DIR)/final.odb with the spare plan and the spares that $(METAL_PLAN) takes"
	@$(METAL_ECO_ENV_CHECK) CHECK_DESIGN=$(METAL_ECO_DIR)/final.odb CHECK_SETTINGS=flow/settings.tcl \
	  CHECK_SPARES=flow/spare/settings.tcl CHECK_SPARES_TAKEN=$(METAL_PLAN) CHECK_START=$(SPARE_FLOW)/reports/outline.txt \
	  $(ROUTER_RUN) scripts/check_floorplan.tcl

metal-eco-power-ratio: $(METAL_JSON)
	@$(MAKE) --no-print-directory check-power-ratio POWER_DIR=$(METAL_CHECKS_DIR)/power BENCH_PERIOD=$(METAL_PERIOD_NS) \
	  BENCH_RTL="$(METAL_DESIGN_FILES) $(METAL_SRC)/sim/fakeram7_2048x39.v" BENCH_FILES="$(METAL_BENCH_FILES)" \
	  KIT_LIBERTY=$(METAL_KIT)/lib/NLDM POWER_RC=$(METAL_KIT)/setRC.tcl POWER_SDC=$(FAST_SYNTH_SDC) \
	  POWER_LEF="$(addprefix $(METAL_KIT)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_2048x39.lef)" \
	  POWER_DEF=$(METAL_ECO_DIR)/final.def POWER_SPEF=$(METAL_ECO_DIR)/final.spef

metal-eco-checks: $(METAL_ECO_DIR)/final.odb $(METAL_JSON)
	@status=0; \
	$(MAKE) --no-print-directory metal-eco-floorplan-check || status=1; \
	$(MAKE) --no-print-directory metal-eco-masks || status=1; \
	$(MAKE) --no-print-directory metal-eco-masks-case || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(METAL_ECO_DIR)/final.v SCAN_RECORD=$(METAL_ECO_DIR)/reports/scan_chains.txt \
	  SCAN_DIR=$(METAL_CHECKS_DIR)/scan || status=1; \
	$(MAKE) --no-print-directory check-xprop XPROP_RTL="$(METAL_DESIGN_FILES) $(METAL_SRC)/sim/fakeram7_2048x39.v" \
	  XPROP_DIR=$(METAL_CHECKS_DIR)/xprop XPROP_PLUSARGS=+period_ns=$(METAL_PERIOD_NS) || status=1; \
	$(MAKE) --no-print-directory check-cells CELLS_DESIGN=$(METAL_ECO_DIR)/final.def BANNED_MAX=0 SLVT_MAX_PERCENT=$(FAST_SLVT_MAX_PERCENT) || status=1; \
	$(MAKE) --no-print-directory metal-eco-power-ratio || status=1; \
	exit $$status

# The ECO layout's views for chip integration, on the updated kit
metal-eco-handoff: $(METAL_ECO_DIR)/final.gds
	$(call handoff_views,$(METAL_ECO_DIR),$(KIT_HOME),$(METAL_ECO_DIR)/handoff,constraints/fast)

# Draw the ECO layout with the spare cells that it took marked in white
# The drawing script is called here, not through layout-picture, whose final
# database rule belongs to the flow's stages.
metal-eco-picture: $(METAL_ECO_DIR)/final.odb
	@grep -v '^\s*#' $(METAL_PLAN) | awk 'NF {print $$1}' > $(METAL_ECO_DIR)/reports/taken_cells.txt
	PICTURE_DESIGN=$(METAL_ECO_DIR)/final.def PICTURE_BOXES=$(METAL_ECO_DIR)/reports/final_boxes.txt \
	  PICTURE_MARK=$(METAL_ECO_DIR)/reports/taken_cells.txt FLOW_HOME=$(FAST_KIT) \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_init -threads $(METAL_ECO_THREADS) scripts/layout_picture.tcl
	python3 scripts/draw_layout.py $(METAL_ECO_DIR)/reports/final_boxes.txt $(METAL_ECO_DIR)/reports/final.png $(PICTURE_WIDTH)

# Show that the layer comparison fails on two layouts whose cells differ: the
# grade's and the spare-cell variant's
metal-eco-masks-case: $(METAL_ECO_DIR)/final.gds
	@echo "bad case: $(FAST_DIR)/flow/final.gds against $(SPARE_FLOW)/final.gds, expecting FAIL"
	@if klayout -zz -r scripts/gds_mask_diff.py -rd before=$(FAST_DIR)/flow/final.gds -rd after=$(SPARE_FLOW)/final.gds \
	    -rd layers=$(METAL_KIT)/KLayout/asap7.lyp -rd report=$(METAL_ECO_DIR)/reports/mask_layers_case.txt -rd allowed='^(M[1-9]|V[1-8]) ' \
	    > $(METAL_ECO_DIR)/logs/mask_layers_case.log 2>&1; then \
	  echo "the layer comparison passed two layouts with different cells"; exit 1; fi
	@grep "NOT ALLOWED" $(METAL_ECO_DIR)/logs/mask_layers_case.log | head -5
	@grep -q "^gds_mask_diff: FAIL" $(METAL_ECO_DIR)/logs/mask_layers_case.log || { tail -5 $(METAL_ECO_DIR)/logs/mask_layers_case.log; exit 1; }
	@echo "bad case caught"
