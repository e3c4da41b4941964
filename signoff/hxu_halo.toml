# ----------------------------------------------------------------------
# hxu_halo.toml    Halo partition sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/hxu_halo.limits.toml"
design  = "designs/hxu_halo.json"

# The build folder, which a trial run may point elsewhere (-D build=...)
[vars]
build = "build/hxu_halo"

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hxu_halo.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hxu_halo.shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Core inputs get 0.58 ns inside, the top's 0.40 ns and its wire outside,
# and may change 0.05 ns before the mean clock arrival for the imbalance
# between the top's registers and the partitions' ones
[[timing.port]]
name      = "tap_*"
input_ns  = [-0.050, 0.420]
output_ns = [0.0, 0.700]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 6

[[timing.port]]
name      = "lb_*"
input_ns  = [-0.050, 0.420]
output_ns = [0.0, 0.700]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 6

[[timing.port]]
name      = "rdy_*"
input_ns  = [-0.050, 0.420]
output_ns = [0.0, 0.700]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 6

# Links get 0.35 ns inside at both ends of the same top tree
[[timing.port]]
name      = "west_*"
input_ns  = [0.020, 0.650]
output_ns = [-0.020, 0.650]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 6

[[timing.port]]
name      = "east_*"
input_ns  = [0.020, 0.650]
output_ns = [-0.020, 0.650]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 6

[[timing.port]]
name      = "spine_*"
input_ns  = [0.020, 0.650]
output_ns = [-0.020, 0.650]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 6

[[timing.port]]
name      = "outer_*"
input_ns  = [0.020, 0.650]
output_ns = [-0.020, 0.650]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 6

# Configuration, status, reset and test ports
[[timing.port]]
name      = "*"
input_ns  = [-0.050, 0.700]
output_ns = [0.0, 0.700]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 6

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cfg_groups[6]"]
reason = "groups is used as groups - 1 in six bits, so the top bit of 64 is not needed"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"
