.. ----------------------------------------------------------------------
.. top_r7.rst    Top r7: the top built again on the rebuilt partition
.. ----------------------------------------------------------------------

####################################################
Top r7: the top built again on the rebuilt partition
####################################################

Run top_r7 is ``make gds-top`` from an empty build folder on the RTL of
commit 2365d94, with the partition's placed views of halo_r36 (whose
synthesis and placement are halo_r35's) for synthesis and placement, and
the routed views of halo_r35_rebuild2 from the clock tree on. The top's
flow is that of commit 6d12681 (the ECO edit's pad at
``core_reset_n_reg/D``, its hold margin at the east column's partition
clock pins, and the hold stage that adds nothing where the swapped top
meets hold and slews). This record gives the stages that had ended when
it was written.

1. Stages
=========

================= ====================================================
Stage             Result (``reports/``)
================= ====================================================
Synthesis         44,206 cells, 16,666 flip-flops, 107 clock gates
                  (35 s)
Placement         setup +16.6 ps, TNS 0, hold -9.1 ps (ideal clocks),
                  67% utilisation (110 s)
Clock tree        partition pins 431.9 to 436.1 ps late at SS; setup
                  +12.9 ps SS, hold +9.7 ps FF, 66,586 instances, 67.2%
                  (312 s)
Global route      before its repair setup -296.6 ps SS (TNS -6,248.2
                  ps), hold -19.9 ps FF; partition pins 454.1 to 473.9
                  ps at SS. The repair and fresh route had not ended
================= ====================================================

Every figure read is top_r6's at the same stage (record "Top r6: the top
of the mended commit handshake"): the top's flow changes of commit
6d12681 begin at the ECO stage.

2. Probe pin_uncertainty
========================

A scratch OpenROAD session on top_r7's placed top (placed views, ideal
clocks) read the worst paths into ``u_halo_n3/east_rx_flit[143]``, and
into ``u_halo_n0/east_rx_flit[143]`` as a control, before, with and after
``set_clock_uncertainty`` on ``u_halo_n3/clk_core`` and
``u_halo_s3/clk_core``:

==================================== ============ ============ ==========
Setting                              Hold FF      Setup SS     n0 hold
==================================== ============ ============ ==========
None (SDC: 8 ps hold, 30 ps setup)   +343.2 ps    +754.0 ps    +371.0 ps
``-hold 48`` on the pins             +303.2 ps    +784.0 ps    +371.0 ps
``-hold 48`` and ``-setup 30``       +303.2 ps    +754.0 ps    +371.0 ps
Unset again                          +343.2 ps    +754.0 ps    +371.0 ps
==================================== ============ ============ ==========

A pin's uncertainty replaces its clock's for both checks, so the ECO
edit sets the SDC's setup uncertainty on those pins beside the hold
margin (commit 6d12681). The probe's script was not committed.

3. Not run
==========

- The global route's end, the route stage, the ECO edit with its new
  margin and pad, the ECO route, swap, hold and finish stages, GDS and
  every sign-off and own check of top_r7.
