# ----------------------------------------------------------------------
# eco.tcl    Top timing and slew repair on the routed top
# ----------------------------------------------------------------------

# The top's global route left slews that the detailed route's wires made
# worse: 2,065 pins over Liberty's 320 ps at SS on the routed top (worst
# 871.7 ps), a setup miss of -202.7 ps behind one of them and hold misses
# of -40.0 ps at FF (runs top_finish_first and top_signoff_first). This
# stage repairs them on the extracted wires, as the partition's ECO does,
# and eco_route.tcl routes the changed nets in sessions of their own.

source flow/hxu_top/stage.tcl
source flow/lib/eco.tcl

# ----------------------------------------------------------------------
# ECO settings
# ----------------------------------------------------------------------

# Data slew target of the repair, in percent below Liberty's limit
# (320 ps at SS gives 272 ps), since new cells' own wires are estimated
# from the global route
set eco_slew_margin 15

# Hold margin of the repair on the extracted wires, in place of the
# tree's, which covers the estimates before routing
set eco_hold_margin 5.0

# Held at 0 in the functional mode's SDC
set test_inputs {scan_en test_mode}

# ----------------------------------------------------------------------
# Routed top
# ----------------------------------------------------------------------

set ::clock_tree_built 1
read_stage $build/route.odb $sdc_func $halo_files

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment

set reports $build/reports
set routed [read_routed_block $build $reports $platform_dir/rcx_patterns.rules]
set route_violations [dict get $routed violations]

# Where the routed top has no timing, slew or capacitance miss, it is the
# stage's result, and no route pass runs. The route's own
# violations alone call for no edit, since the whole route that follows
# an edit leaves as many (54 in run top_r2_eco_full).
unset_case_analysis [get_ports $test_inputs]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
set_case_analysis 0 [get_ports $test_inputs]
set before [dict get $routed before]
if {[lindex [dict get $before setup] 0] >= 0 && [lindex [dict get $before hold] 0] >= 0
    && !$slew_misses && !$capacitance_misses} {
  utl::info FLW 428 "no timing, slew or capacitance miss on the routed top: no edit"
  file delete -force $build/eco.edit.odb $build/eco.state $build/eco.continue
  write_db $build/eco.odb
  write_stage_reports $reports eco
  set handle [open_before_after $reports/eco.before_after.txt $before $before]
  puts $handle [format "%-20s %10d %10d" drc_violations [dict get $before drc] [dict get $before drc]]
  puts $handle [format "%-20s %10s %10d" cells_added - 0]
  close $handle
  stage_runtime eco_edit $start
  exit 0
}
utl::info FLW 428 "$slew_misses slew and $capacitance_misses capacitance misses on the routed top"

# ----------------------------------------------------------------------
# Timing round
# ----------------------------------------------------------------------

set snapshot [take_snapshot]

# Slews first, then setup and hold, then the slews that resizing left
repair_design_with_test_inputs $test_inputs $eco_slew_margin
set hold_margin $eco_hold_margin
repair_setup_and_hold
repair_design_with_test_inputs $test_inputs $eco_slew_margin

# New cells join the placement region they stand in or beside, since the
# other rows are the channels' only. The legaliser runs on every cell, as
# in the global-route stage: with the unchanged cells locked it left 14
# overlaps among 8,304 new cells, some on tap cells (DPL-0033, run
# top_eco_first). The nets of the cells that it moves are routed again.
absorb_into_regions 2.0
detailed_placement -max_displacement {80 70}
check_placement -verbose
lassign [changed_insts $snapshot] added resized
global_connect

# The whole top is routed again, globally here and in detail in
# eco_route.tcl's first pass, as the partition's ECO stage does. Routed
# incrementally, the top went wrong twice: in run top_r2_grt_nohold the
# incremental route after the global-route repair detoured nets of the
# east aggregator (-119.7 ps before the repair, -1,020 ps after it, on
# nets of up to 87 fF, and -17.2 ps once routed afresh, run
# top_r2_grt_fresh), and in run top_r2_eco the incremental route after
# this stage's edits had not ended after 25 minutes and took the clock
# rule off clock nets (GRT-0273). The first global route of the top takes
# about 7 minutes.
set rerouted {}
foreach net [concat [changed_nets $snapshot] [violation_nets $route_violations]] {
  if {![$net isSpecial]} {
    lappend rerouted [$net getName]
  }
}
set rerouted [lsort -unique $rerouted]
set removed [destroy_wires [[ord::get_db_block] getNets]]
utl::info FLW 427 "[llength $added] cells added, [llength $resized] resized,\
  [llength $rerouted] nets changed, [llength $removed] nets to route afresh"
route_top_afresh $reports/eco.congestion.rpt
global_connect

# The detailed routes run in sessions of their own (eco_route.tcl), as in
# the partition's ECO stage
write_eco_edit $build [dict get $routed before] $added $resized $rerouted
stage_runtime eco_edit $start
