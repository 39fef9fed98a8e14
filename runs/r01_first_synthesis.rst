Cell counts at first synthesis
==============================

The first complete RTL was synthesized flat for the SS corner with LVT and SLVT cells, against the functional
constraints (714 ps on ``clk``). The run was::

    make synth                  # NUM_BANKS = 8, the default

and, for comparison, the same script with ``banks 4`` in its words. The figures come from
``build/synth/counts.rpt``, and the slack from the summary at the end of ``build/synth/synth.log``.

Counts
------

=======================================  ===============  ===============
Figure                                   NUM_BANKS = 8    NUM_BANKS = 4
=======================================  ===============  ===============
Cells, macros included                   103,944          61,499
Flops                                    33,865           21,393
Macros                                   41               21
Clock gates                              266              182
Buffers                                  466              269
Inverters                                17,295           10,782
SLVT share of the standard cells         7.0%             8.2%
Area, macros included (um2)              27,021           15,504
Estimated slack at 714 ps (ps)           +7               +4
=======================================  ===============  ===============

At eight banks the standard cells take about 17,500 um2 before scan (27,021 um2 less 9,517 um2 of macros by
their Liberty area), against about 13,900 um2 after scan in the plan. The flops are the main difference: the
plan counts 23,000, synthesis keeps 33,865. By unit:

==================================  =========
Unit                                Flops
==================================  =========
Bank input queues (8)               11,712
Bank context tables (8)             9,216
Egress                              3,281
Bank write registers (8)            2,896
Ring and registers                  2,111
Ingress A and B                     2,098
Steer                               1,467
Bank flush queues (8)               936
Bank read sequencers (8)            120
Flush control and synchronizers     28
==================================  =========

Eight banks give 103,944 cells, 21,944 over the estimate of 82,000, and four give 61,499, 20,501 under it,
so four come nearer by about 1,400 cells. Eight banks stay below the 110,000 cells at which a flat sign-off run
still fits this machine, but scan, the clock tree and hold repair will add to that figure.

Paths
-----

By the layout estimate of synthesis (wires, clock tree and port buffers) the clock is met with 7 ps to spare.
``counts.rpt`` reads::

    total                      103944
    flops                       33865
    macros                         41
    slvt_share_pct                7.0
    area_um2                  27021.2

The latest paths, from ``estimate.rpt``, are:

- ``u_ingress_b.skid_read`` to ``u_ingress_b.c1_store[294]`` (+7 ps), and the same in ingress A. The skid
  select fans out to over 100 pins and then runs through a chain of full adders, which suggests the C1 byte
  count after the skid mux.
- ``g_bank[4].u_bank.u_queue.head_page`` to ``g_bank[4].u_bank.u_flush_fifo.entries[12][0]`` (+10 ps): the C4
  lookup and update.
- ``eg_ready`` to the egress buffer registers (+15 ps).
- The synchronized core reset to ``sa_ready`` and ``sb_ready`` (+32 ps). The reset net spans the die, and the
  ready outputs depend on it without a register in between.

An earlier run let synthesis estimate the clock tree itself and count the port delays from the clock's source.
That put the ready paths 54 ps short, because the tree depth came off the 285 ps budget. Signoff counts the
budgets from the mean register arrival, so the script now sets ideal clocks for synthesis, which moved the
worst path to the ingress adder chain above.

Checks on this netlist
----------------------

- ``signoff run signoff/pag.toml --early build/synth/pag.v`` gave SIGNOFF PARTIAL, the best verdict of an
  early run: lock, exceptions, constrained and sdc passed, and placement is not applicable to a netlist.
- ``make equiv`` proved the netlist equal to the RTL (EQUIVALENT, exit 0) in under a minute.

Not checked
-----------

- These are synthesis estimates with ideal clocks, before scan, placement and repair. 527 nets are over the
  slew limit and 19 over the capacitance limit (``design_rules.rpt``), mostly wide fan-outs such as the 32
  upper mask bits of each bitmap macro, which synthesis leaves to layout.
- The macros have typical views only, with a 10% derate, so every path through them is an estimate.
- Synthesis warns that ``pag_egress_buffer.sv`` reads ``stored_beats`` past the end of its 7 entries. The
  equivalence job then lets such an undefined value of the RTL take any value, so its proof says less there.
