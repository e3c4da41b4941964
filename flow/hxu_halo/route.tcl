# ----------------------------------------------------------------------
# route.tcl    Halo partition detailed route
# ----------------------------------------------------------------------

source flow/hxu_halo/stage.tcl
# Detailed routing is most of the partition's run time and shares the
# machine's 15 cores with a six-thread top run beside it
set_thread_count 9
read_kit_lefs
read_db $build/grt.odb

route_in_detail $build/reports

write_db $build/route.odb
stage_runtime route $start
