.. ----------------------------------------------------------------------
.. halo_first_synthesis.rst    First partition synthesis and the depth
.. ----------------------------------------------------------------------

#####################################
Partition first synthesis, depth 6, 7
#####################################

The sizing parameter ``INBOUND_DEPTH`` is chosen from 6 and 7, whichever
gives a partition nearer the planned 26,000 cells at the first synthesis
(specification, section 8). Both depths were synthesised by ``make
synth-halo`` (Yosys, ASAP7 SS Liberty, LVT, RVT and SLVT, ICG mapping, scan
flip-flops swapped in afterwards), depth 7 from a copy of the package in the
build folder. The counts below come from ``reports/synth_cells.txt`` and
include the eight macros.

===== ======== =========== ==== ======= ==========
Depth Cells    Flip-flops  ICGs Buffers Inverters
===== ======== =========== ==== ======= ==========
6     23,618   6,528       24   1,478   3,301
7     24,515   7,104       28   1,556   3,014
===== ======== =========== ==== ======= ==========

Depth 7 lies 1,485 cells from the plan and depth 6 lies 2,382 cells from it,
so ``INBOUND_DEPTH`` is 7. After placement with its repair buffers the
partition holds 26,345 cells besides taps (run halo_place_depth7).

The top was synthesised the same way with the partitions as black boxes: 43,432
cells with 16,321 flip-flops and 105 clock gates, against the requirements'
estimate of 16,000 and the plan's 20,000. The twelve six-entry receive
buffers with their read multiplexers and the twelve two-entry staging buffers
of the end-to-end credits take most of it. Without its 2,655 buffers the top
has 40,777 cells, just over the 40,000 that the top's limits give as planned
size, and within the 1.5 times that the size check allows a synthesised
netlist. The size is not yet reduced, and stays listed as open.

Not checked here: the cell counts after the clock tree and hold repair, which
the later runs give.
