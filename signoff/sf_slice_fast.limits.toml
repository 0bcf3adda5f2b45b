# Snoop filter slice, 1.2 GHz grade: the specification's limits
# The grade keeps the function, macros, outline and pins of the 1.06 GHz
# block, on the updated kit, with clk at 833 ps.
kind = "block"
kit = "asap7"

# Ceiling, twice the planned 50,000 instances
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static drop is judged with each SRAM's 5 mW at 1.06 GHz scaled to 1.2 GHz
[power]
macro_mw.fakeram7_2048x39 = 5.7

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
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

# Cluster ports, on clk: 45% of the period at each end, as at 1.06 GHz
[[timing.port]]
name = "cl0_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "cl1_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "cl2_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "cl3_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# Flit link, on fclk, whose adapter does not change with the grade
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

# The outline of the 1.06 GHz block
[[goal]]
figure = "die_area_um2"
max = 76500
