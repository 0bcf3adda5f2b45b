# Kit update and ECO on the closed layout

KIT_SOURCE ?= $(FLOW_HOME)/platforms/asap7
KIT_HOME ?= build/kit
KIT_DIR = $(KIT_HOME)/platforms/asap7
ECO_DIR ?= build/eco
ECO_BASE_DIR ?= $(FLOW_DIR)
ECO_THREADS ?= 4
ECO_STAMPS = $(ECO_DIR)/stamps

.PHONY: kit-update kit-update-case eco-swap eco-db eco-timing eco-gds eco-handoff base-handoff eco-banned \
  eco-power-ratio base-power-ratio eco-power-table eco-cases eco-checks signoff-eco

# Content stamps of the ECO's inputs, as in the flow
$(ECO_STAMPS)/%.md5: FORCE
	@mkdir -p $(dir $@)
	@test -f $* || { echo "missing input $*"; exit 1; }
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

# A stage's own output is made before its stamp is taken
$(ECO_STAMPS)/$(ECO_DIR)/%.odb.md5: $(ECO_DIR)/%.odb FORCE
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

$(ECO_STAMPS)/$(KIT_DIR)/banned_cells.txt.md5: $(KIT_DIR)/banned_cells.txt FORCE
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

eco_stamp = $(addprefix $(ECO_STAMPS)/,$(addsuffix .md5,$(1)))

# Write the updated kit
kit-update: $(KIT_DIR)/banned_cells.txt

$(KIT_DIR)/banned_cells.txt: eco/kit_update.tcl
	@mkdir -p $(KIT_HOME)
	@{ tclsh eco/kit_update.tcl $(KIT_SOURCE) $(KIT_DIR) 2>&1; echo $$? > $(KIT_HOME)/kit_update.status; } | tee $(KIT_HOME)/kit_update.log
	@exit $$(cat $(KIT_HOME)/kit_update.status)

# Show that the update stops on a kit that lacks a value
KIT_CASE ?= tests/cases/kit_update_no_m4.sed
KIT_CASE_DIR = build/kit_case
kit-update-case:
	@rm -rf $(KIT_CASE_DIR) && mkdir -p $(KIT_CASE_DIR)/source
	@for path in $(KIT_SOURCE)/*; do ln -s $$path $(KIT_CASE_DIR)/source/; done
	@rm $(KIT_CASE_DIR)/source/setRC.tcl
	sed -f $(KIT_CASE) $(KIT_SOURCE)/setRC.tcl > $(KIT_CASE_DIR)/source/setRC.tcl
	@echo "bad case $(KIT_CASE), expecting FAIL kit-update"
	@if tclsh eco/kit_update.tcl $(KIT_CASE_DIR)/source $(KIT_CASE_DIR)/out > $(KIT_CASE_DIR)/case.log 2>&1; then \
	  echo "the kit update passed a kit without M4"; exit 1; fi
	@grep -q "no capacitance of M4" $(KIT_CASE_DIR)/case.log || { tail -5 $(KIT_CASE_DIR)/case.log; echo "the kit update did not stop on M4"; exit 1; }
	@grep "^kit-update: \|^FAIL" $(KIT_CASE_DIR)/case.log | tail -2
	@echo "bad case caught"

# Run one ECO stage on the updated kit
# The flow's scripts read the kit from FLOW_HOME, so the stage points it at the copy.
ECO_ENV = FLOW_HOME=$(abspath $(KIT_HOME)) FLOW_DIR=$(ECO_DIR) FLOW_THREADS=$(ECO_THREADS) FLOW_SDC=$(FLOW_SDC)
define eco_stage
	@mkdir -p $(ECO_DIR)/logs
	@echo "eco stage $(1)"
	@$(ECO_ENV) $(ROUTER_RUN) eco/$(1).tcl > $(ECO_DIR)/logs/$(2).log 2>&1 || { tail -30 $(ECO_DIR)/logs/$(2).log; echo "eco stage $(1) failed, log $(ECO_DIR)/logs/$(2).log"; exit 1; }
	@grep -h "^eco:\|^WNS\|^TNS\|^cells:\|^banned\|^wire values\|^MISS\|^router violations" $(ECO_DIR)/logs/$(2).log || true
endef

ECO_COMMON := flow/settings.tcl flow/setup.tcl flow/corners.tcl tools/mk/layout.mk eco/kit.tcl $(FLOW_SDC) $(KIT_DIR)/banned_cells.txt

# Take the closed layout of the base build, with its outline and scan records
$(ECO_DIR)/0_base.odb: $(ECO_BASE_DIR)/final.odb $(ECO_BASE_DIR)/final.def $(ECO_BASE_DIR)/final.v
	@mkdir -p $(ECO_DIR)
	cp $(ECO_BASE_DIR)/final.odb $(ECO_DIR)/0_base.odb
	cp $(ECO_BASE_DIR)/final.def $(ECO_DIR)/0_base.def
	cp $(ECO_BASE_DIR)/final.v $(ECO_DIR)/0_base.v

$(ECO_DIR)/reports/base_%.txt: $(ECO_BASE_DIR)/reports/%.txt
	@mkdir -p $(dir $@)
	cp $< $@

eco-swap: $(ECO_DIR)/1_swap.odb
$(ECO_DIR)/1_swap.odb: $(call eco_stamp,$(ECO_COMMON) eco/swap.tcl $(ECO_DIR)/0_base.odb)
	$(call eco_stage,swap,1_swap)

$(ECO_DIR)/2_repair.odb: $(call eco_stamp,$(ECO_COMMON) eco/repair.tcl $(ECO_DIR)/1_swap.odb)
	$(call eco_stage,repair,2_repair)

$(ECO_DIR)/final.odb: $(call eco_stamp,$(ECO_COMMON) eco/finish.tcl $(ECO_DIR)/2_repair.odb)
	$(call eco_stage,finish,final)

eco-db: $(ECO_DIR)/final.odb

# Time a stage in both modes at SS, TT and FF
ECO_TIMING_STAGE ?= final
ECO_TIMING_SPEF ?= $(ECO_DIR)/final.spef
eco-timing: $(ECO_DIR)/$(ECO_TIMING_STAGE).odb
	@for mode in func shift; do \
	  echo "eco timing $(ECO_TIMING_STAGE), $$mode mode"; \
	  $(ECO_ENV) TIMING_STAGE=$(ECO_TIMING_STAGE) TIMING_MODE=$$mode TIMING_SPEF=$(ECO_TIMING_SPEF) \
	    $(ROUTER_RUN) eco/timing.tcl > $(ECO_DIR)/logs/timing_$(ECO_TIMING_STAGE)_$$mode.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/timing_$(ECO_TIMING_STAGE)_$$mode.log; exit 1; }; \
	  grep -h "^timing \|^MISS\|^PASS" $(ECO_DIR)/logs/timing_$(ECO_TIMING_STAGE)_$$mode.log; \
	done

# Merge the cells' layouts into the ECO's DEF
# The updated kit's LEFs lack the banned cells, so a banned instance stops the merge.
# Paths are absolute, because the reader takes a relative LEF path from the
# DEF's folder.
ECO_GDS_LEFS = $(abspath $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KIT_DIR)/lef/fakeram7_2048x39.lef)
ECO_GDS_CELLS = $(abspath $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds))
eco-gds: $(ECO_DIR)/final.gds
$(ECO_DIR)/final.gds: $(call eco_stamp,scripts/gds_merge.py $(ECO_DIR)/final.odb)
	@echo "eco GDS merge"
	@$(GDS_MERGE) -rd design=$(ECO_DIR)/final.def -rd out=$@ -rd tech=$(KIT_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(ECO_GDS_LEFS)" -rd cells="$(ECO_GDS_CELLS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@grep -h "^vias\|^cells\|^pins\|^wrote" $(ECO_DIR)/logs/gds.log

# Hand-off views of a final layout: GDS, abstract, Liberty at SS, TT and FF,
# netlist, parasitics and the constraints by mode
# Run: $(1) layout folder, $(2) kit home, $(3) view folder, $(4) constraints folder if not constraints/
define handoff_views
	@mkdir -p $(3) $(1)/view_sdc $(1)/logs
	@grep -v "^set_driving_cell" $(or $(4),constraints)/sf_slice.sdc > $(1)/view_sdc/sf_slice.sdc
	@test $$(( $$(wc -l < $(or $(4),constraints)/sf_slice.sdc) - $$(wc -l < $(1)/view_sdc/sf_slice.sdc) )) -eq 1 \
	  || { echo "the constraints do not have exactly one set_driving_cell line"; exit 1; }
	@cp $(or $(4),constraints)/sf_slice_func.sdc $(1)/view_sdc/
	@for corner in SS TT FF; do \
	  echo "hand-off view of $(1) at $$corner"; \
	  FLOW_HOME=$(abspath $(2)) FLOW_DIR=$(1) FLOW_THREADS=$(ECO_THREADS) VIEW_DIR=$(3) VIEW_CORNER=$$corner \
	  VIEW_SDC=$(1)/view_sdc/sf_slice_func.sdc $(ROUTER_RUN) eco/views.tcl > $(1)/logs/views_$$corner.log 2>&1 \
	    || { tail -20 $(1)/logs/views_$$corner.log; exit 1; }; \
	done
	cp $(1)/final.gds $(3)/sf_slice.gds
	cp $(1)/final.v $(3)/sf_slice.v
	cp $(1)/final.spef $(3)/sf_slice.spef
	cp $(or $(4),constraints)/sf_slice.sdc $(or $(4),constraints)/sf_slice_func.sdc $(or $(4),constraints)/sf_slice_shift.sdc $(3)/
	@ls $(3)
endef

eco-handoff: $(ECO_DIR)/final.gds
	$(call handoff_views,$(ECO_DIR),$(KIT_HOME),$(ECO_DIR)/handoff)

# The closed base layout's views, on the installed kit
BASE_VIEW_DIR ?= $(ECO_BASE_DIR)/handoff
base-handoff: $(ECO_BASE_DIR)/final.gds
	$(call handoff_views,$(ECO_BASE_DIR),$(FLOW_HOME),$(BASE_VIEW_DIR))

# Banned cells by group, before and after the ECO
eco-banned: $(ECO_DIR)/final.odb
	tclsh eco/banned_table.tcl $(KIT_DIR)/banned_cells.txt $(ECO_DIR)/reports/banned_cells.rst \
	  "closed layout=$(ECO_DIR)/0_base.def" "ECO=$(ECO_DIR)/final.def"

# Idle against full-load standard-cell power of the ECO layout, on the updated kit
eco-power-ratio: KIT_LIBERTY = $(KIT_DIR)/lib/NLDM
eco-power-ratio: POWER_LEF = $(addprefix $(KIT_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_2048x39.lef)
eco-power-ratio: POWER_RC = $(KIT_DIR)/setRC.tcl
eco-power-ratio: POWER_DEF = $(ECO_DIR)/final.def
eco-power-ratio: POWER_SPEF = $(ECO_DIR)/final.spef
eco-power-ratio: $(ECO_DIR)/final.odb $(POWER_FULL) $(POWER_IDLE)
	@echo "check-power-ratio: power of $(POWER_DEF), log $(ECO_DIR)/reports/power_ratio.log"
	@$(call power_check,$(POWER_FULL),$(POWER_IDLE),$(ECO_DIR)/reports/power_ratio.log)

# The same figures of the closed layout, on the installed kit
base-power-ratio: POWER_DEF = $(ECO_DIR)/0_base.def
base-power-ratio: POWER_SPEF = $(ECO_BASE_DIR)/final.spef
base-power-ratio: $(ECO_DIR)/0_base.odb $(POWER_FULL) $(POWER_IDLE)
	@echo "check-power-ratio: power of $(POWER_DEF), log $(ECO_DIR)/reports/base_power_ratio.log"
	@mkdir -p $(ECO_DIR)/reports
	@$(call power_check,$(POWER_FULL),$(POWER_IDLE),$(ECO_DIR)/reports/base_power_ratio.log)

# Idle and full-load standard-cell power of both layouts in one table
eco-power-table: eco-power-ratio base-power-ratio
	@{ printf '%-16s %12s %12s %8s\n' layout "full (mW)" "idle (mW)" "idle"; \
	  for item in "closed layout:base_power_ratio" "ECO:power_ratio"; do \
	    log=$(ECO_DIR)/reports/$${item#*:}.log; \
	    full=$$(awk '/^full load/ { print $$3 }' $$log); idle=$$(awk '/^idle  / { print $$2 }' $$log); \
	    share=$$(sed -n 's/^idle is \([0-9.]*%\).*/\1/p' $$log); \
	    [ -n "$$full" ] && [ -n "$$idle" ] && [ -n "$$share" ] || { echo "no figures in $$log"; exit 1; }; \
	    printf '%-16s %12s %12s %8s\n' "$${item%%:*}" $$full $$idle $$share; \
	  done; } | tee $(ECO_DIR)/reports/power_table.txt

# The checks' bad inputs: a layout with banned cells, and a kit without a value
ECO_CASE_DIR ?= build/eco_case
$(ECO_CASE_DIR)/base/final.def: $(ECO_DIR)/0_base.odb tests/cases/eco_banned_cells.tcl
	@mkdir -p $(ECO_CASE_DIR)
	CASE_BASE=$(ECO_DIR)/0_base.odb CASE_DIR=$(ECO_CASE_DIR)/base $(ROUTER_RUN) tests/cases/eco_banned_cells.tcl \
	  > $(ECO_CASE_DIR)/case.log 2>&1 || { tail -20 $(ECO_CASE_DIR)/case.log; exit 1; }
	@grep -c "^case: .* -> " $(ECO_CASE_DIR)/case.log | sed 's/$$/ instances swapped to banned cells/'

eco-cases: $(ECO_CASE_DIR)/base/final.def
	$(call expect_failure,eco_cells,tclsh scripts/check_cells.tcl $(ECO_CASE_DIR)/base/final.def $(SLVT_MAX_PERCENT) 0,banned cells.*at most 0)
	@$(MAKE) --no-print-directory kit-update-case
	@echo "PASS eco-cases"

# The own checks on the ECO layout
# Scan chains and the four-state run are those of the base, since the ECO
# changes neither the stitching nor the RTL.
eco-checks: $(ECO_DIR)/final.odb $(ECO_DIR)/reports/base_outline.txt $(ECO_DIR)/reports/base_scan_chains.txt
	@status=0; \
	echo "check-floorplan on $(ECO_DIR)/final.odb"; \
	$(ECO_ENV) CHECK_DESIGN=$(ECO_DIR)/final.odb CHECK_SETTINGS=flow/settings.tcl CHECK_START=$(ECO_DIR)/reports/base_outline.txt \
	  $(ROUTER_RUN) scripts/check_floorplan.tcl || status=1; \
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(ECO_DIR)/final.v SCAN_RECORD=$(ECO_DIR)/reports/base_scan_chains.txt \
	  SCAN_DIR=$(CHECKS_DIR)/scan/eco_final || status=1; \
	$(MAKE) --no-print-directory check-xprop || status=1; \
	$(MAKE) --no-print-directory check-cells CELLS_DESIGN=$(ECO_DIR)/final.def BANNED_MAX=0 || status=1; \
	$(MAKE) --no-print-directory eco-power-ratio || status=1; \
	$(MAKE) --no-print-directory eco-cases || status=1; \
	exit $$status

# Rebuild the ECO layout and its views, then run the sign-off command and the own checks
signoff-eco:
	$(MAKE) eco-db eco-gds eco-handoff eco-banned
	@status=0; \
	signoff run signoff/sf_slice_eco.toml -j $(SIGNOFF_CORES) --record || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# Run the ECO's layout sessions on its own thread count
# The setting is private, so that a base layout built on the way keeps the
# flow's count and repeats exactly.
ECO_LAYOUT_TARGETS = $(ECO_DIR)/1_swap.odb $(ECO_DIR)/2_repair.odb $(ECO_DIR)/final.odb eco-timing eco-handoff \
  base-handoff eco-checks $(ECO_CASE_DIR)/base/final.def
$(ECO_LAYOUT_TARGETS): private FLOW_THREADS = $(ECO_THREADS)
