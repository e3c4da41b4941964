# ----------------------------------------------------------------------
# hold.tcl    Top slew repair and hold pads on the swapped top
# ----------------------------------------------------------------------

# The swap stage ends with hold misses that no threshold swap can mend:
# on top_r6 the two east-column partitions' clock pins were the latest of
# the eight (526.3 ps at SS against 469.5 to 487.6 ps), so their link
# input pins read hold down to -33.1 ps at FF (run top_r6_hold). This
# stage puts delay cells in front of those pins, next to the pins'
# drivers, where the rows have room: next to the partition pins 487 of
# 792 such cells found no free site (run hold_trial1). Only the nets that
# the pads and the legaliser changed are routed again globally, with the
# overflow of the top's global route allowed; hold_route.tcl then routes
# the whole top in detail from those guides. The ECO stage now repairs
# hold at those two partitions' pins with a margin for their lateness;
# where the swapped top meets hold and every slew limit, this stage adds
# nothing and routes nothing. The shift-mode pad at the core reset
# register is the ECO stage's too.
#
# The same session repairs the slews that the routed top still misses
# first: sign-off read Liberty's 320 ps missed on 75 pins at SS on top_r6,
# worst the scan_out ports at 642.7 ps, which the partitions drive across
# the top, and the clock gates' scan-enable pins of u_aggr_east at up to
# 460.0 ps (run top_signoff_r6_partial).

source flow/hxu_top/stage.tcl
source flow/lib/eco.tcl

# ----------------------------------------------------------------------
# Hold pad settings
# ----------------------------------------------------------------------

# Target at FF, as the swap stage's: the gap between a block's own hold
# and its hold in flat timing
set pad_hold_target 5.0

# Setup kept at SS through a padded pin
set pad_setup_guard $setup_margin

# Delay cell, with its delay at FF and SS (as the ECO stage's pads)
set hold_pad_cell   HB4xp67_ASAP7_75t_L
set hold_pad_delays {40.0 70.0}

# The smallest delay cell, with its delay at FF and SS (Liberty's rise
# delay at the smallest input slew reads 9.8 to 19.1 ps at FF and 17.5 to
# 37.6 ps at SS over its four smallest loads), for the endpoints whose setup leaves no room for
# the first: on top_r6 these were 105 of the NoC port's outputs, whose
# hold at FF read down to -1.4 ps (run top_r6_hold)
set small_pad_cell   HB1xp67_ASAP7_75t_L
set small_pad_delays {10.0 25.0}

# Rounds of finding misses and padding them; each round reads the pads of
# the one before with no wire, so a later round adds what that left
set pad_rounds 3

# Slew target in percent below Liberty's limit, as the ECO stage's, and
# the test inputs, whose case analysis the repair lifts
set hold_slew_margin 15
set test_inputs {scan_en test_mode}

# ----------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------

# Each step logs its own time, so that a slow one is found in the log
set step_start [clock seconds]
proc step_done {name} {
  global step_start
  set now [clock seconds]
  utl::info FLW 475 "step $name: [expr {$now - $step_start}] s"
  set step_start $now
}

# ----------------------------------------------------------------------
# Swapped top
# ----------------------------------------------------------------------

set ::clock_tree_built 1
read_stage $build/swap.odb $sdc_func $halo_files
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment

# The swap stage's extraction, whose wires the swap kept
foreach corner {slow fast} {
  read_spef -corner $corner $build/swap.before.spef
}
set reports $build/reports
write_stage_summary $reports/hold.before.txt {slow fast}
set before [dict create setup [scene_slack slow max] hold [scene_slack fast min]]
set before_hold_slow [lindex [scene_slack slow min] 0]
proc slew_miss_count {test_inputs} {
  unset_case_analysis [get_ports $test_inputs]
  set count [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports $test_inputs]
  return $count
}
set before_slews [slew_miss_count $test_inputs]
file delete -force $build/hold.odb $build/hold.continue $build/hold.edit.odb $build/hold.state
step_done read

# Where the swapped top meets hold at both corners and every slew limit,
# it is the stage's result: no cell is added and no wire is routed again,
# which saves the whole detailed route (about 3.4 hours at 14 threads)
if {[lindex [dict get $before hold] 0] >= 0 && $before_hold_slow >= 0 && !$before_slews} {
  utl::info FLW 476 "hold met at FF and SS and no slew miss on the swapped top: no edit"
  write_db $build/hold.odb
  write_stage_reports $reports hold
  set handle [open_before_after $reports/hold.before_after.txt $before $before]
  puts $handle [format "%-20s %10d %10d" slew_misses $before_slews $before_slews]
  puts $handle [format "%-20s %10s %10d" cells_added - 0]
  close $handle
  stage_runtime hold_edit $start
  exit 0
}

# ----------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------

global_route -start_incremental
set snapshot [take_snapshot]
step_done snapshot

repair_design_with_test_inputs $test_inputs $hold_slew_margin
lassign [changed_insts $snapshot] slew_added slew_resized
utl::info FLW 468 "slew repair: [llength $slew_added] cells added, [llength $slew_resized] resized"
step_done slews

lassign [pad_hold_endpoints $hold_pad_cell {*}$hold_pad_delays $pad_hold_target \
  $pad_setup_guard $pad_rounds hold_pad 1 5000] pads short
lassign [pad_hold_endpoints $small_pad_cell {*}$small_pad_delays $pad_hold_target \
  $pad_setup_guard $pad_rounds hold_small_pad 1 5000] small_pads short
incr pads $small_pads
foreach name $short {
  utl::warn FLW 463 "$name: hold not mended within the setup guard"
}
utl::info FLW 464 "$pads hold pads, [llength $short] endpoints limited by setup"
step_done pads

lassign [changed_insts $snapshot] added resized
absorb_into_regions 2.0
set legalised [legalise_pads [concat $added $resized]]
utl::info FLW 465 "pads legalised with the $legalised placement"
step_done legalise

# ----------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------

global_connect
set changed [changed_nets $snapshot]
step_done changed_nets
set rerouted [lsort -unique [destroy_wires $changed]]
step_done destroy_wires

# The top's global route leaves overflowed edges to the detailed router.
# Without -allow_congestion the incremental route goes on ripping up and
# rerouting nets across them while overflow remains; hold_trial2, which
# ended so, printed nothing for over an hour.
file delete $reports/hold.congestion.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $reports/hold.congestion.rpt
global_connect
utl::info FLW 466 "[llength $added] cells added, [llength $resized] resized, [llength $rerouted] nets to route"
step_done global_route

# The detailed routes run in sessions of their own (hold_route.tcl), as
# the ECO stage's do
write_db $build/hold.edit.odb
write_eco_state $build/hold.state [dict create before $before before_hold_slow $before_hold_slow \
  before_slews $before_slews slew_added [llength $slew_added] slew_resized [llength $slew_resized] \
  added [llength $added] resized [llength $resized] rerouted $rerouted round 0 retries 0 pass 0 \
  pads $pads short [llength $short] legalised $legalised]
step_done write
stage_runtime hold_edit $start
