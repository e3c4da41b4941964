.. ----------------------------------------------------------------------
.. function_checks.rst    Bench, coverage and mutants at both levels
.. ----------------------------------------------------------------------

###########################
Bench, coverage and mutants
###########################

The sign-off command ran the testbench, coverage and mutants on the RTL at
both levels (``signoff run signoff/hxu_top.toml --only bench,mutants,coverage``
and the same for ``signoff/hxu_halo.toml``, which tests the partition where
it stands in the top's bench). The bench passed every run at both levels in
about 60 s of build and run, and coverage passed its 90% bars at both.

First round
===========

The mutants check passed its bars, with these survivors::

    top  3   hxu_aggr_link.sv:133  end_credit[3] stuck at 1 in 'end_credit + partner_credits'
    top  14  hxu_sts_cdc.sv:30     reset_n stuck at 1
    top  26  hxu_edge_buffer.sv:162 '!rst_n' stuck at 0 (read_valid_q of n0's outer buffer)
    top  98  hxu_aggr_east.sv:530  beat_load stuck at 1 (round-robin pointer)
    top  104 hxu_ahb_regs.sv:145   data_write stuck at 1
    halo 14  hxu_link_rx.sv:146    count_q[0] stuck at 1 in 'count_q == 1'
    halo 90  hxu_link_rx.sv:165    reset value of credits_owed_q, bit 2 stuck at 0
    halo 108 hxu_link_rx.sv:118    head_valid stuck at 1 in the freed term

Better tests
============

Each new check follows from a rule of the specification and was seen to fail
on a copy of the RTL with that mutant applied by hand.

========== ============================================================ ==========
Survivor   New check                                                    Result
========== ============================================================ ==========
top 3      A layer whose north partner returns credits 100 cycles late; killed
           no link may send more flits than credits granted
top 26     A second core reset in mid-traffic with a NoC beat waiting   killed
top 98     Round-robin order of flits at the NoC port under stalls      killed
top 104    Reads of TILE around refused writes and BUSY transfers       killed
halo 90    A second held drain over a spine link, bound to 135 cycles   killed
top 14     None: STATUS only differs during a core reset and a few      survives
           fabric cycles after it, which the interface leaves open
halo 14    None: the empty flag is set exactly when the count is 0, so  survives
           the changed compare is never reached after reset
halo 108   None: a head is merged only while valid, and stays valid     survives
           until freed, so the removed term is 1 whenever it matters
========== ============================================================ ==========

Second round
============

================ ============== =============== ============== ===========
Level            All mutants    Control logic   Bench runs     Coverage
================ ============== =============== ============== ===========
hxu_top          29 of 30       20 of 20        16 of 16 pass  pass
hxu_halo         29 of 30       19 of 20        15 of 15 pass  pass
================ ============== =============== ============== ===========

The bench figures did not change: ``halo_cycles`` 121 (limit 135),
``latency_cycles`` 9 (limit 11), ``end_column_cycles`` 243,
``all_core_cycles`` 959 and ``cluster_edge_cycles`` 1603. The twelve runs
take about 4 s together.

Not checked here: gate-level simulation, which needs the final netlists, and
a four-state simulation, in which top survivor 14 would show as unknown.
