# sf_slice build

.PHONY: all sim model synth flow signoff clean

all: flow

include tools/tools.mk
include tb/bench.mk
include tb/cases.mk
include tb/starts.mk
include model/model.mk
include flow/flow.mk
include flow/route.mk
include checks.mk
include eco/eco.mk
include eco/func/func.mk
include eco/func/layout.mk
include flow/fast/fast.mk
include eco/metal/metal.mk
include flow/spare/spare.mk
include eco/metal/layout.mk

clean:
	rm -rf build/*

# Rebuild every result to the GDS, both ECOs and the 1.2 GHz grade included,
# then run the sign-off command on the four layouts and the own checks
SIGNOFF_CORES ?= 8
signoff:
	$(MAKE) synth
	$(MAKE) gds handoff
	$(MAKE) func-eco-gds func-eco-banned
	$(MAKE) fast-json fast-gds
	@status=0; \
	signoff run signoff/sf_slice.toml -j $(SIGNOFF_CORES) --record || status=1; \
	signoff run signoff/sf_slice_eco.toml -j $(SIGNOFF_CORES) --record || status=1; \
	signoff run signoff/sf_slice_func_eco.toml -j $(SIGNOFF_CORES) --record || status=1; \
	signoff run signoff/sf_slice_fast.toml -j $(SIGNOFF_CORES) --record || status=1; \
	$(MAKE) check-floorplan CHECK_STAGE=9_eco || status=1; \
	$(MAKE) check-scan SCAN_NETLIST=$(FLOW_DIR)/final.v || status=1; \
	$(MAKE) check-xprop || status=1; \
	$(MAKE) check-cells || status=1; \
	$(MAKE) check-power-ratio || status=1; \
	$(MAKE) check-cases || status=1; \
	$(MAKE) eco-checks eco-banned eco-power-table || status=1; \
	$(MAKE) func-eco-checks || status=1; \
	$(MAKE) fast-checks || status=1; \
	exit $$status
