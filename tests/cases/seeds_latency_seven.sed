# Take 8 cycles, a hit that waits for a slot, as a failed hit latency
s/if (latency < 7 || latency > 8)/if (latency < 7 || latency > 7)/
