.. ----------------------------------------------------------------------
.. halo_r35_shift.rst    Partition r35: sign-off under the shift-mode SDC
.. ----------------------------------------------------------------------

############################################################
Partition r35: sign-off under the shift-mode SDC, and top r5
############################################################

The partition's rebuild halo_r34 was taken to GDS and signed off under the
shift-mode SDC that sets the case on the scan flip-flops' SE pins. Sign-off
found one miss that the earlier SDC had hidden, a test input with no port
buffer, which the mend stage now mends (run halo_r35). A probe of the top
under the same SDC found two crossing bounds that no layout could meet, and
the top's shift-mode SDC was changed for them. The top was then started
again on the views of halo_r35 (run top_r5).

1. Partition halo_r34 to GDS
============================

``make build/hxu_halo/final.gds build/hxu_halo/reports/layout.png
build/hxu_halo/abstract/hxu_halo.lef`` went on from the routed database of
halo_r34 (record "Commit under a core reset and shift-mode constraints").
Every stage repeated halo_r32's and halo_r33's figures:

=================== ============ ============ ============ ============
Figure              ECO          Swap         Mend         Finish
=================== ============ ============ ============ ============
Setup at SS         -58.4 ps     +12.1 ps     +12.2 ps     +12.2 ps
TNS at SS           -74.2 ps     0.0          0.0          0.0
Hold at FF          -3.5 ps      -3.5 ps      -4.5 ps      -4.5 ps
Route violations    0            -            0            -
=================== ============ ============ ============ ============

The ECO stage's edit added 78 cells and resized 4, and its whole reroute
ended with no violation in 8,370 s at nine threads (halo_r32: 5,753 s).
The swap made 46 cells faster, and the mend gave the same two drivers
stronger cells and routed their four nets again. The finished partition
holds 31,072 instances at 50.9% utilisation, and its layout picture is
byte for byte that of halo_r33 (``doc/images/hxu_halo_r33.png``).

The partition's scan flush on the finished netlist (run
scan_flush_halo_r34, ``make scan-flush-halo``) passes: 4 chains, 7,113
flops, 1,940 cycles, 0 failing. Its physical check (physical_halo_r34)
passes, with the port registers within 20.6 ps of their mean at both
corners.

2. Sign-off of halo_r34
=======================

The whole run halo_signoff_r34 (``signoff run signoff/hxu_halo.toml
--record -j 4``, 1,629 s) reads SIGNOFF FAIL with 26 checks passed and one
failed::

    FAIL  electrical   12 of 13 items passed, 657 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: test_mode

Under the earlier shift-mode SDC ``test_mode`` was held at 1 in shift and
at 0 in the functional mode, so it never switched and needed no buffer.
The new SDC leaves it free in shift mode. The place stage's
``buffer_ports`` passes inputs under case analysis by, and repair found no
reason to buffer its one load. ``scan_en`` got buffers from the clock
stage's repair of its fanout.

Every other check passed, slack with 36 of 36 items in both modes:

=========== ============ ============ ============
Mode        Corner       Setup        Hold
=========== ============ ============ ============
func        SS           +8.8 ps      +26.6 ps
func        TT           +86.2 ps     +16.3 ps
func        FF           +129.6 ps    +0.8 ps
shift       SS           +8,694.7 ps  +26.6 ps
shift       TT           +8,847.3 ps  +16.3 ps
shift       FF           +8,926.8 ps  +0.8 ps
=========== ============ ============ ============

Sign-off timed 31,304 endpoints, 28 more than halo_signoff_r33 under the
earlier SDC (31,276), with 6 exceptions (7 before). Its figures are in
``runs/signoff.csv``.

3. Port buffer in the mend stage (halo_r35)
===========================================

The mend stage, the flow's scripted ECO on the routed partition, now finds
each test input whose net reaches a cell other than a buffer, inserts a
``BUFx2_ASAP7_75t_R`` that takes the net's loads at the legal site nearest
the port's pin (every other cell locked during the legalisation), and
routes the port's and the buffer's nets with the mended drivers' nets. A
scratch session on the swap database found ``test_mode`` alone and placed
the buffer at (68.418, 0.270) with 0.1 um of displacement.

The mend stage of halo_r35 (``make build/hxu_halo/final.gds
build/hxu_halo/reports/layout.png build/hxu_halo/abstract/hxu_halo.lef``
from the swap database of halo_r34) mended the same two drivers and
buffered ``test_mode``, routed six nets again (0 violations after the
router's iteration 6) and read setup +12.2 ps at SS and hold -4.5 ps at FF,
as before. The finished partition holds 31,073 instances. In its views the
``test_mode`` pin now loads 0.526 fF at SS (3.075 fF before), and its
layout picture is ``doc/images/hxu_halo_r35.png``.

The whole run halo_signoff_r35 (``signoff run signoff/hxu_halo.toml
--record -j 4``) reads SIGNOFF PASS: 27 checks pass, and frozen, antenna,
rebuilt, levels, goals, faults and record do not apply.

=========== ============ ============ ============
Mode        Corner       Setup        Hold
=========== ============ ============ ============
func        SS           +8.3 ps      +26.6 ps
func        TT           +86.4 ps     +16.3 ps
func        FF           +129.2 ps    +0.35 ps
shift       SS           +8,694.3 ps  +26.6 ps
shift       TT           +8,847.6 ps  +16.3 ps
shift       FF           +8,926.4 ps  +0.35 ps
=========== ============ ============ ============

The worst hold path in both modes is the ``rst_core_n`` input through its
two hold cells into ``rst_n_q_reg`` at FF, as on halo_r33, where it read
+0.8 ps. Its input delay counts from the mean clock arrival, which moved
with the new route. 0.35 ps leaves almost no room, and flat timing has not
been run on this partition. Power reads 75.98 mW. The scan flush
(scan_flush_halo_r35: 4 chains, 7,113 flops, 0 failing) and the physical
check (physical_halo_r35: SLVT 6.6%, port registers within 20.6 ps of their
mean at both corners) pass on the finished partition.

4. Top: shift-mode crossing bounds
==================================

A probe (top_shift_probe) read the trial top's clock-tree database of
top_r4_trial, on the partition's globally routed views, with the top's
shift-mode SDC, the flow's clock wire estimate (M4 and M5) and placement
parasitics:

- Shift setup into ``u_cfg_cdc/u_shadow_gate.u_icg/SE`` (a clk_fab clock
  gate) read -1,268.1 ps against the 1 ns bound of the clk_core-to-clk_fab
  crossings: ``scan_en`` and ``test_mode``, launched from their clk_core
  input delay (400 ps), reach the gate through the scan enable tree 2,214 ps
  after the clock edge at SS.
- ``rst_core_n`` into ``u_cfg_cdc/u_core_running_sync.meta_q_reg/D`` on
  clk_fab, the synchroniser that the commit mend added, read -128.3 ps
  against the same bound.
- Shift hold at FF was met everywhere but at
  ``u_core_reset_sync.meta_q_reg/D`` (-6.0 ps; -80.7 ps at SS), which the
  ECO stage's two delay cells already serve. Read with the kit's default
  clock wire estimate instead, the same database showed hold misses of
  -106 ps in both modes, which come from that estimate alone.

The three ports are set before a shift burst and held through it, so the
shift-mode SDC now bounds their paths into clk_fab by one shift period
(10 ns) and the register crossings into clk_fab by the 1 ns as before. The
registers' bound now starts at the clk_core registers (``all_registers
-clock clk_core``): with the same bound given from the clock, early
sign-off judged the ports' bound to match no path, since the clock's bound
already covered them (run early_r35_draft, on the draft SDC: exceptions
failed, "matches no path"). A ``[[crossing]]`` entry for shift mode was
tried as well (run crossing_trial_r35) and failed "matches no crossing",
since sign-off does not search crossings in shift mode; it was dropped. On the same database the probe then read 21 bounded
and no clocked clk_core-to-clk_fab endpoints, and shift setup of +734.0 ps
at worst. Early sign-off of the placed top on the placed partition's views
(run early_r35) passes lock, placement, exceptions, constrained and sdc.

5. Top r5
=========

The top route stage now ends after its first iteration (iteration 0): its
wires serve only the ECO stage's extraction, since that stage routes the
whole top again. In top_r3c_route the route stage's iterations 0 to 8 took
8,201 s. How far the ECO's repair on the wires of iteration 0 differs from
a repair on the wires of iteration 8 has not been measured.

A first top run on the views of halo_r34 (run top_r4) reached its clock
tree with setup +17.8 ps at SS and hold +9.5 ps at FF in functional mode,
the partition pins padded to 420.1 ps and the registers to 645.2 ps, and
was stopped in its global route when halo_r34 failed sign-off, since the
mend changes the partition's views.

Run top_r5 (``make gds-top`` on the views of halo_r35, flow of commit
f6eb1c8) built the top's clock tree in 590 s: partition pins padded to
420.1 ps and registers to 645.2 ps at SS (farthest partition pins at
371.0 ps before padding), 4,315 hold buffers for 5,293 endpoints, then
setup +20.3 ps at SS and hold +9.5 ps at FF in functional mode, 66,289
instances at 67.2% utilisation. Its later stages ran after the landing
of the record's first version, and are added here from their reports:

=================== ============== ============ =============== ===============
Figure              Global route   Route stage  ECO, before     ECO, new global
                    (top_r5_grt)   (iteration   repair          route
                                   0)                           (top_r5_eco)
=================== ============== ============ =============== ===============
Setup at SS         -18.9 ps       -            -73.9 ps        -27.8 ps
TNS at SS           -34.6 ps       -            -1,397.7 ps     -39.9 ps
Hold at FF          -13.5 ps       -            -40.5 ps        -11.3 ps
Hold at SS          -10.2 ps       -            +15.6 ps        -18.6 ps
Instances           66,748         -            66,748          70,175
Runtime             4,307 s        2,347 s      1,391 s (edit)  -
=================== ============== ============ =============== ===============

The global route left 72 overflowed edges to the detailed router. The
route stage (run top_r5_route) ended after iteration 0 with 43,573
violations. The ECO edit, on the extraction of those wires, found 1,830
slew and 6 capacitance misses, inserted 47 input and 259 output port
buffers (2,708 ports reach only partition pins or buffers and took none),
made one clock driver stronger in each of three rounds, inserted 502
buffers for slew, repaired setup to +30.3 ps on its own estimate,
inserted 2,617 hold buffers for 876 endpoints (-40.5 ps at FF before) and
no delay cell after them: 3,427 cells added and 185 resized in all.
The whole detailed route of the ECO stage was stopped before it ended, so
no ``eco.odb`` was written, and the swap, finish, GDS and sign-off did not
run. top_r5 was built from the RTL of commit
43d2261, which a later bench test found wrong (record "STATUS [0] after a
core reset"), and it is not taken further.

6. What was not run
===================

- The top of this RTL has not been routed or signed off. Flat timing in
  both modes, the top's scan flush, its physical check and the port-buffer
  check have not been run on it, and ``signoff/pending`` still gives the
  misses of top_signoff_r3e.
- No flow stage repairs hold in shift mode. The partition's sign-off reads
  the same hold in both modes. At the top, the probe found only the reset
  synchroniser's input, which the ECO stage pads.
- The partition's route stage still runs to 36 iterations (11,050 s in
  halo_r34), although its ECO stage routes the whole block again as the
  top's does. Shortening it would rebuild the partition and was not done.
- The probe top_shift_probe is a scratch OpenROAD session, not a committed
  script; its figures come from placement parasitics on the clock-tree
  database, not from an extraction.
