# ----------------------------------------------------------------------
# eco_route.tcl    ECO detailed route, one pass a session
# ----------------------------------------------------------------------

# Sourced by a level's eco_route.tcl after its stage start, with
# eco_blocks set to the views of its hardened blocks, if any, and
# eco_threads where the level pins its own thread count.
#
# Each pass reads the edited block that eco.tcl or the pass before wrote,
# runs one detailed route and then either ends the stage or writes the
# block again for the next pass, with $build/eco.continue as the sign.
# A pass starts when a route stopped on a pin without an access point
# (DRT-1231), whose nets then lose their wires, or when violations are
# left and a DRC round remains, whose nets lose theirs.

source flow/lib/eco.tcl

# ----------------------------------------------------------------------
# ECO route settings
# ----------------------------------------------------------------------

# Detailed routes after the first, for violations that it leaves, and
# reruns after a pin without access, unless the level sets them
if {![info exists eco_drc_rounds]} {
  set eco_drc_rounds 4
}
set eco_access_retries 3

# Each incremental route ends after its second iteration (0 and 1). On
# the edited partition of run halo_r30 the third iteration, which rips up
# every net in its windows, stopped on a scan input without an access
# point (DRT-1231) in each of four routes, each time on another flop's pin
# that the edit had not touched (runs halo_r30_eco and halo_eco_passes).
# The first two took 2,850 violations to 533, of which 80 were M1
# spacings of clock root nets' rule to the supply rails that the route
# stage had not reported. A DRC round routes the nets of what is left
# from scratch, in a new session.
set eco_route_last_iteration 1

# A level may route its first pass afresh instead: every signal wire is
# removed and the whole block is routed from its guides, for the given
# last iteration, as in its route stage
if {![info exists eco_full_route_last_iteration]} {
  set eco_full_route_last_iteration ""
}

if {![info exists eco_threads]} {
  set eco_threads $thread_count
}
if {[info exists ::env(ECO_THREADS)]} {
  set eco_threads $::env(ECO_THREADS)
}
set_thread_count $eco_threads

# ----------------------------------------------------------------------
# Edited block
# ----------------------------------------------------------------------

file delete -force $build/eco.continue
set state [read_eco_state $build/eco.state]
set pass [dict get $state pass]
set round [dict get $state round]

set ::clock_tree_built 1
read_stage $build/eco.edit.odb $sdc_func $eco_blocks
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

set reports $build/reports
set report $reports/eco.drc.$round.rpt
if {$round == 0} {
  utl::info FLW 425 "pass $pass: first route of the edited block"
} else {
  utl::info FLW 425 "pass $pass: DRC round $round"
}

set last_iteration $eco_route_last_iteration
if {$round == 0 && $eco_full_route_last_iteration ne ""} {
  set state [remove_every_wire $state]
  set last_iteration $eco_full_route_last_iteration
}
route_or_next_pass $state eco $report $last_iteration $eco_access_retries

set violations [read_drc_report $report]
if {[llength $violations] && $round < $eco_drc_rounds} {
  utl::info FLW 421 "DRC round [expr {$round + 1}] next: [llength $violations] violations"
  set names [destroy_wires [violation_nets $violations]]
  dict incr state round
  dict set state rerouted [lsort -unique [concat [dict get $state rerouted] $names]]
  next_pass $state eco
}

check_antennas -report_file $reports/eco.antennas.txt

# Written before extraction, which drops the router's patches. What the
# last round leaves goes on to sign-off's routing check, and stands in the
# stage's figures.
write_db $build/eco.odb

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set after [report_routed_stage $build $reports eco]
dict set after drc [llength $violations]
set before [dict get $state before]

set handle [open_before_after $reports/eco.before_after.txt $before $after]
puts $handle [format "%-20s %10d %10d" drc_violations [dict get $before drc] [dict get $after drc]]
puts $handle [format "%-20s %10s %10d" cells_added - [dict get $state added]]
puts $handle [format "%-20s %10s %10d" cells_resized - [dict get $state resized]]
puts $handle [format "%-20s %10s %10d" nets_rerouted - [llength [dict get $state rerouted]]]
puts $handle [format "%-20s %10s %10d" drc_rounds - $round]
puts $handle [format "%-20s %10s %10d" access_retries - [dict get $state retries]]
puts $handle [format "%-20s %10s %10d" route_passes - [expr {$pass + 1}]]
close $handle

stage_runtime eco_route $start

if {[llength $violations]} {
  utl::warn FLW 422 "[llength $violations] DRC violations remain after $round rounds, see $report"
}
