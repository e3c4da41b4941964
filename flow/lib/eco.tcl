# ----------------------------------------------------------------------
# eco.tcl    Helpers for timing and DRC rounds on a routed block
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Routed parasitics
# ----------------------------------------------------------------------

# Extraction orders every wire and drops the router's patches, which the
# database must keep. Each wire is copied to its net's global wire first
# and put back afterwards, and the extracted RC network is removed.
proc extract_keeping_wires {rules spef} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set kept [odb::dbWire_create $net 1]
    $kept append $wire
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef

  foreach net [$block getNets] {
    set kept [$net getGlobalWire]
    if {$kept eq "NULL"} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set wire [odb::dbWire_create $net 0]
    $wire append $kept
    odb::dbWire_destroy $kept
    $net setWireOrdered 0
  }
  $block destroyParasitics [$block getNets]
}

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

# Worst slack over the path groups of one scene, and total negative slack
proc scene_slack {scene side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    utl::error FLW 401 "no $side path in scene $scene"
  }
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
  return [list $worst $total]
}

# ----------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------

# Delay cells in front of each endpoint under the hold margin at FF, as
# many as its setup slack at SS allows over the setup margin, in rounds
# that each read the cells of the one before. Every slack of a round is
# read before its first insertion, since an edit leaves the found paths
# stale. The cells stand at the endpoint's pin, or at its net's driver
# where at_driver is 1, and are named PREFIX_ROUND_N. Returns the number
# of cells and the endpoints that the setup margin limited in the last
# round.
proc pad_hold_endpoints {cell fast_delay slow_delay hold_margin setup_margin rounds prefix at_driver path_count} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set inserted 0
  set short {}
  for {set round 0} {$round < $rounds} {incr round} {
    set wanted {}
    foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count $path_count \
        -slack_max $hold_margin] {
      dict set wanted [get_property $path endpoint] \
        [expr {int(ceil(($hold_margin - [get_property $path slack]) / $fast_delay))}]
    }
    set counts {}
    set short {}
    dict for {pin count} $wanted {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        lappend short [get_full_name $pin]
        continue
      }
      set setup_paths [find_timing_paths -to $pin -path_delay max -scenes slow]
      if {[llength $setup_paths]} {
        set allowed [expr {int(floor(([get_property [lindex $setup_paths 0] slack] - $setup_margin) / $slow_delay))}]
        if {$allowed < $count} {
          lappend short [get_full_name $pin]
          set count $allowed
        }
      }
      if {$count > 0} {
        dict set counts $pin [list $iterm $count]
      }
    }

    set added 0
    dict for {pin entry} $counts {
      lassign $entry iterm count
      set site $iterm
      if {$at_driver} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set site $other
          }
        }
      }
      lassign [iterm_centre $site] x y
      set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
      for {set i 0} {$i < $count} {incr i} {
        set buffer ${prefix}_${round}_$added
        insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $buffer \
          -net_name ${buffer}_net -location $location
        incr added
      }
    }
    utl::info FLW 423 "$prefix round $round: [dict size $wanted] endpoints under $hold_margin ps at FF,\
      $added $cell, [llength $short] endpoints limited by setup"
    incr inserted $added
    if {!$added} { break }
  }
  return [list $inserted $short]
}

# The resizer can leave endpoints under the hold margin (RSZ-0064), most
# of them behind input ports. Each gets delay cells in front of its pin.
proc mend_hold_endpoints {cell fast_delay slow_delay hold_margin setup_margin rounds} {
  lassign [pad_hold_endpoints $cell $fast_delay $slow_delay $hold_margin $setup_margin $rounds \
    eco_hold 0 1000] inserted short
  foreach name $short {
    utl::warn FLW 424 "$name: hold not mended within the setup margin"
  }
  return $inserted
}

# ----------------------------------------------------------------------
# Router reports
# ----------------------------------------------------------------------

# The violations of a detailed-route report, each a dict of type, sources
# ({kind name} pairs), layer and line. A line outside the report's grammar
# stops the stage, since a skipped line could hide a violation.
proc read_drc_report {file} {
  if {![file readable $file]} {
    utl::error FLW 402 "DRC report $file is missing"
  }
  set handle [open $file r]
  set lines [split [read -nonewline $handle] \n]
  close $handle

  set number   0
  set bbox     {\(\s*-?[0-9.]+,\s*-?[0-9.]+\s*\)}
  set violations {}
  set state    type
  foreach line $lines {
    incr number
    if {[string trim $line] eq ""} {
      if {$state ne "type"} {
        utl::error FLW 403 "$file:$number: blank line inside a violation"
      }
      continue
    }
    switch $state {
      type {
        if {![regexp {^\s*violation type: (\S.*)$} $line -> type]} {
          utl::error FLW 404 "$file:$number: expected a violation type: $line"
        }
        set violation [dict create type [string trim $type] line $number]
        set state srcs
      }
      srcs {
        if {![regexp {^\s*srcs:(.*)$} $line -> text]} {
          utl::error FLW 405 "$file:$number: expected srcs: $line"
        }
        set sources {}
        foreach token [regexp -all -inline {\S+} $text] {
          if {![regexp {^(net|inst|iterm|bterm|obstruction):(.*)$} $token -> kind name]} {
            utl::error FLW 406 "$file:$number: unknown source $token"
          }
          if {$kind ne "obstruction" && $name eq ""} {
            utl::error FLW 407 "$file:$number: source $token has no name"
          }
          lappend sources [list $kind $name]
        }
        dict set violation sources $sources
        set state bbox
      }
      bbox {
        if {[regexp {^\s*(comment|congestion information): } $line]} {
          continue
        }
        if {![regexp "^\\s*bbox = $bbox\\s*-\\s*$bbox on Layer (\\S+)\\s*\$" $line -> layer]} {
          utl::error FLW 408 "$file:$number: expected a bbox: $line"
        }
        dict set violation layer $layer
        lappend violations $violation
        set state type
      }
    }
  }
  if {$state ne "type"} {
    utl::error FLW 409 "$file: report ends inside a violation"
  }
  return $violations
}

# The signal nets that a violation names, directly or through a pin
proc violation_nets {violations} {
  set block [ord::get_db_block]
  set nets {}
  foreach violation $violations {
    foreach source [dict get $violation sources] {
      lassign $source kind name
      set net NULL
      switch $kind {
        net {
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            utl::error FLW 410 "violation at line [dict get $violation line] names an unknown net $name"
          }
        }
        iterm {
          set net [[iterm_by_name $name] getNet]
        }
        bterm {
          set bterm [$block findBTerm $name]
          if {$bterm eq "NULL"} {
            utl::error FLW 411 "violation at line [dict get $violation line] names an unknown port $name"
          }
          set net [$bterm getNet]
        }
      }
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

proc iterm_by_name {name} {
  set block [ord::get_db_block]
  if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin]} {
    utl::error FLW 412 "pin name $name has no instance part"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 413 "pin $name: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 414 "pin $name: $inst_name has no pin $pin"
  }
  return $iterm
}

# Nets of the pins that the router found no access point for (DRT-1231)
proc access_point_nets {log} {
  set block [ord::get_db_block]
  set nets {}
  foreach line [split $log \n] {
    if {![string match *DRT-1231* $line]} { continue }
    if {![regexp {DRT-1231\]\s+Pin (\S+) does not have access point} $line -> pin]} {
      utl::error FLW 415 "unparsed access point error: $line"
    }
    if {[regexp {^PIN/(.+)$} $pin -> port]} {
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL"} {
        utl::error FLW 416 "access point error on unknown port $port"
      }
      set net [$bterm getNet]
    } else {
      set net [[iterm_by_name $pin] getNet]
    }
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# ----------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------

# Returns the names of the nets whose wires were removed
proc destroy_wires {nets} {
  set names {}
  foreach net $nets {
    if {[$net isSpecial]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend names [$net getName]
  }
  return $names
}

# ----------------------------------------------------------------------
# Netlist snapshot
# ----------------------------------------------------------------------

# Master, place and orientation of every instance, and the pins of every
# signal net, to find what the repair changed
proc take_snapshot {} {
  set block [ord::get_db_block]
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    dict set nets [$net getName] [net_pins $net]
  }
  return [dict create insts $insts nets $nets]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins PIN/[$bterm getName]
  }
  return [lsort $pins]
}

# Two masters with the same outline and pin shapes, such as threshold
# flavours of one cell, need no new routing when swapped
proc same_footprint {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set box [$mterm getBBox]
    set other_box [$other getBBox]
    foreach side {xMin yMin xMax yMax} {
      if {[$box $side] != [$other_box $side]} {
        return 0
      }
    }
  }
  return 1
}

# Instances added since the snapshot, and those whose master changed
# outline or pins
proc changed_insts {snapshot} {
  set db [ord::get_db]
  set added {}
  set resized {}
  dict for {name record} [dict get $snapshot insts] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { continue }
    set master [$inst getMaster]
    set old [lindex $record 0]
    if {[$master getName] ne $old && ![same_footprint [$db findMaster $old] $master]} {
      lappend resized $inst
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $snapshot insts [$inst getName]]} {
      lappend added $inst
    }
  }
  return [list $added $resized]
}

# ----------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------

# The functional mode holds the test inputs at 0 by case analysis, and
# the shift mode at 1, so repair_design never sees their nets: at SS the
# partition's clock-gate scan-enable pins read up to 338.4 ps against
# Liberty's 320 ps in sign-off (run halo_signoff_noeco). The repair runs
# with the case analysis lifted, which changes no functional path, and
# puts it back.
proc repair_design_with_test_inputs {ports slew_margin} {
  unset_case_analysis [get_ports $ports]
  repair_design -slew_margin $slew_margin
  set_case_analysis 0 [get_ports $ports]
}

# ----------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------

# Drive strengths of the clock tree's buffers and gates, weakest first
set clock_driver_ladders {
  {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
}

# The next stronger cell of a master's ladder with the same threshold
# voltage, or "" at the top of its ladder
proc stronger_master {name} {
  global clock_driver_ladders
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> base flavour]} {
    return ""
  }
  foreach ladder $clock_driver_ladders {
    set index [lsearch -exact $ladder $base]
    if {$index >= 0 && $index < [llength $ladder] - 1} {
      return [lindex $ladder [expr {$index + 1}]]$flavour
    }
  }
  return ""
}

# Register clock pins whose slew is over the limit (ps) get their net's
# driver one size stronger, for up to the given rounds. The extracted
# parasitics stay on the nets, so no estimate replaces them between
# rounds. Returns the number of drivers resized.
proc upsize_clock_drivers {limit rounds} {
  set resized 0
  for {set round 0} {$round < $rounds} {incr round} {
    set drivers {}
    foreach pin [all_registers -clock_pins] {
      set slew [get_property $pin slew_max_rise]
      if {$slew eq "" || $slew <= $limit} { continue }
      set net [get_nets -of_objects $pin]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_name [get_cells -of_objects $driver]] 1
      }
    }
    set count 0
    foreach name [dict keys $drivers] {
      set cell [get_cells $name]
      set master [stronger_master [get_name [get_lib_cells -of_objects $cell]]]
      if {$master eq ""} {
        utl::warn FLW 430 "clock driver $name is at the top of its ladder"
        continue
      }
      replace_cell $cell $master
      incr count
    }
    utl::info FLW 431 "clock slew round $round: $count drivers made stronger"
    incr resized $count
    if {!$count} { break }
  }
  return $resized
}

# ----------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------

# Every placed cell that is neither new nor resized is locked, so that only
# the repair's own cells move. They are set PLACED again afterwards.
proc legalise_changed {movable} {
  set free {}
  foreach inst $movable {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $free [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} { continue }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }

  detailed_placement

  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Nets that gained or lost a pin, are new, or touch a cell that moved or
# changed its pins
proc changed_nets {snapshot} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    set name [$net getName]
    if {![dict exists $snapshot nets $name] || [dict get $snapshot nets $name] ne [net_pins $net]} {
      dict set nets $name $net
    }
  }

  set db [ord::get_db]
  dict for {name record} [dict get $snapshot insts] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { continue }
    lassign $record master location orient
    set moved [expr {[$inst getLocation] ne $location || [$inst getOrient] ne $orient}]
    if {!$moved && ([$inst getMaster] eq [$db findMaster $master] \
        || [same_footprint [$db findMaster $master] [$inst getMaster]])} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# One detailed route into a fresh report, ending after the given
# iteration. Returns an empty list when the router ended, or the nets of
# the pins that it found no access point for (DRT-1231), which stop it,
# often on nets that the edit never touched.
proc route_once {report last_iteration} {
  file delete -force $report
  set failed [catch {tee -variable log [list detailed_route -output_drc $report \
    -droute_end_iter $last_iteration -verbose 1]} message]
  if {!$failed} {
    return {}
  }
  set nets [access_point_nets $log]
  if {![llength $nets]} {
    utl::error FLW 417 "detailed route failed: $message"
  }
  return $nets
}

# ----------------------------------------------------------------------
# State between sessions
# ----------------------------------------------------------------------

# A stage that runs in several sessions keeps its figures and counters in
# a file, one key and value a line
proc write_eco_state {file state} {
  set handle [open $file w]
  dict for {key value} $state {
    puts $handle [list $key $value]
  }
  close $handle
}

proc read_eco_state {file} {
  if {![file readable $file]} {
    utl::error FLW 432 "stage state $file is missing"
  }
  set handle [open $file r]
  set state {}
  foreach line [split [read -nonewline $handle] \n] {
    if {[llength $line] != 2} {
      utl::error FLW 433 "$file: unparsed line: $line"
    }
    dict set state {*}$line
  }
  close $handle
  foreach key {before added resized rerouted round retries pass} {
    if {![dict exists $state $key]} {
      utl::error FLW 434 "$file: no $key"
    }
  }
  return $state
}

# ----------------------------------------------------------------------
# Stage frame
# ----------------------------------------------------------------------

# The routed block's own violations and its timing on the extracted
# wires at both corners. Returns a dict of the violations and the figures
# before the repair.
proc read_routed_block {build reports rules} {
  set violations [read_drc_report $reports/route.drc.rpt]
  extract_keeping_wires $rules $build/eco.before.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/eco.before.spef
  }
  write_stage_summary $reports/eco.before_repair.txt {slow fast}
  return [dict create violations $violations before [dict create \
    setup [scene_slack slow max] hold [scene_slack fast min] drc [llength $violations]]]
}

# Removes the wires of the nets that the repair changed and of the
# routed block's own violations, and ends the incremental global route
# with the given options. Returns the names of the nets to route.
proc reroute_changed {snapshot violations added resized args} {
  set rerouted [lsort -unique [destroy_wires [concat [changed_nets $snapshot] [violation_nets $violations]]]]
  global_route -end_incremental {*}$args
  utl::info FLW 420 "[llength $added] cells added, [llength $resized] resized, [llength $rerouted] nets to route"
  return $rerouted
}

# The edited block and its state, for the detailed routes that
# eco_route.tcl runs in sessions of their own
proc write_eco_edit {build before added resized rerouted} {
  file delete -force $build/eco.odb $build/eco.continue
  write_db $build/eco.edit.odb
  write_eco_state $build/eco.state [dict create before $before \
    added [llength $added] resized [llength $resized] rerouted $rerouted \
    round 0 retries 0 pass 0]
}

# Writes the block and the state for the next route pass of STAGE (eco or
# hold), leaves BUILD/STAGE.continue as the sign and ends this session
proc next_pass {state stage} {
  global build start
  stage_runtime ${stage}_route_[dict get $state pass] $start
  dict incr state pass
  write_db $build/$stage.edit.odb
  write_eco_state $build/$stage.state $state
  close [open $build/$stage.continue w]
  exit 0
}

# Removes every signal wire, so that the pass routes the whole block from
# its guides; returns the state with those nets counted as rerouted
proc remove_every_wire {state} {
  set removed [destroy_wires [[ord::get_db_block] getNets]]
  utl::info FLW 426 "this pass routes the whole block afresh: [llength $removed] nets lost their wires"
  dict set state rerouted [lsort -unique [concat [dict get $state rerouted] $removed]]
  return $state
}

# One detailed route. Where it stops on pins without an access point
# (DRT-1231), their nets lose their wires and the next pass of STAGE, in
# a new session, routes again, up to max_retries times; otherwise returns
proc route_or_next_pass {state stage report last_iteration max_retries} {
  set blocked [route_once $report $last_iteration]
  if {![llength $blocked]} {
    return
  }
  if {[dict get $state retries] >= $max_retries} {
    utl::error FLW 419 "detailed route still finds pins without access after $max_retries retries"
  }
  set names [destroy_wires $blocked]
  utl::warn FLW 418 "no access point on [llength $names] nets, routing again: [join $names { }]"
  dict incr state retries
  dict set state rerouted [lsort -unique [concat [dict get $state rerouted] $names]]
  next_pass $state $stage
}

# Extracts the routed block into BUILD/STAGE.spef, reads it back at both
# corners, writes the stage's reports and returns its setup and hold
proc report_routed_stage {build reports stage} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/$stage.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$stage.spef
  }
  write_stage_reports $reports $stage
  return [dict create setup [scene_slack slow max] hold [scene_slack fast min]]
}

# Opens a before-and-after table with its timing rows, for the caller's
# own rows; returns the channel
proc open_before_after {file before after} {
  set handle [open $file w]
  puts $handle [format "%-20s %10s %10s" figure before after]
  foreach {label key index} {
    wns_setup_slow_ps setup 0
    tns_setup_slow_ps setup 1
    wns_hold_fast_ps  hold  0
    tns_hold_fast_ps  hold  1
  } {
    puts $handle [format "%-20s %10.1f %10.1f" $label \
      [lindex [dict get $before $key] $index] [lindex [dict get $after $key] $index]]
  }
  return $handle
}
