# Clock tree, routing and the final layout

ROUTE_ITERATIONS ?=
ROUTE_OVERFLOW_LIMIT ?= 0
GDS_MERGE ?= klayout -zz -r scripts/gds_merge.py
LAYOUT_KIT := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(LAYOUT_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(LAYOUT_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(LAYOUT_KIT)/lef/fakeram7_2048x39.lef
GDS_CELLS := $(foreach vt,R L SL,$(LAYOUT_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The kit ships no layout of the SRAM macro, so it stays an abstract in the GDS
GDS_ALLOW_EMPTY ?= ^fakeram7_
CLOCK_STAGE ?= final
CLOCK_SPEF ?=

export ROUTE_ITERATIONS ROUTE_OVERFLOW_LIMIT

.PHONY: cts global-route route eco final gds handoff clock-report clock-report-cases path-classes

cts: $(FLOW_DIR)/6_cts.odb
global-route: $(FLOW_DIR)/7_groute.odb
route: $(FLOW_DIR)/8_route.odb
eco: $(FLOW_DIR)/9_eco.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

ROUTE_COMMON := $(FLOW_COMMON) flow/corners.tcl

$(FLOW_DIR)/6_cts.odb: $(call stamp,$(ROUTE_COMMON) flow/cts.tcl $(FLOW_DIR)/5_place.odb)
	$(call run_stage,cts,6_cts)
	@CLOCK_STAGE=6_cts CLOCK_SPEF= $(ROUTER_RUN) scripts/clock_report.tcl > $(FLOW_DIR)/logs/clock_6_cts.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/clock_6_cts.log; exit 1; }
	@grep -h "^clock \|^FAIL" $(FLOW_DIR)/logs/clock_6_cts.log

$(FLOW_DIR)/7_groute.odb: $(call stamp,$(ROUTE_COMMON) flow/global_route.tcl $(FLOW_DIR)/6_cts.odb)
	$(call run_stage,global_route,7_groute)

$(FLOW_DIR)/8_route.odb: $(call stamp,$(ROUTE_COMMON) flow/route.tcl $(FLOW_DIR)/7_groute.odb)
	$(call run_stage,route,8_route)

# Repair the last misses on the extracted wires and route the touched nets again
$(FLOW_DIR)/9_eco.odb: $(call stamp,$(ROUTE_COMMON) flow/eco.tcl $(FLOW_DIR)/8_route.odb)
	$(call run_stage,eco,9_eco)

$(FLOW_DIR)/final.odb: $(call stamp,$(ROUTE_COMMON) flow/finish.tcl $(FLOW_DIR)/9_eco.odb)
	$(call run_stage,finish,final)
	@CLOCK_STAGE=final CLOCK_SPEF= $(ROUTER_RUN) scripts/clock_report.tcl > $(FLOW_DIR)/logs/clock_final.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/clock_final.log; exit 1; }
	@grep -h "^clock \|^FAIL" $(FLOW_DIR)/logs/clock_final.log

# Merge the cells' layouts into the routed DEF
$(FLOW_DIR)/final.gds: $(call stamp,scripts/gds_merge.py $(FLOW_DIR)/final.odb)
	@echo "GDS merge"
	@$(GDS_MERGE) -rd design=$(FLOW_DIR)/final.def -rd out=$@ -rd tech=$(LAYOUT_KIT)/KLayout/asap7.lyt \
	  -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  > $(FLOW_DIR)/logs/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@grep -h "^vias\|^cells\|^pins\|^wrote" $(FLOW_DIR)/logs/gds.log

# The views of the base layout and of the ECO's stand in eco/eco.mk, which
# writes both sets the same way. Chip integration takes those of the release
# 1.4 layouts (make handoff, eco/fix/layout.mk).

# Report skew and insertion delay of any saved stage, on its own wires or on CLOCK_SPEF
clock-report:
	CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_SPEF=$(CLOCK_SPEF) $(ROUTER_RUN) scripts/clock_report.tcl

# Show that the clock report fails on a placement without a tree, and on a tree
# whose wires the timer does not see
clock-report-cases: $(FLOW_DIR)/5_place.odb $(FLOW_DIR)/6_cts.odb
	@echo "bad case 5_place, expecting FAIL tree"
	@if CLOCK_STAGE=5_place CLOCK_SPEF= $(ROUTER_RUN) scripts/clock_report.tcl > $(FLOW_DIR)/logs/clock_case.log 2>&1; then \
	  echo "the clock report passed a placement without a tree"; exit 1; fi
	@grep -q "^FAIL tree" $(FLOW_DIR)/logs/clock_case.log || { tail -5 $(FLOW_DIR)/logs/clock_case.log; echo "the clock report did not fail on the tree"; exit 1; }
	@grep "^FAIL" $(FLOW_DIR)/logs/clock_case.log
	@echo "bad case 6_cts with a SPEF without nets, expecting FAIL parasitics"
	@if CLOCK_STAGE=6_cts CLOCK_SPEF=tests/cases/clock_report_no_wires.spef $(ROUTER_RUN) scripts/clock_report.tcl > $(FLOW_DIR)/logs/clock_case_wires.log 2>&1; then \
	  echo "the clock report passed a tree without wires"; exit 1; fi
	@grep -q "^FAIL parasitics" $(FLOW_DIR)/logs/clock_case_wires.log || { tail -5 $(FLOW_DIR)/logs/clock_case_wires.log; echo "the clock report did not fail on the wires"; exit 1; }
	@grep "^FAIL" $(FLOW_DIR)/logs/clock_case_wires.log
	@echo "bad cases caught"

# Report the worst setup slack of each class of long path at a saved stage, on
# its placement estimate or on CLASS_SPEF
CLASS_STAGE ?= final
CLASS_SPEF ?=
path-classes: $(FLOW_DIR)/$(CLASS_STAGE).odb
	@CLASS_STAGE=$(CLASS_STAGE) CLASS_SPEF=$(CLASS_SPEF) $(ROUTER_RUN) scripts/path_classes.tcl > $(FLOW_DIR)/logs/classes_$(CLASS_STAGE).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/classes_$(CLASS_STAGE).log; exit 1; }
	@grep "^class" $(FLOW_DIR)/logs/classes_$(CLASS_STAGE).log
