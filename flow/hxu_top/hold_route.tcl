# ----------------------------------------------------------------------
# hold_route.tcl    Detailed route of the hold stage's padded top, one
#                   pass a session
# ----------------------------------------------------------------------

# Each pass reads the database that hold.tcl or the pass before wrote and
# routes it in detail. The first pass removes every signal wire and routes
# the whole top from its guides, which the edit's incremental global route
# kept for every net it did not change, as the ECO stage's first pass
# does. Routed incrementally, with only the changed nets' wires removed,
# the padded top of run top_r6h stopped four times out of four on a pin
# without an access point (DRT-1231), each time on a pin of a cell that
# the edit had not touched, as late as 90% of iteration 0 and after up to
# an hour a pass. The whole route of the ECO stage ran 12,090 s at 14
# threads and reached no violation (run top_r6). Where a pass stops on a
# pin without access all the same, that pin's net loses its wires and the
# next pass, in a new session, routes again; $build/hold.continue is the
# sign. Routes run again in the same session gained violations in the
# partition's ECO (run halo_r30_eco).

source flow/hxu_top/stage.tcl
source flow/lib/eco.tcl

# Last iteration of each route, passes after a pin without access and
# threads, as the ECO stage's whole route
set hold_route_last_iteration 20
set hold_access_retries 4
set_thread_count 14

file delete -force $build/hold.continue
set state [read_eco_state $build/hold.state]
set pass [dict get $state pass]

set ::clock_tree_built 1
read_stage $build/hold.edit.odb $sdc_func $halo_files
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

set reports $build/reports
set report $reports/hold.drc.rpt
utl::info FLW 470 "pass $pass: detailed route of the padded top"
if {$pass == 0} {
  set state [remove_every_wire $state]
}
route_or_next_pass $state hold $report $hold_route_last_iteration $hold_access_retries
set violations [read_drc_report $report]
check_antennas -report_file $reports/hold.antennas.txt

# Written before extraction, which drops the router's patches. What the
# route leaves goes on to sign-off's routing check.
write_db $build/hold.odb

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set after [report_routed_stage $build $reports hold]
set before [dict get $state before]
set handle [open_before_after $reports/hold.before_after.txt $before $after]
puts $handle [format "%-20s %10.1f %10.1f" wns_hold_slow_ps [dict get $state before_hold_slow] \
  [lindex [scene_slack slow min] 0]]
unset_case_analysis [get_ports {scan_en test_mode}]
set after_slews [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts $handle [format "%-20s %10d %10d" slew_misses [dict get $state before_slews] $after_slews]
puts $handle [format "%-20s %10s %10d" drc_violations - [llength $violations]]
foreach key {slew_added slew_resized pads short added resized} label {slew_cells_added \
    slew_cells_resized hold_pads limited_by_setup cells_added cells_resized} {
  puts $handle [format "%-20s %10s %10d" $label - [dict get $state $key]]
}
puts $handle [format "%-20s %10s %10d" nets_rerouted - [llength [dict get $state rerouted]]]
puts $handle [format "%-20s %10s %10d" access_retries - [dict get $state retries]]
puts $handle [format "%-20s %10s %10s" legalised - [dict get $state legalised]]
close $handle

stage_runtime hold_route $start
if {[llength $violations]} {
  utl::warn FLW 473 "[llength $violations] DRC violations remain, see $report"
}
