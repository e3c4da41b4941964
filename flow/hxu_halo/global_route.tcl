# ----------------------------------------------------------------------
# global_route.tcl    Halo partition global route and repair
# ----------------------------------------------------------------------

set start [clock seconds]
set build $::env(BUILD_DIR)
source flow/lib/asap7.tcl
source flow/lib/openroad.tcl
source flow/lib/backend.tcl
source flow/hxu_halo/setup.tcl
set_thread_count $thread_count

read_kit_lefs
read_kit_liberty {slow fast}
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func

set_kit_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

set reports $build/reports
global_route -congestion_report_file $reports/grt.congestion.rpt -verbose
estimate_parasitics -global_routing
write_stage_summary $reports/grt.before_repair.txt {slow fast}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,buffer,vt_swap"
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/grt.congestion_repair.rpt

# The kit has no antenna rules, so this must find nothing
check_antennas -report_file $reports/grt.antennas.txt

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} \
  -digits 1 > $reports/grt.setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/grt.hold_fast.txt
summarize_paths $reports/grt.worst_paths.txt slow 40
write_stage_summary $reports/grt.summary.txt {slow fast}

write_db $build/grt.odb
stage_runtime global_route $start
