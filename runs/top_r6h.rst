.. ----------------------------------------------------------------------
.. top_r6h.rst    Top r6h: slew repair and hold pads on the swapped top
.. ----------------------------------------------------------------------

#####################################################
Top r6h: slew repair and hold pads on the swapped top
#####################################################

The swapped top of top_r6 (record "Top r6: the top of the mended commit
handshake") meets setup and misses hold at FF by up to 33.1 ps at the pins
of u_halo_n3 and u_halo_s3, whose clock pins stand 39 to 57 ps after the
other partitions'. A new flow stage, ``hold`` (``flow/hxu_top/hold.tcl``
and ``flow/hxu_top/hold_route.tcl``, ``make hold-top``), runs between the
swap and the finish stage. Run top_r6h is that stage on top_r6's
``swap.odb``, with top_r6's stages before the swap reused unchanged; it
ended in the detailed route, so the finish stage did not run on it.

1. The stage
============

One edit session and then detailed routes, one a session:

- The swap stage's extraction is read back (the swap keeps every wire).
- ``repair_design`` at 15% below Liberty's slew limit, with the case
  analysis on ``scan_en`` and ``test_mode`` lifted, as the ECO stage's.
- Delay cells (HB4xp67, taken as 40 ps at FF and 70 ps at SS) for every
  endpoint under 5 ps of hold at FF, as many as its setup slack at SS
  allows over a 10 ps guard, placed beside the missed pin's driver, in
  three rounds; then the smallest delay cell (HB1xp67, 10 and 25 ps) for
  the endpoints that the first could not serve. One delay cell in front
  of ``core_reset_n_reg/D`` for the shift-mode hold miss from
  ``test_mode`` (-7.0 ps at SS in top_signoff_r6_partial), which the
  functional SDC of the flow does not time.
- The new and resized cells join their placement regions and are
  legalised with every other cell locked; only where that fails is the
  whole top legalised with the ECO stage's displacement limit.
- The wires of every changed net are removed, the incremental global
  route ends with ``-allow_congestion``, and ``hold.edit.odb`` is written.
- Each pass of ``hold_route.tcl`` routed that database in detail to
  iteration 20, keeping the wires of every net that the edit had not
  changed. Where the router stopped on a pin without an access point
  (DRT-1231), that pin's net lost its wires and the next pass, in a new
  session, routed again (up to four times). Section 4 gives the route as
  it stands now.
- Every step of the edit logs its own time (FLW-0475).

2. First run, one session (hold_stage_first)
=============================================

The stage's first form routed in its own session and had no slew repair.
On ``swap.odb`` (6 threads): reading 172 s, 883 endpoints under 5 ps at FF
in the first round, 792 HB4xp67 in three rounds and one shift-mode pad;
105 endpoints, all ``noc_tx_data`` ports, limited by setup; the pads
legalised with every other cell locked (max move 5.0 um, 53 s); 1,572
nets to route; the incremental global route with ``-allow_congestion``
51 s. Its detailed route stopped at the start of iteration 0 on a pin
without an access point (DRT-1231,
``u_aggr_west/g_link[3].u_link/second[67]_reg/SE``, on net
``scan_enable_130``, which no pad touched), and the session ended there.
The detailed routes now run one a session.

hold_trial2 (record "Top r6: the top of the mended commit handshake")
ended its global route without ``-allow_congestion`` on the same top,
whose global route left 70 overflowed edges. The router then rips up and
reroutes every net across an overflowed edge, round after round, while
overflow remains; that is the likely place of its silent hour. It was not
measured there.

3. Run top_r6h (``make build/hxu_top/hold.odb``, 6 threads)
===========================================================

Edit session (``logs/hold.log``; the read row's figures are those
before the edit, on the swap stage's extraction):

======================================= ==================================
Step                                    Result
======================================= ==================================
Read, with the swap stage's extraction  173 s; setup +10.1 ps SS, hold
                                        -33.1 ps FF (TNS -9,511.8 ps),
                                        hold +17.7 ps SS
Slew repair (15% below 320 ps)          85 violations: 69 buffers, 17
                                        cells resized (24 s)
Hold pads                               883 endpoints under 5 ps at FF;
                                        778, 13 and 1 HB4xp67 in three
                                        rounds; no HB1xp67 fitted the 105
                                        ``noc_tx_data`` endpoints' setup;
                                        one shift-mode pad (12 s)
Legalisation, others locked             862 new and 17 resized cells, max
                                        move 5.0 um (50 s)
Changed nets, wires removed             1,783 nets (4 s)
Incremental global route                76 s
======================================= ==================================

Detailed route passes (run top_r6h_route, ``logs/hold_route_N.log``),
each a new session at 6 threads:

- Pass 0 stopped at the start of iteration 0 on DRT-1231 at
  ``u_aggr_west/g_link[3].u_link/second[67]_reg/SE`` (net
  ``scan_enable_130``), as in the first run.
- Pass 1 stopped at 20% of iteration 0 (888 violations so far) on
  DRT-1231 at ``u_aggr_east/u_trunk/g_skid.skid_data[6]_reg/D`` (net
  ``net681``).
- Pass 2 reached 90% of iteration 0 (5,095 violations so far, 55 min)
  and stopped on DRT-1231 at
  ``u_aggr_east/g_link[0].u_link/rx_flit[45]_reg/SI`` (net
  ``u_aggr_east/g_link[0].u_link/_0429_``).
- Pass 3 was stopped, with the rest of the build, when its machine was
  shut down, before it had reported any figure; the run has no result.

None of these pins belongs to a changed cell. Iteration 0 of the
incremental route works through every window of the top, as the whole
route does, and its violations grow with it, as in the earlier
incremental rounds at the top (record "Top reroute and partition
margin"): the router opens windows of the clock root nets' rule again.
The pins without an access point lie in such windows; the router has
access points only for the cells whose pins it analysed at its start
(5,772 pins), which is the likely cause, not proven.

4. The route since
==================

Four incremental routes out of four (the first run and passes 0 to 2)
stopped on a pin without an access point, each time at a cell that the
edit had not touched and after up to an hour. The first pass of
``hold_route.tcl`` now removes every signal wire and routes the whole top
from its guides, with the ECO stage's settings (iteration 20, 14
threads): the guides are those of the ECO stage's fresh global route for
every net that the edit left, and that route reached no violation in
12,090 s (record "Top r6: the top of the mended commit handshake"). A
stop on DRT-1231 still leads to a further pass. This form of the stage
has not been run yet.
