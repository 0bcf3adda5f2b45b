# Simulator commands for the project's checks

# The four-state check runs the RTL with registers starting unknown, and the
# run exits non-zero on $error or a failed assertion.
XPROP_SIM = poppy sim --threads 1 --build-threads $(CHECKS_THREADS) --timescale 1ns/1ps --seed 1 --error-exit 1

# Run: $(1) file list, $(2) top, $(3) log
define xprop_sim
	{ $(XPROP_SIM) -f $(1) --top $(2) 2>&1; echo $$? > $(3).status; } | tee $(3)
endef

# Gate-level build for the scan shift, with unknown registers filled at random
GATE_SIM_BUILD = poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	-j $(CHECKS_THREADS) --threads 1 --x-initial unique --x-assign unique
GATE_SIM_RUN_FLAGS = +verilator+rand+reset+2

# Value dump of the testbench for the power check
POWER_SIM_TRACE = --trace --trace-underscore
