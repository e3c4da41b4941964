.. ----------------------------------------------------------------------
.. reset_status.rst    STATUS [0] after a core reset
.. ----------------------------------------------------------------------

#############################
STATUS [0] after a core reset
#############################

The commit handshake of ``hxu_cfg_cdc`` took a core reset that the fabric
side saw in the three fabric cycles after ``cfg_pending`` fell by keeping
the loaded configuration through the reset and loading it again after it,
while ``cfg_pending`` stayed 0. Software, which learns whether a load
follows a reset only from STATUS [0], could not tell that reset from a
later one, after which nothing is loaded until the next commit. The
handshake now sets ``cfg_pending`` again for such a reset, and the bench
test ``reset_commit`` checks STATUS [0] against what follows each reset.

1. Rule and failing case
========================

The interface, section 6.2, loads the configuration again after a core
reset only by a commit, unless STATUS [0] says that a load follows; the
interface, section 5.2, lets a core present the first tap beat of a layer
only after ``cfg_pending`` has read 0 for that layer's commit; the
specification, section 6.5, sends one layer-ready message on each live
link after every ``cfg_load``.

The case: a commit of a valid 3 x 3 tile (depth 1, one group, one tile,
all twelve cluster-edge links live) to an idle cluster, and a core reset
of 16 to 30 core cycles that begins at each fabric cycle from the commit
on. With no reset, ``cfg_pending`` falls after fabric edge 8 of the
commit. On the RTL of commit 43d2261, a reset that began half a fabric
cycle before edges 7, 8 or 9 was seen by the fabric side's synchroniser
only in the three fabric cycles after the fall. The fabric side then held
the configuration (``hold``, and so ``keep``), and the core side loaded it
again after the reset (``reload``), with ``cfg_pending`` at 0 throughout.
A commit made because ``cfg_pending`` read 0 was then loaded a second
time; without it, a reset at a later offset left the configuration
cleared. STATUS read the same in both cases.

2. Mend
=======

A reset that the fabric side sees while the settle counter runs (the three
fabric cycles after the fall) now does what a reset seen while the commit
is pending does: it sets ``request`` and ``pending`` again and clears
``fresh``. The core side, whose loaded configuration the reset clears once
``keep`` has fallen, copies the shadow again once the partitions and the
aggregator are idle, and ``pending`` falls when that handshake has
returned to idle. The shadow is written only by a commit, and a commit is
refused while ``pending`` is 1, so the copy is the configuration of the
last commit. The ``hold`` register is gone, and ``keep`` is the pending
window after the acknowledge and the settle window, as before.

A reset lasts at least 16 core cycles (8 fabric cycles, integration,
section 2). The synchroniser shows it on the third fabric edge after
``rst_core_n`` falls, or on the fourth if its first stage resolves late,
and ``pending`` is set on the same edge, so STATUS [0] tells whether a
load follows the reset from the fourth rising edge of ``clk_fab`` after
``rst_core_n`` falls. ``keep`` falls one fabric edge after that, and the
core side's synchroniser shows it about 13 core cycles after the reset
began, before the reset ends; the core side's ``reload`` therefore stays 0
after a reset of the stated length, and the one load comes from the copy.
The specification, section 3.3, the interface, sections 4.2 and 6.2, and
the design review's R29 state the new behaviour.

3. Test
=======

``reset_commit`` commits the case above with no reset (the reference),
then once for each reset offset from 0 to four fabric cycles after the
reference's fall (offsets 0 to 12), and reads STATUS in one burst with the
commit, one read a fabric cycle. From the read that returns
``cfg_pending`` as it stands after the fourth fabric edge after the reset
falls (read offset + 2):

- if STATUS [0] reads 1, a layer-ready message must follow on every live
  link within 400 core cycles of the reset, and ``cfg_pending`` must fall
  after it and not read 1 again;
- if it reads 0, no layer-ready message may leave in the 400 core cycles
  after the reset; a new commit, which must get OKAY, must then bring one
  on every live link before ``cfg_pending`` falls;
- in both cases the NoC model fails a second layer-ready message on a link
  for one committed layer, and the layer's taps run to the end with no
  ``sts_tag_error``;
- both outcomes must occur among the offsets.

4. Runs
=======

Run reset_status_head built the bench of commit 2365d94 with the ``hxu_cfg_cdc``
of commit c65872d (the RTL of commit 43d2261), and reset_status_bench
the bench and RTL of commit 2365d94 (Verilator 5.046, ``+test=reset_commit
+period_ns=1.0``):

=============== =================================== ===================================
Offsets         reset_status_head                   reset_status_bench
=============== =================================== ===================================
0 to 6          STATUS [0] 1, one load, fall after  STATUS [0] 1, one load, fall after
7 to 9          STATUS [0] 0, layer-ready messages  STATUS [0] 1, one load, fall after
                with no commit (fails), and a
                second one after the new commit
10 to 12        STATUS [0] 0, no load until the new STATUS [0] 0, no load until the new
                commit, one load after it           commit, one load after it
Result          BENCH FAIL, 45 checks failed        BENCH PASS
=============== =================================== ===================================

On the mended RTL ``cfg_pending`` fell at fabric edges 22 to 36 after the
resets of offsets 0 to 9, each after its load. The bench's ``reset_core``,
``reset_fab``, ``commit``, ``layer_order`` and ``stalls`` tests also pass
on it (run reset_status_bench). ``signoff run signoff/hxu_top.toml --only
lock,design,bench,coverage,mutants`` on the same tree (run function_r36)
passed all five checks, mutants 2 of 2.

5. Not run
==========

- No top layout of the mended RTL had been signed off when this record was
  written; the top is laid out again from synthesis (run top_r6).
- A reset shorter than the stated 16 core cycles is outside the rule, and
  the test does not try one.
- The case of a reset that begins exactly on a fabric edge is not
  simulated: the bench drops ``rst_core_n`` half a fabric cycle before an
  edge, and the late resolution of the synchroniser's first stage, which
  moves the validity of STATUS [0] from the third to the fourth edge, is
  not modelled.
