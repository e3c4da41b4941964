# ----------------------------------------------------------------------
# place.tcl    Placement, scan chains and repair of the top
# ----------------------------------------------------------------------

source flow/lib/asap7.tcl
source flow/lib/openroad.tcl
source flow/lib/scan.tcl
source flow/hxu_top/setup.tcl
source flow/hxu_top/regions.tcl

set build $::env(BUILD_DIR)
set start [clock seconds]
set_thread_count $thread_count

read_kit_liberty {slow fast}
read_liberty -corner slow $halo_early_views/${halo_master}_slow.lib
read_liberty -corner fast $halo_early_views/${halo_master}_fast.lib
read_db $build/floorplan.odb
read_sdc $sdc_func

set_kit_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

# The placer counts every placement blockage into each region's fixed
# area, which overfills the small regions. The keep-out's blockage is
# lifted while it runs; the keep-out has no rows, so no cell lands there.
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}

global_placement -density $place_density

foreach box $blockages {
  odb::dbBlockage_create $block {*}$box
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# One serpentine per clock through columns of 20 um, west to east, so
# that no chain mixes clocks
proc stitch_top_chain {chain clock} {
  global block units scan_in_port scan_out_port sync_first_stage
  set keyed {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] eq "NULL"} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set column [expr {int($x / 20.0)}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $rank [$inst getName] $inst]
  }
  set members [lmap entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {lindex $entry 3}]

  # A synchroniser's first stage never drives the scan output
  if {[string match $sync_first_stage [[lindex $members end] getName]]} {
    set members [concat [lrange $members 0 end-2] [list [lindex $members end] [lindex $members end-1]]]
  }

  set input [$block findBTerm "${scan_in_port}\[$chain\]"]
  set source [$input getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block [$input getName]]
    $input connect $source
  }
  foreach inst $members {
    [$inst findITerm SI] connect $source
    set output [$inst findITerm QN]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $source
    }
  }

  # The last flop takes over the scan output from its tie cell
  set output [$block findBTerm "${scan_out_port}\[$chain\]"]
  set old [$output getNet]
  $output disconnect
  $output connect $source
  remove_dead_drivers $old
  utl::info FLW 311 "chain $chain on $clock: [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

foreach {chain clock} $scan_chains {
  stitch_top_chain $chain $clock
}

# The scan enable reaches 16,000 flops, and repair_design had not buffered
# it after 20 minutes. One buffer in each 10 um tile of each region drives
# that tile's flops, and repair_design then sees a few hundred loads.
set enable_net [[$block findBTerm $scan_enable] getNet]
set tiles {}
foreach iterm [$enable_net getITerms] {
  if {[[$iterm getMTerm] getName] ne "SE"} continue
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set group [$inst getGroup]
  set region [expr {$group eq "NULL" ? "" : [$group getName]}]
  dict lappend tiles [list [expr {$x / (10 * $units)}] [expr {$y / (10 * $units)}] $region] $iterm
}
set buffer_master [[ord::get_db] findMaster $scan_enable_buffer]
set index 0
dict for {tile iterms} $tiles {
  set buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_$index]
  set net [odb::dbNet_create $block scan_enable_$index]
  [$buffer findITerm A] connect $enable_net
  [$buffer findITerm Y] connect $net
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  if {[lindex $tile 2] ne ""} {
    [$block findGroup [lindex $tile 2]] addInst $buffer
  }
  incr index
}
utl::info FLW 312 "scan enable split over $index tile buffers"

# ----------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0 -sequence "sizeup,swap,buffer,vt_swap"
absorb_into_regions
report_regions

# repair_design buffers long wires along their straight line, which can
# put a buffer over a partition, up to 64 um from the nearest row
if {[catch {detailed_placement -max_displacement {80 70}} message]} {
  write_db $build/place_failed.odb
  utl::error FLW 314 "legalisation after repair failed, database in place_failed.odb: $message"
}
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
set reports $build/reports

# Setup binds at the slow corner and hold at the fast one
report_worst_slack -max -digits 1 > $reports/place_wns.txt
report_tns -digits 1 >> $reports/place_wns.txt
report_worst_slack -min -digits 1 >> $reports/place_wns.txt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout net} -digits 1 > $reports/place_paths.txt
report_checks -path_delay max -corner slow -group_path_count 500 -format end > $reports/place_endpoints.txt
utl::redirectFileBegin $reports/place_area.txt
report_design_area
utl::redirectFileEnd

write_db $build/place.odb
stage_runtime place $start
