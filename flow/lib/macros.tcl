# ----------------------------------------------------------------------
# macros.tcl    Register-file pairs found by query and placed
# ----------------------------------------------------------------------

# The two macros of one edge buffer share their read address
proc macro_pairs {master} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} { continue }
    set net [[$inst findITerm {raddr_in[0]}] getNet]
    dict lappend groups [$net getName] $inst
  }
  set pairs {}
  foreach {net insts} $groups {
    if {[llength $insts] != 2} {
      utl::error FLW 101 "read address $net reaches [llength $insts] macros, not 2"
    }
    lappend pairs [lsort -command compare_inst_names $insts]
  }
  return $pairs
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Ports that an instance's outputs reach within a few cells
proc reached_ports {inst depth} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen {}
  set ports {}
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net]} { continue }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} { continue }
        set cell [$load getInst]
        if {[[$cell getMaster] isBlock]} { continue }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $ports]
}

# Pairs in the order of the mean x of the pins that their read data reaches
proc order_pairs_by_data_flow {pairs port_x} {
  set keyed {}
  foreach pair $pairs {
    set sum 0.0
    set count 0
    foreach inst $pair {
      foreach port [reached_ports $inst 8] {
        if {[dict exists $port_x $port]} {
          set sum [expr {$sum + [dict get $port_x $port]}]
          incr count
        }
      }
    }
    if {$count == 0} {
      utl::error FLW 102 "read data of [[lindex $pair 0] getName] reaches no port"
    }
    lappend keyed [list [expr {$sum / $count}] [[lindex $pair 0] getName] $pair]
  }
  set ordered {}
  foreach entry [lsort -real -index 0 [lsort -index 1 $keyed]] {
    utl::info FLW 103 [format "pair %s, read data reaches ports at mean x %.1f" [lindex $entry 1] [lindex $entry 0]]
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# One row of facing pairs: in each pair the left macro is mirrored so that
# its pins, all on one edge, face those of the right macro across the channel.
proc place_macro_row {pairs row_y channel gap} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[lindex $pairs 0 0] getMaster]
  set width [expr {double([$master getWidth]) / $units}]
  set stride [expr {2 * $width + $channel + $gap}]
  set row_width [expr {[llength $pairs] * $stride - $gap}]
  set die_width [expr {double([[$block getDieArea] dx]) / $units}]
  set start [expr {round(($die_width - $row_width) / 2 * $units) / double($units)}]

  set index 0
  foreach pair $pairs {
    set left_x [expr {$start + $index * $stride}]
    set right_x [expr {$left_x + $width + $channel}]
    foreach inst $pair x [list $left_x $right_x] orient {MY R0} {
      place_macro -macro_name [$inst getName] -location [list $x $row_y] \
        -orientation $orient -exact
      $inst setPlacementStatus FIRM
    }
    incr index
  }
}

# The channels between facing pins carry wires only, so their rows are
# removed. A cell there would need wires across the macros, which leave no
# horizontal track below M5.
proc clear_pair_channels {pairs} {
  set block [ord::get_db_block]
  foreach pair $pairs {
    set x_low [[[lindex $pair 0] getBBox] xMax]
    set x_high [[[lindex $pair 1] getBBox] xMin]
    set y_low [[[lindex $pair 0] getBBox] yMin]
    set y_high [[[lindex $pair 0] getBBox] yMax]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMax] <= $y_low || [$box yMin] >= $y_high} { continue }
      if {[$box xMax] <= $x_low || [$box xMin] >= $x_high} { continue }
      set site [$row getSite]
      set step [$site getWidth]
      lassign [$row getOrigin] x y
      set name [$row getName]
      set orient [$row getOrient]
      set left [expr {($x_low - $x) / $step}]
      set resume [expr {$x + (($x_high - $x + $step - 1) / $step) * $step}]
      set right [expr {([$box xMax] - $resume) / $step}]
      odb::dbRow_destroy $row
      if {$left > 0} {
        odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $left $step
      }
      if {$right > 0} {
        odb::dbRow_create $block ${name}_east $site $resume $y $orient HORIZONTAL $right $step
      }
    }
  }
}

# A net that reaches macros of several pairs, such as the write data shared
# by all edge buffers, would be routed straight through the macros between
# them. One buffer per pair gives each channel its own branch.
proc split_pair_nets {pairs buffer_cell} {
  set pair_of {}
  set index 0
  foreach pair $pairs {
    foreach inst $pair {
      dict set pair_of $inst $index
    }
    incr index
  }

  set nets {}
  foreach inst [dict keys $pair_of] {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set nets [get_full_name $net] $net
      }
    }
  }

  set count 0
  foreach net [dict values $nets] {
    set groups {}
    foreach pin [get_pins -of_objects $net] {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[dict exists $pair_of $inst] && [get_property $pin direction] eq "input"} {
        dict lappend groups [dict get $pair_of $inst] $pin
      }
    }
    if {[dict size $groups] < 2} { continue }
    foreach {pair pins} $groups {
      set name pair${pair}_split$count
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
        -buffer_name $name -net_name ${name}_net
      incr count
    }
  }
  utl::info FLW 104 "$count buffers split nets shared between macro pairs"
}
