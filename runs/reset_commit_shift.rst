.. ----------------------------------------------------------------------
.. reset_commit_shift.rst    Commit under a core reset, shift-mode SDC
.. ----------------------------------------------------------------------

####################################################
Commit under a core reset and shift-mode constraints
####################################################

Two faults of the commit handshake and of the shift-mode constraints were
mended together, because both change a design that had been laid out.

1. A core reset after the load
==============================

In the earlier ``hxu_cfg_cdc`` the fabric side ended the handshake when it
saw the acknowledge low with its own request low. A core reset clears the
acknowledge and the loaded configuration, so a reset that began after the
core side's load looked to the fabric side like a completed handshake.
``cfg_pending`` fell as usual, no ``cfg_load`` followed the reset, and the
layer's tap beats were all dropped.

The bench test ``reset_commit`` commits a 3 x 3 tile, depth 1, at an idle
cluster with all twelve cluster-edge links live, reads STATUS back to back,
and asserts ``rst_core_n`` for 16 to 30 core cycles at each fabric cycle from
the commit to the fall of ``cfg_pending`` (fabric cycle 8 without a reset).
After each reset it waits for the layer-ready messages on every live link,
then runs the layer and checks that no tag error was set. On the earlier
RTL (run reset_commit_head) offsets 1 to 8 failed: no layer-ready message
within 400 cycles, the layer not complete, ``sts_tag_error`` set on all
eight cores.

The fabric side now synchronises ``rst_core_n`` on ``clk_fab`` and asks for
the load again when it sees the reset while the commit is pending. An
acknowledge seen before the reset is stale, so the request stands until
the acknowledge has been low again. A reset that begins in the last fabric
cycles before ``cfg_pending`` falls is seen only after the fall, and for
three fabric cycles after the fall a reset that is seen keeps the loaded
configuration through it (a flag ``keep`` on its own synchroniser). The
core side then pulses ``cfg_load`` once the partitions and the aggregator
are idle.

Run reset_commit_bench (the bench, working tree of this commit):

====== ============ ===================== =====================
Offset Reset cycles cfg_pending falls at  Load
====== ============ ===================== =====================
0      16           fabric cycle 22       5 cycles before
1      23           27                    6 cycles before
2      30           31                    5 cycles before
3      22           28                    5 cycles before
4      29           33                    6 cycles before
5      21           30                    6 cycles before
6      28           34                    5 cycles before
7      20           8                     41 cycles after
8      27           8                     50 cycles after
====== ============ ===================== =====================

The load follows every reset, and every layer completes with no tag error.
At offsets 7 and 8 the reset begins in the two fabric cycles before the
fall, which the synchroniser shows only after it. No synchronous design
can order an asynchronous reset against the edge at which ``cfg_pending``
falls, so the load after such a reset comes after the fall. The
specification (section 3.3) and the interface (section 6.2) state this, and
the bench's run checks it. ``make commit-order`` runs the same test with
``+strict_order``, which also fails a load after the fall, and it fails at
offsets 7 and 8 (run commit_order)::

    ERROR cycle 2806 reset_commit: offset 7: cfg_pending fell 41 cycles before the load after the reset
    ERROR cycle 3164 reset_commit: offset 8: cfg_pending fell 50 cycles before the load after the reset
    BENCH FAIL

That run stays out of CI and sign-off, whose bench must pass, and is
listed in ``signoff/pending`` and the README.

Sign-off takes at most twelve bench runs, so ``reset_commit`` runs after
``reset_core`` in the run ``test=reset_core``. The top's function checks
pass on this RTL: bench 16 of 16, coverage, and mutants (run
function_r34). The four-state reset simulation passes at both levels. The
status handshake (``hxu_sts_cdc``) was read and needs no change: a core
reset there only sends a fresh status word, which its settle count
protects.

2. Shift mode and clock gates
=============================

Both shift-mode SDCs held ``scan_en`` and ``test_mode`` at 1 on the ports.
Every clock gate's test enable is ``scan_en | test_mode``, and an ICG whose
test enable is held at 1 passes no clock in OpenSTA. The partition's
placed-database gate had therefore skipped the unconstrained-endpoint item
in shift mode. Run with that item on the placed partition (run
shift_gate_head), the earlier SDC fails it::

    FAIL check_setup constraints/hxu_halo.shift.sdc: Warning: There are 4032 unconstrained endpoints.
    FAIL check_setup constraints/hxu_halo.shift.sdc:   g_link[0].u_edge_buffer.skid_data_q[122]_reg/SI

Both shift-mode SDCs now set the case on the SE pins of the scan
flip-flops, found by their cell, and leave ``scan_en`` and ``test_mode``
free. The clock gates' test enables are timed from the ports, and the top
gives both ports a shift-mode input delay on ``clk_core``. With
``test_mode`` free, the top times both the reset synchroniser's bypass and
its two stages. The gate now runs the item in both modes and passes (run
shift_gate_halo). The flow's stages read only the functional SDC, so their
stamps no longer hash the shift-mode one.

Early sign-off (run early_r34) passes at both levels on the placed
databases. On the top's synthesised netlist the shift-mode case matched
nothing, because scan flip-flops are swapped in at the floorplan, so CI now
places the top and judges that database.

A probe of the partition's globally routed database of this rebuild, with
the flow's parasitics at FF and the shift-mode case, read hold on the scan
inputs of the gated receive entries at +9.9 ps and more, and on the clock
gates' test enables at +3.5 ps (read without wire parasitics). The worst
hold path there is the functional ``rst_core_n`` input at -5.2 ps, which
the ECO stage repairs. Shift timing after routing is judged by the
partition's sign-off and, for the top, by its next layout.

A trial top of this RTL (run top_r4_trial: synthesis, placement and clock
tree on the partition's globally routed views) reads setup +17.8 ps at SS
and hold +9.7 ps at FF in functional mode after its clock stage, which
added 3,493 hold buffers. Its global route was stopped to free the machine
for the partition, and it was not judged in shift mode.

The partition was rebuilt from the committed flow and RTL (run halo_r34),
and its clock tree and global route repeat halo_r32's figures exactly
(setup -2.7 ps and +4.7 ps at SS, hold -2.3 ps and -5.2 ps at FF, 0
overflow). Its route stage ended with 2 violations, as halo_r32's did, but
took 11,050 s where halo_r32's took 6,500 s at the same nine threads. The
ECO stage's edit added 78 cells and resized 4, as halo_r32's did, with 175
nets to route. Its whole reroute had not finished its second iteration
after 35 minutes, and the rebuild has not reached GDS or sign-off.

The specification (section 6.7) bounds a tile token owed to a partner to
32 cycles from its release to the NoC while the NoC takes every beat. The
bench now times every such token from the release that owes it to the beat
on ``noc_tx`` that carries it, leaving out a token behind a refused beat,
and fails over 32 cycles. Over the twelve runs (run token_bench) the largest
is 16 cycles, in the workload run on link 9. The tags run owes no token, and
the noc and narrow runs leave 47 and 71 tokens untimed behind their random
stalls. With the bound set to 10 in a trial copy, the check failed on
tokens of 11 to 16 cycles.

3. Not run
==========

The top has not been laid out on this RTL: the crossings, equivalence,
slack, flat-timing and scan-flush checks of the new handshake and of the
top's shift mode wait for that layout. The partition's whole sign-off
under the new shift-mode SDC waits for its rebuild to reach GDS.
