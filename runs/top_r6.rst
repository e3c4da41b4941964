.. ----------------------------------------------------------------------
.. top_r6.rst    Top r6: the top of the mended commit handshake
.. ----------------------------------------------------------------------

##############################################
Top r6: the top of the mended commit handshake
##############################################

Run top_r6 lays the top out again from synthesis on the RTL of commit
2365d94, whose commit handshake sets ``cfg_pending`` again after a core
reset seen in the three fabric cycles after its fall (record "STATUS [0]
after a core reset"). It is ``make gds-top`` with the flow of commit
f6eb1c8 (unchanged since) and the partition views of halo_r35, whose
sign-off (halo_signoff_r35) passes. This record gives the stages that had
ended when it was written.

1. Synthesis to global route
============================

================= ====================================================
Stage             Result
================= ====================================================
Synthesis         44,206 cells, 16,666 flip-flops, 107 clock gates,
                  8 partitions (62 s)
Placement         setup +16.6 ps, hold -9.1 ps (ideal clocks), 67%
                  utilisation (159 s)
Clock tree        partition pins 431.9 to 436.1 ps late at SS; 4,571
                  hold buffers; setup +12.9 ps SS, hold +9.7 ps FF,
                  66,586 instances, 67.2% (541 s)
Global route      before repair setup -296.6 ps SS, hold -19.9 ps FF;
                  after the repair and the fresh route -150.8 ps SS
                  (TNS -1,469.2 ps), hold -28.0 ps FF, 70 overflowed
                  edges left to the detailed router, 67,119 instances
                  (3,422 s); partition pins 454.1 to 473.9 ps at SS
Route stage       iteration 0 only, 44,243 violations (2,270 s)
================= ====================================================

Every setup path under -9 ps after the global route runs from
``u_aggr_east/request[1]_reg`` into the east arbiter's ``out_data`` and
skid registers (14 to 17 cells), or from ``u_aggr_east/rx_valid_reg``
into ``u_station_west/out_side`` (8 cells). top_r5 read -18.9 ps at the
same point on the RTL before the mend; the east arbiter was the worst
place on earlier tops as well (top_r3_grt, -164.6 ps).

2. ECO edit
===========

On the extraction of the route stage's wires, before repair: setup
-234.7 ps SS (TNS -5,459.4 ps), hold -52.0 ps FF (TNS -18,708.8 ps). The
edit found 1,431 slew and 2 capacitance misses, inserted 47 input and 258
output port buffers (2,709 ports reach only partition pins or buffers
and take none), made two clock drivers stronger in each of three rounds,
inserted 471 buffers for slew, resized 158 cells for setup (repair_timing
read -88.7 ps at its start and +30.5 ps at its end, on the old wires and
without parasitics for the nets it changed), inserted 2,915 hold buffers
for 935 endpoints and no delay cell after them: 3,693 cells added and 200
resized in all (1,418 s).

On its fresh global route the edited top reads setup -51.3 ps SS (TNS
-469.4 ps) and hold -7.7 ps FF (TNS -361.5 ps), 70,812 instances at
67.5%. The worst path is the east arbiter's again:
``u_aggr_east/request[1]_reg`` into ``u_aggr_east/u_arb/out_data[91]_reg``,
launched at 695.2 ps and captured at 592.8 ps of clock latency, with
about 250 ps in one wire from a BUFx6f to an AO32x2. The same figure was
-27.8 ps on top_r5 and -29.0 ps on top_r3f, whose routed and swapped top
then read +15.2 ps.

3. Flat timing in shift mode at placement
=========================================

Run flat_place_r6_shift (``make flat-timing FLAT_STAGE=place MODE=shift``,
on top_r6's placed top and the placed partition, ideal clocks, placement
parasitics) read the new shift-mode SDC with **0 unconstrained
endpoints** at SS and at FF (48,011 under the earlier SDC, on
flat_route_r3e). Its setup figure, -754 ns at SS from ``scan_en`` into
the partitions' clock gates, comes from the placed partition's
``scan_en`` net, which drives 7,114 pins with no buffer: the partition's
scan enable tree is built after placement. Hold in shift mode read
-5.7 ps at SS and -9.1 ps at FF in all, and +38.7 ps and +12.3 ps across
partition edges, with ideal clocks. None of it stands for the routed
design.

4. ECO route, swap and finish
=============================

The ECO stage's whole detailed route reached 0 violations at iteration 14
(violations after iterations 0, 1 and 2: 45,768, 9,207 and 8,027) in
12,090 s at 14 threads. The swap stage swapped 1,250 cells (360 s), and
the finish stage laid the partition straps and bump mesh and wrote the
GDS. From the stages' own reports (flow's extraction):

=================== ============== ============== ==============
Figure              ECO (routed)   Swap           Finish
=================== ============== ============== ==============
Setup at SS         -86.4 ps       +10.1 ps       +4.5 ps
TNS at SS           -1,498.6 ps    0.0            0.0
Hold at FF          -40.3 ps       -33.1 ps       -34.4 ps
TNS hold at FF      -14,687.9 ps   -9,511.8 ps    -10,533.3 ps
Hold at SS          +17.7 ps       -              +18.1 ps
Route violations    0              -              -
Instances           70,812         70,812         70,812
=================== ============== ============== ==============

Partition clock pins on the finished top (``final.partition_clocks.txt``,
late at SS): u_halo_n0 476.8, n1 469.6, n2 487.6, n3 526.3, s0 479.2,
s1 469.5, s2 487.6, s3 526.3 ps. The two east-column partitions are
clocked 39 to 57 ps after the others.

Worst hold path at FF after the ECO route (``eco.hold_fast.txt``)::

   342.2  clock network delay (propagated), launch
   u_aggr_east/g_link[4].u_link/rx_flit[143]_reg/QN, four BUFx2 and an
   INVx1 on the way, 442.3 data arrival at u_halo_n3/east_rx_flit[143]
   379.0  clock network delay (propagated), capture at u_halo_n3/clk_core
    95.5  library hold time (partition fast view)
   -40.3  slack (VIOLATED)

.. figure:: ../doc/images/hxu_top_r6.png

   Finished top hxu_top of top_r6 (``reports/layout.png`` of the gds-top
   target).

5. Hold misses after the swap (probe top_r6_hold)
=================================================

A scratch OpenROAD session read ``swap.odb`` with the swap stage's
extraction and listed every hold endpoint under 0 at FF
(``report_checks -format end``): 665 endpoints, all at pins of u_halo_n3
and u_halo_s3 but four ``noc_tx_data`` ports (-1.4 ps): ``east_rx_flit``
144 and 144 pins (worst -33.1 ps), ``outer_rx_flit`` 144 and 143 (-21.2
ps), ``tap_data`` 30 and 30 (-9.3 ps), and single token, credit, valid and
ready pins (worst -22.0 ps). Hold at SS had no miss.

6. Partial sign-off (run top_signoff_r6_partial)
================================================

``signoff run signoff/hxu_top.toml --only
slack,clocks,electrical,crossings,sdc,constrained,exceptions -j 4`` on the
finished top, into a folder of its own. It is not a whole run and was not
recorded in ``runs/signoff.csv``. Three checks ended; clocks, sdc,
constrained and exceptions were still running at the end of the run and
have no result.

=========== ======== ======================================================
Check       Result   Figures
=========== ======== ======================================================
crossings   PASS     7 of 7 items (1,120 s)
slack       OPEN     25 of 30 items, setup among the passes (1,933 s).
                     Hold at FF -34.4 ps in both modes (889 of 39,581
                     endpoints, u_aggr_east/g_link[4] into
                     u_halo_n3/east_rx_flit); at TT -6.0 ps
                     (core3_tap_data[66] into u_halo_n3, 16 endpoints);
                     shift hold at SS -7.0 ps from test_mode into
                     core_reset_n_reg/D (1 endpoint)
electrical  OPEN     6 of 13 items (1,931 s). Slew over 320 ps on 75 pins at
                     SS, 29 at TT, 27 at FF in both modes (worst scan_out[0],
                     642.7 ps at SS); 2,424 ports meet logic with no buffer
                     or pad between (port_buffers)
=========== ======== ======================================================

7. Hold mend trials (hold_trial1, hold_trial2)
==============================================

Two scratch sessions on ``swap.odb``, not flow stages and not committed:

- hold_trial1: the flow's ``mend_hold_endpoints`` (HB4xp67, 5 ps margin,
  10 ps setup guard) placed 792 delay cells for 883 endpoints at the
  partition pins; 105 endpoints, all ``noc_tx_data`` ports, were limited
  by setup. ``legalise_changed``, with every other cell locked, failed
  (DPL-0036): 487 cells found no free site at the partitions' edges.
- hold_trial2: 778 delay cells at the drivers of those pins, legalised as
  the ECO stage does (``absorb_into_regions 2.0``, ``detailed_placement
  -max_displacement {80 70}``), moved at most 4.1 um. The session then ran
  on one thread for over an hour without reaching the detailed route and
  was stopped with no result. Its incremental global route ran without
  ``-allow_congestion``; record "Top r6h: slew repair and hold pads on
  the swapped top" gives the likely cause, which was not measured here.

8. Whole sign-off, stopped (top_signoff_r6)
===========================================

``signoff run signoff/hxu_top.toml -D top=DIR --out DIR --record -j 10``
on a copy of top_r6's finished top and synthesis, outside the build. The
run was stopped, with the build, when its machine was shut down, before
routing and levels had ended, so it gave no verdict, its report was lost
and ``runs/signoff.csv`` was not written. The results below are those
that the run printed as each check ended.

=========== ======== ======================================================
Check       Result   Figures
=========== ======== ======================================================
21 checks   PASS     lock, design, bench, coverage, size, structure, equiv,
                     rtl, placement, gatesim, mutants (the listed survivor
                     u_sts_cdc.reset_n stuck at 1), grid, crossings,
                     macros, parasitics, corners, power, exceptions,
                     constrained, sdc, ir
3 checks    N/A      rebuilt, frozen, antenna
slack       OPEN     25 of 30 items, as in top_signoff_r6_partial: hold
                     -34.4 ps at FF in both modes (889 endpoints), -6.0 ps
                     at TT (16 endpoints), shift hold -7.0 ps at SS
electrical  OPEN     6 of 13 items, as in top_signoff_r6_partial: slew over
                     320 ps on 75 pins at SS, 29 at TT, 27 at FF, worst
                     scan_out[0] at 642.7 ps; port_buffers
clocks      OPEN     12 of 16 items; the open items were not read
drc         FAIL     3 of 4 items: the deck, on 375 of the die's 1,872
                     windows, found nothing under the pending row
                     hxu_top:drc, whose markers were those of top_r3e, and
                     the check asked for the row to be removed
lvs         FAIL     7 of 8 items; the failing item was not read
routing     -        not ended
levels      -        not ended
=========== ======== ======================================================

9. Not run
==========

- Flat timing of the routed netlists in both modes, the top's scan
  flush, its physical check and the port-buffer check.
- No flow stage mends the hold misses above; the top of this RTL is not
  signed off.
