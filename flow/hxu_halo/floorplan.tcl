# ----------------------------------------------------------------------
# floorplan.tcl    Halo partition outline, macros, grid and pins
# ----------------------------------------------------------------------

set start [clock seconds]
set build $::env(BUILD_DIR)
source flow/lib/asap7.tcl
source flow/lib/openroad.tcl
source flow/lib/macros.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/hxu_halo/setup.tcl
set_thread_count $thread_count
suppress_message PPL 70

read_kit_lefs
read_kit_liberty {slow fast}
read_verilog $build/synth.v
link_design $design
read_sdc $sdc_func

# ----------------------------------------------------------------------
# Outline and layers
# ----------------------------------------------------------------------

# The outer rails of the first and last rows would straddle the die edge,
# where no via to the grid fits, so those two rows are left empty.
set row_height 0.27
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# M1 is left to the cells' own pins and rails
set_routing_layers -signal $min_route_layer-$max_route_layer \
  -clock $min_route_layer-$max_route_layer

# ----------------------------------------------------------------------
# Scan flops and ties
# ----------------------------------------------------------------------

replace_scan_flops $scan_enable

repair_tie_fanout [kit_lib_pin {*}$tie_low]
repair_tie_fanout [kit_lib_pin {*}$tie_high]

# ----------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------

# Core edge: tap and line-buffer bits in pairs, handshakes and tags in the
# middle. Link edges: each tx bit beside its rx twin.
set core_control [singles tap_valid tap_ready tap_tag lb_valid lb_ready lb_tag rdy_valid rdy_release]
set core_data [interleave tap_data lb_data]
set half [expr {[llength $core_data] / 2}]

set spine_misc [singles cfg_load cfg_width cfg_height cfg_depth cfg_groups cfg_edge \
  strap_south sts_idle sts_tag_error rst_core_n clk_core scan_en test_mode scan_in scan_out]

set pin_order [dict create \
  north [concat [lrange $core_data 0 [expr {$half - 1}]] $core_control [lrange $core_data $half end]] \
  south [concat [link_pins spine tx rx] $spine_misc [link_pins outer tx rx]] \
  west  [link_pins west rx tx] \
  east  [link_pins east tx rx]]

set listed 0
dict for {side groups} $pin_order {
  incr listed [llength [concat {*}$groups]]
}
set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {$listed != $ports} {
  utl::error FLW 120 "pin order lists $listed of $ports ports"
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set pairs [order_pairs_by_data_flow [macro_pairs $macro_master] \
  [expected_pin_x $pin_order $die_width]]
place_macro_row $pairs $macro_row_y $macro_channel $macro_pair_gap
clear_pair_channels $pairs

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2, straps on M5, which is also the pin layer for the top
define_pdn_grid -name core -pins $supply_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The M5 straps run over the macros and drop onto their M4 supply pins
define_pdn_grid -name macros -macro -cells $macro_master -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

dict for {side pins} $pin_order {
  set layer [expr {$side in {north south} ? $pin_layer_ns : $pin_layer_ew}]
  place_side_pins $side $layer $pins $pin_length 1.0
}
write_pin_order $build/pin_order.txt $pin_order

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

write_db $build/floorplan.odb
stage_runtime floorplan $start
