# ----------------------------------------------------------------------
# mend.tcl    Slew mends on a routed block: stronger drivers in free sites
# ----------------------------------------------------------------------

# Sourced after flow/lib/eco.tcl, whose stronger_master gives the buffer
# ladder.
#
# A driver that the threshold swap has already made SLVT can mend a slow
# wire only by a stronger cell, which is wider: it takes the nearest free
# sites of its own row, and its nets are routed again. The block's other
# cells keep their places.

# Sites a mended driver may move along its row, each way
set mend_max_shift_sites 40

# Inverters, weakest first, beside the buffer ladder of stronger_master
set mend_inverter_ladder {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}

# The next stronger buffer or inverter with the same threshold voltage,
# or "" at the top of its ladder
proc mend_stronger_master {name} {
  global mend_inverter_ladder
  set master [stronger_master $name]
  if {$master ne "" || ![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> base flavour]} {
    return $master
  }
  set index [lsearch -exact $mend_inverter_ladder $base]
  if {$index >= 0 && $index < [llength $mend_inverter_ladder] - 1} {
    return [lindex $mend_inverter_ladder [expr {$index + 1}]]$flavour
  }
  return ""
}

# Slew at SS of a pin, the worse edge, or "" where it has none
proc slow_pin_slew {pin} {
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {$rise eq "" || ($fall ne "" && $fall > $rise)} {
    return $fall
  }
  return $rise
}

# Whether an STA pin is an input of a standard cell. Macro inputs are
# left out: sign-off's slew report lists none of the register files'
# pins, where the flow reads up to 469 ps at SS (swap stage of run
# halo_r32_swapfix).
proc cell_input {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  return [expr {$inst ne "NULL" && ![[$inst getMaster] isBlock]}]
}

# Worst slew over the standard cells' input pins that a cell's output
# nets reach
proc driver_load_slew {name} {
  set worst 0.0
  foreach out [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $out] -filter "direction == input"] {
      if {![cell_input $pin]} { continue }
      set slew [slow_pin_slew $pin]
      if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
  }
  return $worst
}

# Standard cells' input pins over the target at SS, with the test inputs'
# case analysis lifted as sign-off's two modes see them, and the drivers
# of their nets. Returns {count drivers}, the drivers as a sorted list of
# names.
proc slow_slew_drivers {slew_target test_inputs} {
  unset_case_analysis [get_ports $test_inputs]
  set count 0
  set drivers {}
  foreach pin [get_pins -hierarchical -filter "direction == input"] {
    if {![cell_input $pin]} { continue }
    set slew [slow_pin_slew $pin]
    if {$slew eq "" || $slew <= $slew_target} { continue }
    incr count
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      if {$inst ne "NULL"} {
        dict set drivers [$inst getName] 1
      }
    }
  }
  set_case_analysis 0 [get_ports $test_inputs]
  return [list $count [lsort [dict keys $drivers]]]
}

# The row that an instance stands in
proc inst_row {inst} {
  set y [lindex [$inst getLocation] 1]
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return $row
    }
  }
  utl::error FLW 450 "[$inst getName] stands in no row"
}

# Occupied stretches {xMin xMax} of a row, other than the given instance's
# own, from placed cells, macros and hard placement blockages
proc row_occupied {row skip} {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set stretches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst eq $skip || ![$inst isPlaced]} { continue }
    set b [$inst getBBox]
    if {[$b yMin] < $y1 && [$b yMax] > $y0} {
      lappend stretches [list [$b xMin] [$b xMax]]
    }
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} { continue }
    set b [$blockage getBBox]
    if {[$b yMin] < $y1 && [$b yMax] > $y0} {
      lappend stretches [list [$b xMin] [$b xMax]]
    }
  }
  return $stretches
}

# The nearest site origin along the instance's row where a cell of the
# given width fits, left before right at equal distance, or "" within the
# shift limit
proc free_origin {inst width} {
  global mend_max_shift_sites
  set row [inst_row $inst]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set occupied [row_occupied $row $inst]
  set x0 [lindex [$inst getLocation] 0]
  for {set step 0} {$step <= $mend_max_shift_sites} {incr step} {
    foreach x [lsort -unique [list [expr {$x0 - $step * $site}] [expr {$x0 + $step * $site}]]] {
      if {$x < [$box xMin] || $x + $width > [$box xMax]} { continue }
      set clear 1
      foreach stretch $occupied {
        if {$x < [lindex $stretch 1] && $x + $width > [lindex $stretch 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $x
      }
    }
  }
  return ""
}

# Each driver takes the weakest stronger master of its ladder whose load
# slew, on the wires that the block has now, is within the target, or
# the strongest that fits; it moves along its row where it has grown.
# The caller has started an incremental global route. Returns the names
# of the mended drivers and their signal nets, which need new wires.
proc mend_slow_drivers {drivers slew_target} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set mended {}
  set nets {}
  foreach name $drivers {
    set inst [$block findInst $name]
    set old [[$inst getMaster] getName]
    set start_slew [driver_load_slew $name]
    set chosen ""
    set master [mend_stronger_master $old]
    while {$master ne ""} {
      set x [free_origin $inst [[[ord::get_db] findMaster $master] getWidth]]
      if {$x eq ""} { break }
      replace_cell [get_cells $name] $master
      set chosen [list $master $x [driver_load_slew $name]]
      if {[lindex $chosen 2] <= $slew_target} { break }
      set master [mend_stronger_master $master]
    }
    if {$chosen eq ""} {
      utl::warn FLW 451 "$name ($old): no stronger master fits its row"
      continue
    }
    lassign $chosen master x slew
    if {[[$inst getMaster] getName] ne $master} {
      replace_cell [get_cells $name] $master
    }
    $inst setLocation $x [lindex [$inst getLocation] 1]
    lappend mended $name
    utl::info FLW 452 "$name: $old to $master at x [format %.3f [expr {double($x) / $units}]],\
      load slew [format %.1f $start_slew] to [format %.1f $slew] ps on the present wires"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [list $mended [dict values $nets]]
}

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# The given input ports whose net reaches a cell other than a buffer. The
# functional SDC holds the test inputs by case analysis, and buffer_ports
# passes such inputs by, while the shift-mode SDC leaves them free, so
# sign-off wants a buffer between each of them and its logic.
proc unbuffered_ports {ports} {
  set block [ord::get_db_block]
  set found {}
  foreach name $ports {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 457 "no port $name"
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {![string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

# A buffer of the given master takes every load of each port's net, at
# the legal site nearest the port's pin; only the new buffers move in the
# legalisation. The caller has started an incremental global route.
# Returns the new buffers' names and the nets to route again.
proc buffer_held_ports {ports master} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set buffers {}
  set nets {}
  foreach name $ports {
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set loads [get_pins -of_objects [get_nets [[$bterm getNet] getName]]]
    set buffer mend_port_$name
    # insert_buffer appends a number to the names that it is given
    set made [insert_buffer -buffer_cell $master -load_pins $loads -buffer_name $buffer \
      -net_name ${buffer}_net -location [list $x $y]]
    if {$made eq "" || $made eq "NULL"} {
      utl::error FLW 461 "insert_buffer made no buffer for $name"
    }
    set inst [sta::sta_to_db_inst $made]
    set buffer [$inst getName]
    lappend buffers $buffer
    lappend nets [$bterm getNet] [[$inst findITerm Y] getNet]
    utl::info FLW 458 "$name: $master $buffer takes the [llength $loads] loads of its net"
  }
  if {[llength $buffers]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getName] in $buffers || [$inst getPlacementStatus] ne "PLACED"} { continue }
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    foreach name $buffers {
      lassign [[$block findInst $name] getLocation] bx by
      utl::info FLW 459 "$name at ([format %.3f [expr {double($bx) / $units}]], [format %.3f [expr {double($by) / $units}]])"
    }
  }
  return [list $buffers $nets]
}
