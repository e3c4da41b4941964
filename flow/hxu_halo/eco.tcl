# ----------------------------------------------------------------------
# eco.tcl    Halo partition timing repair on the routed block
# ----------------------------------------------------------------------

source flow/hxu_halo/stage.tcl
source flow/lib/eco.tcl

# ----------------------------------------------------------------------
# ECO settings
# ----------------------------------------------------------------------

# Clock pin slew at SS. Sign-off holds it to 60 ps at the typical corner,
# where a routed leaf net read 71.7 ps against 81.2 ps at SS.
set eco_clock_slew 65.0

# Data slew target of the repairs, in percent below Liberty's limit
# (320 ps at SS gives 272 ps)
set eco_slew_margin 15

# Held at 0 in the functional mode's SDC
set test_inputs {scan_en test_mode}

set eco_threads $thread_count
if {[info exists ::env(ECO_THREADS)]} {
  set eco_threads $::env(ECO_THREADS)
}
set_thread_count $eco_threads

# ----------------------------------------------------------------------
# Routed block
# ----------------------------------------------------------------------

set ::clock_tree_built 1
read_stage $build/route.odb $sdc_func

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

# Routed wires slowed some placement buffers' fanouts past Liberty's
# 320 ps slew, which the estimates had not shown. The new cells' own wires
# are estimated from the global route, and a repair at the limit itself
# left 17 pins over it once they were routed (worst 470 ps behind a new
# buffer's 40 fF wire, and 14 scan-enable pins of one OR2 with 28 loads),
# so the target stands below the limit. The second pass takes the slews
# that the timing repair's resizing leaves.
repair_design_with_test_inputs $test_inputs $eco_slew_margin
upsize_clock_drivers $eco_clock_slew 3
repair_setup_and_hold
mend_hold_endpoints $input_hold_cell {*}$input_hold_delays $hold_margin $setup_margin 3
repair_design_with_test_inputs $test_inputs $eco_slew_margin

lassign [changed_insts $snapshot] added resized
legalise_changed [concat $added $resized]
global_connect

# The nets of the routed block's own violations are routed again as well
set rerouted [reroute_changed $snapshot $route_violations $added $resized \
  -congestion_report_file $reports/eco.congestion.rpt]

# The detailed routes run in sessions of their own (eco_route.tcl). When
# they ran in this session (run halo_r30_eco), the first met 80 M1
# spacing violations, with 80 cells added or resized and no M1 wire, and
# each rerun after a pin without access met 80 more (160, then 240). A
# fresh session met the same 80 spacings, between the supply rails and
# the clock root nets' rule (run halo_eco_passes), so a duplicated view
# of the edit was not their cause. Each route starts from a written
# block, and a stop on a pin without access costs one session.
write_eco_edit $build [dict get $routed before] $added $resized $rerouted
stage_runtime eco_edit $start
