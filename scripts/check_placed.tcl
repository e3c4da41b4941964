# ----------------------------------------------------------------------
# check_placed.tcl    Placed-database gate on constraints, macros and supplies
# ----------------------------------------------------------------------

# Environment: DESIGN, BUILD_DIR, DATABASE, and SDC (one or more files)

source flow/lib/asap7.tcl
source flow/lib/openroad.tcl
source flow/$::env(DESIGN)/setup.tcl

read_kit_lefs
read_kit_liberty {slow}
read_db $::env(DATABASE)

set failures {}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# OpenSTA only warns about a name that matches nothing, so the SDC is read
# with its messages captured, and each warning counts as a failure.
foreach sdc $::env(SDC) {
  sta::redirect_string_begin
  read_sdc $sdc
  set messages [sta::redirect_string_end]
  foreach line [split $messages "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      lappend failures "constraint $sdc: $line"
    }
  }

  sta::redirect_string_begin
  check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks -unconstrained_endpoints
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {[string trim $line] ne ""} {
      lappend failures "check_setup $sdc: $line"
    }
  }
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro [$inst getName]: not placed"
  } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro [$inst getName]: outside the die"
  }
}

if {[catch {check_placement} message]} {
  lappend failures "placement: $message"
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "check_placed: [llength $failures] failures"
  exit 1
}
puts "check_placed: pass"
