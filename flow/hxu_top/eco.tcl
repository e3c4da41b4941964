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

# Margins of the repair on the extracted wires, in place of the tree's,
# which cover the estimates before routing. At a setup margin of 10 ps the
# routed top of top_r3d read -10.7 ps at SS after the whole reroute, and
# -20.1 ps with the finish stage's straps (run top_r3e). A hold margin of
# 20 ps called for 11,796 hold buffers in this stage.
set eco_setup_margin 30.0
set eco_hold_margin  5.0


# Clock pin slew at SS, as the partition's ECO: sign-off read 129.0 ps at
# TT on 3 clock pins of u_aggr_west against 60 ps (run top_signoff_r3e)
set eco_clock_slew 65.0

# Delay cells ahead of data pins that only the shift mode times for
# hold, which this session's functional SDC leaves out: the reset's path
# into the synchroniser's first stage is asynchronous in the functional
# mode, and in shift mode sign-off read hold -65.6 ps at SS and -18.6 ps
# at TT there (run top_signoff_r3e). Two cells of about 70 ps at SS each
# leave 0.13 ns of the functional mode's 0.27 ns under its max delay.
# test_mode reaches the core reset register through the bypass gate in
# front of its D pin, where shift-mode sign-off read hold -7.0 ps at SS on
# top_r6 (run top_signoff_r6_partial); one cell leaves that register's
# functional path from the synchroniser well inside the cycle.
set shift_hold_pads {u_core_reset_sync.meta_q_reg/D 2 core_reset_n_reg/D 1}

# Hold margin at FF on the clock pins of the east column's partitions, on
# top of the SDC's 8 ps. On every routed top so far their pins came later
# after the whole route than the edit had read: on top_r6 the edit's
# repair read hold -7.7 ps at FF on its fresh global route and the routed
# top -40.3 ps, at the pins of u_halo_n3 and u_halo_s3, whose clock pins
# stood at 526.3 ps at SS against 469.5 to 487.6 ps for the other six
# (record "Top r6: the top of the mended commit handshake"); top_r2 and
# top_r3 missed hold at the same pins after routing. The margin stands
# only for this session's repair, as clock uncertainty on those pins.
# A pin's uncertainty replaces its clock's for both checks (probe
# pin_uncertainty: with -hold alone on the pin, setup at its inputs read
# 30 ps better), so the SDC's own figures are set on the pins again.
set late_clock_pins       {u_halo_n3/clk_core u_halo_s3/clk_core}
set late_clock_hold_extra 40.0
set sdc_hold_uncertainty  8.0
set sdc_setup_uncertainty 30.0

# Delay cell of those pads and of the hold misses that the resizer
# leaves, with its delay at FF and SS, as the partition's input pads
set hold_pad_cell   HB4xp67_ASAP7_75t_L
set hold_pad_delays {40.0 70.0}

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

# Where the routed top has no timing, slew or capacitance miss and no
# route violation, it is the stage's result, and no route pass runs. The
# route stage ends after its first iteration, so its violations call for
# the whole route that follows an edit, even where nothing is repaired.
unset_case_analysis [get_ports $test_inputs]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
set_case_analysis 0 [get_ports $test_inputs]
set before [dict get $routed before]
if {[lindex [dict get $before setup] 0] >= 0 && [lindex [dict get $before hold] 0] >= 0
    && !$slew_misses && !$capacitance_misses && [llength $route_violations] == 0} {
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

# Sign-off found 2,485 ports that meet logic with no buffer between (run
# top_signoff_r3e). Of these, 2,424 reach only a partition's pin, behind
# which the partition has its own port buffer; the others, mostly the
# AHB-Lite port's, each take a buffer here, before the repairs size them.
# buffer_ports skips clock ports, whose nets reach the stems' buffers,
# nets held by dont_touch, and inputs under case analysis. So the ports
# that reach only partition pins and buffers are held for it, and the
# test inputs' case analysis is lifted around it.
set held_port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || ![llength [$net getITerms]]} { continue }
  set buffered 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![string match {BUF*} [$master getName]] && ![string match {HB*} [$master getName]]} {
      set buffered 0
      break
    }
  }
  if {$buffered} {
    $net setDoNotTouch 1
    lappend held_port_nets $net
  }
}
unset_case_analysis [get_ports $test_inputs]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports $test_inputs]
foreach net $held_port_nets {
  $net setDoNotTouch 0
}
utl::info FLW 429 "[llength $held_port_nets] ports reach only partition pins or buffers and take no buffer"
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach {name count} $shift_hold_pads {
  set pin [get_pins $name]
  lassign [iterm_centre [sta::sta_to_db_pin $pin]] x y
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $hold_pad_cell -load_pins $pin -buffer_name eco_shift_hold_$i \
      -net_name eco_shift_hold_${i}_net -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
}

# Slews first, then clock slews, setup and hold, the hold misses that the
# resizer leaves and the slews that resizing left. Input ports that reach
# partition pins get no delay cells of their own: the partitions reach the
# die's edge, so the legaliser took such cells to the channels, and the
# global route then read setup -359.9 ps at SS through one of them.
repair_design_with_test_inputs $test_inputs $eco_slew_margin
upsize_clock_drivers $eco_clock_slew 3
set setup_margin $eco_setup_margin
set hold_margin $eco_hold_margin
set late_pins [get_pins $late_clock_pins]
if {[llength $late_pins] != [llength $late_clock_pins]} {
  utl::error FLW 477 "late partition clock pins not found: $late_clock_pins"
}
set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $late_clock_hold_extra}] $late_pins
set_clock_uncertainty -setup $sdc_setup_uncertainty $late_pins
repair_setup_and_hold
mend_hold_endpoints $hold_pad_cell {*}$hold_pad_delays $hold_margin $setup_margin 3
unset_clock_uncertainty -hold $late_pins
unset_clock_uncertainty -setup $late_pins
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

# Timing on the new global route, to judge the edit before the detailed
# route
estimate_parasitics -global_routing
write_stage_summary $reports/eco.global_route.txt {slow fast}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} \
  -digits 1 > $reports/eco.global_route.setup_slow.txt

# The detailed routes run in sessions of their own (eco_route.tcl), as in
# the partition's ECO stage
write_eco_edit $build [dict get $routed before] $added $resized $rerouted
stage_runtime eco_edit $start
