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

2. Second rebuild (halo_r35_rebuild2)
=====================================

Run halo_r35_rebuild2 is ``make gds-halo abstract-halo`` from an empty
build folder with the partition flow of commit 49b5887, whose route stage
and ECO route are again those of commit 6b429b6 (record "Partition r36:
route stage ended after iteration 0"), at the same thread counts. From
``reports/runtime.txt`` and the stages' reports:

======================= ==============================================
Stage                   Result
======================= ==============================================
Synthesis to global     16 s, 12 s, 89 s, 183 s, 105 s
route
Route stage             2 violations after iteration 36 (4,837 s)
ECO edit                78 cells added, 4 resized (62 s); before
                        repair setup -24.4 ps SS (TNS -75.4 ps), hold
                        -2.5 ps FF
ECO route               the whole block afresh (30,582 nets), no
                        violation at its end, no DRC round (4,139 s);
                        setup -58.4 ps SS (TNS -74.2 ps), hold -3.5 ps
                        FF
Swap                    46 s
Mend                    2 drivers mended and ``test_mode`` buffered, 6
                        nets routed again with no violation left (the
                        router's iteration 4), 1,051 s; setup +12.2 ps
                        SS, TNS 0, hold -4.5 ps FF, no pin over 272 ps
Finish and views        41 s; 31,073 instances at 50.9%; views 30 s,
                        26 s and 27 s a corner
======================= ==============================================

Every figure read is halo_r35's (record "Partition r35: sign-off under
the shift-mode SDC, and top r5"), and the layout picture that the gds-halo
target drew (``reports/layout.png``) is byte for byte
``doc/images/hxu_halo_r35.png``. The machine ran the route stage in about
half of halo_r35_rebuild's time.

Its whole sign-off (run halo_signoff_r35_rebuild2, ``signoff run
signoff/hxu_halo.toml --record -j 4`` into a folder of its own; its last
check, mutants, ended at 829 s) reads SIGNOFF PASS: 27 checks pass, and frozen, antenna, rebuilt,
levels, goals, faults and record do not apply. Its figures are
halo_signoff_r35's: setup +8.3 ps (0.008349 ns) and hold +0.35 ps
(0.000351 ns), 75.982 mW, cell area 4,706.5 um2, 31,304 timed endpoints,
so ``runs/signoff.csv`` did not change.

3. Not run
==========

- The mend and later stages of the first rebuild, which the second
  rebuild ran.
- The partition's scan flush and physical check on the second rebuild.
- The top on the rebuilt partition's views: its clock tree stage began
  when the views were written, and had not ended when this was written.
