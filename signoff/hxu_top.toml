# ----------------------------------------------------------------------
# hxu_top.toml    Cluster top sign-off configuration
# ----------------------------------------------------------------------

include = ["signoff/hxu_top.limits.toml", "signoff/hxu_top.bumps.toml"]
design  = "design.json"

# The top holds about 67,000 instances and eight partitions: every tool
# gets three times its default time-out
patience = 3

# The partition's views: the routed ones by default, those of the placed
# partition for an early run (-D halo_views=build/hxu_halo/abstract_place)
# Build folders, which a trial run may point elsewhere (-D top=...)
[vars]
halo_views = "build/hxu_halo/abstract"
halo       = "build/hxu_halo"
top        = "build/hxu_top"

[files]
synth = "$top/synth/hxu_top.v"
odb   = "$top/final/hxu_top.odb"
gds   = "$top/final/hxu_top.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hxu_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hxu_top.shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets beyond the limits
# ----------------------------------------------------------------------

# The fabric reset is deasserted by the fabric on its clock, so it keeps
# the AHB-Lite budget
[[timing.port]]
name     = "rst_fab_n"
input_ns = [0.0, 1.000]

# Scan ports keep the core ports' budget in both modes
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# The core reset is timed as a synchronous input in shift mode only, where
# test_mode bypasses its synchroniser
[[timing.port]]
name     = "rst_core_n"
modes    = ["shift"]
input_ns = [0.0, 0.400]

# Shift mode keeps the functional budgets of each interface
[[timing.port]]
name      = "core*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 6

[[timing.port]]
name      = "noc_*"
modes     = ["shift"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 6

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 6

[[timing.port]]
name    = "*"
modes   = ["shift"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 6

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "hxu_halo"
lef  = "$halo_views/hxu_halo.lef"
gds  = "$halo/final.gds"
lib  = { slow = "$halo_views/hxu_halo_slow.lib", fast = "$halo_views/hxu_halo_fast.lib", typical = "$halo_views/hxu_halo_typical.lib" }

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "asynchronous core reset, released through hxu_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_fab_n"]
reason = "the fabric reset reaches the core side only through a synchroniser"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"
