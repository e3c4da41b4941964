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
# The partition's whole run, which levels reads: where a plain
# 'signoff run signoff/hxu_halo.toml' leaves it, or another run's folder
# (-D halo_report=FOLDER/report.json)
[vars]
halo_views  = "build/hxu_halo/abstract"
halo        = "build/hxu_halo"
top         = "build/hxu_top"
halo_report = "build/signoff/hxu_halo/report.json"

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

# scan_en and test_mode reach the clock gates' test enables in shift mode,
# and are timed there like the scan ports
[[timing.port]]
name     = "test_mode"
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
name   = "hxu_halo"
lef    = "$halo_views/hxu_halo.lef"
gds    = "$halo/final.gds"
report = "$halo_report"
lib    = { slow = "$halo_views/hxu_halo_slow.lib", fast = "$halo_views/hxu_halo_fast.lib", typical = "$halo_views/hxu_halo_typical.lib" }

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "asynchronous core reset, released through hxu_reset_sync, and watched by the configuration handshake through its own hxu_sync on clk_fab"

# rst_fab_n is the AHB-Lite HRESETn, deasserted synchronously to clk_fab
# (specification, resets) and timed on clk_fab by the SDC, so it is no
# crossing of its own: it reaches the core side only through the
# handshakes below.
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.request_reg", "u_cfg_cdc.acknowledge_reg", "u_cfg_cdc.keep_reg", "u_sts_cdc.request_reg", "u_sts_cdc.acknowledge_reg"]
reason = "request, acknowledge and keep flags of the configuration and status handshakes, each through a two-stage hxu_sync into the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.shadow[*]_reg"]
to     = ["u_cfg_cdc.loaded_config[*]_reg"]
reason = "the configuration shadow is written only at a commit, before its request is raised, and the core side loads it through a clock gate enabled from the synchronised request, and clears it in a core reset only while the synchronised keep flag is low"

[[crossing]]
scheme = "qualified"
from   = ["u_sts_cdc.hold[*]_reg"]
to     = ["u_sts_cdc.status_fab[*]_reg"]
reason = "the status word is held on the core side while its request toggle is in flight, and the fabric side takes it only when the synchronised request differs from its acknowledge"

[[crossing]]
scheme = "other"
from   = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]"]
modes  = ["func"]
reason = "the partitions' scan inputs, which the functional mode's SDC leaves untimed for setup: inside the partition they reach only scan multiplexers that scan_en = 0 holds on the functional input"

# ----------------------------------------------------------------------
# Unread inputs and constant outputs
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[8]",
          "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]",
          "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]",
          "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]",
          "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]",
          "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]",
          "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]",
          "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]",
          "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the register block decodes ahb_haddr[7:0] (specification, register map), of which bits [1:0] are zero in a word transfer, the only size defined, and are not read; bits [31:8] are not decoded"

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "burst type and protection are not used, and IDLE and BUSY both complete with OKAY and no effect, so only htrans[1] is read (interface, AHB-Lite ports)"

[[allow]]
what   = "unread_input"
names  = ["noc_rx_data[149]", "noc_rx_data[150]", "noc_rx_data[151]",
          "noc_rx_data[152]", "noc_rx_data[237]", "noc_rx_data[238]",
          "noc_rx_data[239]", "noc_rx_data[240]", "noc_rx_data[241]",
          "noc_rx_data[242]", "noc_rx_data[243]", "noc_rx_data[244]",
          "noc_rx_data[245]", "noc_rx_data[246]", "noc_rx_data[247]",
          "noc_rx_data[248]", "noc_rx_data[249]", "noc_rx_data[250]",
          "noc_rx_data[251]", "noc_rx_data[252]", "noc_rx_data[253]",
          "noc_rx_data[254]", "noc_rx_data[255]"]
reason = "a received NoC beat's dest and source fields and its zero bits [255:237] are not read: the NoC delivers a beat to the cluster that dest names, and the source field is not checked (specification, NoC beat)"

[[allow]]
what   = "constant_output"
names  = ["noc_tx_data[237]", "noc_tx_data[238]", "noc_tx_data[239]",
          "noc_tx_data[240]", "noc_tx_data[241]", "noc_tx_data[242]",
          "noc_tx_data[243]", "noc_tx_data[244]", "noc_tx_data[245]",
          "noc_tx_data[246]", "noc_tx_data[247]", "noc_tx_data[248]",
          "noc_tx_data[249]", "noc_tx_data[250]", "noc_tx_data[251]",
          "noc_tx_data[252]", "noc_tx_data[253]", "noc_tx_data[254]",
          "noc_tx_data[255]"]
reason = "bits [255:237] of a sent NoC beat are zero; the beat uses 237 of its 256 bits (specification, NoC beat)"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the flow after synthesis"
