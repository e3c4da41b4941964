# ----------------------------------------------------------------------
# check_physical.tcl    SLVT share, port-register clocks, channels, keep-out
# ----------------------------------------------------------------------

# Environment: DESIGN (hxu_halo or hxu_top) and DATABASE. Each limit can
# be set the same way, by the name that 'setting' reads.

source flow/lib/asap7.tcl
source flow/lib/openroad.tcl
source flow/$::env(DESIGN)/setup.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set_thread_count [setting THREADS 4]
read_kit_liberty {slow fast}
if {$design eq "hxu_top"} {
  read_liberty -corner slow $halo_views/${halo_master}_slow.lib
  read_liberty -corner fast $halo_views/${halo_master}_fast.lib
}
read_db $::env(DATABASE)
read_sdc $sdc_func

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set failures 0

proc um {value} {
  global units
  return [expr {double($value) / $units}]
}

proc verdict {name ok detail} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc level {layer_name} {
  return [[[ord::get_db_tech] findLayer $layer_name] getRoutingLevel]
}

# ----------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------

set slvt_limit [setting SLVT_LIMIT_PCT 28.0]
set counted 0
set slvt 0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || $name eq $tap_master || [string match FILLER* $name]} {
    incr left_out
    continue
  }
  incr counted
  if {[string first _ASAP7_75t_SL $name] >= 0} {
    incr slvt
  }
}
if {$counted} {
  set share [expr {100.0 * $slvt / $counted}]
  verdict slvt_share [expr {$share <= $slvt_limit}] \
    [format "%d of %d standard cells, %.1f%%, limit %.1f%% (%d taps and fillers left out)" \
      $slvt $counted $share $slvt_limit $left_out]
} else {
  verdict slvt_share 0 "no standard cells in $::env(DATABASE)"
}

# ----------------------------------------------------------------------
# Clock arrival at the port registers
# ----------------------------------------------------------------------

# Extracted wires once the signal nets are routed, else the placement
# estimate
set signal_nets 0
set wired_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr wired_nets
  }
}
set routed [expr {$wired_nets > $signal_nets / 2}]
# The extraction is written and read back for each corner, as the finish
# stages do: read from the extractor alone, the routed top's eight
# partition clock pins all read 223.5 ps at SS, the tree's cells without
# their wires, where the finish report gave 450.0 to 470.4 ps.
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file join [setting TMPDIR /tmp] check_physical_[pid].spef]
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  file delete $spef
} else {
  set_kit_rc
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Before the clock tree each clock port drives every register directly
set root_fanout_limit [setting ROOT_FANOUT_LIMIT 64]
set no_tree {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    set sinks [llength [[$bterm getNet] getITerms]]
    if {$sinks > $root_fanout_limit} {
      lappend no_tree "[get_name $clock] drives $sinks pins from its port"
    }
  }
}

# Arrival of the rising clock edge at a pin, midway between the early
# and the late path, as {clock {corner ps}}
proc rising_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        dict lappend times [list $clock $corner] [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  set arrival {}
  dict for {key values} $times {
    dict set arrival {*}$key [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }
  return $arrival
}

proc is_macro {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  return [[$inst getMaster] isBlock]
}

# Registers that an input reaches, or that reach an output, through
# logic alone: the far ends of the timed port paths. Ports held by case
# analysis time no path, so the scan enable does not count.
set port_registers {}
set inputs [all_inputs -no_clocks]
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port] || [is_macro $pin]} continue
  dict set port_registers [get_full_name [$pin instance]] [$pin instance]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                -endpoint_path_count 100 -unique_paths_to_endpoint] {
  set pin [get_property $path startpoint]
  if {[get_property $pin is_port] || [is_macro $pin]} continue
  dict set port_registers [get_full_name [$pin instance]] [$pin instance]
}

set arrivals {}
foreach instance [dict values $port_registers] {
  foreach pin [get_pins -of_objects $instance -filter "is_register_clock == 1"] {
    dict for {clock corners} [rising_arrival $pin] {
      dict for {corner time} $corners {
        dict lappend arrivals [list $clock $corner] $time
      }
    }
  }
}

# A port register may sit 5% of the period or 30 ps from the mean
# arrival, whichever is wider, at every corner. The mean here is the port
# registers' own, so the item shows how evenly the tree reaches them.
# Sign-off's port_skew, which binds, measures them against the mean of
# all the clock's registers (macros and clock gates left out), the
# arrival that the port budgets count from: on the finished top of
# top_r3c_noeco its earliest register was the same (347.7 ps at FF), but
# that mean was 424.6 ps where the port registers' own was 354.9 ps.
set spread_pct [setting PORT_SPREAD_PCT 5.0]
set spread_ps  [setting PORT_SPREAD_PS 30.0]
set tree_note [expr {[llength $no_tree] ? "no clock tree ([join $no_tree {, }]), " : ""}]
if {![dict size $arrivals]} {
  verdict port_registers 0 "[dict size $port_registers] port registers, no propagated clock arrival measured"
}
dict for {key times} $arrivals {
  lassign $key clock corner
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max($spread_pct / 100.0 * $period, $spread_ps)}]
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set spread [expr {max($high - $mean, $mean - $low)}]
  verdict port_clock_$corner [expr {$spread <= $limit && ![llength $no_tree]}] \
    [format "%s%s at %d port registers: min %.1f max %.1f, their mean %.1f ps, skew %.1f, spread from their mean %.1f, limit %.1f ps" \
      $tree_note $clock [llength $times] $low $high $mean [expr {$high - $low}] $spread $limit]
}

# The top tree's insertion to the partition clock pins, as budgeted
if {$design eq "hxu_top"} {
  set budget [setting INSERTION_BUDGET_PS 200.0]
  set insertion {}
  foreach {name x y orientation} $partitions {
    set pin [get_pins $name/$clock_port]
    dict for {clock corners} [rising_arrival $pin] {
      dict for {corner time} $corners {
        dict lappend insertion $corner $time
      }
    }
  }
  if {![dict size $insertion]} {
    verdict partition_insertion 0 "no propagated clock arrival at the partition clock pins"
  }
  dict for {corner times} $insertion {
    set high [tcl::mathfunc::max {*}$times]
    set low  [tcl::mathfunc::min {*}$times]
    verdict insertion_$corner [expr {$high <= $budget && [llength $times] == 8 && ![llength $no_tree]}] \
      [format "%s%d partition clock pins: %.1f to %.1f ps, skew %.1f, budget %.1f ps" \
        $tree_note [llength $times] $low $high [expr {$high - $low}] $budget]
  }
}

# ----------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

if {$design eq "hxu_top"} {
  set channel_limit [setting CHANNEL_LIMIT_UM $channel_width]

  # Space that no partition, placement region or hard blockage takes
  set taken {}
  set partition_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $halo_master} {
      lappend taken [box_list [$inst getBBox]]
      incr partition_count
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend taken [box_list $box]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend taken [box_list [$blockage getBBox]]
    }
  }

  # The die is cut into a grid on every box edge. The width of a plain
  # space is the side of the largest square that fits in it, so it is
  # taken from every free rectangle of grid cells as the shorter side.
  set xs [list [$die xMin] [$die xMax]]
  set ys [list [$die yMin] [$die yMax]]
  foreach box $taken {
    lassign $box x0 y0 x1 y1
    lappend xs [expr {max($x0, [$die xMin])}] [expr {min($x1, [$die xMax])}]
    lappend ys [expr {max($y0, [$die yMin])}] [expr {min($y1, [$die yMax])}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set columns [expr {[llength $xs] - 1}]
  set rows [expr {[llength $ys] - 1}]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
      set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      set free($i,$j) 1
      foreach box $taken {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set free($i,$j) 0
          break
        }
      }
    }
  }

  set widest 0.0
  set wide {}
  for {set first 0} {$first < $columns} {incr first} {
    for {set last $first} {$last < $columns} {incr last} {
      set dx [um [expr {[lindex $xs $last+1] - [lindex $xs $first]}]]
      set bottom -1
      for {set j 0} {$j <= $rows} {incr j} {
        set open [expr {$j < $rows}]
        for {set i $first} {$open && $i <= $last} {incr i} {
          set open $free($i,$j)
        }
        if {$open && $bottom < 0} {
          set bottom $j
        } elseif {!$open && $bottom >= 0} {
          set dy [um [expr {[lindex $ys $j] - [lindex $ys $bottom]}]]
          set width [expr {min($dx, $dy)}]
          set widest [expr {max($widest, $width)}]
          if {$width > $channel_limit} {
            lappend wide [list $width [lindex $xs $first] [lindex $ys $bottom] [lindex $xs $last+1] [lindex $ys $j]]
          }
          set bottom -1
        }
      }
    }
  }

  # Of the spaces over the limit, only those that no wider one contains
  set spots {}
  foreach entry $wide {
    lassign $entry width x0 y0 x1 y1
    set inner 0
    foreach other $wide {
      lassign $other other_width ox0 oy0 ox1 oy1
      if {$other ne $entry && $other_width >= $width && $ox0 <= $x0 && $oy0 <= $y0 && $ox1 >= $x1 && $oy1 >= $y1} {
        set inner 1
        break
      }
    }
    if {!$inner} {
      lappend spots [format "%.2f um in x %.2f to %.2f, y %.2f to %.2f" $width [um $x0] [um $x1] [um $y0] [um $y1]]
    }
  }
  verdict channels [expr {$partition_count == 8 && ![llength $spots]}] \
    [format "%d partitions, widest plain space %.2f um, limit %.1f um%s" $partition_count $widest $channel_limit \
      [expr {[llength $spots] ? ", over it: [join [lrange $spots 0 5] {; }]" : ""}]]
}

# ----------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------

if {$design eq "hxu_top"} {
  set keepout_dbu [lmap value $keepout {expr {round($value * $units)}}]
  lassign $keepout_dbu x0 y0 x1 y1
  set open_layer [setting KEEPOUT_OPEN_LAYER M6]
  set open_level [level $open_layer]

  proc inside_keepout {box} {
    global keepout_dbu
    lassign $keepout_dbu x0 y0 x1 y1
    return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
  }

  set cells {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [inside_keepout [$inst getBBox]]} {
      lappend cells [$inst getName]
    }
  }
  verdict keepout_cells [expr {![llength $cells]}] \
    "[llength $cells] cells over [join $keepout { }]: [lrange $cells 0 3]"

  # Every routing layer below the open one needs a blockage over all of it
  set unblocked {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $open_level} continue
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer && [$box xMin] <= $x0 && [$box yMin] <= $y0
          && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend unblocked [$layer getName]
    }
  }
  verdict keepout_blockage [expr {![llength $unblocked]}] \
    "routing layers below $open_layer without a blockage over the keep-out: [expr {[llength $unblocked] ? $unblocked : {none}}]"

  proc lowest_level {shape} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      return [[$via getBottomLayer] getRoutingLevel]
    }
    return [[$shape getTechLayer] getRoutingLevel]
  }

  set supply_shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          set low [[$via getBottomLayer] getRoutingLevel]
        } else {
          set low [[$box getTechLayer] getRoutingLevel]
        }
        if {$low < $open_level && [inside_keepout $box]} {
          incr supply_shapes
        }
      }
    }
  }

  set signal_shapes 0
  set signal_nets {}
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set walk  [odb::dbWirePathItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $walk begin $wire
    while {[$walk getNextPath $path]} {
      while {[$walk getNextShape $shape]} {
        set item [$shape cget -shape]
        if {[lowest_level $item] < $open_level && [inside_keepout $item]} {
          incr signal_shapes
          dict set signal_nets [$net getName] 1
        }
      }
    }
  }
  verdict keepout_wires [expr {$supply_shapes == 0 && $signal_shapes == 0}] \
    [format "shapes below %s inside: %d supply, %d signal on %d nets%s" $open_layer $supply_shapes \
      $signal_shapes [dict size $signal_nets] [expr {$wired_nets ? "" : " (no signal routing yet)"}]]
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures} {
  puts "PHYSICAL CHECK FAILED: $failures"
  exit 1
}
puts "PHYSICAL CHECK PASSED"
