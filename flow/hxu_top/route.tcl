# ----------------------------------------------------------------------
# route.tcl    Top detailed route
# ----------------------------------------------------------------------

source flow/hxu_top/stage.tcl
# The top's detailed route runs alone on the machine's 15 cores once the
# partition is finished
set_thread_count 14
read_kit_lefs
read_lef $halo_views/$halo_master.lef
read_db $build/grt.odb

# The router stops early, before the "stubborn tiles" passes that in the
# partition's route (run halo_r30_route) began at its eighth iteration,
# took up to 12 minutes each and raised its memory from 10 to 26 GB. With
# this limit the top's router ran iterations 0 to 8, none of them such a
# pass, and left 53 violations (run top_route_first). What remains is
# reported and left to later rounds.
route_in_detail $build/reports 8

write_db $build/route.odb
stage_runtime route $start
