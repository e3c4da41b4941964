.. ----------------------------------------------------------------------
.. halo_rebuild_r35.rst    Partition rebuild from the committed flow
.. ----------------------------------------------------------------------

#########################################
Partition rebuild from the committed flow
#########################################

The build folder that held halo_r35 and top_r6 was lost with its machine.
Run halo_r35_rebuild is ``make gds-halo abstract-halo`` from an empty
build folder, with the partition's RTL, SDC and flow unchanged since
halo_r35 apart from the procedures that the ECO stage shares with the
top's hold stage (``flow/lib/eco.tcl`` and ``flow/lib/eco_route.tcl`` of
commit 6b429b6: hold padding, the hand-over between route passes and the
routed stage's reports, moved into shared procedures). The halo's thread
counts are those of halo_r35. This record gives the stages that ended
before the machine was shut down.

1. Stages
=========

======================= ==============================================
Stage                   Result (``reports/runtime.txt``, logs)
======================= ==============================================
Synthesis to placement  40 s, 31 s, 188 s
Clock tree              396 s
Global route            199 s
Route stage             2 violations after iteration 36, as after
                        halo_r31's route stage (9,865 s at 9 threads;
                        11,050 s in halo_r34 beside a top run)
ECO edit                on the route stage's extraction before repair:
                        setup -24.4 ps SS (TNS -75.4 ps), hold -2.5 ps
                        FF, 30,994 instances, 50.9%; 78 cells added,
                        4 resized, 175 nets to route (135 s): the same
                        counts as halo_r35's edit; three input
                        endpoints limited by setup
ECO route, first pass   the whole block afresh (30,582 nets);
                        violations after iterations 0 to 10: 16,960,
                        4,044, 3,516, 576, 207, 124, 106, 79, 94, 77,
                        74 (about 100 minutes); it ended with no
                        violation, and its report
                        (``eco.before_after.txt``) read setup -58.4 ps
                        SS (TNS -74.2 ps) and hold -3.5 ps FF, the
                        figures of halo_r35's ECO stage
Swap                    ``swap.odb`` written; the mend stage and those
                        after it were stopped with the machine
======================= ==============================================

The ECO stage ran the shared procedures of commit 6b429b6: the hold
padding (``pad_hold_endpoints`` behind ``mend_hold_endpoints``), the whole
route's wire removal (``remove_every_wire``) and the route pass
(``route_or_next_pass``); the edit's counts match halo_r35's, which
was all that was compared. The route pass's report procedure (``report_routed_stage``)
wrote that report.

2. Not run
==========

- The mend and finish stages, the GDS, the views and the partition's
  sign-off of this rebuild. halo_r35's sign-off
  (halo_signoff_r35, SIGNOFF PASS) stands for the partition; this rebuild
  is not yet shown to equal it beyond the ECO edit.
- The top, which needs the rebuilt partition's routed views.
