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

# ----------------------------------------------------------------------
# Timing round
# ----------------------------------------------------------------------

set snapshot [take_snapshot]
global_route -start_incremental

# Slews first, then setup and hold, then the slews that resizing left
repair_design_with_test_inputs $test_inputs $eco_slew_margin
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

# The nets of the route's own violations are routed again as well
set rerouted [reroute_changed $snapshot $route_violations $added $resized \
  -allow_congestion -congestion_report_file $reports/eco.congestion.rpt]

# The detailed routes run in sessions of their own (eco_route.tcl), as in
# the partition's ECO stage
write_eco_edit $build [dict get $routed before] $added $resized $rerouted
stage_runtime eco_edit $start
