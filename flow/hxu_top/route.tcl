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

# The ECO stage extracts these wires for its repair, and then routes the
# whole top again from a fresh global route, so the wires serve that
# extraction only. The router therefore ends after its first iteration
# (iteration 0), which lays every net; what it leaves is reported and left
# to the ECO stage's route. Iterations 0 to 8 took 8,201 s in run
# top_r3c_route, 27 minutes of it iteration 0, and took the violations
# from 42,699 to 66. How far the ECO's repair on the wires of iteration 0
# differs from one on the wires of iteration 8 has not been measured.
route_in_detail $build/reports 0

write_db $build/route.odb
stage_runtime route $start
