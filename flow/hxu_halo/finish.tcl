# ----------------------------------------------------------------------
# finish.tcl    Halo partition fill, views and routed timing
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
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $sdc_func

# ----------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------

# Plain fillers only: decap cells added after routing can break spacing
# to the wires above them
filler_placement $fill_cells
check_placement -verbose

# Cells added since the floorplan join the supplies here
global_connect

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $build/final.v
write_sdc -no_timestamp $build/final.sdc

# ----------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}

set reports $build/reports
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} \
  -digits 1 > $reports/final.setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/final.hold_fast.txt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 1 > $reports/final.hold_slow.txt
report_clock_skew -setup -scenes slow -digits 1 > $reports/final.skew.txt
report_clock_skew -hold -scenes fast -digits 1 >> $reports/final.skew.txt
summarize_paths $reports/final.worst_paths.txt slow 40
write_stage_summary $reports/final.summary.txt {slow fast}
report_cell_usage -file $reports/final.cells.txt

stage_runtime finish $start
