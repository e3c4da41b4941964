# ----------------------------------------------------------------------
# hxu_halo.toml    Halo partition sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/hxu_halo.limits.toml"
design  = "designs/hxu_halo.json"

[files]
synth = "build/hxu_halo/synth/hxu_halo.v"
odb   = "build/hxu_halo/final/hxu_halo.odb"
gds   = "build/hxu_halo/final/hxu_halo.gds"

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
