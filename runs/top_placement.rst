.. ----------------------------------------------------------------------
.. top_placement.rst    First placements of the cluster top
.. ----------------------------------------------------------------------

#############
Top placement
#############

``make place-top`` places the top on its 716 x 236.3 um die with the eight
partitions from their placed abstract (north row R0, south row MX), the
keep-out as a hard blockage, and region constraints for the west aggregator,
the pocket south of the keep-out, the spine stations and the east column.
Timing is read at SS with ideal clocks, the partitions by their placed
Liberty views.

====================== ============== ==============
Figure                 First run      Latest run
====================== ============== ==============
Setup WNS, SS          -579.0 ps      -568.6 ps
Setup TNS, SS          -132.6 ns      -128.9 ns
Hold WNS               -9.8 ps        -9.8 ps
Cells, synthesis       43,432         43,432
Runtime, placement     616 s          730 s
====================== ============== ==============

The worst paths, at SS after placement::

    -569 ps  u_aggr_west/g_link[3].u_link/receive_count -> .../end_credit
    -485 ps  the same path through merge_next into u_aggr_west/east_data (147 endpoints)
    -252 ps  the same loop inside hxu_aggr_east (arb_load, pick), about 25 levels
    -140 ps  u_station_east skid and out_valid through east_ready
     -62 ps  u_station_east/out_data through the east arbitration

The cause is in the top RTL. Each lane's request feeds the round-robin pick
of the west merge (and of the east arbitration), and the grant comes back to
the same lane's end-to-end credit, receive count, read slot and owed credit
in the same cycle: about 17 cells plus some 400 um of wire between the lanes
and the merge in the west half, and about 25 levels with no long wire in the
east column. ``east_ready`` also reaches the trunk station combinationally.
Region changes took the station path from -380 to -120 ps (the stations
moved beside the east column), but cannot recover a loop of that depth, so
placement is the stage reached and the 5% target (about -50 ps) is missed.
The fix is a pick decided one cycle ahead from registered requests, and a
registered ``east_ready``, without adding a cycle to the four-cycle path
from a partition pin to the NoC port.

The floorplan as placed: die 716 x 236.79 um (877 rows, one spare row at
each die edge so that no supply rail lies on it), the north row R0 at
y = 128.505 and x = 94.044, 256.044, 396.012, 535.980, the south row MX at
y = 0.303 and x = 116.076, 256.044, 396.012, 535.980, a column step of
139.968 um (a whole number of M5 tracks, so every plain channel is
11.968 um), and the keep-out at 224 to 254 by 196.79 to 236.79 um with a hard
placement blockage and routing blockages on M1 to M5. ``make
check-top-floorplan`` passes its eleven items on this placement, and failed
five of them on a copy with a buffer in the keep-out, one partition moved
2 um and the M3 blockage removed.

.. figure:: ../doc/images/hxu_top_place.png
   :width: 100%

   The placed top, drawn by scripts/layout_png.py from its DEF with every
   cell and block as a frame.

Not checked here: the clock tree, hold after the tree, and routing of the
top.
