# ----------------------------------------------------------------------
# hxu_top.shift.sdc    Cluster top constraints, scan shift mode
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fab  -period 10000 [get_ports clk_fab]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Every scan flip-flop takes its scan input. The case is set on their SE
# pins, not on scan_en and test_mode: an ICG whose test enable is held at 1
# passes no clock in OpenSTA, which would leave every register behind a
# clock gate untimed. With test_mode free, both the reset synchroniser's
# bypass and its two stages are timed, and the clock gates' test enables are
# timed from the ports.
set scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
set_case_analysis 1 $scan_enables

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# A partition's timing model holds its edge RAMs, whose view is typical
# only, so every partition takes the 10% that those macros need
set_timing_derate -early 0.90 -cell_delay [get_cells u_halo_*]
set_timing_derate -late  1.10 -cell_delay [get_cells u_halo_*]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

# The partition's timing model gives its input pins no slew limit, so
# without a design limit repair_design leaves a net whose only loads are
# partition pins unbuffered: on the top's global route (run top_grt_split)
# one INVx4 drove cfg_groups[2] to all eight partitions over 1,668 um of
# wire, 4,999 ps of slew at the far pin. The limit is Liberty's 320 ps of
# the cells that those pins drive inside the partition.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set fab_clock  [at_mean_arrival clk_fab]

# ----------------------------------------------------------------------
# clk_core: core ports
# ----------------------------------------------------------------------

set core_inputs [get_ports {
  core*_tap_valid
  core*_tap_data[*]
  core*_tap_tag[*]
  core*_lb_ready
  core*_rdy_release[*]
}]
set core_outputs [get_ports {
  core*_tap_ready
  core*_lb_valid
  core*_lb_data[*]
  core*_lb_tag[*]
  core*_rdy_valid[*]
}]

set_input_delay  {*}$core_clock -max 400 $core_inputs
set_input_delay  {*}$core_clock -min 0   $core_inputs
set_output_delay {*}$core_clock -max 400 $core_outputs
set_output_delay {*}$core_clock -min 0   $core_outputs

# ----------------------------------------------------------------------
# clk_core: NoC port
# ----------------------------------------------------------------------

set noc_inputs  [get_ports {noc_tx_ready noc_rx_valid noc_rx_data[*]}]
set noc_outputs [get_ports {noc_tx_valid noc_tx_data[*] noc_rx_ready}]

set_input_delay  {*}$core_clock -max 550 $noc_inputs
set_input_delay  {*}$core_clock -min 0   $noc_inputs
set_output_delay {*}$core_clock -max 550 $noc_outputs
set_output_delay {*}$core_clock -min 0   $noc_outputs

# ----------------------------------------------------------------------
# clk_core: scan chains
# ----------------------------------------------------------------------

set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]

set_input_delay  {*}$core_clock -max 400 $core_scan_inputs
set_input_delay  {*}$core_clock -min 0   $core_scan_inputs
set_output_delay {*}$core_clock -max 400 $core_scan_outputs
set_output_delay {*}$core_clock -min 0   $core_scan_outputs

# ----------------------------------------------------------------------
# clk_core: test controls
# ----------------------------------------------------------------------

# scan_en and test_mode also reach the test enables of the clk_fab clock
# gates, through the crossing bound below
set test_controls [get_ports {scan_en test_mode}]

set_input_delay  {*}$core_clock -max 400 $test_controls
set_input_delay  {*}$core_clock -min 0   $test_controls

# ----------------------------------------------------------------------
# clk_core: reset
# ----------------------------------------------------------------------

set_input_delay  {*}$core_clock -max 400 [get_ports rst_core_n]
set_input_delay  {*}$core_clock -min 0   [get_ports rst_core_n]

# ----------------------------------------------------------------------
# clk_fab: AHB-Lite and fabric reset
# ----------------------------------------------------------------------

set ahb_inputs [get_ports {
  ahb_hsel
  ahb_haddr[*]
  ahb_htrans[*]
  ahb_hwrite
  ahb_hsize[*]
  ahb_hburst[*]
  ahb_hprot[*]
  ahb_hwdata[*]
  ahb_hready
  rst_fab_n
}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

set_input_delay  {*}$fab_clock -max 1000 $ahb_inputs
set_input_delay  {*}$fab_clock -min 0    $ahb_inputs
set_output_delay {*}$fab_clock -max 1000 $ahb_outputs
set_output_delay {*}$fab_clock -min 0    $ahb_outputs

# ----------------------------------------------------------------------
# clk_fab: scan chain
# ----------------------------------------------------------------------

set_input_delay  {*}$fab_clock -max 1000 [get_ports {scan_in[5]}]
set_input_delay  {*}$fab_clock -min 0    [get_ports {scan_in[5]}]
set_output_delay {*}$fab_clock -max 1000 [get_ports {scan_out[5]}]
set_output_delay {*}$fab_clock -min 0    [get_ports {scan_out[5]}]

# ----------------------------------------------------------------------
# Crossings between clk_core and clk_fab
# ----------------------------------------------------------------------

# Configuration reaches the core side only through the hxu_cfg_cdc
# handshake, whose shadow is held until the acknowledge, and through
# hxu_sync and hxu_reset_sync. The wire is held to one core period, well
# inside the two synchroniser cycles that pass before the data is taken.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# Status reaches the fabric side only through the hxu_sts_cdc handshake
# and hxu_sync, with the same one-period bound for the same reason. The
# bound starts at the clk_core registers: the inputs timed on clk_core that
# reach the fabric side take the bound below.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk_core] -to [get_clocks clk_fab]
# Hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]

# The test controls and the core reset reach the clk_fab side too: scan_en
# and test_mode the test enable of the configuration shadow's clock gate,
# rst_core_n the first stage of the commit handshake's synchroniser. The
# tester sets all three before a shift burst and holds them through it, so
# a change has a whole shift period to settle before the next edge of
# either clock. The registers' one-core-period bound would hold the scan
# enable tree, which reaches every clock gate of the top, to 1 ns: on the
# trial top's clock tree (probe top_shift_probe) it read 2,214 ps at SS
# from the clk_core input delay to that gate. These paths take a bound of
# one shift period instead, and no hold check, as every path from clk_core
# into clk_fab.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_en test_mode rst_core_n}] -to [get_clocks clk_fab]
