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

4. Not run when this record was written
=======================================

- The ECO stage's whole detailed route (about 3.4 h on
  top_r3f), the swap and finish stages and the GDS.
- The top's whole sign-off, flat timing of the routed netlists in both
  modes, the top's scan flush, its physical check and the port-buffer
  check. ``signoff/pending`` still gives the misses of top_signoff_r3e.
