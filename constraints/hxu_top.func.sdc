# ----------------------------------------------------------------------
# hxu_top.func.sdc    Cluster top constraints, functional mode
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_fab  -period 2000 [get_ports clk_fab]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Functional mode: scan chains and the reset bypass are off
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchroniser is in the path
set_case_analysis 0 [get_ports test_mode]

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

# The scan ports carry shift data only, which this mode never samples.
# They keep the budget of the shift mode, so one tester timing serves both.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]

set_input_delay  {*}$core_clock -max 400 $core_scan_inputs
set_input_delay  {*}$core_clock -min 0   $core_scan_inputs
set_output_delay {*}$core_clock -max 400 $core_scan_outputs
set_output_delay {*}$core_clock -min 0   $core_scan_outputs

# A scan input reaches only SI pins, which never load while scan_en holds
# every SE pin at 0, and a scan output is read by the tester in the shift
# mode alone, so their setup is timed there. Hold stays timed in both.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------
# clk_core: partition configuration
# ----------------------------------------------------------------------

# Each partition takes the configuration fields at the end of the cycle
# after cfg_load, and the top changes them only together with cfg_load, so
# every value taken was launched two cycles before. The assertion
# cfg_fields_held in hxu_halo stops a simulation in which a field changes
# in the cycle after cfg_load.
set partition_fields [get_pins {
  u_halo_*/cfg_width[*]
  u_halo_*/cfg_height[*]
  u_halo_*/cfg_depth[*]
  u_halo_*/cfg_groups[*]
  u_halo_*/cfg_edge[*]
}]
if {[get_property [lindex [get_cells u_halo_*] 0] is_hierarchical]} {
  # Flat timing: the fields pass the partition pins on their way in
  set_multicycle_path -setup 2 -through $partition_fields
  # Hold stays at the launch edge, as for a single-cycle path
  set_multicycle_path -hold 1 -through $partition_fields
} else {
  # The partitions' views: the fields end at their pins
  set_multicycle_path -setup 2 -to $partition_fields
  # Hold stays at the launch edge, as for a single-cycle path
  set_multicycle_path -hold 1 -to $partition_fields
}

# ----------------------------------------------------------------------
# clk_core: reset
# ----------------------------------------------------------------------

set_input_delay {*}$core_clock 0 [get_ports rst_core_n]

# rst_core_n is asynchronous and only reaches the first stages of
# hxu_reset_sync and of the commit handshake's synchroniser on clk_fab in
# this mode. Its wire is held to one core period so that the release
# arrives at each synchroniser within the cycle it is sampled.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
# No hold check on the asynchronous reset, the synchroniser resolves it
set_false_path -hold -from [get_ports rst_core_n]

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
# and hxu_sync, with the same one-period bound for the same reason.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
