# Simulator

# The bench builds with Poppy's Verilator mode, or with plain Verilator
# (SIMULATOR=verilator), which is what sign-off runs.
SIMULATOR ?= poppy
SIM_THREADS := 2

ifeq ($(SIMULATOR),verilator)
SIM_COMPILE := verilator
else
SIM_COMPILE := poppy verilate
endif

SIM_FLAGS := --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(SIM_THREADS) --threads 1

# The kit ships behavioural models of its RVT cells only. The clock gate that
# the RTL instantiates is the LVT cell, whose function is the same, so its
# model is made from the RVT one by renaming, at build time.
SIM_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

define sim_cell_models
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(SIM_KIT_CELLS) > $(1)
endef

# Build: $(1) top, $(2) folder, $(3) sources
define sim_build
	$(SIM_COMPILE) $(SIM_FLAGS) --top-module $(1) --Mdir $(2)/obj -o ../$(1) $(3)
endef
