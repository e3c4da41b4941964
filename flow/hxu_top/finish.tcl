# ----------------------------------------------------------------------
# finish.tcl    Top fill, views and routed timing
# ----------------------------------------------------------------------

source flow/hxu_top/stage.tcl
set ::clock_tree_built 1
read_stage $build/hold.odb $sdc_func $halo_files

# ----------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------

filler_placement $fill_cells
check_placement -verbose
global_connect

# Straps over the partitions and the bump mesh
source flow/hxu_top/supply.tcl
set partition_names {}
foreach {name x y orientation} $partitions {
  lappend partition_names $name
}
add_partition_straps $partition_names $partition_m6_offsets $partition_m7_offsets \
  $partition_strap_clearance $partition_strap_margin
lay_bump_mesh $bump_mesh

# Core ports that meet their partition's pin get a wire across the overlap
source flow/hxu_top/abutment.tcl
wire_abutted_ports

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

set final $build/final
file mkdir $final
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $final/$design.v
write_sdc -no_timestamp $final/$design.sdc

# ----------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final/$design.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final/$design.spef
}

set reports $build/reports
report_clock_skew -setup -scenes slow -digits 1 > $reports/final.skew.txt
report_clock_skew -hold -scenes fast -digits 1 >> $reports/final.skew.txt
report_partition_clocks $reports/final.partition_clocks.txt $clock_port
write_stage_reports $reports final

stage_runtime finish $start
