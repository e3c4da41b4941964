.. ----------------------------------------------------------------------
.. halo_clock_route.rst    Partition clock tree and global route
.. ----------------------------------------------------------------------

#####################################
Partition clock tree and global route
#####################################

``make cts-halo`` builds the clock tree with the macros' clock pins hung on
the register tree, sources the SDC again with the tree built, and repairs
setup and hold at both corners. ``make route-halo`` then routes globally on
M2 to M5.

=================== =========== =========== ============ ============
Figure              Placement   Tree, 1st   Tree, latest Global route
=================== =========== =========== ============ ============
Setup WNS, SS       +60.0 ps    -10.1 ps    -6.7 ps      -14.4 ps
Setup TNS, SS       0.0 ps      -12.3 ps    -39.2 ps     -79.9 ps
Hold WNS, SS        -190.7 ps   -128.5 ps   -102.7 ps    -95.0 ps
Hold WNS, FF        -200.5 ps   -163.6 ps   -149.3 ps    -149.2 ps
Hold TNS            -49.4 ns    -9.2 ns     -6.1 ns      -4.4 ns
=================== =========== =========== ============ ============

The insertion delay is 235 to 313 ps with 77 ps of skew over the registers.
The hold misses that remain are on the core inputs, whose minimum input
delay of -200 ps asks for about 210 ps of delay at FF in front of each pin
register. Hold repair has not converged on them: the clock gates of the
inbound entries (134 ps of insertion against 294 ps for the write pointers)
add to the spread. This is open, and detailed routing was started from this
database.

Not checked here: detailed routing, antennas, DRC, LVS and sign-off timing
with extracted parasitics.
