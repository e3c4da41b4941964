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

# The router stops after its first eight iterations, before its
# "stubborn tiles" passes: in the partition's route (run halo_r30_route)
# those began at the eighth, took up to 12 minutes each and raised the
# router's memory from 10 to 26 GB, beside the partition's own runs on the
# same machine. What remains is reported and left to later rounds.
route_in_detail $build/reports 8

write_db $build/route.odb
stage_runtime route $start
