# ----------------------------------------------------------------------
# hxu_top.limits.toml    Cluster top sign-off limits
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 40000                       # ceiling, twice the planned 20,000

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk_fab"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

[[timing.port]]
name      = "core*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 6

[[timing.port]]
name      = "noc_*"
modes     = ["func"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 6

[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 6

[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 6

# ----------------------------------------------------------------------
# Power and layers
# ----------------------------------------------------------------------

# Top share of the 2% static drop, each partition holding 0.5%
[limits]
ir_drop_pct = 1.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# Held two-deep 60 x 60 halo of an inner core drains over four links
[[goal]]
figure = "bench_halo_cycles"
max    = 135

# Tap to line-buffer latency, neighbour and corner beats, no contention
[[goal]]
figure = "bench_latency_cycles"
max    = 11
