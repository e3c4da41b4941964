# ----------------------------------------------------------------------
# mend.tcl    Halo partition slew mend on the routed block
# ----------------------------------------------------------------------

source flow/hxu_halo/stage.tcl
source flow/lib/eco.tcl
source flow/lib/mend.tcl
# As the route stage
set_thread_count 9

set ::clock_tree_built 1
read_stage $build/swap.odb $sdc_func

set reports $build/reports
extract_keeping_wires $platform_dir/rcx_patterns.rules $build/mend.before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/mend.before.spef
}
set before [dict create setup [scene_slack slow max] hold [scene_slack fast min]]

# ----------------------------------------------------------------------
# Drivers
# ----------------------------------------------------------------------

# After the swap stage sign-off still read 344.2 and 324.7 ps at SS
# against Liberty's 320 ps on the two loads of net7819, whose driver
# wire7824 was already an SLVT BUFx2 (runs halo_signoff_r32 and
# halo_signoff_r32_dates). Every driver of a pin over the swap stage's
# target takes a stronger cell here: the same 15% below the limit, both
# to choose the drivers and for the slew that the stronger cell must
# reach on the present wires, since the new route may come out longer.
set slew_limit 320.0
set mend_slew_margin 15
set slew_target [expr {$slew_limit * (1.0 - $mend_slew_margin / 100.0)}]
set test_inputs {scan_en test_mode}

lassign [slow_slew_drivers $slew_target $test_inputs] pins_before drivers
lassign [slow_slew_drivers $slew_limit $test_inputs] over_before
utl::info FLW 453 "$pins_before pins over [format %.0f $slew_target] ps at SS\
  ($over_before over $slew_limit), [llength $drivers] drivers: [join $drivers { }]"

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# The shift-mode SDC holds the scan flip-flops' SE pins and leaves
# test_mode free, so test_mode switches in a mode and sign-off wants a
# buffer between it and its logic (port_buffers, run halo_signoff_r34).
# The functional SDC holds it by case analysis, so the placement's
# buffer_ports passed it by, and its repair found no reason to buffer its
# one load; scan_en got buffers from the clock stage's repair of its
# fanout. Each such test input takes a buffer here, at the legal site
# nearest its pin.
set port_buffer_master BUFx2_ASAP7_75t_R
set held_ports [unbuffered_ports $test_inputs]
utl::info FLW 460 "[llength $held_ports] test inputs meet logic with no buffer: [join $held_ports { }]"

# ----------------------------------------------------------------------
# Mend and route
# ----------------------------------------------------------------------

set violations {}
set mended {}
set nets {}
set port_buffers {}
if {[llength $drivers] || [llength $held_ports]} {
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
  set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
  global_route -start_incremental
  unset_case_analysis [get_ports $test_inputs]
  lassign [mend_slow_drivers $drivers $slew_target] mended nets
  lassign [buffer_held_ports $held_ports $port_buffer_master] port_buffers port_nets
  set nets [concat $nets $port_nets]
  set_case_analysis 0 [get_ports $test_inputs]
}
if {[llength $nets]} {
  check_placement -verbose
  global_connect
  set names [destroy_wires $nets]
  utl::info FLW 454 "[llength $names] nets routed again: [join $names { }]"
  file delete -force $reports/mend.congestion.rpt
  global_route -end_incremental -congestion_report_file $reports/mend.congestion.rpt

  # The router's default limit of 64 iterations. In trial halo_mend_trial
  # a route of these nets stopped after its second iteration left 338
  # violations; run to its end (halo_mend_trial2) it left none.
  set report $reports/mend.drc.rpt
  file delete -force $report
  detailed_route -output_drc $report -verbose 1
  check_antennas -report_file $reports/mend.antennas.txt
  set violations [read_drc_report $report]
  if {[llength $violations]} {
    utl::warn FLW 455 "[llength $violations] DRC violations remain after the mend's route, see $report"
  }
}

# Written before extraction, which drops the router's patches
write_db $build/mend.odb

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/mend.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/mend.spef
}
lassign [slow_slew_drivers $slew_target $test_inputs] pins_after
lassign [slow_slew_drivers $slew_limit $test_inputs] over_after
foreach name $mended {
  utl::info FLW 456 "$name drives [format %.1f [driver_load_slew $name]] ps at SS on its new wires"
}

write_stage_reports $reports mend
set after [dict create setup [scene_slack slow max] hold [scene_slack fast min]]
set handle [open_before_after $reports/mend.before_after.txt $before $after]
puts $handle [format "%-20s %10d %10d" pins_over_target $pins_before $pins_after]
puts $handle [format "%-20s %10d %10d" pins_over_limit $over_before $over_after]
puts $handle [format "%-20s %10s %10d" drivers_mended - [llength $mended]]
puts $handle [format "%-20s %10s %10d" ports_buffered - [llength $port_buffers]]
puts $handle [format "%-20s %10s %10d" nets_rerouted - [llength $nets]]
puts $handle [format "%-20s %10s %10d" drc_violations - [llength $violations]]
close $handle

stage_runtime mend $start
