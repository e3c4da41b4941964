# ----------------------------------------------------------------------
# hxu_top.toml    Cluster top sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/hxu_top.limits.toml"
design  = "design.json"

[files]
synth = "build/hxu_top/synth/hxu_top.v"
odb   = "build/hxu_top/final/hxu_top.odb"
gds   = "build/hxu_top/final/hxu_top.gds"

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
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "hxu_halo"
lef  = "build/hxu_halo/abstract/hxu_halo.lef"
gds  = "build/hxu_halo/final/hxu_halo.gds"
lib  = { slow = "build/hxu_halo/abstract/hxu_halo_slow.lib", fast = "build/hxu_halo/abstract/hxu_halo_fast.lib", typical = "build/hxu_halo/abstract/hxu_halo_typical.lib" }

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
