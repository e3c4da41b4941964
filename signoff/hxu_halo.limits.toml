# ----------------------------------------------------------------------
# hxu_halo.limits.toml    Halo partition sign-off limits
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 52000                       # ceiling, twice the planned 26,000

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ----------------------------------------------------------------------
# Power and layers
# ----------------------------------------------------------------------

# Partition share of the 2% static drop, the top holding 1.5%
[limits]
ir_drop_pct = 0.5

[power]
macro_mw.fakeregfile_128x64 = 3.0

[routing]
top_layer        = "M5"
top_supply_layer = "M5"
