# Snoop filter slice: the specification's limits
kind = "block"
kit = "asap7"

# Ceiling, twice the planned 50,000 instances
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static drop is judged with 5 mW in each SRAM
[power]
macro_mw.fakeram7_2048x39 = 5.0

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# Cluster ports, on clk
[[timing.port]]
name = "cl0_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "cl1_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "cl2_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "cl3_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# Flit link, on fclk
[[timing.port]]
name = "fl_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]

# Sustained rate: one request every two cycles
[[goal]]
figure = "bench_requests_per_cycle"
min = 0.5

# Port to port, a request that hits in both levels
[[goal]]
figure = "bench_hit_latency_cycles"
max = 10

# Outline, from the RTL freeze on
# At 53% utilization the frozen netlist needs less room than the two tiers of
# macros, so the outline is the least that holds them, with the centre channel
# and south strip, at an aspect of 1.6 (218.5 x 349.7 um).
[[goal]]
figure = "die_area_um2"
max = 76500
