# ----------------------------------------------------------------------
# swap.tcl    Threshold-voltage swaps on a routed block
# ----------------------------------------------------------------------

# A cell of another threshold voltage has the same outline and pins, so a
# swap keeps every wire and needs no route. Each swap is made on the
# database itself. The resizer's own swap strips the wires of every net
# that touches the swapped cell, and odb's swap reports to the global
# router, which must be in an incremental session for it. The caller
# starts that session and never ends it, since ending it reroutes.

# Threshold voltages of the kit's cells, fastest first
set vt_order {SL L R}

# ----------------------------------------------------------------------
# Cells and paths
# ----------------------------------------------------------------------

# A standard cell of the block by name, or NULL for a port, a hardened
# block or a cell of another type
proc swappable_inst {name} {
  if {$name eq ""} {
    return NULL
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
    return NULL
  }
  return $inst
}

proc swap_to_slvt {inst} {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL faster]} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster $faster]
  return 1
}

# The master one threshold voltage slower, or "" for the slowest
proc slower_master {name} {
  global vt_order
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem vt]} {
    return ""
  }
  set index [expr {[lsearch -exact $vt_order $vt] + 1}]
  if {$index >= [llength $vt_order]} {
    return ""
  }
  set slower $stem[lindex $vt_order $index]
  if {[[ord::get_db] findMaster $slower] eq "NULL"} {
    return ""
  }
  return $slower
}

proc endpoint_slack {pin side scene} {
  set paths [find_timing_paths -to $pin -path_delay $side -scenes $scene]
  if {![llength $paths]} {
    utl::error FLW 443 "no $side path to [get_full_name $pin] in scene $scene"
  }
  return [get_property [lindex $paths 0] slack]
}

# An output port ends a path as well as a register's pin does
# A register's name holds plain brackets, which a pattern must escape,
# and a hardened block's bus pin a bit subscript, which it must not.
proc endpoint_object {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {![llength $pin]} {
    set pin [get_pins -quiet $name]
  }
  if {![llength $pin]} {
    set pin [get_ports $name]
  }
  return $pin
}

# Database name of the cell of a path point, in which brackets are
# escaped. In a top that keeps its modules, get_cells -of_objects on a pin
# also returns the module instance.
proc point_cell {point} {
  return [db_inst_name [[get_property $point pin] instance]]
}

# Database name of an STA instance, or "" for the top (a port's)
proc db_inst_name {instance} {
  set inst [sta::sta_to_db_inst $instance]
  if {$inst eq "NULL"} {
    return ""
  }
  return [$inst getName]
}

# Endpoint name and the names of the cells along each path, in path
# order. They are read before the first swap, since a swap leaves the
# found paths stale.
proc path_cells {paths} {
  set entries {}
  foreach path $paths {
    set names {}
    foreach point [get_property $path points] {
      set name [point_cell $point]
      if {[lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
    lappend entries [list [get_full_name [get_property $path endpoint]] $names]
  }
  return $entries
}

# Worst setup slack through any output pin of a cell
proc cell_setup_slack {name} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# ----------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------

# Every cell on a failing setup path at SS takes SLVT
proc swap_failing_setup {} {
  set swaps 0
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set inst [swappable_inst [point_cell $point]]
      if {$inst ne "NULL"} {
        incr swaps [swap_to_slvt $inst]
      }
    }
  }
  return $swaps
}

# Every endpoint under the setup margin takes SLVT one cell at a time in
# path order until it meets the margin. A swap that leaves the endpoint's
# hold at FF under the guard, or the block's worst hold at FF lower than
# before, is taken back. Returns the endpoints, swaps and swaps taken back.
proc swap_setup_margin {setup_margin hold_guard} {
  set worst_hold [lindex [scene_slack fast min] 0]
  set entries [path_cells [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
    -group_path_count 1000 -endpoint_path_count 1]]
  set swaps 0
  set returns 0
  foreach entry $entries {
    lassign $entry endpoint names
    set endpoint [endpoint_object $endpoint]
    foreach name $names {
      set inst [swappable_inst $name]
      if {$inst eq "NULL"} { continue }
      set master [[$inst getMaster] getName]
      if {![swap_to_slvt $inst]} { continue }
      if {[endpoint_slack $endpoint min fast] < $hold_guard
          || [lindex [scene_slack fast min] 0] < $worst_hold} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr returns
        continue
      }
      incr swaps
      if {[endpoint_slack $endpoint max slow] >= $setup_margin} { break }
    }
  }
  return [list [llength $entries] $swaps $returns]
}

# ----------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------

# Every endpoint under the hold target at FF slows the cells of its worst
# path one threshold voltage at a time, from the endpoint back, until it
# meets the target. The capture register keeps its cell. A swap that
# leaves any setup path through the cell under the guard at SS is taken
# back. Each cell can step twice, from SLVT to RVT. Returns the
# endpoints, swaps, swaps taken back and endpoints still under the target.
proc swap_hold {hold_target setup_guard max_endpoints} {
  set entries [path_cells [find_timing_paths -path_delay min -scenes fast -slack_max $hold_target \
    -group_path_count $max_endpoints -endpoint_path_count 1]]
  set swaps 0
  set returns 0
  set short 0
  foreach entry $entries {
    lassign $entry endpoint names
    set endpoint [endpoint_object $endpoint]
    set cells [lreverse [lrange $names 0 end-1]]
    set met [expr {[endpoint_slack $endpoint min fast] >= $hold_target}]
    for {set step 0} {$step < 2 && !$met} {incr step} {
      foreach name $cells {
        set inst [swappable_inst $name]
        if {$inst eq "NULL"} { continue }
        set master [[$inst getMaster] getName]
        set slower [slower_master $master]
        if {$slower eq ""} { continue }
        $inst swapMaster [[ord::get_db] findMaster $slower]
        set setup [cell_setup_slack $name]
        if {$setup ne "" && $setup < $setup_guard} {
          $inst swapMaster [[ord::get_db] findMaster $master]
          incr returns
          continue
        }
        incr swaps
        if {[endpoint_slack $endpoint min fast] >= $hold_target} {
          set met 1
          break
        }
      }
    }
    if {!$met} {
      incr short
    }
  }
  return [list [llength $entries] $swaps $returns $short]
}

# ----------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------

# The driver of every input pin whose slew at SS is over the target takes
# SLVT. The test inputs' case analysis is lifted while the slews are read.
# Returns the drivers found and those made SLVT.
proc swap_slow_drivers {slew_target test_inputs} {
  unset_case_analysis [get_ports $test_inputs]
  set drivers {}
  foreach pin [get_pins -hierarchical -filter "direction == input"] {
    set slew [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {$slew eq "" || ($fall ne "" && $fall > $slew)} { set slew $fall }
    if {$slew eq "" || $slew <= $slew_target} { continue }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [db_inst_name [$driver instance]] 1
    }
  }
  set_case_analysis 0 [get_ports $test_inputs]
  set swaps 0
  foreach name [dict keys $drivers] {
    set inst [swappable_inst $name]
    if {$inst ne "NULL"} {
      incr swaps [swap_to_slvt $inst]
    }
  }
  return [list [dict size $drivers] $swaps]
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Length and segment count of every net's wire
proc wire_lengths {} {
  set lengths {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    dict set lengths [$net getName] [expr {$wire eq "NULL" ? 0 : "[$wire length] [$wire count]"}]
  }
  return $lengths
}

# Stops the stage where a swap added or reshaped a cell or changed a
# wire. Returns the number of cells whose master changed.
proc check_swaps {snapshot lengths} {
  lassign [changed_insts $snapshot] added resized
  if {[llength $added] || [llength $resized]} {
    utl::error FLW 440 "the swap added [llength $added] and reshaped [llength $resized] cells"
  }
  set swapped 0
  dict for {name record} [dict get $snapshot insts] {
    set inst [[ord::get_db_block] findInst $name]
    if {[[$inst getMaster] getName] ne [lindex $record 0]} {
      incr swapped
    }
  }
  dict for {name length} [wire_lengths] {
    if {![dict exists $lengths $name] || [dict get $lengths $name] ne $length} {
      utl::error FLW 442 "net $name changed its wires in the swap"
    }
  }
  return $swapped
}
