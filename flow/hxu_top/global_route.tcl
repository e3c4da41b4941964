# ----------------------------------------------------------------------
# global_route.tcl    Top global route and repair
# ----------------------------------------------------------------------

source flow/hxu_top/stage.tcl
source flow/lib/clock_tree.tcl
set ::clock_tree_built 1

read_stage $build/cts.odb $sdc_func $halo_files

set reports $build/reports
route_globally $reports

# The clock tree was balanced on estimated wires. The same clock reports as
# the tree stage's, now on the global route's parasitics, and the worst
# paths with their clock paths, before any repair; and the database, so
# that the route can be read again without routing it.
lassign [top_clock_taps] partition_taps register_taps
file delete $reports/grt.clock_taps.txt
report_clock_drivers $reports/grt.clock_taps.txt "Partition taps" $partition_taps
report_clock_drivers $reports/grt.clock_taps.txt "Register taps" $register_taps
report_partition_clocks $reports/grt.partition_clocks.txt $clock_port
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $reports/grt.hold_fast.before_repair.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 \
  > $reports/grt.setup_slow.before_repair.txt
write_db $build/grt.before_repair.odb

# Slews and setup only. Hold repair on these parasitics runs one
# incremental global route for each change: at the top's size it printed
# no iteration for 80 minutes in run top_grt_split and for over an hour
# in run top_r2_grt (3,116 endpoints, -6.4 ps at FF), and in run
# top_grt_slewlimit it added 3 buffers and ended at -6.4 ps. The ECO
# stage repairs hold on the routed top's extracted wires.
global_route -start_incremental
repair_design -slew_margin $grt_slew_margin
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,buffer,vt_swap"
absorb_into_regions
detailed_placement -max_displacement {80 70}
# The incremental route after the repair detoured nets of the east
# aggregator: in run top_r2_grt_nohold setup read -119.7 ps before the
# repair and -1,020 ps after it, on nets of up to 87 fF. The same repaired
# database routed again from scratch read -17.2 ps SS (run
# top_r2_grt_fresh). So the incremental route only closes the repair's
# session, and the top is then routed globally afresh, with the first
# route's extra iterations (about 8 minutes).
end_global_repair $reports -allow_congestion
route_top_afresh $reports/grt.congestion_repair.rpt
estimate_parasitics -global_routing
set overflow_edges [congestion_report_count $reports/grt.congestion_repair.rpt]
if {$overflow_edges < 0} {
  utl::info FLW 323 "the global route after the repair wrote no congestion report"
} else {
  utl::info FLW 323 "$overflow_edges overflowed edges left to the detailed router"
}

write_stage_reports $reports grt
write_db $build/grt.odb
stage_runtime global_route $start
