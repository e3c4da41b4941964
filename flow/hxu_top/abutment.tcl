# ----------------------------------------------------------------------
# abutment.tcl    Wires for the top's ports that meet a partition pin
# ----------------------------------------------------------------------

# Sourced by the finish stage. A core port of the top lies on the die
# edge over the pin of the partition beside it, so the two shapes overlap
# and the router, which finds the net connected, leaves it without a
# wire. The extraction then writes no parasitics for it: 2,424 such nets
# stood unannotated in every top run (sign-off's parasitics check, and
# the flat timing check). Each gets one wire on the pin's layer, drawn
# inside the overlap of the two shapes, so the layout keeps its metal
# and the extractor sees the connection.

# The overlap of two boxes, or an empty list
proc box_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set x1 [expr {max($ax1, $bx1)}]
  set y1 [expr {max($ay1, $by1)}]
  set x2 [expr {min($ax2, $bx2)}]
  set y2 [expr {min($ay2, $by2)}]
  if {$x1 >= $x2 || $y1 >= $y2} {
    return {}
  }
  return [list $x1 $y1 $x2 $y2]
}

# Shapes of a block terminal or an instance terminal, as {layer box}
proc bterm_shapes {bterm} {
  set shapes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [list [$box getTechLayer] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
  return $shapes
}

# A partition pin is one rectangle, which the terminal's bounding box
# gives already placed and oriented; a pin of several shapes stops the
# stage
proc iterm_shapes {iterm} {
  set geometries {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend geometries $box
      }
    }
  }
  if {[llength $geometries] != 1} {
    utl::error FLW 432 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has [llength $geometries] shapes, where one is expected"
  }
  set bbox [$iterm getBBox]
  return [list [list [[lindex $geometries 0] getTechLayer] \
    [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]]]
}

# The middle of the part of range a that lies outside range b, on the
# side where a reaches past b, with its length; an empty list where a
# lies inside b
proc outside_part {a b} {
  lassign $a a1 a2
  lassign $b b1 b2
  if {$a1 < $b1} {
    return [list [expr {($a1 + $b1) / 2}] [expr {$b1 - $a1}]]
  }
  if {$a2 > $b2} {
    return [list [expr {($b2 + $a2) / 2}] [expr {$a2 - $b2}]]
  }
  return {}
}

# One straight wire from the part of the partition pin that the port does
# not cover to the part of the port that the pin does not cover, so that
# the extractor finds each terminal at one end. Both ends stand at the
# middle of their part, and the wire, of its layer's width, keeps inside
# the two shapes. Returns an empty list where the shapes do not allow it.
proc abutment_wire {layer port pin} {
  set overlap [box_overlap $port $pin]
  if {![llength $overlap]} {
    return {}
  }
  lassign $overlap x1 y1 x2 y2
  set width [$layer getWidth]
  set upright [expr {$y2 - $y1 >= $x2 - $x1}]
  if {$upright} {
    set across [list $x1 $x2]
    set port_range [list [lindex $port 1] [lindex $port 3]]
    set pin_range  [list [lindex $pin 1] [lindex $pin 3]]
  } else {
    set across [list $y1 $y2]
    set port_range [list [lindex $port 0] [lindex $port 2]]
    set pin_range  [list [lindex $pin 0] [lindex $pin 2]]
  }
  if {[lindex $across 1] - [lindex $across 0] < $width} {
    return {}
  }
  set port_part [outside_part $port_range $pin_range]
  set pin_part  [outside_part $pin_range $port_range]
  if {![llength $port_part] || ![llength $pin_part]} {
    return {}
  }
  if {[lindex $port_part 1] < $width || [lindex $pin_part 1] < $width} {
    return {}
  }
  set middle [expr {([lindex $across 0] + [lindex $across 1]) / 2}]
  set ends [lsort -integer [list [lindex $pin_part 0] [lindex $port_part 0]]]
  if {$upright} {
    return [list $middle [lindex $ends 0] $middle [lindex $ends 1]]
  }
  return [list [lindex $ends 0] $middle [lindex $ends 1] $middle]
}

# Draws the wires and returns their count. Fails on a port net without a
# wire that joins a partition pin where no such wire fits.
proc wire_abutted_ports {} {
  set block [ord::get_db_block]
  set count 0
  set apart {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set iterm [lindex $iterms 0]
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set found {}
    foreach port_shape [bterm_shapes $bterm] {
      foreach pin_shape [iterm_shapes $iterm] {
        set layer [lindex $port_shape 0]
        if {$layer ne [lindex $pin_shape 0]} continue
        set points [abutment_wire $layer [lindex $port_shape 1] [lindex $pin_shape 1]]
        if {[llength $points]} {
          set found [list $layer $points]
          break
        }
      }
      if {[llength $found]} break
    }
    if {![llength $found]} {
      lappend apart [$net getName]
      continue
    }
    lassign $found layer points
    lassign $points xa ya xb yb
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint $xa $ya
    $encoder addPoint $xb $yb
    $encoder end
    incr count
  }
  if {[llength $apart]} {
    utl::error FLW 431 "[llength $apart] port nets join a partition pin with neither a wire nor room for one across their overlap: [lrange $apart 0 9]"
  }
  utl::info FLW 430 "$count port nets that overlap a partition pin got a wire"
  return $count
}
