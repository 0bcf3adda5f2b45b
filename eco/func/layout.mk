# Functional ECO on the kit-update layout

FUNC_ECO_DIR ?= build/funceco
FUNC_ECO_START_DIR ?= $(ECO_DIR)
FUNC_ECO_NETLIST ?= build/func/synth/sf_slice.v
FUNC_ECO_STAMPS = $(FUNC_ECO_DIR)/stamps
FUNC_ECO_ENV = FLOW_HOME=$(abspath $(KIT_HOME)) FLOW_DIR=$(FUNC_ECO_DIR) FLOW_THREADS=$(ECO_THREADS) FLOW_SDC=$(FLOW_SDC) \
  FUNC_PATCH=$(FUNC_ECO_DIR)/patch_cells.tcl FUNC_SCAN_RECORD=$(FUNC_ECO_DIR)/reports/start_scan_chains.txt

.PHONY: func-eco-patch func-eco-db func-eco-gds func-eco-timing func-eco-handoff func-eco-checks func-eco-banned

$(FUNC_ECO_STAMPS)/%.md5: FORCE
	@mkdir -p $(dir $@)
	@test -f $* || { echo "missing input $*"; exit 1; }
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

# A stage's own output, and the patch, are made before their stamps are taken
$(FUNC_ECO_STAMPS)/$(FUNC_ECO_DIR)/%.odb.md5: $(FUNC_ECO_DIR)/%.odb FORCE
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

$(FUNC_ECO_STAMPS)/$(FUNC_ECO_DIR)/patch_cells.tcl.md5: $(FUNC_ECO_DIR)/patch_cells.tcl FORCE
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

func_eco_stamp = $(addprefix $(FUNC_ECO_STAMPS)/,$(addsuffix .md5,$(1)))

define func_eco_stage
	@mkdir -p $(FUNC_ECO_DIR)/logs
	@echo "functional eco stage $(1)"
	@$(FUNC_ECO_ENV) $(ROUTER_RUN) $(2) > $(FUNC_ECO_DIR)/logs/$(3).log 2>&1 || { tail -30 $(FUNC_ECO_DIR)/logs/$(3).log; echo "functional eco stage $(1) failed, log $(FUNC_ECO_DIR)/logs/$(3).log"; exit 1; }
	@grep -h "^eco:\|^WNS\|^TNS\|^cells:\|^banned\|^MISS\|^router violations" $(FUNC_ECO_DIR)/logs/$(3).log || true
endef

# Take the kit-update layout with its scan record
$(FUNC_ECO_DIR)/0_start.odb: $(FUNC_ECO_START_DIR)/final.odb $(FUNC_ECO_START_DIR)/final.def $(FUNC_ECO_START_DIR)/final.v \
  $(FUNC_ECO_START_DIR)/reports/base_scan_chains.txt
	@mkdir -p $(FUNC_ECO_DIR)/reports
	cp $(FUNC_ECO_START_DIR)/final.odb $(FUNC_ECO_DIR)/0_start.odb
	cp $(FUNC_ECO_START_DIR)/final.def $(FUNC_ECO_DIR)/0_start.def
	cp $(FUNC_ECO_START_DIR)/final.v $(FUNC_ECO_DIR)/0_start.v
	cp $(FUNC_ECO_START_DIR)/reports/base_scan_chains.txt $(FUNC_ECO_DIR)/reports/start_scan_chains.txt

# Compare the released and patched netlists, and write the cells that the
# layout needs
func-eco-patch: $(FUNC_ECO_DIR)/patch_cells.tcl
$(FUNC_ECO_DIR)/patch_cells.tcl: eco/func/patch_cones.py $(SYNTH_NETLIST) $(FUNC_ECO_NETLIST) $(FUNC_ECO_DIR)/0_start.odb
	@mkdir -p $(FUNC_ECO_DIR)/reports
	python3 eco/func/patch_cones.py --old $(SYNTH_NETLIST) --new $(FUNC_ECO_NETLIST) --layout $(FUNC_ECO_DIR)/0_start.v \
	  --liberty $(EQUIV_LIBERTY) --out $@.tmp --report $(FUNC_ECO_DIR)/reports/patch.json \
	  --proof $(FUNC_ECO_DIR)/proof
	mv $@.tmp $@

FUNC_ECO_COMMON := flow/settings.tcl flow/setup.tcl flow/corners.tcl tools/mk/layout.mk eco/kit.tcl $(FLOW_SDC) $(KIT_DIR)/banned_cells.txt

$(FUNC_ECO_DIR)/1_patch.odb: $(call func_eco_stamp,$(FUNC_ECO_COMMON) eco/func/patch.tcl $(FUNC_ECO_DIR)/patch_cells.tcl $(FUNC_ECO_DIR)/0_start.odb)
	$(call func_eco_stage,patch,eco/func/patch.tcl,1_patch)

$(FUNC_ECO_DIR)/2_repair.odb: $(call func_eco_stamp,$(FUNC_ECO_COMMON) eco/repair.tcl eco/func/repair.tcl $(FUNC_ECO_DIR)/1_patch.odb)
	$(call func_eco_stage,repair,eco/func/repair.tcl,2_repair)

$(FUNC_ECO_DIR)/final.odb: $(call func_eco_stamp,$(FUNC_ECO_COMMON) eco/finish.tcl $(FUNC_ECO_DIR)/2_repair.odb)
	$(call func_eco_stage,finish,eco/finish.tcl,final)

func-eco-db: $(FUNC_ECO_DIR)/final.odb

# Merge the cells' layouts into the functional ECO's DEF
func-eco-gds: $(FUNC_ECO_DIR)/final.gds
$(FUNC_ECO_DIR)/final.gds: $(call func_eco_stamp,scripts/gds_merge.py $(FUNC_ECO_DIR)/final.odb)
	@echo "functional eco GDS merge"
	@$(GDS_MERGE) -rd design=$(FUNC_ECO_DIR)/final.def -rd out=$@ -rd tech=$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(ECO_GDS_LEFS)" -rd cells="$(ECO_GDS_CELLS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  > $(FUNC_ECO_DIR)/logs/gds.log 2>&1 || { tail -20 $(FUNC_ECO_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@grep -h "^vias\|^cells\|^pins\|^wrote" $(FUNC_ECO_DIR)/logs/gds.log

# Time the final layout in both modes at SS, TT and FF
func-eco-timing: $(FUNC_ECO_DIR)/final.odb
	@for mode in func shift; do \
	  echo "functional eco timing, $$mode mode"; \
	  $(FUNC_ECO_ENV) TIMING_STAGE=final TIMING_MODE=$$mode TIMING_SPEF=$(FUNC_ECO_DIR)/final.spef \
	    $(ROUTER_RUN) eco/timing.tcl > $(FUNC_ECO_DIR)/logs/timing_final_$$mode.log 2>&1 \
	    || { tail -20 $(FUNC_ECO_DIR)/logs/timing_final_$$mode.log; exit 1; }; \
	  grep -h "^timing \|^MISS\|^PASS" $(FUNC_ECO_DIR)/logs/timing_final_$$mode.log; \
	done

func-eco-handoff: $(FUNC_ECO_DIR)/final.gds
	$(call handoff_views,$(FUNC_ECO_DIR),$(KIT_HOME),$(FUNC_ECO_DIR)/handoff)

func-eco-banned: $(FUNC_ECO_DIR)/final.odb
	tclsh eco/banned_table.tcl $(KIT_DIR)/banned_cells.txt $(FUNC_ECO_DIR)/reports/banned_cells.rst \
	  "kit-update layout=$(FUNC_ECO_DIR)/0_start.def" "functional ECO=$(FUNC_ECO_DIR)/final.def"

FUNC_ECO_LAYOUT_TARGETS = $(FUNC_ECO_DIR)/1_patch.odb $(FUNC_ECO_DIR)/2_repair.odb $(FUNC_ECO_DIR)/final.odb \
  func-eco-timing func-eco-handoff
$(FUNC_ECO_LAYOUT_TARGETS): private FLOW_THREADS = $(ECO_THREADS)

# Synthesize the patched copy when its sources change
# The synthesis call itself names this netlist as its own target, and keeps
# its own recipe.
ifneq ($(SYNTH_NETLIST),$(FUNC_ECO_NETLIST))
$(FUNC_ECO_NETLIST): $(FUNC_JSON)
	$(MAKE) func-synth
endif

# The own checks on the functional ECO's layout
# The four-state run, the scan shift and the power ratio read the patched
# RTL and the functional ECO's own chain record.
FUNC_ECO_CHECKS_DIR ?= $(CHECKS_DIR)/funceco
FUNC_ECO_POWER_DIR ?= $(FUNC_ECO_CHECKS_DIR)/power

func-eco-floorplan: $(FUNC_ECO_DIR)/final.odb
	@echo "check-floorplan on $(FUNC_ECO_DIR)/final.odb"
	@$(FUNC_ECO_ENV) CHECK_DESIGN=$(FUNC_ECO_DIR)/final.odb CHECK_SETTINGS=flow/settings.tcl \
	  CHECK_START=$(FUNC_ECO_START_DIR)/reports/base_outline.txt $(ROUTER_RUN) scripts/check_floorplan.tcl

func-eco-power-ratio: $(FUNC_ECO_DIR)/final.odb $(FUNC_JSON)
	@$(MAKE) --no-print-directory check-power-ratio POWER_DIR=$(FUNC_ECO_POWER_DIR) \
	  BENCH_RTL="$(FUNC_DESIGN_FILES) $(FUNC_SRC)/sim/fakeram7_2048x39.v" BENCH_FILES="$(FUNC_BENCH_FILES)" \
	  KIT_LIBERTY=$(KIT_DIR)/lib/NLDM POWER_RC=$(KIT_DIR)/setRC.tcl \
	  POWER_LEF="$(addprefix $(KIT_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_2048x39.lef)" \
	  POWER_DEF=$(FUNC_ECO_DIR)/final.def POWER_SPEF=$(FUNC_ECO_DIR)/final.spef

func-eco-checks: $(FUNC_ECO_DIR)/final.odb $(FUNC_JSON)
	@status=0; \
	$(MAKE) --no-print-directory func-eco-floorplan || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(FUNC_ECO_DIR)/final.v SCAN_RECORD=$(FUNC_ECO_DIR)/reports/scan_chains.txt \
	  SCAN_DIR=$(FUNC_ECO_CHECKS_DIR)/scan || status=1; \
	$(MAKE) --no-print-directory check-xprop XPROP_RTL="$(FUNC_DESIGN_FILES) $(FUNC_SRC)/sim/fakeram7_2048x39.v" \
	  XPROP_DIR=$(FUNC_ECO_CHECKS_DIR)/xprop || status=1; \
	$(MAKE) --no-print-directory check-cells CELLS_DESIGN=$(FUNC_ECO_DIR)/final.def BANNED_MAX=0 || status=1; \
	$(MAKE) --no-print-directory func-eco-power-ratio || status=1; \
	exit $$status

.PHONY: func-eco-floorplan func-eco-power-ratio
func-eco-floorplan func-eco-checks: private FLOW_THREADS = $(ECO_THREADS)

# Draw the functional ECO layout with the cells that the patch and its repair
# added marked in white
func-eco-picture: $(FUNC_ECO_DIR)/final.odb
	@for stage in 0_start final; do \
	  awk '/^COMPONENTS/ { inside = 1; next } /^END COMPONENTS/ { inside = 0 } inside && $$1 == "-" && $$3 !~ /^(FILLER|TAPCELL|DECAP)/ { print $$2 }' \
	    $(FUNC_ECO_DIR)/$$stage.def | sort > $(FUNC_ECO_DIR)/reports/$${stage}_cells.txt; \
	done
	comm -13 $(FUNC_ECO_DIR)/reports/0_start_cells.txt $(FUNC_ECO_DIR)/reports/final_cells.txt > $(FUNC_ECO_DIR)/reports/final_added_cells.txt
	@echo "func-eco-picture: $$(wc -l < $(FUNC_ECO_DIR)/reports/final_added_cells.txt) cells added since the kit-update layout"
	PICTURE_DESIGN=$(FUNC_ECO_DIR)/final.def PICTURE_BOXES=$(FUNC_ECO_DIR)/reports/final_boxes.txt \
	PICTURE_MARK=$(FUNC_ECO_DIR)/reports/final_added_cells.txt \
	QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_init -threads $(ECO_THREADS) scripts/layout_picture.tcl
	python3 scripts/draw_layout.py $(FUNC_ECO_DIR)/reports/final_boxes.txt $(FUNC_ECO_DIR)/reports/final.png $(PICTURE_WIDTH)
.PHONY: func-eco-picture
