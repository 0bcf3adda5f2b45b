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
include eco/fix/fix.mk
include eco/fix/layout.mk
include eco/fix/cases.mk

clean:
	rm -rf build/*

# Rebuild every result to the GDS, the released layouts that the release 1.4
# ECOs start from included, then run the sign-off command on the two release
# 1.4 layouts and their own checks
# SIGNOFF_JOBS runs that many configurations side by side, each on
# SIGNOFF_CORES cores; every run's verdict is kept in build/signoff/NAME.status.
SIGNOFF_CORES ?= 8
SIGNOFF_JOBS ?= 1
SIGNOFF_CONFIGS = sf_slice_fix sf_slice_fastfix

.PHONY: signoff-runs $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))

signoff:
	$(MAKE) synth
	$(MAKE) gds
	$(MAKE) kit-update eco-gds
	$(MAKE) func-eco-gds
	$(MAKE) fast-json fast-gds
	$(MAKE) spare-gds metal-json metal-synth metal-eco-gds
	$(MAKE) fix-json fix-synth fastfix-json fastfix-synth
	$(MAKE) fix-eco-gds fastfix-eco-gds handoff
	@status=0; \
	$(MAKE) -j $(SIGNOFF_JOBS) signoff-runs || status=1; \
	for name in $(SIGNOFF_CONFIGS); do \
	  echo "$$name: $$(cat build/signoff/$$name.status 2>/dev/null || echo 'no verdict')"; \
	  grep -qx "exit 0" build/signoff/$$name.status 2>/dev/null || status=1; \
	done; \
	$(MAKE) fix-eco-checks || status=1; \
	$(MAKE) fastfix-eco-checks || status=1; \
	$(MAKE) check-cases || status=1; \
	exit $$status

# Run the sign-off command on one configuration with --record, its log and exit status kept
signoff-runs: $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))
$(addprefix signoff-run-,$(SIGNOFF_CONFIGS)): signoff-run-%:
	@mkdir -p build/signoff
	@rm -f build/signoff/$*.status
	@echo "signoff run signoff/$*.toml, log build/signoff/$*.log"
	@signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --record > build/signoff/$*.log 2>&1; \
	  echo "exit $$?" > build/signoff/$*.status; tail -1 build/signoff/$*.log
