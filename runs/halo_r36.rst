.. ----------------------------------------------------------------------
.. halo_r36.rst    Partition r36: route stage ended after iteration 0
.. ----------------------------------------------------------------------

##################################################
Partition r36: route stage ended after iteration 0
##################################################

Run halo_r36 built the partition from an empty build folder with the
flow of commit 921ebf1, whose partition route stage ends after its first
iteration (iteration 0), as the top's does, since the ECO stage extracts
those wires for its edit and then routes the whole block again from a
fresh global route. The RTL and SDC are those of halo_r35. The ECO route
was then run again with the flow of commit 806df53 (up to iteration 64,
no DRC round). The run did not reach a finished block: the mend stage's
route stopped on a pin without an access point. The flow's partition
route and ECO route are back to those of commit 6b429b6 (halo_r35's),
whose rebuild from the committed flow had matched halo_r35.

1. Stages
=========

From the stages' own reports and logs (``reports/runtime.txt``), with 9
threads in routing and 8 elsewhere:

======================= ==============================================
Stage                   Result
======================= ==============================================
Synthesis to placement  16 s, 12 s, 89 s; 24,614 cells, 7,113
                        flip-flops, 28 clock gates, 8 macros; placed
                        setup +26.2 ps SS, hold -44.5 ps FF
Clock tree              183 s; setup -2.7 ps SS, hold -2.3 ps FF,
                        30,711 instances, 50.7%
Global route            105 s; setup +4.7 ps SS, hold -5.2 ps FF,
                        30,994 instances, 50.9%
Route stage             iteration 0 only, 16,332 violations (585 s)
ECO edit                on the extraction of those wires, before
                        repair: setup -28.2 ps SS (TNS -234.1 ps),
                        hold -2.7 ps FF; 63 cells added, 3 resized,
                        5,417 nets changed (64 s); three input
                        endpoints limited by setup, as in halo_r35
ECO route, to 36        the whole block afresh (30,567 nets): 16,207
iterations (921ebf1)    violations after iteration 0, 107 after
                        iteration 8, 1 from iteration 32 to 35
                        (3,916 s): an M4 spacing between ``net3627``
                        and the register-file macro
                        ``g_link[1].u_edge_buffer.u_ram.g_half[0].u_macro``
                        at (99.78, 54.43) um
DRC round 1             an incremental route of that one net to
                        iteration 1: 313 violations after iteration 0,
                        300 after iteration 1 (770 s)
DRC round 2             1,666 violations after iteration 0; stopped
ECO route, to 64        the same edit (62 s) and the whole route again,
iterations (806df53)    no DRC round: the same counts to iteration 35,
                        then 1 or 2 to iteration 63, and 1 at its end
                        (4,937 s); setup -14.7 ps SS (TNS -43.3 ps),
                        hold -2.5 ps FF on the routed block
Swap                    52 cells swapped (52 s): setup +13.8 ps SS,
                        TNS 0, hold -2.5 ps FF
Mend                    one driver (``wire7823``, BUFx2 to BUFx24 SL)
                        and a port buffer for ``test_mode``; 4 nets
                        routed again. The incremental detailed route
                        read 358 violations after iteration 0 and 300
                        after iteration 1, and stopped in iteration 2 on
                        DRT-1231 (no access point) at
                        ``g_link[1].u_rx.g_entry[5].entry_q[97]_reg/SI``,
                        a pin that the mend had not touched
======================= ==============================================

2. Reading
==========

The route stage's iteration 0 took 585 s against 9,865 s for its 36
iterations in halo_r35_rebuild, and the ECO edit on its wires added 63
cells where halo_r35's added 78. The whole route of the edited block then
kept one violation at a macro pin, which 28 further iterations did not
remove. Every incremental detailed route on the routed block went wrong,
as in halo_r30's ECO: a route of one net, or of four, put 300 to 360
violations back across the block after its first iterations, and the
third iteration stopped on a pin without an access point. The mend
stage's own route had passed on halo_r35, whose ECO route had left no
violation (six nets, no violation after the router's iteration 6).

The flow's partition route stage and ECO route are therefore those of
halo_r35 again, whose rebuild (halo_r35_rebuild) matched halo_r35 through
its ECO route, with no violation left. halo_r36's figures stand for this
record only: no GDS, views or sign-off were made from it.

3. Not run
==========

- The finish, GDS, views and sign-off of halo_r36.
- A mend route run in passes of their own sessions, as the ECO's are,
  with the nets of a pin without access losing their wires between
  passes; the mend stage has none.
