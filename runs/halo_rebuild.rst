.. ----------------------------------------------------------------------
.. halo_rebuild.rst    Partition rebuilt on the R27 RTL, routed and signed off
.. ----------------------------------------------------------------------

####################################
Partition rebuild and first sign-off
####################################

The partition was built again from synthesis on the RTL with the R27 fix
of ``hxu_merge`` (the partition is not idle in the cycle in which a
line-buffer beat is taken), with the flow of commit a9190a1, by
``make gds-halo`` in ``build/hxu_halo``. Detailed routing ran with nine
threads beside the top's runs, every other stage with eight.

Before the rebuild, the groups logic, layout, decks and timing of
``signoff run`` were tried on the routed block of the older RTL (run
halo_signoff_old, with ``-D build=`` on that build folder). Every check
passed but slack, electrical, routing and clocks, whose misses the new
stages then address: setup -4.7 ps at SS and hold -16.7 ps at FF on the
strap input, Liberty's slew limit on 28 pins at SS, the router's one M4
short, and the clock slew at typical on four register clock pins (71.7 ps against 60 ps, 81.2 ps at SS), which set
the ECO stage's 65 ps limit at SS. The ``rtl`` check also flagged
``idle_q``, the register that the R27 fix changes.

1. Stages
=========

The table gives each stage's figures from its own reports, setup at SS and
hold at FF with the flow's estimates (placement) or global-route
parasitics (clock tree, global route) or extracted parasitics (route).

================= ============== ============ ============== ============== ============
Figure            Placement      Clock tree   Global route   Detailed route Run time
================= ============== ============ ============== ============== ============
Setup WNS         +26.2 ps       -2.7 ps      +4.8 ps        -15.2 ps       -
Hold WNS          -44.5 ps       -2.3 ps      -5.2 ps        -3.7 ps        -
Instances         -              30,711       30,975         30,975         -
Utilisation       -              50.7%        50.9%          50.9%          -
Overflow          -              -            0              -              -
Violations        -              -            -              1              -
Stage run time    176 s          309 s        158 s          7,529 s        -
================= ============== ============ ============== ============== ============

Synthesis gave 24,614 cells (7,113 flip-flops, 28 clock gates, 8 macros).
The clock stage added 347 hold buffers and global routing 239 more. The
detailed route went from 16,572 violations after the first pass to 57
after the eleventh, one after the thirty-second and stopped with one
metal-spacing violation on M4 beside a macro (net4248 and
``g_link[2].u_edge_buffer.u_ram.g_half[1].u_macro`` at 55.7, 54.4 um) after
7,529 s, at a peak of 24.7 GB.

2. Sign-off of the routed block
===============================

The whole ``signoff run`` was made on the routed block without the ECO
stage (run halo_signoff_route, database finished from ``route.odb`` in a
separate build folder, with GDS and the three timing views written outside
make by the same commands), so that every check has a figure while the ECO
runs. Its misses are those of the routed database:

* setup at SS, -15.2 ps on a forwarding path from ``g_link[3]`` into
  ``g_link[1].u_tx`` (42 of 14,890 endpoints, -329 ps in all), launched
  42.5 ps later than it is captured;
* Liberty's 320 ps slew limit on 22 pins at SS and one at typical (worst
  346 ps), loads of placement buffers whose routed wires are longer than
  the estimate;
* the M4 spacing violation above.

Hold, which the flow's own extraction put at -3.7 ps at FF on the
configuration and strap inputs, passes in sign-off.

``gatesim`` failed in that run from every random start, on the first edge,
at an assertion of the top's east aggregator (the partitions are simulated
inside the top's bench). The reset synchronisers have no asynchronous
clear, so the core reset reaches the registers on the third edge, and the
assertions read the registers' start-up contents before then. The bench
now holds assertions off for the first six core edges. Run
halo_gatesim_bench (``--only bench,gatesim`` on the same block) then passed
15 of 15 bench items and 24 of 24 gate-level items.

3. ECO stage
============

The ECO stage (``flow/hxu_halo/eco.tcl``, run halo_r27_eco) then ran on
the routed database: extraction that keeps the router's patches,
``repair_design`` for the routed slews (24 buffers), the clock-pin slew
check (no driver over 65 ps at SS), setup and hold repair (4 cells resized,
16 hold buffers), the nets of the route's violation, and a detailed route.
Three hold endpoints (``rst_n_q_reg``, ``strap_q_reg``, ``load_q_reg``)
could not be mended within their setup margin and were left, which the
sign-off run above had shown to pass. The detailed route, although only 95
nets had changed, rerouted the whole block: 2,024 violations after the
first pass, 0 after the nineteenth, in 4,880 s for the stage (peak
15.4 GB). No DRC round was needed.

==================== ============ ============
Figure               Before       After
==================== ============ ============
Setup WNS, SS        -15.2 ps     -21.7 ps
Setup TNS, SS        -327.1 ps    -44.3 ps
Hold WNS, FF         -3.7 ps      -3.2 ps
Violations           1            0
Cells added          -            40
==================== ============ ============

The new route left three setup misses (-21.7 ps into
``u_merge.m_data_q[81]``, -15.8 and -6.8 ps into ``g_link[1].u_tx``). A
second ECO round would reroute the block again, so a swap stage
(``flow/hxu_halo/swap.tcl``) mends them by threshold voltage only, which
keeps every cell's outline and pins and so every wire.

Its first form let ``repair_timing -sequence vt_swap`` choose the cells.
It swapped three and read +14.9 ps, but the whole sign-off run on that
block (halo_signoff_swap1, stopped once these had failed) found 9 nets
open in ``lvs`` and without parasitics, every one of them on a swapped
cell: the resizer's swap strips the wires of the nets that it touches. The
stage now swaps on the database itself inside an incremental global-route
session that is never ended, takes every cell of each failing path at SS
to SLVT, gives the drivers of scan-enable pins over Liberty's 320 ps slew
limit at SS the same (that run had shown 14 such pins, which
``repair_design`` had passed by because the flow holds the scan enable by
case analysis), and fails if any net's wires differ from before. Run
halo_r27_swap: 21 cells swapped, one scan-enable driver among them, setup
+14.9 ps at SS, TNS 0, no wire changed, 98 s.

The whole-block reroute is a weakness of the ECO stage: a round costs
about as much as the first route. Why the router took up every net rather
than the 95 changed ones was not found in this run.

4. Sign-off of the finished block
=================================

``make gds-halo`` then took the block through the swap stage, fill, GDS and
its picture, and ``make abstract-halo`` wrote the three timing views, each
corner in a session of its own. The whole ``signoff run`` with
``--record`` (run halo_signoff_final, on commit 3496077) gave:

============== ============================================================
Result         Checks
============== ============================================================
pass           lock, design, size, structure, placement, equiv, crossings,
               bench, lvs, parasitics, corners, grid, macros, power,
               coverage, ir, rtl, gatesim, drc, mutants, clocks,
               exceptions, constrained, sdc, and slack, routing and record
               but for their stale pending rows
open           electrical
not applicable frozen, rebuilt, antenna (the kit has no rules), levels,
               goals, faults
============== ============================================================

Setup slack is +6.9 ps at SS and hold +1.4 ps, over 31,276 endpoints with
seven exceptions, power 75.96 mW and cell area 4,699.3 um2. The only miss is
Liberty's 320 ps slew limit, on 17 pins at SS (worst 470 ps at
``_35872_/A``) and two at typical and FF. These nets were lengthened by the
ECO stage's full reroute (before it the worst was 346 ps), and their
drivers need a larger cell, so another route. The run's verdict read FAIL
because the pending rows of slack, routing and record no longer had
anything under them. They were removed after the run, which leaves only
electrical failing, on its pending row.

On the same block, ``make scan-flush-halo`` shifts through all four chains
(7,113 flops, 1,940 cycles, no failure; run scan_flush_route, first on the
routed netlist before the ECO and again on the final one) and
``make check-physical-halo`` passes: SLVT share 6.6%, and the 1,696 port
registers lie at 155.9 to 176.0 ps at SS, at most 14.9 ps from their mean
(8.0 ps at FF), against a limit of 50 ps.

5. Rebuild with the slew target below the limit
===============================================

The machine's build folder was lost, and the partition was built again
from commit a3068b8, whose ECO stage repairs slews to 15% below Liberty's
limit (272 ps at SS), once before and once after the timing repair.
Placement, clock tree and global route gave the figures of runs
halo_r27_place, halo_r27_cts and halo_r27_grt again, and the detailed
route ended with 1 violation, as in halo_r27_route, after 2 h 42 min on 8
threads (the top's runs shared the machine). The ECO stage (run
halo_r28_eco) found 43 slew misses against the lower target and put 42
buffers on them, added 16 hold buffers, left the same three
configuration-register endpoints limited by setup, and found 2 slews over
the target after the timing repair, which it did not mend: 58 cells
added, 5 resized, 138 nets to route. Its first detailed route stood at 34
violations after 100 minutes when the session's time ran out, so it has
no result: whether the slews meet Liberty's limit on the routed block is
not known, and the swap stage, GDS, views and whole sign-off of this
build were not run.

6. Slew target at the global route
==================================

The build folder was lost once more, and the partition was built again
from synthesis (run halo_r29). Its global-route stage now repairs slews to
the ECO stage's target, 15% below Liberty's limit (272 ps at SS), on the
global route's parasitics, so that the routed block starts nearer to it
and the ECO has less to mend. Placement and clock tree repeated
halo_r27_place and halo_r27_cts. On the global route, ``repair_design``
found 22 slews over the target and put 36 buffers on them (one cell
resized):

============================= ============== ==============
Figure                        halo_r27_grt   halo_r29_grt
============================= ============== ==============
Setup WNS, SS                 +4.8 ps        +4.7 ps
Hold WNS, FF                  -5.2 ps        -5.2 ps
Instances                     30,975         30,994
Utilisation                   50.9%          50.9%
Overflow                      0              0
Stage run time                158 s          191 s
============================= ============== ==============

The detailed route (run halo_r29_route, 9 threads beside the top's runs)
went from 16,332 violations after the first pass to 81 after the sixth,
5 after the twenty-first, 2 after the thirty-third and through the
forty-fifth, 1 after the forty-seventh, with the router's "stubborn tiles" iterations taking 4 to
27 minutes each, at a peak of 28.3 GB. It had not ended after 4 h 40 min
when the session's landing time came, so this build has no routed
database, and whether the slews on the routed block meet the limit is not
known. The route stage now stops the router after its 36th iteration and
leaves what remains to the ECO stage's rounds, which reroute the nets of
every violation.

7. Rebuild with the route stopped at its 36th iteration
=======================================================

The build folder was lost again, and the partition was built from
synthesis by ``make abstract-halo-grt route-halo`` (run halo_r30, at nine
threads for the route beside the top's six). Synthesis, placement, clock
tree and global route repeated the figures of halo_r29 (placement +26.2 ps
with ideal clocks; clock tree -2.7 ps at SS and -2.3 ps at FF; global
route +4.7 ps and -5.2 ps, 30,994 instances, 50.9%). The detailed route
(run halo_r30_route) went from 16,332 violations after the first
iteration to 81 after the seventh, 5 after the twenty-sixth and 2 after
the thirty-second, and stopped as set after the 36th (numbered 0 to 35)
with 2: two M4 shorts beside ``g_link[0].u_edge_buffer.u_ram.g_half[0]
.u_macro``, one between ``VDD`` and ``clknet_0_g_link[0].u_rx.gated_clk[4]``
and one between the macro and ``net3660``. The route stage took 4,580 s
(1 h 15 min in the router), at a peak of 28.6 GB; the stubborn-tile
iterations, from the eighth on, raised the router's memory from 10 to
26 GB.

ECO stage (run halo_r30_eco, not finished)
------------------------------------------

On the router's extraction the block read setup -24.4 ps at SS (TNS
-75.4 ps) and hold -2.5 ps at FF. The stage repaired one slew, added 42
hold buffers, left the same three configuration-register hold endpoints
limited by setup, and gave 76 cells added, 4 resized and 172 nets to
route. Its detailed route then stopped twice with DRT-1231 (a pin without
access point: ``g_link[1].u_rx.g_entry[5].entry_q[97]_reg/SI`` on net
``_04964_`` in the second iteration, then net ``_05107_``), and the stage's
retry destroyed those nets' wires and routed again each time. The M1
metal-spacing count of each attempt's first iteration doubled from one
attempt to the next (80, 160, 240), where the first route had 67 that
it cleared; the third attempt stood at 971 violations from about its sixteenth
iteration to its thirty-first (160 of them M1 spacing, 426 M2 spacing),
each iteration taking about 78 s on one thread. It was stopped there,
after 64 minutes, so that the block could be finished in the session: at
the router's 64 iterations and the stage's four DRC rounds it would not
have ended clean. Why the aborted routes leave M1 violations that grow
with each retry was not found; the stage's retry after DRT-1231 is the
first suspect, since halo_r27_eco, which needed no retry, routed clean.

Block finished without the ECO stage (run halo_noeco)
-----------------------------------------------------

The routed database was finished in a separate build folder,
``build/halo_noeco``, a copy of the build with ``route.odb`` standing as
the ECO stage's output and its stamp taken from the committed ECO script,
so that ``make HALO=build/halo_noeco gds-halo abstract-halo`` ran the swap
stage, fill, GDS, picture and the three views from the committed scripts.
The swap stage took 38 cells to SLVT: setup +2.2 ps at SS (TNS 0), hold
-2.5 ps at FF on the flow's extraction, no wire changed.

``make HALO=build/halo_noeco scan-flush-halo check-physical-halo`` passed:
four chains, 7,113 flops, 1,940 cycles; SLVT share 6.6%; the 1,696 port
registers at 155.9 to 176.0 ps at SS, 14.9 ps from their mean (8.0 ps at
FF).

The whole ``signoff run signoff/hxu_halo.toml -D build=build/halo_noeco``
(run halo_signoff_noeco, without ``--record``, since the block did not
come from make's own chain) gave:

============== ============================================================
Result         Checks
============== ============================================================
pass           lock, design, placement, size, structure, bench, grid,
               crossings, coverage, macros, equiv, parasitics, corners,
               mutants, rtl, drc, gatesim, exceptions, constrained,
               clocks, sdc, power, ir, record
fail           routing (the route's 2 M4 shorts), lvs (the short of
               ``VDD`` to ``clknet_0_g_link[0].u_rx.gated_clk[4]``),
               slack (setup -0.9 ps at SS, ``cfg_load`` to ``load_q_reg/D``,
               1 of 14,890 endpoints)
open           electrical: 7 pins over Liberty's 320 ps at SS, worst
               338.4 ps at ``g_link[0].u_rx.g_entry[3].u_gate.u_icg/SE``,
               in both modes; none at typical or FF (worst 309.7 and
               316.3 ps)
not applicable frozen, antenna (the kit has no rules), rebuilt, levels,
               goals, faults
============== ============================================================

Hold is +1.3 ps over 31,276 endpoints, power 75.94 mW, cell area
4,697.7 um2, wire 287,550 um. Against halo_signoff_final, the slew
repair at the global route took the SS misses from 17 pins (worst
470 ps) to 7 (worst 338 ps), and those at typical and FF to none. The
seven pins left are clock-gate scan-enable inputs, which the flow holds
by case analysis, so that ``repair_design`` does not see them; the swap
stage takes such drivers to SLVT only where a failing path crosses them.
The block is not clean: its shorts come from the route, which without the
ECO stage's rounds has no step that mends them.
