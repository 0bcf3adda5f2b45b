# Bad copies of the design that the bench must fail
#
# Each copy is the RTL with one case of tests/cases applied to one file. The
# bench is built on the copy and one run must fail with the named message.

BENCH_CASE_DIR := $(BENCH_DIR)/bench_case

.PHONY: sim-bench-cases sim-err-bound-case

# case_line_match_last_entry of the protocol run, on the release 1.0 RTL
BENCH_CASES := bench_status_off_by_one bench_line_match_short

bench_status_off_by_one_FILE := rtl/sf_config.sv
bench_status_off_by_one_RUN := protocol
bench_status_off_by_one_CASE := case_line_match_last_entry
bench_status_off_by_one_MESSAGE := BENCH FAIL STATUS with every RD_U waiting: register 00000008 read 0000160., expected 00001700
bench_line_match_short_FILE := rtl/sf_tracker.sv
bench_line_match_short_RUN := protocol
bench_line_match_short_CASE := case_line_match_last_entry
bench_line_match_short_MESSAGE := BENCH FAIL \(case_line_match_last_entry: RD_S completed\|INV [0-9]* names core 0.0 for line 001a802df5, which neither holds it\)

# Copy the RTL files $(2) into folder $(1), apply the case $(3) (a sed file) to
# the file $(4), keeping the copy's dates while it stays the same, and build
# the bench $(5) on the copy, with the defines $(6). The case must change the
# file.
define bench_case_build
	@mkdir -p $(1)/rtl
	@for file in $(2); do cmp -s $$file $(1)/rtl/$${file##*/} || cp $$file $(1)/rtl/; done
	@sed -f $(3) $(4) > $(1)/case.sv
	@! cmp -s $(4) $(1)/case.sv || { echo "the case $(3) changed nothing in $(4)"; echo "FAIL sim-bench-cases"; exit 1; }
	@cmp -s $(1)/case.sv $(1)/rtl/$(notdir $(4)) || cp $(1)/case.sv $(1)/rtl/$(notdir $(4))
	@test -x $(1)/$(BENCH_TOP) -a -z "$$(find $(1)/rtl $(5) -newer $(1)/$(BENCH_TOP) 2>/dev/null)" \
	    || $(call sim_build,$(BENCH_TOP),$(1),$(6) $(addprefix $(1)/rtl/,$(notdir $(2))) $(BENCH_CELLS) $(5)) > $(1)/build.log 2>&1 \
	    || { tail -20 $(1)/build.log; echo "the bench did not build on the case $(3)"; echo "FAIL sim-bench-cases"; exit 1; }
endef

# Run: $(1) case name. The failure must come after the case has begun.
define bench_case_run
	$(call bench_case_build,$(BENCH_CASE_DIR)/$(1),$(BENCH_RTL),tests/cases/$(1).sed,$($(1)_FILE),$(BENCH_FILES))
	@echo "bad case tests/cases/$(1).sed on $($(1)_FILE), expecting $($(1)_RUN) to fail"
	@if tb/run.sh $(BENCH_CASE_DIR)/$(1)/$(BENCH_TOP) $(BENCH_CASE_DIR)/$(1)/logs $(BENCH_PERIOD) "+test=$($(1)_RUN) +seed=1"; then \
	  echo "$($(1)_RUN) passed the case $(1)"; echo "FAIL sim-bench-cases"; exit 1; fi
	@sed -n '/\] $($(1)_CASE)$$/,$$p' $(BENCH_CASE_DIR)/$(1)/logs/test=$($(1)_RUN),seed=1.log | grep -q "$($(1)_MESSAGE)" \
	    || { echo "$($(1)_RUN) failed the case $(1) without '$($(1)_MESSAGE)' after $($(1)_CASE) began"; echo "FAIL sim-bench-cases"; exit 1; }
	@echo "$($(1)_RUN) failed the case $(1) in $($(1)_CASE) as expected"

endef

sim-bench-cases: $(BENCH_CELLS)
	$(foreach case,$(BENCH_CASES),$(call bench_case_run,$(case)))
	@echo "PASS sim-bench-cases"

# The ERR flit bound of the release 1.1 bench. A good run of errors gives the
# cycles from the first timed read to its flit, and the read's set. A copy
# whose flits of that set come later, by one clk cycle more at each try, must
# keep the timed flit within the bound until it fails on the bound, so that the
# last copy within the bound and the first past it differ by one clk period of
# delay. On the first copy past the bound, the reference model's owed-flit
# check must fail too, at the same edge as the timed read and before the late
# flit comes. Both at each period.
ERR_CASE_PERIODS ?= 0.943 0.833
ERR_CASE_DIR = $(FUNC_DIR)/bench_case

# Run: $(1) period
define err_case_run
	@mkdir -p $(ERR_CASE_DIR)/good
	@tb/run.sh $(ERR_CASE_DIR)/good/$(BENCH_TOP) $(ERR_CASE_DIR)/good/logs_$(1) $(1) "+test=errors +seed=1" > /dev/null \
	    || { echo "errors failed at $(1) ns on the release 1.1 copy"; echo "FAIL sim-err-bound-case"; exit 1; }
	@grep -m 1 "ERR flit [0-9]* cycles after the read of line" $(ERR_CASE_DIR)/good/logs_$(1)/test=errors,seed=1.log \
	    > $(ERR_CASE_DIR)/good/first_$(1).txt \
	    || { echo "errors at $(1) ns timed no ERR flit"; echo "FAIL sim-err-bound-case"; exit 1; }
	@set -e; line=$$(cat $(ERR_CASE_DIR)/good/first_$(1).txt); \
	  cycles=$$(echo "$$line" | sed -n 's/.*ERR flit \([0-9]*\) cycles after.*/\1/p'); \
	  bound=$$(echo "$$line" | sed -n 's/.*bound \([0-9]*\)$$/\1/p'); \
	  test -n "$$cycles" -a -n "$$bound" || { echo "unread line: $$line"; echo "FAIL sim-err-bound-case"; exit 1; }; \
	  line_address=$$(echo "$$line" | sed -n 's/.*after the read of line \([0-9a-f]*\) was taken.*/\1/p'); \
	  test -n "$$line_address" || { echo "unread line: $$line"; echo "FAIL sim-err-bound-case"; exit 1; }; \
	  set_index=$$(( (0x$$line_address >> 3) & 2047 )); \
	  echo "errors at $(1) ns: first timed ERR flit $$cycles cycles after its read of line $$line_address (set $$set_index), bound $$bound"; \
	  late=$$((bound - cycles)); test $$late -ge 1 || late=1; landed=; \
	  while :; do \
	    test $$late -le $$((bound + 4 - cycles)) || { echo "no delay up to $$late cycles failed the bound at $(1) ns"; echo "FAIL sim-err-bound-case"; exit 1; }; \
	    sed -e "s/@LATE@/$$late/g" -e "s/@SET@/$$set_index/g" tests/cases/bench_err_flit_late.sed > $(ERR_CASE_DIR)/late_$$late.sed; \
	    $(MAKE) --no-print-directory err-case-build ERR_CASE_LATE=$$late; \
	    log=$(ERR_CASE_DIR)/late_$$late/logs_$(1)/test=errors,seed=1.log; \
	    tb/run.sh $(ERR_CASE_DIR)/late_$$late/$(BENCH_TOP) $(ERR_CASE_DIR)/late_$$late/logs_$(1) $(1) "+test=errors +seed=1" > /dev/null || true; \
	    timed=$$(grep -m 1 "ERR flit [0-9]* cycles after the read of line $$line_address was taken, bound $$bound$$" $$log | sed 's/.*ERR flit \([0-9]*\) cycles.*/\1/'); \
	    if [ -n "$$timed" ]; then \
	      test $$timed -le $$bound || { echo "the flit $$late cycles late was taken at $$timed cycles, past the bound $$bound"; echo "FAIL sim-err-bound-case"; exit 1; }; \
	      echo "  $$late cycles late: the flit comes $$timed cycles after its read, within the bound"; landed=$$timed; \
	    else \
	      grep -q "BENCH FAIL no ERR flit within $$bound \(clk periods of the cycle in which the read of line $$line_address was taken\|cycles of a read over the damaged ways\)" $$log \
	        || { echo "a flit $$late cycles late failed the run without the bound at $(1) ns: $$(grep -m 1 'CHECK FAILED\|BENCH' $$log)"; echo "FAIL sim-err-bound-case"; exit 1; }; \
	      test -n "$$landed" || { echo "the first copy tried, $$late cycles late, already failed the bound"; echo "FAIL sim-err-bound-case"; exit 1; }; \
	      echo "  $$late cycles late: $$(grep -m 1 'BENCH FAIL' $$log)"; \
	      model=$$(grep -m 1 "CHECK FAILED: no ERR flit within $$bound cycles of a read over the damaged ways of set $$set_index$$" $$log | sed -n 's/^\[\([0-9.]*\) ns\].*/\1/p'); \
	      timed=$$(grep -m 1 "CHECK FAILED: no ERR flit within $$bound clk periods of the cycle in which the read of line $$line_address" $$log | sed -n 's/^\[\([0-9.]*\) ns\].*/\1/p'); \
	      test -n "$$model" || { echo "the model's owed-flit check did not fail the flit $$late cycles late at $(1) ns"; echo "FAIL sim-err-bound-case"; exit 1; }; \
	      test "$$model" = "$$timed" || { echo "the model failed the owed flit at $$model ns, the timed read at $$timed ns"; echo "FAIL sim-err-bound-case"; exit 1; }; \
	      sed -n "/CHECK FAILED: no ERR flit within $$bound cycles of a read/,\$$p" $$log | grep -q "ERR flit with status" \
	        || { echo "no late ERR flit came after the model's check at $(1) ns"; echo "FAIL sim-err-bound-case"; exit 1; }; \
	      echo "  $$late cycles late: the model's owed-flit check failed it at the edge that ends the bound, $$model ns, before the flit came"; \
	      break; \
	    fi; \
	    late=$$((late + 1)); \
	  done

endef

.PHONY: err-case-build

# The bench on the release 1.1 copy, and on the copy with the flit late
err-case-build: $(FUNC_JSON) $(BENCH_CELLS)
	@test -n "$(FUNC_DESIGN_FILES)" -a -n "$(FUNC_BENCH_FILES)" || { echo "no design or bench files in $(FUNC_JSON)"; exit 1; }
ifeq ($(ERR_CASE_LATE),)
	@mkdir -p $(ERR_CASE_DIR)/good
	@test -x $(ERR_CASE_DIR)/good/$(BENCH_TOP) -a -z "$$(find $(FUNC_DESIGN_FILES) $(FUNC_BENCH_FILES) -newer $(ERR_CASE_DIR)/good/$(BENCH_TOP))" \
	    || $(call sim_build,$(BENCH_TOP),$(ERR_CASE_DIR)/good,$(FUNC_DESIGN_FILES) $(FUNC_SRC)/sim/fakeram7_2048x39.v $(BENCH_CELLS) $(FUNC_BENCH_FILES)) \
	    > $(ERR_CASE_DIR)/good/build.log 2>&1 || { tail -20 $(ERR_CASE_DIR)/good/build.log; echo "FAIL sim-err-bound-case"; exit 1; }
else
	$(call bench_case_build,$(ERR_CASE_DIR)/late_$(ERR_CASE_LATE),$(FUNC_DESIGN_FILES) $(FUNC_SRC)/sim/fakeram7_2048x39.v,$(ERR_CASE_DIR)/late_$(ERR_CASE_LATE).sed,$(FUNC_SRC)/rtl/sf_slice.sv,$(FUNC_BENCH_FILES))
endif

sim-err-bound-case:
	@$(MAKE) --no-print-directory err-case-build
	$(foreach period,$(ERR_CASE_PERIODS),$(call err_case_run,$(period)))
	@echo "PASS sim-err-bound-case"

# The wake case of the release 1.1 bench, on a copy of its RTL whose first
# flush operation after a WAY_DISABLE write comes one slot late. The read
# woken by a write in its report cycle then takes the slot ahead of the
# flush and is in P3 again 2 cycles early, which the case must fail at each
# period, while the read woken by a write in its P5 keeps its 3 cycles.
WAKE_CASE := flush_first_late
WAKE_CASE_DIR = $(FUNC_DIR)/wake_case
WAKE_CASE_PERIODS ?= 0.943 0.833
WAKE_CASE_MESSAGE := WAY_DISABLE write in P6 of a reporting try: the read was in P3 again 5 cycles after its report, expected 7
WAKE_CASE_KEPT := WAY_DISABLE write in P5 of a reporting try: the read was tried again 3 cycles after its report

.PHONY: sim-wake-case

# Run: $(1) period
define wake_case_run
	@echo "bad case tests/cases/$(WAKE_CASE).sed on the release 1.1 copy of rtl/sf_scrub.sv, expecting errors to fail at $(1) ns"
	@if tb/run.sh $(WAKE_CASE_DIR)/$(BENCH_TOP) $(WAKE_CASE_DIR)/logs_$(1) $(1) "+test=errors +seed=1"; then \
	  echo "errors passed the case $(WAKE_CASE) at $(1) ns"; echo "FAIL sim-wake-case"; exit 1; fi
	@test "$$(grep -m 1 'CHECK FAILED' $(WAKE_CASE_DIR)/logs_$(1)/test=errors,seed=1.log | sed 's/.*CHECK FAILED: //')" = "$(WAKE_CASE_MESSAGE)" \
	    || { echo "errors failed the case $(WAKE_CASE) at $(1) ns without '$(WAKE_CASE_MESSAGE)' first"; echo "FAIL sim-wake-case"; exit 1; }
	@grep -q "$(WAKE_CASE_KEPT)" $(WAKE_CASE_DIR)/logs_$(1)/test=errors,seed=1.log \
	    || { echo "the read woken by a write in its P5 did not keep its 3 cycles at $(1) ns"; echo "FAIL sim-wake-case"; exit 1; }
	@echo "errors failed the case $(WAKE_CASE) at $(1) ns as expected"

endef

sim-wake-case: $(FUNC_JSON) $(BENCH_CELLS)
	@test -n "$(FUNC_DESIGN_FILES)" -a -n "$(FUNC_BENCH_FILES)" || { echo "no design or bench files in $(FUNC_JSON)"; echo "FAIL sim-wake-case"; exit 1; }
	$(call bench_case_build,$(WAKE_CASE_DIR),$(FUNC_DESIGN_FILES) $(FUNC_SRC)/sim/fakeram7_2048x39.v,tests/cases/$(WAKE_CASE).sed,$(FUNC_SRC)/rtl/sf_scrub.sv,$(FUNC_BENCH_FILES),+define+SF_PLACEMENT_CHECK)
	$(foreach period,$(WAKE_CASE_PERIODS),$(call wake_case_run,$(period)))
	@echo "PASS sim-wake-case"
