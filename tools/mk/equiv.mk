# Equivalence of a netlist with the RTL

EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_NAME ?= $(basename $(notdir $(EQUIV_NETLIST)))
EQUIV_DIR ?= build/equiv/$(EQUIV_NAME)
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600
EQUIV_CLOCKS = clk fclk
EQUIV_CONSTANTS = scan_en=0 test_mode=0
EQUIV_REMOVED = scan_out

# Read every threshold voltage
# Layout can bring cells of other flavours (repair buffers, scan flops), so the
# check reads RVT and the SLVT flops too.
EQUIV_LIBERTY = $(SYNTH_LIBERTY) \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	@mkdir -p $(EQUIV_DIR)/in
# Write the reference from the RTL
	@echo "equiv: reference of $(DESIGN_TOP), parameters '$(SYNTH_PARAMS)'"
	gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SYNTH_LIBERTY)) $(addprefix -I ,$(DESIGN_INCLUDES)) \
	    $(addprefix -G ,$(SYNTH_PARAMS)) $(addprefix --remove-port ,$(EQUIV_REMOVED)) \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(DESIGN_FILES)
# Prepare the job in the real folder, since the checker refuses a path through a link
	tclsh tools/equiv/prepare.tcl "$$(realpath $(EQUIV_DIR))" $(EQUIV_NETLIST) $(EQUIV_STAGES) $(DESIGN_TOP) \
	    $(EQUIV_THREADS) $(EQUIV_WALL_S) "$(EQUIV_CLOCKS)" "$(EQUIV_CONSTANTS)" "$(EQUIV_REMOVED)" "$(EQUIV_LIBERTY)"
# Prove it
# Only exit 0 passes. Exit 2 is no answer, which can hide a real fault.
	@echo "equiv: checking $(EQUIV_NETLIST) in $(EQUIV_DIR)"
	@cd "$$(realpath $(EQUIV_DIR))" && { eqcheck --config job.yaml 2>&1; echo $$? > status; } | tee run.log
	@status=$$(cat $(EQUIV_DIR)/status); \
	if [ "$$status" = 0 ]; then echo "equiv: PASS $(EQUIV_NETLIST)"; \
	else echo "equiv: FAIL $(EQUIV_NETLIST), exit $$status, see $(EQUIV_DIR)/run.log"; exit 1; fi
