# ----------------------------------------------------------------------
# pins.tcl    Partition pin order and placement on free tracks
# ----------------------------------------------------------------------

# Port bits in index order; a scalar port is its own list
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp {^(.+)\[([0-9]+)\]$} $port -> bus index] && $bus eq $name} {
      lappend bits [list $index $port]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 111 "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Bits of two buses as pairs side by side, {a[0] b[0]} {a[1] b[1]} ...
proc interleave {first second} {
  set pairs {}
  foreach a [port_bits $first] b [port_bits $second] {
    lappend pairs [list $a $b]
  }
  return $pairs
}

# Single pins, each a group of its own
proc singles {args} {
  set groups {}
  foreach name $args {
    foreach pin [port_bits $name] {
      lappend groups [list $pin]
    }
  }
  return $groups
}

proc concat_bits {args} {
  set pins {}
  foreach name $args {
    lappend pins {*}[port_bits $name]
  }
  return $pins
}

# One link edge: each tx signal beside its rx twin, the handshake between
# the flit halves. The far edge of the neighbour lists the same signals
# with rx first, so every pin faces the pin that it connects to.
proc link_side {link direction} {
  set flit [port_bits ${link}_${direction}_flit]
  set half [expr {[llength $flit] / 2}]
  return [concat [lrange $flit 0 [expr {$half - 1}]] \
    [concat_bits ${link}_${direction}_valid ${link}_${direction}_credit ${link}_${direction}_token] \
    [lrange $flit $half end]]
}

proc link_pins {link first second} {
  set pairs {}
  foreach a [link_side $link $first] b [link_side $link $second] {
    lappend pairs [list $a $b]
  }
  return $pairs
}

# Tracks of a layer along one edge that no supply shape blocks
proc free_tracks {side layer_name margin} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  set spacing [$layer getSpacing]
  set half_width [expr {[$layer getWidth] / 2}]
  set reach [expr {round($margin * $units)}]

  if {$side in {north south}} {
    set positions [$grid getGridX]
    set low [expr {[$die xMin] + $reach}]
    set high [expr {[$die xMax] - $reach}]
  } else {
    set positions [$grid getGridY]
    set low [expr {[$die yMin] + $reach}]
    set high [expr {[$die yMax] - $reach}]
  }

  # Supply shapes on this layer that touch the edge
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} { continue }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} { continue }
        switch $side {
          north { set touch [expr {[$box yMax] >= [$die yMax] - $reach}] }
          south { set touch [expr {[$box yMin] <= [$die yMin] + $reach}] }
          east  { set touch [expr {[$box xMax] >= [$die xMax] - $reach}] }
          west  { set touch [expr {[$box xMin] <= [$die xMin] + $reach}] }
        }
        if {!$touch} { continue }
        if {$side in {north south}} {
          lappend blocked [list [expr {[$box xMin] - $spacing - $half_width}] [expr {[$box xMax] + $spacing + $half_width}]]
        } else {
          lappend blocked [list [expr {[$box yMin] - $spacing - $half_width}] [expr {[$box yMax] + $spacing + $half_width}]]
        }
      }
    }
  }

  set free {}
  foreach position $positions {
    if {$position < $low || $position > $high} { continue }
    set clear 1
    foreach range $blocked {
      if {$position >= [lindex $range 0] && $position <= [lindex $range 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $position
    }
  }
  return $free
}

# Spread the groups evenly over the free tracks of one edge, in list order
# from west to east or from south to north. The pins of a group take
# neighbouring tracks.
proc place_side_pins {side layer_name groups length margin} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set tracks [free_tracks $side $layer_name $margin]
  set count [llength $groups]
  set free [llength $tracks]
  if {$free < 2 * $count} {
    utl::error FLW 112 "$side edge has $free free $layer_name tracks for $count pin groups"
  }
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set width [expr {double([$layer getWidth]) / $units}]
  if {$side in {north south}} {
    set size [list $width $length]
  } else {
    set size [list $length $width]
  }

  for {set i 0} {$i < $count} {incr i} {
    set group [lindex $groups $i]
    set first [expr {int(($i + 0.5) * $free / $count)}]
    set last [expr {$first + [llength $group] - 1}]
    if {$last >= $free || [lindex $tracks $last] - [lindex $tracks $first] != ($last - $first) * $pitch} {
      incr first -1
    }
    foreach pin $group {
      set position [expr {double([lindex $tracks $first]) / $units}]
      switch $side {
        north { set location [list $position [expr {double([$die yMax]) / $units}]] }
        south { set location [list $position 0] }
        east  { set location [list [expr {double([$die xMax]) / $units}] $position] }
        west  { set location [list 0 $position] }
      }
      place_pin -pin_name $pin -layer $layer_name -location $location \
        -pin_size $size -force_to_die_boundary
      incr first
    }
  }
}

# The placed pins in the given order, with the centres of their shapes
proc write_pin_order {file order} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set handle [open $file w]
  puts $handle [format "%-24s %-6s %-5s %9s %9s" pin side layer x_um y_um]
  dict for {side groups} $order {
    foreach pin [concat {*}$groups] {
      set box [lindex [[lindex [[$block findBTerm $pin] getBPins] 0] getBoxes] 0]
      puts $handle [format "%-24s %-6s %-5s %9.3f %9.3f" $pin $side [[$box getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
    }
  }
  close $handle
}

# Expected pin x before placement, for ordering the macros by data flow
proc expected_pin_x {order width} {
  set port_x {}
  dict for {side groups} $order {
    set pins [concat {*}$groups]
    set count [llength $pins]
    set index 0
    foreach pin $pins {
      switch $side {
        west    { dict set port_x $pin 0.0 }
        east    { dict set port_x $pin $width }
        default { dict set port_x $pin [expr {($index + 0.5) * $width / $count}] }
      }
      incr index
    }
  }
  return $port_x
}
