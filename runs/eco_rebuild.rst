.. ----------------------------------------------------------------------
.. eco_rebuild.rst    ECO stages of both levels, first whole top run, rebuild
.. ----------------------------------------------------------------------

##########################
ECO stages and rebuild r31
##########################

This record covers the partition's ECO stage split into sessions, the
top's new ECO stage, the first whole sign-off run of the top, and the
rebuild of both levels from synthesis that followed when the machine and
its build folder were replaced (runs halo_r31 and top_r2).

1. Partition ECO: why the rebuild's stage did not end
=====================================================

In run halo_r30_eco the ECO stage repaired the routed block and then ran
its incremental detailed routes in the same session: the first met 80 M1
spacing violations, with 80 cells added or resized and no M1 wire of
theirs, and each rerun after a pin without an access point (DRT-1231)
added 80 more. Run halo_eco_passes ran the same route in a fresh session
from the written database: it met the same 80 M1 spacings, between the
VDD and VSS rails and the root nets of the clock gates
(``clknet_0_*gated_clk*``, which carry the clock rule), and its third
iteration stopped with DRT-1231 on another scan input that the edit had
not touched (``g_link[2].u_rx.g_entry[2].entry_q[131]_reg/SI``; in
halo_r30_eco, pins of ``g_link[1]`` entries 4 and 5). So a duplicated view
of the edit in one session was not the cause. The copy of the wires that
extraction needs (``extract_keeping_wires``) was compared as DEF before and
after: identical. The cause of the access failure on untouched pins was
not found.

The stage now works as follows (``flow/hxu_halo/eco.tcl``,
``flow/hxu_halo/eco_route.tcl``, ``flow/lib/eco_route.tcl``):

- The edit session repairs slews with the case analysis on ``scan_en`` and
  ``test_mode`` lifted (the clock-gate scan-enable nets that sign-off found
  at 338.4 ps in run halo_signoff_noeco are seen by the repair), clock
  drivers, setup and hold, and writes ``eco.edit.odb`` and ``eco.state``.
- Each detailed route runs in a session of its own. The partition's first
  pass removes every signal wire and routes the whole edited block from
  its guides to iteration 36, as the route stage does; up to two DRC
  rounds follow for what it leaves. The stage always writes ``eco.odb``
  and reports what is left, which sign-off then judges.
- ``make check-eco-parser`` proves the state reader on a good state file
  and refuses one with an unparsed line and one without a key.

2. Top ECO stage
================

The routed top of run top_finish_first missed Liberty's slew limit on
2,065 pins at SS, setup by 202.7 ps and hold by 40.0 ps at FF, with no
stage after the route to repair it. ``flow/hxu_top/eco.tcl`` repairs slews,
setup and hold on the extracted wires, and its routes use the shared
body at eight threads, incrementally, with four DRC rounds.

In run top_eco_first the legaliser, with every unchanged cell locked as
in the partition's stage, left 14 overlaps among the new cells, some on
tap cells (DPL-0033). The stage now legalises every cell with a
displacement limit of 80 by 70 um, as the global-route stage does.

Run top_eco_trial ran the edit on the routed top of top_finish_first
(partition views of halo_noeco):

=========================== ==================
Figure                      top_eco_trial
=========================== ==================
slew repair                 607 nets, 708 buffers
setup WNS, SS               -202.7 to -25.5 ps
hold endpoints under margin 9,801, 7,588 buffers
hold WNS, FF                +10.0 ps
cells added                 8,304
=========================== ==================

It stopped during the legaliser, when the machine was replaced; its
detailed routes did not run.

3. First whole top run
======================

Run top_signoff_whole was the first whole ``signoff run`` of the top, on
the top of run top_finish_first with the partition views and GDS of
halo_noeco (107 minutes, not recorded, since that top was built on the
views of the partition's global route and had no ECO stage). It passed
lock, design, bench, coverage, size, structure (once the unread inputs
and constant outputs were listed), equiv, rtl, gatesim, antenna (the kit
has no antenna rules), mutants (the survivor is mutant 15, the status
handshake's reset), placement, grid, power (625.21 mW in all, 75.94 mW a
partition), macros, corners, constrained, sdc, exceptions and goals.

Open, with the rows of ``signoff/pending``:

============ ==========================================================
Check        Figure
============ ==========================================================
crossings    116 crossings without a listed scheme; the rst_fab_n entry wrong
routing      14 violations, 10 of them shorts
ir           VDD 10.84% (75.9 mV at u_halo_n2), VSS 9.74%, against 1.5%
drc          71 markers of 6 rules, M6.W.3 54 and M7.W.3 2 on the clock trunks
lvs          4 shorts, the route's own
parasitics   2,424 port nets without full parasitics
slack        setup -202.7 ps SS; hold -75.1 ps FF, -55.6 ps SS, -58.1 ps TT
clocks       clock slew 117.3 ps TT on 3 pins against 60; port skew 62.3 ps FF against 50
electrical   2,065 slew pins at SS (worst 871.7 ps); capacitance 8 to 9 pins
levels       the partition's run fails
record       not recorded
============ ==========================================================

The clock trunks' rule was double the minimum width, which the kit's deck
bars on M6 and M7 (M6.W.3, M7.W.3); it is now three times the minimum.

The static drop rests on a mesh of 1.6 um M8 and M9 straps at 21.6 um
pitch under about 3.9 W/mm2, with each partition's current entering at
1.6 um points at strap midpoints; the top's own cells at (386, 201) drop
7.5%. The mesh needs wider straps or a finer pitch, and the partition
feed a footprint of its own; how much of the figure is the checker's
model of point sources was not measured.

The netlist's rst_fab_n resets only fabric-side registers, while the
specification had it reach the core side through ``hxu_reset_sync``. The
specification now says what the RTL does: it reaches the core side only
through the handshakes' synchronisers.

4. Partition rebuild r31
========================

The build folder was lost with the machine, and both levels were built
again from synthesis with the flow of this record (commit f0e5a4b for the
partition's ECO stage), at the pinned thread counts: eight for the
partition's stages, nine for its routes. The placement and clock tree
gave the figures of halo_r27_place and halo_r27_cts (halo_r31_place:
+26.2 ps; halo_r31_cts: setup -2.7 ps, hold -2.3 ps at FF), and the global
route and route those of halo_r30 (halo_r31_grt: setup +4.7 ps, hold
-5.2 ps at FF, no overflow; halo_r31_route: 2 violations after its 36th
iteration, 4,240 s).

The ECO stage (run halo_r31_eco) ran its edit in 67 s: 35 slew nets with
36 buffers, 51 setup endpoints, 42 hold buffers, 78 cells added and 4
resized; the three input-port endpoints (``rst_n_q_reg``, ``load_q_reg``,
``strap_q_reg``) could not be mended within the setup margin (FLW-0424).
Its one route pass removed the wires of all 30,582 signal nets and routed
the block from its guides in 4,137 s, and ended with no violation, so no
DRC round and no rerun after a pin without access was needed. The swap
stage then changed 27 cells' threshold voltage (run halo_r31_swap):

====================== ============= ============= =============
Figure                 before ECO    after ECO     after swap
====================== ============= ============= =============
setup WNS, SS          -24.4 ps      -58.4 ps      +6.4 ps
setup TNS, SS          -75.4 ps      -74.2 ps      0.0
hold WNS, FF           -2.5 ps       -3.5 ps       -3.5 ps
route violations       2             0             0
instances              30,994        31,072        31,072
====================== ============= ============= =============

Figures are the flow's own (OpenROAD extraction). The whole reroute made
setup worse before the swap, since the new wires differ from the ones the
edit was timed on; the swap stage keeps every wire. The partition's make
chain thus reaches GDS from committed files (``make gds-halo``), and the
layout picture ``doc/images/hxu_halo_route.png`` is this run's.

5. Top rebuild r2
=================

The top was built on the partition views of halo_r31: placed views for
synthesis to placement, global-route views for the later stages, outside
make's own chain only in that ``make -o`` kept the placed stages when the
view folder changed (``make HALO_VIEWS=build/hxu_halo/abstract_grt -o
build/hxu_top/place.odb ...``).

- top_r2_place: +9.7 ps at SS with ideal clocks, hold -9.1 ps.
- top_r2_cts: setup +11.5 ps, hold +9.1 ps at FF, 65,786 instances, 67.2%.
- top_ir_probe: ``signoff run --only ir`` on the placed top, through a
  scratch folder whose final database was the placed one, to read the
  static drop before routing. It stopped with "extraction found no routed
  net": the power figure that the drop rests on needs routed wires, so
  the mesh cannot be judged before the detailed route.
- top_r2_grt: stopped by hand after its hold repair had printed no
  iteration for over an hour (3,116 endpoints at -6.4 ps FF). The stage
  now repairs slews and setup only and leaves hold to the ECO stage.
- top_r2_grt_nohold: before repair -119.7 ps at SS (-141.0 ps in
  top_grt_slewlimit); after the repair and the incremental route that
  allows overflow, -1,020.0 ps at SS (TNS -54.2 ns) and hold -14.0 ps at
  FF, 2,824 s. The worst paths are the east aggregator's arbiter
  (``u_aggr_east/request[0]_reg`` into ``u_arb/out_data``) and one path
  from ``u_aggr_east/rx_valid_reg`` to ``u_station_west``: the repair's
  incremental route detours them around the congested corner, four times
  as far as in top_grt_allow (-253.0 ps). This build's one change in that
  corner is the clock rule's triple width on M6 and M7, which takes more
  of the tracks there; that it is the cause was not shown by a run without
  it.
- top_r2_route: 4 violations after iteration 8 (53 in top_route_first),
  5,693 s at 14 threads beside the partition's ECO route.
- top_r2_eco: on the routed top, before repair, setup -600.1 ps at SS
  (TNS -31.1 ns) and hold -42.8 ps at FF. Its edit found 639 slew
  violations (727 buffers in 589 nets), 237 setup endpoints and 1,333
  hold endpoints (3,598 hold buffers).

6. Partition sign-off on rebuild r31
====================================

Run halo_signoff_r31 was the whole ``signoff run`` of the block of
halo_r31 (six jobs, about nine minutes, recorded in ``runs/signoff.csv``):

- Pass (23): lock, design, size, structure, placement, crossings, grid,
  equiv, bench, parasitics, corners, macros, coverage, constrained,
  exceptions, clocks, sdc, gatesim, rtl, drc, power (75.98 mW), mutants,
  ir (0.37% of VDD, 2.6 mV, against the partition's 0.5%).
- Routing and lvs now find nothing: their pending rows, for the route's
  2 M4 shorts of halo_signoff_noeco, were removed after this run.
- Open: electrical, 2 pins over Liberty's 320 ps at SS in both modes
  (``_33165_/A1`` 367.4 ps, ``_29572_/A`` 348.7 ps), none at TT or FF;
  slack, setup -2.1 ps at SS from ``strap_south`` to ``strap_q_reg/D``
  (1 of 14,890 endpoints), hold +1.5 ps.
- Not applicable: frozen, antenna (the kit has no antenna rules),
  rebuilt, levels, goals, faults.

Both open items follow from the order of the ECO stage: its slew and
setup repair were timed on the edit's wires, and the whole reroute that
follows gave new ones. A repair round after the reroute, on its
extracted wires, is what is left to try; it was not run.

7. Slew swaps after the reroute
===============================

The swap stage now also gives SLVT to the driver of every input pin
whose slew at SS is over 272 ps (Liberty's 320 ps less the ECO's 15%),
with the test inputs' case analysis lifted while the slews are read; a
threshold flavour keeps the outline and pins, so every wire stays. On the
block of halo_r31 it found 13 such drivers and made 11 SLVT (the other two
were SLVT already); the stage swapped 38 cells in all (27 before), and
its own figures stayed at setup +6.4 ps SS and hold -3.5 ps FF.

The whole run on that block (halo_signoff_r31_swap, eight jobs, recorded
in ``runs/signoff.csv`` in place of halo_signoff_r31) read the two pins
at 344.2 and 324.7 ps (367.4 and 348.7 ps before), still over the limit,
and the same setup miss of -2.1 ps on ``strap_q_reg``. That endpoint's
path is the input port, two hold buffers, an input buffer and a hold
delay cell: its hold at FF is as tight as its setup at SS (the input
registers ``rst_n_q_reg`` and ``load_q_reg`` hold by +1.5 and +4.5 ps),
so a faster cell there trades one miss for the other, and none was
swapped. The two slew pins need a stronger driver or a buffer, which
moves or adds a cell and needs a route: a repair round after the whole
reroute, not run.
