.. ----------------------------------------------------------------------
.. halo_placement.rst    Partition placement runs at depth 6 and 7
.. ----------------------------------------------------------------------

###################
Partition placement
###################

``make place-halo`` places the partition on its 128.0 x 108.0 um floorplan,
with the eight macros in four facing pairs across the middle, scan flip-flops
and clock gates in, timing-driven global placement, repair and detailed
placement. Timing is read at SS with the slow and fast Liberty loaded and
ideal clocks.

Depth 6, first run
==================

The worst path ran from ``lb_ready`` through the enable of the line-buffer
output registers::

    -2.6  lb_ready -> u_merge.out_data_q[*]/D   5 cells

``lb_ready`` is not registered at the pin: it loads the line-buffer output
stage directly, so that no beat is lost when it falls (specification,
section 5.6). With the plan's 300 ps inside the partition on every core port,
that enable tree missed by 2.6 ps. The hold misses of about -200 ps on the
core inputs come from the -200 ps minimum input delay and are repaired after
the clock tree, by design.

Fix
===

The core inputs were given 650 ps inside the partition (specification,
section 10.1), because their hold repair adds about 0.21 ns at FF, which is
about 0.44 ns at SS, and the top wire above them is short. ``INBOUND_DEPTH``
was set to 7 (record halo_first_synthesis).

Depth 7 with the new budget
===========================

==================== ========== ==========
Figure               Depth 6    Depth 7
==================== ========== ==========
Setup WNS, SS        -2.6 ps    +60.0 ps
Setup TNS, SS        -20.7 ps   0.0 ps
Hold WNS, FF         -200.3 ps  -200.5 ps
Utilisation          45.7%      48%
Cells besides taps   -          26,345
SLVT share           7.2%       6.5%
Runtime, placement   238 s      284 s
==================== ========== ==========

The worst paths at depth 7 are the link output pins and scan outputs
(+60.0 ps, three cells each) and a register-to-register path from the spine
inbound read pointer through the corner copy into the east transmitter's flit
register (+93.9 ps, 16 cells).

A gate on the placed database (``make check-halo-placed``) then found the
buffers that repair had added with their supply pins unconnected. Placement
now ends with ``global_connect``.

Not checked here: clocks are ideal, and hold is not repaired at this stage.
