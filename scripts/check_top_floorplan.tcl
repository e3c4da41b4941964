# ----------------------------------------------------------------------
# check_top_floorplan.tcl    Placed top against its floorplan targets
# ----------------------------------------------------------------------

source flow/hxu_top/setup.tcl

read_db $::env(DATABASE)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set failures 0

# Snapping the pins to tracks moves a partition by less than this
set tolerance 0.05

proc um {value} {
  global units
  return [expr {double($value) / $units}]
}

proc verdict {name ok detail} {
  global failures
  puts [format "%-5s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc level {layer_name} {
  return [[[ord::get_db_tech] findLayer $layer_name] getRoutingLevel]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

proc covers {box x0 y0 x1 y1} {
  return [expr {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1}]
}

# ----------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------

lassign [lmap value $keepout {expr {round($value * $units)}}] x0 y0 x1 y1

set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
    lappend inside [$inst getName]
  }
}
verdict keepout_cells [expr {![llength $inside]}] "[llength $inside] instances inside: [lrange $inside 0 3]"

set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox] $x0 $y0 $x1 $y1]} {
    set blocked 1
  }
}
verdict keepout_blockage $blocked "hard placement blockage over [join $keepout { }]"

set missing {}
foreach layer $keepout_layers {
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer && [covers $box $x0 $y0 $x1 $y1]} {
      set found 1
    }
  }
  if {!$found} {
    lappend missing $layer
  }
}
verdict keepout_obstruction [expr {![llength $missing]}] "routing blockages on [join $keepout_layers { }], missing: $missing"

# Supply wires count as routing too; the top's M6 and above may cross
set highest [level [lindex $keepout_layers end]]
set crossing 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set low [[$via getBottomLayer] getRoutingLevel]
      } else {
        set low [[$box getTechLayer] getRoutingLevel]
      }
      if {$low <= $highest && [overlaps $box $x0 $y0 $x1 $y1]} {
        incr crossing
      }
    }
  }
}
verdict keepout_wires [expr {$crossing == 0}] "$crossing supply shapes below M[expr {$highest + 1}] inside"

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------

set wrong {}
set rows {}
foreach {name x y orientation} $partitions {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $halo_master} {
    lappend wrong "$name missing"
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    lappend wrong "$name [$inst getOrient]"
  }
  if {abs([um [$box xMin]] - $x) > $tolerance || abs([um [$box yMin]] - $y) > $tolerance} {
    lappend wrong [format "%s at %.3f %.3f" $name [um [$box xMin]] [um [$box yMin]]]
  }
  if {![$inst isFixed]} {
    lappend wrong "$name not fixed"
  }
  dict lappend rows $orientation $inst
}
verdict partitions [expr {![llength $wrong]}] "8 planned, wrong: [lrange $wrong 0 3]"

# Each core edge lies on the die edge, but for the row outside the core
set off_edge {}
foreach inst [dict get $rows R0] {
  if {[um [expr {[$die yMax] - [[$inst getBBox] yMax]}]] > $core_margin + $tolerance} {
    lappend off_edge [$inst getName]
  }
}
foreach inst [dict get $rows MX] {
  if {[um [expr {[[$inst getBBox] yMin] - [$die yMin]}]] > $core_margin + $tolerance} {
    lappend off_edge [$inst getName]
  }
}
verdict core_edges [expr {![llength $off_edge]}] "away from the die edge: $off_edge"

# A gap between neighbours in a row is a plain channel unless a placement
# region takes most of it
set widest 0.0
set plain_list {}
dict for {orientation members} $rows {
  set members [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
  for {set i 1} {$i < [llength $members]} {incr i} {
    set west [[lindex $members $i-1] getBBox]
    set east [[lindex $members $i] getBBox]
    set gap_x0 [$west xMax]
    set gap_x1 [$east xMin]
    set gap_y0 [$east yMin]
    set gap_y1 [$east yMax]
    set taken 0.0
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        set dx [expr {min([$box xMax], $gap_x1) - max([$box xMin], $gap_x0)}]
        set dy [expr {min([$box yMax], $gap_y1) - max([$box yMin], $gap_y0)}]
        if {$dx > 0 && $dy > 0} {
          set taken [expr {$taken + double($dx) * $dy}]
        }
      }
    }
    set area [expr {double($gap_x1 - $gap_x0) * ($gap_y1 - $gap_y0)}]
    if {$area > 0 && $taken / $area > 0.5} continue
    set width [um [expr {$gap_x1 - $gap_x0}]]
    set widest [expr {max($widest, $width)}]
    lappend plain_list [format "%.3f" $width]
  }
}
verdict channels [expr {$widest <= $channel_width + 0.001 && [llength $plain_list]}] \
  [format "plain channels %s um, widest %.3f, limit %.1f" [join $plain_list {, }] $widest $channel_width]

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set misplaced {}
set off_partition {}
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  incr count
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } else {
    set side inside
  }

  if {[regexp {^core([0-7])_(.*)$} $name -> core pin_name]} {
    set expected [expr {$core < 4 ? "north" : "south"}]
    set partition [$block findInst [dict get $core_partitions $core]]
    set pin [[$partition findITerm $pin_name] getBBox]
    if {[$box xMin] + [$box xMax] != [$pin xMin] + [$pin xMax]} {
      lappend off_partition $name
    }
  } else {
    set expected east
  }
  if {$side ne $expected} {
    lappend misplaced "$name $side"
  }
}
verdict pin_sides [expr {![llength $misplaced]}] "$count signal pins, misplaced: [lrange $misplaced 0 3]"
verdict core_pins [expr {![llength $off_partition]}] "core ports not straight over their partition pin: [lrange $off_partition 0 3]"

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

# The router's layer limit is set at placement; an unset one reads 0
set limit [level $max_route_layer]
set top_layer [$block getMaxRoutingLayer]
verdict routing_layers [expr {$top_layer > 0 && $top_layer <= $limit}] \
  "top signal layer M$top_layer, limit $max_route_layer"

set high {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend high [$bterm getName]
      }
    }
  }
}
verdict pin_layers [expr {![llength $high]}] "signal pins above $max_route_layer: [lrange $high 0 3]"

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
