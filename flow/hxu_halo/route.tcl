# ----------------------------------------------------------------------
# route.tcl    Halo partition detailed route
# ----------------------------------------------------------------------

set start [clock seconds]
set build $::env(BUILD_DIR)
source flow/lib/asap7.tcl
source flow/lib/openroad.tcl
source flow/hxu_halo/setup.tcl
set_thread_count $thread_count

read_kit_lefs
read_kit_liberty {slow fast}
read_db $build/grt.odb

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer

set reports $build/reports
detailed_route -output_drc $reports/route.drc.rpt -drc_report_iter_step 10 -verbose 1

check_antennas -report_file $reports/route.antennas.txt

write_db $build/route.odb
stage_runtime route $start
