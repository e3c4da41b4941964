# ----------------------------------------------------------------------
# backend.tcl    Clock, hold and scan helpers after placement
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, which clocks them
# well before the registers. Their clock pins are taken off the net for
# the build, and the buffers that only fed them are removed.
proc detach_macro_clocks {pins} {
  set block [ord::get_db_block]
  set detached {}
  set nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      $iterm disconnect
      lappend detached $iterm
      dict set nets [$net getName] $net
    }
  }
  set removed 0
  foreach net [dict values $nets] {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      set driver [[lindex [$net getITerms] 0] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} { break }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
  }
  utl::info FLW 301 "[llength $detached] macro clock pins detached, $removed buffers removed"
  return $detached
}

# The clock gate, if any, between a net and the clock port
proc clock_gate_above {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  utl::error FLW 302 "clock net [$net getName] is over 32 cells from its port"
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each macro gets a clock buffer of its own, fed by the net above the leaf
# buffer of the nearest ungated register, so that it stands at the level of
# the register leaves.
proc attach_macro_clocks {iterms buffer_master register_pattern} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]

  set leaves {}
  set gated {}
  foreach inst [$block getInsts] {
    if {![string match $register_pattern [[$inst getMaster] getName]]} { continue }
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {![dict exists $gated $net]} {
      dict set gated $net [expr {[clock_gate_above $net] ne ""}]
    }
    if {![dict get $gated $net]} {
      lappend leaves [list {*}[iterm_centre $iterm] $net]
    }
  }
  if {![llength $leaves]} {
    utl::error FLW 303 "no register outside the clock gates"
  }

  set groups {}
  foreach iterm $iterms {
    dict lappend groups [[$iterm getInst] getName] $iterm
  }

  set index 0
  foreach {key pins} $groups {
    set x 0
    set y 0
    foreach iterm $pins {
      lassign [iterm_centre $iterm] px py
      incr x $px
      incr y $py
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]

    set best ""
    set nearest 1e18
    foreach leaf $leaves {
      lassign $leaf lx ly net
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set best $net
      }
    }

    # The net that feeds the leaf buffer, or the leaf net itself at the root
    set source $best
    foreach iterm [$best getITerms] {
      if {[$iterm isOutputSignal] && [string match *BUF* [[[$iterm getInst] getMaster] getName]]} {
        set source [[[$iterm getInst] findITerm A] getNet]
      }
    }

    set name macro_clock_buffer_$index
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block macro_clock_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
      $iterm connect $net
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 304 "$name drives [llength $pins] macro clock pins from [$source getName]"
    incr index
  }
}

# ----------------------------------------------------------------------
# Summaries
# ----------------------------------------------------------------------

# Worst slack for each scene and side, total negative slack and area
proc write_stage_summary {file scenes} {
  set handle [open $file w]
  foreach scene $scenes {
    foreach side {max min} label {setup hold} {
      # One path a group, so the worst is the least over the groups
      set worst INF
      foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "INF" || $slack < $worst} {
          set worst $slack
        }
      }
      puts $handle [format "%-20s %10.1f ps" wns_${label}_$scene $worst]
    }
  }
  puts $handle [format "%-20s %10.1f ps" tns_setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $handle [format "%-20s %10.1f ps" tns_hold [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

  # Cells and macros without fill, against the core
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} { continue }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    incr count
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  puts $handle [format "%-20s %10d" instances $count]
  puts $handle [format "%-20s %10.1f um2" cell_area $area]
  puts $handle [format "%-20s %10.1f %%" utilisation [expr {100.0 * $area / $core_area}]]
  close $handle
}

# Clock arrival at each hardened block's clock pin, the latest and the
# earliest over the loaded corners
proc report_partition_clocks {file pin_name} {
  set handle [open $file w]
  puts $handle [format "%-14s %10s %10s" instance late_ps early_ps]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set pin [get_pins [$inst getName]/$pin_name]
    puts $handle [format "%-14s %10.1f %10.1f" [$inst getName] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  close $handle
}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Global route and its parasitics, with the summary before any repair
proc route_globally {reports} {
  global min_route_layer max_route_layer min_clock_layer route_adjustment
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
  set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
  # A few overflows at the macro corners are left to the detailed router,
  # which has the tracks that the coarse grid does not count there
  global_route -congestion_report_file $reports/grt.congestion.rpt -verbose -allow_congestion \
    -congestion_iterations 100
  estimate_parasitics -global_routing
  write_stage_summary $reports/grt.before_repair.txt {slow fast}
}

# Repair on the global route. The slew margin is in percent below
# Liberty's limit, for blocks whose routed wires come out longer than the
# global route's.
proc repair_on_global_route {{slew_margin 0}} {
  global_route -start_incremental
  repair_design -slew_margin $slew_margin
  repair_setup_and_hold
}

# Global route, then repair on its parasitics. The caller legalises and
# calls end_global_repair.
proc route_globally_and_repair {reports {slew_margin 0}} {
  route_globally $reports
  repair_on_global_route $slew_margin
}

# Overflowed edges in a congestion report of the global router, or -1
# where the router wrote none
proc congestion_report_count {file} {
  if {![file exists $file]} {
    return -1
  }
  set handle [open $file]
  set count [regexp -all -line {^violation type: } [read $handle]]
  close $handle
  return $count
}

# Extra arguments go to the end of the incremental route (-allow_congestion
# where a block leaves a few overflowed edges to the detailed router)
proc end_global_repair {reports args} {
  check_placement -verbose
  file delete $reports/grt.congestion_repair.rpt
  global_route -end_incremental -congestion_report_file $reports/grt.congestion_repair.rpt {*}$args
  global_connect

  # The kit has no antenna rules, so this must find nothing
  check_antennas -report_file $reports/grt.antennas.txt
  estimate_parasitics -global_routing
}

# The last iteration, where given, stops the router before its default
# of 64, leaving what remains to the ECO stage's rounds
proc route_in_detail {reports {last_iteration ""}} {
  global min_route_layer max_route_layer min_clock_layer
  set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
  set limit {}
  if {$last_iteration ne ""} {
    set limit [list -droute_end_iter $last_iteration]
  }
  detailed_route -output_drc $reports/route.drc.rpt -drc_report_iter_step 10 -verbose 1 {*}$limit
  check_antennas -report_file $reports/route.antennas.txt
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Setup, then hold with the hold buffers, at the stage's margins
proc repair_setup_and_hold {} {
  global setup_margin hold_margin hold_buffer_percent hold_cells
  repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,buffer,vt_swap"
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  set_dont_use $hold_cells
}

# Worst paths of both corners and the summary of a stage
proc write_stage_reports {reports stage} {
  report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} \
    -digits 1 > $reports/$stage.setup_slow.txt
  report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/$stage.hold_fast.txt
  report_checks -path_delay min -scenes slow -group_path_count 10 -digits 1 > $reports/$stage.hold_slow.txt
  summarize_paths $reports/$stage.worst_paths.txt slow 40
  write_stage_summary $reports/$stage.summary.txt {slow fast}
}

# ----------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Late clock arrival at the registers, as {gate {arrival ...}}, with the
# ungated registers under the empty name
proc arrivals_by_gate {register_pattern} {
  set found {}
  set gate_of {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $register_pattern [[$inst getMaster] getName]]} { continue }
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $gate_of $net]} {
      dict set gate_of $net [clock_gate_above $net]
    }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    dict lappend found [dict get $gate_of $net] [get_property $pin arrival_max_rise]
  }
  return $found
}

# The tree builder hangs each clock gate on a tree of its own and balances
# it against the register tree only coarsely, so the gated registers come
# out early. Buffers ahead of each gate's clock pin bring the mean of its
# registers to that of the ungated ones, one buffer a gate in each round.
proc delay_gated_branches {register_pattern buffer_master tolerance rounds} {
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    set arrivals [arrivals_by_gate $register_pattern]
    set target [mean [dict get $arrivals ""]]
    set late {}
    dict for {gate values} $arrivals {
      if {$gate eq ""} { continue }
      if {$target - [mean $values] > $tolerance} {
        lappend late $gate
      }
    }
    utl::info FLW 305 [format "round %d: ungated registers at %.1f ps, %d gates early" \
      $round $target [llength $late]]
    if {![llength $late]} { break }
    foreach gate $late {
      set pin [get_pins $gate/CLK]
      set name [string map {/ _ \\ {} [ _ ] _ . _} $gate]_delay$round
      insert_buffer -buffer_cell $buffer_master -load_pins $pin \
        -buffer_name $name -net_name ${name}_net
      incr inserted
    }
    estimate_parasitics -placement
  }
  utl::info FLW 306 "$inserted buffers ahead of clock gates"
}

# ----------------------------------------------------------------------
# Input hold
# ----------------------------------------------------------------------

proc worst_port_slack {port side scene} {
  set paths [find_timing_paths -from $port -path_delay $side -scenes $scene]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Inputs that may change before the clock get a chain of delay cells after
# their input buffer, enough for hold at the fast corner if the slow
# corner's setup allows it, else as many as it allows. The resizer's own
# hold repair only downsizes the input buffers here, which spends setup
# at the slow corner and gains little at the fast one.
proc delay_inputs_for_hold {prefix cell hold_target setup_margin fast_delay slow_delay rounds} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    set added 0
    set short {}
    foreach port [get_ports -filter "direction == input"] {
      set hold [worst_port_slack $port min fast]
      if {$hold eq "" || $hold >= $hold_target} { continue }
      set setup [worst_port_slack $port max slow]
      set wanted [expr {int(ceil(($hold_target - $hold) / $fast_delay))}]
      set allowed $wanted
      # An input whose setup this mode does not time takes all it wants
      if {$setup ne ""} {
        set allowed [expr {int(floor(($setup - $setup_margin) / $slow_delay))}]
      }
      set count [expr {min($wanted, $allowed)}]
      if {$count < $wanted} {
        lappend short [get_full_name $port]
      }
      if {$count <= 0} { continue }

      # Pad after the input buffer, in front of every load it has
      set net [[$block findBTerm [get_full_name $port]] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set net [[[$iterm getInst] getFirstOutput] getNet]
        }
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          lassign [iterm_centre $iterm] x y
        }
      }
      set base [string map {\[ _ \] _} [get_full_name $port]]
      for {set i 0} {$i < $count} {incr i} {
        set name ${base}_${prefix}${round}_$i
        insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $name \
          -net_name ${name}_net -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
      }
      incr added $count
    }
    estimate_parasitics -placement
    utl::info FLW 307 "round $round: $added delay cells, [llength $short] inputs limited by setup"
    incr inserted $added
    if {!$added} { break }
  }
  foreach port $short {
    utl::warn FLW 308 "$port: hold [format %.1f [worst_port_slack [get_ports $port] min fast]] ps, setup [format %.1f [worst_port_slack [get_ports $port] max slow]] ps"
  }
  return $inserted
}

# ----------------------------------------------------------------------
# Scan order by clock leaf
# ----------------------------------------------------------------------

# The SI pin that a net reaches, directly or behind buffers
proc scan_successor {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth < 64} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set found [scan_successor [[$inst getFirstOutput] getNet] [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

# The buffer input that carries a chain's last flop to its scan output
proc scan_output_input {net port depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { continue }
    set next [[$inst getFirstOutput] getNet]
    foreach bterm [$next getBTerms] {
      if {[$bterm getName] eq $port} {
        return $iterm
      }
    }
    if {$depth < 16} {
      set found [scan_output_input $next $port [expr {$depth + 1}]]
      if {$found ne ""} {
        return $iterm
      }
    }
  }
  return ""
}

# Flops stitched by place alone step between clock branches, and each step
# needs hold buffers. Each chain keeps its flops and its ends, and takes
# them leaf by leaf, the leaves in the order of their first flop.
proc order_scan_by_leaf {chains scan_in scan_out avoid_last} {
  set indices {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend indices $chain
  }
  order_scan_chains_by_leaf $indices $scan_in $scan_out $avoid_last
}

# The same for chains given by their index, whose last flop may drive
# the port itself
proc order_scan_chains_by_leaf {chains scan_in scan_out avoid_last} {
  set block [ord::get_db_block]
  foreach chain $chains {
    set head_net [[$block findBTerm "${scan_in}\[$chain\]"] getNet]
    set members {}
    set seen {}
    set inst [scan_successor $head_net 0]
    set first_source [[$inst findITerm SI] getNet]
    while {$inst ne "" && ![dict exists $seen $inst]} {
      dict set seen $inst 1
      lappend members $inst
      set inst [scan_successor [[$inst findITerm QN] getNet] 0]
    }

    # The chain ends on a buffer ahead of the port, or on the port itself
    set port "${scan_out}\[$chain\]"
    set last_net [[[lindex $members end] findITerm QN] getNet]
    set tail [scan_output_input $last_net $port 0]
    if {$tail eq "" && [[$block findBTerm $port] getNet] eq $last_net} {
      set tail [$block findBTerm $port]
    }
    if {$tail eq ""} {
      utl::error FLW 309 "chain $chain does not reach $port"
    }

    set groups {}
    foreach inst $members {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set ordered [concat {*}[dict values $groups]]
    if {[string match $avoid_last [[lindex $ordered end] getName]]} {
      set ordered [concat [lrange $ordered 0 end-2] [list [lindex $ordered end] [lindex $ordered end-1]]]
    }

    set source $first_source
    foreach inst $ordered {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $source
      set source [[$inst findITerm QN] getNet]
    }
    $tail disconnect
    $tail connect $source
    utl::info FLW 310 "chain $chain: [llength $ordered] flops on [dict size $groups] clock leaves"
  }
}
