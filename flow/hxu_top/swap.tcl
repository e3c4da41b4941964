# ----------------------------------------------------------------------
# swap.tcl    Top threshold-voltage swap on the routed top
# ----------------------------------------------------------------------

source flow/hxu_top/stage.tcl
source flow/lib/eco.tcl
source flow/lib/swap.tcl

set ::clock_tree_built 1
read_stage $build/eco.odb $sdc_func $halo_files

set reports $build/reports
extract_keeping_wires $platform_dir/rcx_patterns.rules $build/swap.before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/swap.before.spef
}
write_stage_summary $reports/swap.before.txt {slow fast}
set before [dict create setup [scene_slack slow max] hold [scene_slack fast min]]

# ----------------------------------------------------------------------
# Swap settings
# ----------------------------------------------------------------------

# Hold is swapped to 5 ps at FF, the gap between a block's own hold and
# its hold in flat timing. Setup through a slowed cell keeps the setup
# margin at SS.
set swap_hold_target    5.0
set swap_setup_guard    $setup_margin
set swap_hold_endpoints 3000
set swap_hold_guard     0.0

# Slew target in percent below Liberty's 320 ps at SS, as the ECO's
set swap_slew_margin 15
set slew_target [expr {320.0 * (1.0 - $swap_slew_margin / 100.0)}]

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# What the ECO's whole route leaves, without another route
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set snapshot [take_snapshot]
set lengths [wire_lengths]
global_route -start_incremental

set failing_swaps [swap_failing_setup]
utl::info FLW 445 "$failing_swaps cells on failing setup paths made SLVT"

lassign [swap_setup_margin $setup_margin $swap_hold_guard] endpoints swaps returns
utl::info FLW 444 "$endpoints endpoints under the setup margin: $swaps cells made SLVT, $returns taken back for hold"

lassign [swap_hold $swap_hold_target $swap_setup_guard $swap_hold_endpoints] endpoints swaps returns short
utl::info FLW 446 "$endpoints endpoints under $swap_hold_target ps hold at FF: $swaps cells slowed,\
  $returns taken back for setup, $short endpoints short"

lassign [swap_slow_drivers $slew_target {scan_en test_mode}] drivers swaps
utl::info FLW 441 "$drivers drivers over [format %.0f $slew_target] ps slew at SS, $swaps made SLVT"

set swapped [check_swaps $snapshot $lengths]

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

write_db $build/swap.odb

write_stage_reports $reports swap
set after [dict create setup [scene_slack slow max] hold [scene_slack fast min]]
set handle [open_before_after $reports/swap.before_after.txt $before $after]
puts $handle [format "%-20s %10s %10d" cells_swapped - $swapped]
close $handle

stage_runtime swap $start
