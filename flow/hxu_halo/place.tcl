# ----------------------------------------------------------------------
# place.tcl    Halo partition placement and scan stitching
# ----------------------------------------------------------------------

set start [clock seconds]
set build $::env(BUILD_DIR)
source flow/lib/asap7.tcl
source flow/lib/openroad.tcl
source flow/lib/scan.tcl
source flow/lib/macros.tcl
source flow/hxu_halo/setup.tcl
set_thread_count $thread_count

read_kit_lefs
read_kit_liberty {slow fast}
read_db $build/floorplan.odb
read_sdc $sdc_func

set_kit_rc
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

remove_buffers
split_pair_nets [macro_pairs $macro_master] [lindex $buffer_cell 0]

# Routability mode is off: the placer's route estimate counts cells that
# still overlap the macros before legalisation and inflates to no avail.
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

stitch_scan_chains $scan_chains $scan_in_port $scan_out_port $scan_column $sync_first_stage

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

buffer_ports
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

# No unbuffering: it would undo the split of the shared macro nets
repair_timing -setup -setup_margin 0 -sequence "sizeup,swap,buffer,vt_swap"

# ----------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# Buffers from repair join the supplies here
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set reports $build/reports
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} \
  -digits 1 > $reports/place.setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/place.hold_fast.txt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 1 > $reports/place.hold_slow.txt
summarize_paths $reports/place.worst_paths.txt slow 40

set handle [open $reports/place.summary.txt w]
foreach {label scene side} {setup_slow slow max hold_slow slow min hold_fast fast min} {
  set path [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] 0]
  puts $handle [format "%-12s %9.1f ps" wns_$label [get_property $path slack]]
}
puts $handle [format "%-12s %9.1f ps" tns_setup [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "%-12s %9.1f ps" tns_hold [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $handle
check_setup -verbose > $reports/place.check_setup.txt

write_db $build/place.odb
write_verilog $build/place.v
stage_runtime place $start
