# ----------------------------------------------------------------------
# swap.tcl    Halo partition threshold-voltage swap on the routed block
# ----------------------------------------------------------------------

source flow/hxu_halo/stage.tcl
source flow/lib/eco.tcl
source flow/lib/swap.tcl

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
# misses, which the swaps below take without a route
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set snapshot [take_snapshot]
set lengths [wire_lengths]
global_route -start_incremental

swap_failing_setup

# Sign-off's extraction read the input path from strap_south to
# strap_q_reg 8.8 ps slower at SS than the flow's (-2.1 against +6.7 ps,
# run halo_signoff_r31_swap) and its hold at FF 5.0 ps faster. So every
# endpoint under the setup margin takes SLVT as well, with the hold guard,
# since input paths carry hold delay cells whose hold is as tight as their
# setup.
set swap_hold_guard 0.0
lassign [swap_setup_margin $setup_margin $swap_hold_guard] endpoints swaps returns
utl::info FLW 444 "$endpoints endpoints under the setup margin:\
  $swaps cells made SLVT, $returns taken back for hold"

# The ECO stage's slew repair ran on the edit's wires, before the whole
# reroute: on the rerouted block sign-off found 2 pins over Liberty's
# 320 ps at SS (367.4 and 348.7 ps, run halo_signoff_r31), and scan
# enables, which the flow holds by case analysis, were over it before.
# Their drivers take SLVT, at the ECO's target.
set slew_limit 320.0
# Percent below the limit, as the ECO stage's repair
set swap_slew_margin 15
set slew_target [expr {$slew_limit * (1.0 - $swap_slew_margin / 100.0)}]
lassign [swap_slow_drivers $slew_target {scan_en test_mode}] drivers swaps
utl::info FLW 441 "$drivers drivers over [format %.0f $slew_target] ps slew at SS, $swaps made SLVT"

set swapped [check_swaps $snapshot $lengths]

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

write_db $build/swap.odb

set after [dict create setup [scene_slack slow max] hold [scene_slack fast min]]
set handle [open_before_after $reports/swap.before_after.txt $before $after]
puts $handle [format "%-20s %10s %10d" cells_swapped - $swapped]
close $handle

stage_runtime swap $start
