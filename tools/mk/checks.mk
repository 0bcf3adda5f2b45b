# Four-state simulation for the project's checks

# The simulator runs the unknown-output check in four states, with registers
# starting unknown, and exits non-zero on $error.
XPROP_SIM = poppy sim --threads 1 --build-threads $(CHECKS_THREADS) --timescale 1ns/1ps --seed 1 --error-exit 1

# Run: $(1) file list, $(2) top, $(3) log
define xprop_sim
	{ $(XPROP_SIM) -f $(1) --top $(2) 2>&1; echo $$? > $(3).status; } | tee $(3)
endef
