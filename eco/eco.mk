# Kit update and ECO on the closed layout

KIT_SOURCE ?= $(FLOW_HOME)/platforms/asap7
KIT_HOME ?= build/kit
KIT_DIR = $(KIT_HOME)/platforms/asap7
ECO_DIR ?= build/eco
ECO_BASE_DIR ?= $(FLOW_DIR)
ECO_THREADS ?= 4
ECO_STAMPS = $(ECO_DIR)/stamps

.PHONY: kit-update kit-update-case eco-swap eco-db eco-timing

# Content stamps of the ECO's inputs, as in the flow
$(ECO_STAMPS)/%.md5: FORCE
	@mkdir -p $(dir $@)
	@test -f $* || { echo "missing input $*"; exit 1; }
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

# A stage's own output is made before its stamp is taken
$(ECO_STAMPS)/$(ECO_DIR)/%.odb.md5: $(ECO_DIR)/%.odb FORCE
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

ECO_COMMON := flow/settings.tcl flow/setup.tcl flow/corners.tcl eco/kit.tcl eco/eco.mk $(FLOW_SDC) $(KIT_DIR)/banned_cells.txt

# Take the closed layout of the base build
$(ECO_DIR)/0_base.odb: $(ECO_BASE_DIR)/final.odb $(ECO_BASE_DIR)/final.def $(ECO_BASE_DIR)/final.v
	@mkdir -p $(ECO_DIR)
	cp $(ECO_BASE_DIR)/final.odb $(ECO_DIR)/0_base.odb
	cp $(ECO_BASE_DIR)/final.def $(ECO_DIR)/0_base.def
	cp $(ECO_BASE_DIR)/final.v $(ECO_DIR)/0_base.v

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
