# ----------------------------------------------------------------------
# swap.tcl    Halo partition threshold-voltage swap on the routed block
# ----------------------------------------------------------------------

source flow/hxu_halo/stage.tcl
source flow/lib/eco.tcl

set ::clock_tree_built 1
read_stage $build/eco.odb $sdc_func

set reports $build/reports
extract_keeping_wires $platform_dir/rcx_patterns.rules $build/swap.before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/swap.before.spef
}
set before [dict create setup [scene_slack slow max] hold [scene_slack fast min]]

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# The ECO's detailed route rerouted the whole block and left a few setup
# misses. A cell of another threshold voltage has the same outline and
# pins, so the swap keeps every wire and needs no route.
# The resizer reports every swap to the global router, which must be in
# an incremental session for it
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set snapshot [take_snapshot]
global_route -start_incremental
repair_timing -setup -setup_margin 0 -sequence vt_swap
global_route -end_incremental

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

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

write_db $build/swap.odb

set after [dict create setup [scene_slack slow max] hold [scene_slack fast min]]
set handle [open $reports/swap.before_after.txt w]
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
puts $handle [format "%-20s %10s %10d" cells_swapped - $swapped]
close $handle

stage_runtime swap $start
