# Layout flow

FLOW_DIR ?= build/flow
FLOW_THREADS ?= 8
FLOW_NETLIST ?= build/synth/sf_slice.v
FLOW_SDC ?= constraints/sf_slice.sdc
FLOW_STAMPS := $(FLOW_DIR)/stamps
PICTURE_TOOL ?= openroad
# A grade's settings files, read over flow/settings.tcl, and the further scripts
# that they source; the release has none
FLOW_SETTINGS_EXTRA ?=
FLOW_EXTRA_INPUTS ?=

export FLOW_DIR FLOW_THREADS FLOW_NETLIST FLOW_SDC FLOW_SETTINGS_EXTRA

.PHONY: flow floorplan ci-place place check-floorplan check-floorplan-cases layout-picture crossings FORCE

flow: place check-floorplan
floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/5_place.odb
ci-place: $(FLOW_DIR)/4_gplace.odb check-floorplan

# Content stamps: a stamp is rewritten only when its file's sum changes, so make
# redoes a stage for changed content and never for a newer date alone.
$(FLOW_STAMPS)/%.md5: FORCE
	@mkdir -p $(dir $@)
	@test -f $* || { echo "missing input $*"; exit 1; }
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

# A stage's own output is made before its stamp is taken
$(FLOW_STAMPS)/$(FLOW_DIR)/%.odb.md5: $(FLOW_DIR)/%.odb FORCE
	@mkdir -p $(dir $@)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

stamp = $(addprefix $(FLOW_STAMPS)/,$(addsuffix .md5,$(1)))

FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/flow.mk tools/mk/layout.mk $(FLOW_SDC) $(FLOW_SETTINGS_EXTRA) $(FLOW_EXTRA_INPUTS)

# Run one stage script into its log
define run_stage
	@mkdir -p $(FLOW_DIR)/logs
	@echo "layout stage $(1)"
	@$(ROUTER_RUN) flow/$(1).tcl > $(FLOW_DIR)/logs/$(2).log 2>&1 || { tail -30 $(FLOW_DIR)/logs/$(2).log; echo "layout stage $(1) failed, log $(FLOW_DIR)/logs/$(2).log"; exit 1; }
	@grep -h "^outline\|^utilization\|^MISS\|^channels\|^chains\|^WNS\|^TNS\|^overflow\|^eco:\|^router violations" $(FLOW_DIR)/logs/$(2).log || true
endef

$(FLOW_DIR)/1_floorplan.odb: $(call stamp,$(FLOW_COMMON) flow/floorplan.tcl $(FLOW_NETLIST))
	$(call run_stage,floorplan,1_floorplan)

$(FLOW_DIR)/2_scan.odb: $(call stamp,$(FLOW_COMMON) flow/scan_swap.tcl $(FLOW_DIR)/1_floorplan.odb)
	$(call run_stage,scan_swap,2_scan)

$(FLOW_DIR)/3_pdn.odb: $(call stamp,$(FLOW_COMMON) flow/pdn.tcl $(FLOW_DIR)/2_scan.odb)
	$(call run_stage,pdn,3_pdn)

$(FLOW_DIR)/4_gplace.odb: $(call stamp,$(FLOW_COMMON) flow/global_place.tcl flow/scan_stitch.tcl $(FLOW_DIR)/3_pdn.odb)
	$(call run_stage,global_place,4_gplace)

$(FLOW_DIR)/5_place.odb: $(call stamp,$(FLOW_COMMON) flow/place.tcl $(FLOW_DIR)/4_gplace.odb)
	$(call run_stage,place,5_place)

# Hold the placed design and the settings to the floorplan and scan targets
CHECK_STAGE ?= 4_gplace
check-floorplan: $(FLOW_DIR)/$(CHECK_STAGE).odb
	CHECK_DESIGN=$(FLOW_DIR)/$(CHECK_STAGE).odb CHECK_SETTINGS=flow/settings.tcl \
	CHECK_START=$(FLOW_DIR)/reports/outline.txt $(ROUTER_RUN) scripts/check_floorplan.tcl

# Show that the check fails on known bad inputs
check-floorplan-cases: $(FLOW_DIR)/$(CHECK_STAGE).odb
	@for case in "$(FLOW_DIR)/$(CHECK_STAGE).odb tests/cases/floorplan_wrong_layer.tcl routing_layers" \
	             "tests/cases/floorplan_tiny.def flow/settings.tcl macro_placement" \
	             "tests/cases/floorplan_barred_cells.def flow/settings.tcl barred_cells" \
	             "$(FLOW_DIR)/$(CHECK_STAGE).odb tests/cases/floorplan_short_hops.tcl chain_hops" \
	             "$(FLOW_DIR)/$(CHECK_STAGE).odb tests/cases/floorplan_no_reach.tcl chain_crossings"; do \
	  set -- $$case; \
	  echo "bad case $$1 with $$2, expecting FAIL $$3"; \
	  if CHECK_DESIGN=$$1 CHECK_SETTINGS=$$2 $(ROUTER_RUN) scripts/check_floorplan.tcl > $(FLOW_DIR)/logs/case.log 2>&1; then \
	    echo "the check passed a bad case"; exit 1; fi; \
	  grep -q "^FAIL $$3" $(FLOW_DIR)/logs/case.log || { tail -5 $(FLOW_DIR)/logs/case.log; echo "the check did not fail on $$3"; exit 1; }; \
	  grep "^FAIL" $(FLOW_DIR)/logs/case.log; \
	done
	@echo "bad cases caught"

# Draw the layout with its cells coloured by unit
PICTURE_STAGE ?= 5_place
PICTURE_WIDTH ?= 420
layout-picture: $(FLOW_DIR)/$(PICTURE_STAGE).odb
	PICTURE_DESIGN=$(FLOW_DIR)/$(PICTURE_STAGE).def PICTURE_BOXES=$(FLOW_DIR)/reports/$(PICTURE_STAGE)_boxes.txt \
	QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_init -threads $(FLOW_THREADS) scripts/layout_picture.tcl
	python3 scripts/draw_layout.py $(FLOW_DIR)/reports/$(PICTURE_STAGE)_boxes.txt $(FLOW_DIR)/reports/$(PICTURE_STAGE).png $(PICTURE_WIDTH)

# Count the nets that cross the macro columns, by unit and bus
CROSSINGS_STAGE ?= 5_place
crossings: $(FLOW_DIR)/$(CROSSINGS_STAGE).odb
	CROSSINGS_DESIGN=$< CROSSINGS_REPORT=$(FLOW_DIR)/reports/crossings_$(CROSSINGS_STAGE).txt \
	$(ROUTER_RUN) scripts/macro_crossings.tcl
