# Synthesis

SYNTH_DIR ?= build/synth
SYNTH_THREADS ?= 4
SYNTH_EFFORT ?= medium
SYNTH_PARAMS ?=
SYNTH_SDC ?= constraints/sf_slice_func.sdc
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

# Read the design's sources
# design.json is the integrator's list. Until it names files, every rtl/*.sv is
# read, packages first.
RTL_PACKAGES = $(sort $(wildcard rtl/*_pkg.sv))
DESIGN_TOP := $(or $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])' 2>/dev/null),sf_slice)
DESIGN_FILES := $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),$(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv))))
DESIGN_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"]))' 2>/dev/null)

# Slow corner libraries
# LVT is read first, so that its units (ps, fF) hold. The macro comes last.
ASAP7_LIB = $(ASAP7_DIR)/lib/NLDM
SYNTH_LIBERTY = \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
	$(ASAP7_LIB)/fakeram7_2048x39.lib
SYNTH_LEF = \
	$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	$(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(ASAP7_DIR)/lef/fakeram7_2048x39.lef

SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Run synthesis
# The exit status is kept in a file, because the shell's pipe would hide it.
$(SYNTH_NETLIST): $(DESIGN_FILES) tools/synth.tcl tools/mk/synth.mk $(wildcard constraints/*.sdc)
	@mkdir -p $(SYNTH_DIR)
	@echo "synth: $(words $(DESIGN_FILES)) files, parameters '$(SYNTH_PARAMS)', log in $(SYNTH_DIR)/synth.log"
	@{ env SYNTH_TOP='$(DESIGN_TOP)' SYNTH_FILES='$(DESIGN_FILES)' SYNTH_INCLUDES='$(DESIGN_INCLUDES)' \
	    SYNTH_PARAMS='$(SYNTH_PARAMS)' SYNTH_LIBERTY='$(SYNTH_LIBERTY)' SYNTH_LEF='$(SYNTH_LEF)' \
	    SYNTH_SDC='$(SYNTH_SDC)' SYNTH_OUT='$(SYNTH_DIR)' SYNTH_THREADS='$(SYNTH_THREADS)' SYNTH_EFFORT='$(SYNTH_EFFORT)' \
	    gatesyn tools/synth.tcl 2>&1; echo $$? > $(SYNTH_DIR)/synth.status; } | tee $(SYNTH_DIR)/synth.log
	@test "$$(cat $(SYNTH_DIR)/synth.status)" = 0 || { echo "synth: FAILED, see $(SYNTH_DIR)/synth.log"; rm -f $@; exit 1; }
	@test -s $@ || { echo "synth: FAILED, no netlist at $@"; exit 1; }
	@cat $(SYNTH_DIR)/counts.txt
