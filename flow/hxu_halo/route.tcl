# ----------------------------------------------------------------------
# route.tcl    Halo partition detailed route
# ----------------------------------------------------------------------

source flow/hxu_halo/stage.tcl
# Detailed routing is most of the partition's run time and shares the
# machine's 15 cores with a six-thread top run beside it
set_thread_count 9
read_kit_lefs
read_db $build/grt.odb

# Violations reached 2 by the 33rd iteration and stayed there through the
# 45th, at up to 27 minutes an iteration (run halo_r29_route), and 1 from
# the 32nd on in run halo_r27_route. The ECO stage reroutes the nets of
# what is left.
route_in_detail $build/reports 36

write_db $build/route.odb
stage_runtime route $start
