# ----------------------------------------------------------------------
# route.tcl    Halo partition detailed route
# ----------------------------------------------------------------------

source flow/hxu_halo/stage.tcl
# Detailed routing is most of the partition's run time and shares the
# machine's 15 cores with a six-thread top run beside it
set_thread_count 9
read_kit_lefs
read_db $build/grt.odb

# The ECO stage extracts these wires for its repair, and then routes the
# whole block again from a fresh global route, so the wires serve that
# extraction only. As at the top, the router ends after its first
# iteration (iteration 0), which lays every net. Iterations 0 to 36 took
# 9,865 s in run halo_r35_rebuild and ended with 2 violations, which the
# ECO's route removed with every other wire.
route_in_detail $build/reports 0

write_db $build/route.odb
stage_runtime route $start
