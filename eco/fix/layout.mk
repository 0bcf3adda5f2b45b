# Release 1.4 functional ECOs on the release 1.1 layout and on the grade's lock layout
#
# Each runs the release 1.1 patch, repair and finish stages on its start
# layout with its own netlists, kit settings and constraints.

FIX_ECO_DIR ?= build/fixeco
FIX_ECO_START ?= $(FUNC_ECO_DIR)
FASTFIX_ECO_DIR ?= build/fastfixeco
FASTFIX_ECO_START ?= $(METAL_ECO_DIR)

FIX_ECO_ENV = FLOW_HOME=$(abspath $(KIT_HOME)) FLOW_THREADS=$(ECO_THREADS) FLOW_SDC=$(FLOW_SDC)
FASTFIX_ECO_ENV = FLOW_HOME=$(FAST_KIT) FLOW_THREADS=$(ECO_THREADS) FLOW_SDC=$(FAST_SDC) \
  FLOW_SETTINGS_EXTRA="$(SPARE_SETTINGS)" FLOW_TRACKS_KIT=$(FAST_TRACKS_KIT)

FIX_ECO_COMMON := flow/settings.tcl flow/setup.tcl flow/corners.tcl tools/mk/layout.mk eco/kit.tcl $(KIT_DIR)/banned_cells.txt

.PHONY: fix-eco-db fix-eco-gds fix-eco-patch fix-eco-handoff fix-eco-picture
.PHONY: fastfix-eco-db fastfix-eco-gds fastfix-eco-patch fastfix-eco-handoff fastfix-eco-picture

# The stages of one ECO
# $(1) name, $(2) folder, $(3) start folder, $(4) netlist of the start's RTL,
# $(5) netlist of the patched RTL and its stamp, $(6) environment,
# $(7) inputs that its settings add
define fix_eco
$(2)/stamps/%.md5: FORCE
	@mkdir -p $$(dir $$@)
	@test -f $$* || { echo "missing input $$*"; exit 1; }
	@md5sum $$* | cmp -s - $$@ || md5sum $$* > $$@

# The start layout, a stage's own output and the patch are made before their
# stamps are taken
$(2)/stamps/$(3)/final.odb.md5: $(3)/final.odb FORCE
	@mkdir -p $$(dir $$@)
	@md5sum $$< | cmp -s - $$@ || md5sum $$< > $$@

$(2)/stamps/$(2)/%.odb.md5: $(2)/%.odb FORCE
	@mkdir -p $$(dir $$@)
	@md5sum $$< | cmp -s - $$@ || md5sum $$< > $$@

$(2)/stamps/$(2)/patch_cells.tcl.md5: $(2)/patch_cells.tcl FORCE
	@mkdir -p $$(dir $$@)
	@md5sum $$< | cmp -s - $$@ || md5sum $$< > $$@

# Take the start layout with its scan record
$(2)/0_start.odb: $(addprefix $(2)/stamps/,$(addsuffix .md5,$(3)/final.odb $(3)/final.def $(3)/final.v $(3)/reports/scan_chains.txt))
	@mkdir -p $(2)/reports $(2)/logs
	cp $(3)/final.odb $(2)/0_start.odb
	cp $(3)/final.def $(2)/0_start.def
	cp $(3)/final.v $(2)/0_start.v
	cp $(3)/reports/scan_chains.txt $(2)/reports/start_scan_chains.txt

# Compare the netlists of the start's RTL and of the patched RTL, and write
# the cells that the layout needs
$(1)-eco-patch: $(2)/patch_cells.tcl
$(2)/patch_cells.tcl: eco/func/patch_cones.py $(4) $(5) $(2)/0_start.odb
	@mkdir -p $(2)/reports
	python3 eco/func/patch_cones.py --old $(4) --new $(firstword $(5)) --layout $(2)/0_start.v \
	  --liberty $$(EQUIV_LIBERTY) --prefix $(1) --out $$@.tmp --report $(2)/reports/patch.json --proof $(2)/proof
	mv $$@.tmp $$@

$(2)/1_patch.odb: $(addprefix $(2)/stamps/,$(addsuffix .md5,$(FIX_ECO_COMMON) $(7) eco/func/patch.tcl $(2)/patch_cells.tcl $(2)/0_start.odb))
	$$(call fix_eco_stage,$(1),$(2),$(6),patch,eco/func/patch.tcl,1_patch)

$(2)/2_repair.odb: $(addprefix $(2)/stamps/,$(addsuffix .md5,$(FIX_ECO_COMMON) $(7) eco/repair.tcl eco/func/repair.tcl $(2)/1_patch.odb))
	$$(call fix_eco_stage,$(1),$(2),$(6),repair,eco/func/repair.tcl,2_repair)

$(2)/final.odb: $(addprefix $(2)/stamps/,$(addsuffix .md5,$(FIX_ECO_COMMON) $(7) eco/finish.tcl $(2)/2_repair.odb))
	$$(call fix_eco_stage,$(1),$(2),$(6),finish,eco/finish.tcl,final)

$(1)-eco-db: $(2)/final.odb

# Merge the cells' layouts into the ECO's DEF
$(1)-eco-gds: $(2)/final.gds
$(2)/final.gds: $(addprefix $(2)/stamps/,$(addsuffix .md5,scripts/gds_merge.py $(2)/final.odb))
	@echo "$(1) eco GDS merge"
	@$$(GDS_MERGE) -rd design=$(2)/final.def -rd out=$$@ -rd tech=$$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$$(ECO_GDS_LEFS)" -rd cells="$$(ECO_GDS_CELLS)" -rd allow_empty='$$(GDS_ALLOW_EMPTY)' \
	  > $(2)/logs/gds.log 2>&1 || { tail -20 $(2)/logs/gds.log; rm -f $$@; exit 1; }
	@grep -h "^vias\|^cells\|^pins\|^wrote" $(2)/logs/gds.log

# Draw the layout with the cells that the patch and its repair added marked in white
$(1)-eco-picture: $(2)/final.odb
	@for stage in 0_start final; do \
	  awk '/^COMPONENTS/ { inside = 1; next } /^END COMPONENTS/ { inside = 0 } inside && $$$$1 == "-" && $$$$3 !~ /^(FILLER|TAPCELL|DECAP)/ { print $$$$2 }' \
	    $(2)/$$$$stage.def | sort > $(2)/reports/$$$${stage}_cells.txt; \
	done
	comm -13 $(2)/reports/0_start_cells.txt $(2)/reports/final_cells.txt > $(2)/reports/final_added_cells.txt
	@echo "$(1)-eco-picture: $$$$(wc -l < $(2)/reports/final_added_cells.txt) cells added since $(3)"
	PICTURE_DESIGN=$(2)/final.def PICTURE_BOXES=$(2)/reports/final_boxes.txt \
	PICTURE_MARK=$(2)/reports/final_added_cells.txt FLOW_HOME=$(FAST_KIT) \
	QT_QPA_PLATFORM=offscreen $$(PICTURE_TOOL) -exit -no_init -threads $(ECO_THREADS) scripts/layout_picture.tcl
	python3 scripts/draw_layout.py $(2)/reports/final_boxes.txt $(2)/reports/final.png $$(PICTURE_WIDTH)
endef

define fix_eco_stage
	@mkdir -p $(2)/logs
	@echo "$(1) eco stage $(4)"
	@$(3) FLOW_DIR=$(2) FUNC_PATCH=$(2)/patch_cells.tcl FUNC_SCAN_RECORD=$(2)/reports/start_scan_chains.txt \
	  $(ROUTER_RUN) $(5) > $(2)/logs/$(6).log 2>&1 || { tail -30 $(2)/logs/$(6).log; echo "$(1) eco stage $(4) failed, log $(2)/logs/$(6).log"; exit 1; }
	@grep -h "^eco:\|^WNS\|^TNS\|^cells:\|^banned\|^MISS\|^router violations" $(2)/logs/$(6).log || true
endef

$(eval $(call fix_eco,fix,$(FIX_ECO_DIR),$(FIX_ECO_START),$(FUNC_ECO_NETLIST),$(FIX_SYNTH_DIR)/sf_slice.v $(FIX_SYNTH_DONE),$(FIX_ECO_ENV),$(FLOW_SDC)))
$(eval $(call fix_eco,fastfix,$(FASTFIX_ECO_DIR),$(FASTFIX_ECO_START),$(METAL_SYNTH_DIR)/sf_slice.v,$(FASTFIX_SYNTH_DIR)/sf_slice.v $(FASTFIX_SYNTH_DONE),$(FASTFIX_ECO_ENV),$(FAST_SDC) $(SPARE_SETTINGS)))

# The patched netlists come from their copies' synthesis. The synthesis call
# itself names its netlist as its own target, and keeps its own recipe.
ifeq ($(filter $(SYNTH_NETLIST),$(FIX_SYNTH_DIR)/sf_slice.v $(FASTFIX_SYNTH_DIR)/sf_slice.v),)
$(FIX_SYNTH_DIR)/sf_slice.v: $(FIX_SYNTH_DONE)
$(FASTFIX_SYNTH_DIR)/sf_slice.v: $(FASTFIX_SYNTH_DONE)
endif

# The hand-off views, on the updated kit
fix-eco-handoff: $(FIX_ECO_DIR)/final.gds
	$(call handoff_views,$(FIX_ECO_DIR),$(KIT_HOME),$(FIX_ECO_DIR)/handoff)

fastfix-eco-handoff: $(FASTFIX_ECO_DIR)/final.gds
	$(call handoff_views,$(FASTFIX_ECO_DIR),$(KIT_HOME),$(FASTFIX_ECO_DIR)/handoff,constraints/fast)

# The views that chip integration takes: those of the two release 1.4 layouts
.PHONY: handoff
handoff: fix-eco-handoff fastfix-eco-handoff

FIX_ECO_LAYOUT_TARGETS = $(addprefix $(FIX_ECO_DIR)/,1_patch.odb 2_repair.odb final.odb) \
  $(addprefix $(FASTFIX_ECO_DIR)/,1_patch.odb 2_repair.odb final.odb) fix-eco-handoff fastfix-eco-handoff
$(FIX_ECO_LAYOUT_TARGETS): private FLOW_THREADS = $(ECO_THREADS)

# The own checks on each ECO's final layout
# The four-state run, the scan shift and the power ratio read the patched RTL
# and bench of each copy, and the ECO's own chain record. The grade's layout
# keeps its spare islands with the spares that the metal-only ECO took.
FIX_CHECKS_DIR ?= $(CHECKS_DIR)/fixeco
FASTFIX_CHECKS_DIR ?= $(CHECKS_DIR)/fastfixeco

fix-eco-floorplan: $(FIX_ECO_DIR)/final.odb $(ECO_DIR)/reports/base_outline.txt
	@echo "check-floorplan on $(FIX_ECO_DIR)/final.odb"
	@$(FIX_ECO_ENV) FLOW_DIR=$(FIX_ECO_DIR) CHECK_DESIGN=$(FIX_ECO_DIR)/final.odb CHECK_SETTINGS=flow/settings.tcl \
	  CHECK_START=$(ECO_DIR)/reports/base_outline.txt $(ROUTER_RUN) scripts/check_floorplan.tcl

fastfix-eco-floorplan: $(FASTFIX_ECO_DIR)/final.odb
	@echo "check-floorplan on $(FASTFIX_ECO_DIR)/final.odb with the spare plan and the spares that $(METAL_PLAN) takes"
	@$(FASTFIX_ECO_ENV) FLOW_DIR=$(FASTFIX_ECO_DIR) CHECK_DESIGN=$(FASTFIX_ECO_DIR)/final.odb CHECK_SETTINGS=flow/settings.tcl \
	  CHECK_SPARES=flow/spare/settings.tcl CHECK_SPARES_TAKEN=$(METAL_PLAN) CHECK_START=$(SPARE_FLOW)/reports/outline.txt \
	  $(ROUTER_RUN) scripts/check_floorplan.tcl

fix-eco-power-ratio: $(FIX_ECO_DIR)/final.odb $(FIX_JSON)
	@$(MAKE) --no-print-directory check-power-ratio POWER_DIR=$(FIX_CHECKS_DIR)/power \
	  BENCH_RTL="$(FIX_DESIGN_FILES) $(FIX_SRC)/sim/fakeram7_2048x39.v" BENCH_FILES="$(FIX_BENCH_FILES)" \
	  KIT_LIBERTY=$(KIT_DIR)/lib/NLDM POWER_RC=$(KIT_DIR)/setRC.tcl \
	  POWER_LEF="$(addprefix $(KIT_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_2048x39.lef)" \
	  POWER_DEF=$(FIX_ECO_DIR)/final.def POWER_SPEF=$(FIX_ECO_DIR)/final.spef

fastfix-eco-power-ratio: $(FASTFIX_ECO_DIR)/final.odb $(FASTFIX_JSON)
	@$(MAKE) --no-print-directory check-power-ratio POWER_DIR=$(FASTFIX_CHECKS_DIR)/power BENCH_PERIOD=$(METAL_PERIOD_NS) \
	  BENCH_RTL="$(FASTFIX_DESIGN_FILES) $(FASTFIX_SRC)/sim/fakeram7_2048x39.v" BENCH_FILES="$(FASTFIX_BENCH_FILES)" \
	  KIT_LIBERTY=$(KIT_DIR)/lib/NLDM POWER_RC=$(KIT_DIR)/setRC.tcl POWER_SDC=$(FAST_SYNTH_SDC) \
	  POWER_LEF="$(addprefix $(KIT_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_2048x39.lef)" \
	  POWER_DEF=$(FASTFIX_ECO_DIR)/final.def POWER_SPEF=$(FASTFIX_ECO_DIR)/final.spef

fix-eco-checks: $(FIX_ECO_DIR)/final.odb $(FIX_JSON)
	@status=0; \
	$(MAKE) --no-print-directory fix-eco-floorplan || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(FIX_ECO_DIR)/final.v SCAN_RECORD=$(FIX_ECO_DIR)/reports/scan_chains.txt \
	  SCAN_DIR=$(FIX_CHECKS_DIR)/scan || status=1; \
	$(MAKE) --no-print-directory check-xprop XPROP_RTL="$(FIX_DESIGN_FILES) $(FIX_SRC)/sim/fakeram7_2048x39.v" \
	  XPROP_DIR=$(FIX_CHECKS_DIR)/xprop || status=1; \
	$(MAKE) --no-print-directory check-cells CELLS_DESIGN=$(FIX_ECO_DIR)/final.def BANNED_MAX=0 || status=1; \
	$(MAKE) --no-print-directory fix-eco-power-ratio || status=1; \
	exit $$status

fastfix-eco-checks: $(FASTFIX_ECO_DIR)/final.odb $(FASTFIX_JSON)
	@status=0; \
	$(MAKE) --no-print-directory fastfix-eco-floorplan || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(FASTFIX_ECO_DIR)/final.v SCAN_RECORD=$(FASTFIX_ECO_DIR)/reports/scan_chains.txt \
	  SCAN_DIR=$(FASTFIX_CHECKS_DIR)/scan || status=1; \
	$(MAKE) --no-print-directory check-xprop XPROP_RTL="$(FASTFIX_DESIGN_FILES) $(FASTFIX_SRC)/sim/fakeram7_2048x39.v" \
	  XPROP_DIR=$(FASTFIX_CHECKS_DIR)/xprop XPROP_PLUSARGS=+period_ns=$(METAL_PERIOD_NS) || status=1; \
	$(MAKE) --no-print-directory check-cells CELLS_DESIGN=$(FASTFIX_ECO_DIR)/final.def BANNED_MAX=0 SLVT_MAX_PERCENT=$(FAST_SLVT_MAX_PERCENT) || status=1; \
	$(MAKE) --no-print-directory fastfix-eco-power-ratio || status=1; \
	exit $$status

.PHONY: fix-eco-floorplan fastfix-eco-floorplan fix-eco-power-ratio fastfix-eco-power-ratio fix-eco-checks fastfix-eco-checks
fix-eco-floorplan fastfix-eco-floorplan fix-eco-checks fastfix-eco-checks: private FLOW_THREADS = $(ECO_THREADS)
