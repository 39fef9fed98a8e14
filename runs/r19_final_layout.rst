r19: 30 ps of allowance before the tree (final layout)
======================================================

r19 is r18's flow with a 30 ps setup allowance before the tree in place of 20 (commit ``c525b24``), built by
``make finish THREADS=8`` from an empty set of stamps. It gave the cell counts and slacks of the 30 ps trial in
``runs/r18_port_reference.rst`` at every stage, although that trial ran at seven threads from r18's scan-stitched
database.

============================  =========  ===========  ==========  ==============  ==============  ======
stage                         cells      WNS (ps)     TNS (ns)    hold WNS (ps)   overflow edges  DRC
============================  =========  ===========  ==========  ==============  ==============  ======
placement (with allowance)    126,892    +24.5        0           -14.6 (ideal)   not routed
clock tree                    143,355    +2.1         0           +4.0            not routed
global route, before repair   143,355    -205.0       -19.129     +0.1            10
global route, after repair    145,772    -47.9        -0.391      +4.3            13
detailed route                145,772    -47.2        -0.435      +1.7                            0
ECO (routed repair)           145,807    +7.2         0           +6.4                            0
finish (fill)                 145,807    +7.1         0           +6.1
============================  =========  ===========  ==========  ==============  ==============  ======

The tree inserted 13,698 hold buffers (13,498 at registers, 175 at macro inputs, 25 at outputs), against 10,624 in r18
and 21,103 in r16. Port registers against the mean register arrival at SS: ``sa_*`` -3.0 to +1.1 ps, ``eg_*`` -16.9 to
+8.9 ps, ``sb_*`` -15.2 to -8.0 ps; at FF ``sa_*`` -4.1 to -0.2, ``eg_*`` -12.3 to +4.7, ``sb_*`` -7.4 to +1.2 ps. The
macros' clock pins see the clock 46.2 to 131.0 ps ahead of their nearest leaf registers at SS, and 20.3 ps or more at
FF. Detailed routing took 47 s on eight threads with no violation. The ECO stage kept two rounds of the router's repair
and all 1,260 port buffers, and ended with no negative endpoint, no router violation and no wiring fault. Cell area is
24,355.0 um2 (69.1% with the macros), 3.1% less than r16.

Checks on this layout
---------------------

``make equiv`` on ``12_eco.v``: EQUIVALENT. ``make check-scan`` passed on all 17 chains. ``make check-slvt``: 11.9%
(17,372 of 145,807). ``make check-route``, ``make check-floorplan`` and ``make xprop`` passed. ``make check-ir`` with the
macros at the specification's power (102.0 mW): 1.31% (VDD, 9.2 mV) and 1.31% (VSS, 9.2 mV). ``make check-rc`` against
the sign-off's SS extraction, with the flow's own estimate (extraction rules): 53.3% (M2), 69.6% (M3), 81.2% (M4),
78.3% (M5), 77.7% (M6) and 76.4% (M7) of nets within 15%, medians +4.2% to +11.8%: missed. The views (``make views``)
and the picture were made from this layout.

``make ci THREADS=8`` (through ``.ci/run``, empty HOME) in a fresh clone at commit ``70c2177`` passed in 18 minutes, and
its flow gave r19's figures at every stage (145,807 cells, ECO +7.2 ps, hold +6.4 ps).

Mutant survivors
----------------

The sign-off's mutants passed with the same two survivors as r12 to r16. Survivor 16 is equivalent in function, as
stated in ``runs/r15_pre_tree_allowance.rst``. Survivor 21 clocks the peer table macro on the falling edge. Every input
of the macro (enable, write enable, address, write data) comes straight from registers through multiplexers, so in
zero-delay simulation the macro does the same operation half a cycle earlier. A read's data then appears at the falling
edge instead of the next rising edge and stays until the macro's next read, because a write keeps the output. Its
consumers (the packet builder's update in the cycle after a packet read, and the ring capture in the cycle after a ring
read) sample it at the end of the cycle after the read, so they see a different value only if a second read falls in
that cycle. None can: packet reads come from grants at least two cycles apart, a ring access starts only when no
packet's read, update or write-back is in flight, and a waiting ring access holds off new grants. The mutant is
therefore equivalent in function, read from the RTL; no bench run can kill it. This was reasoned, not proven.

Sign-off
--------

``signoff run signoff/pag.toml -j 8 --record`` on r19 at commit ``bd35245`` took 105 minutes and ended ``SIGNOFF OPEN``:
28 checks passed, and ``ir`` is open on its ``tool:`` row (``runs/r19_signoff_excerpt.txt``). Slack passed 36 of 36
items: setup +11.2 ps (func, SS), hold +5.8 ps (FF), +12.9 ps (TT) and +14.8 ps (SS). The timing audits passed (sdc 23 of
23, constrained 19 of 19, exceptions 3 of 3, clocks 16 of 16), as did gatesim (24 of 24), drc (on 109 of 544 windows),
lvs, routing, goals (``store_rate`` 2.000, ``full_flush_latency`` 10) and faults (8 of 8). Power is 412.5 mW at TT on
the workload, with the macros at their Liberty power plus the specification's, and the drop read 5.02% (VDD) and 5.56%
(VSS) on that power. ``runs/signoff.csv`` was written by this run.

``make check-margins`` on this run: placement +24.5 ps, tree +2.1 ps and global route -47.9 ps against +11.2 ps, all
within 15 ps, the placement by 1.7 ps. ``make checks`` on this run then passed every check but ``check-rc``, the layer RC
miss listed in ``signoff/pending``; the drop check's bad case was refused (41.8% and 40.7%).

The sign-off's DRC draws 109 of the die's 544 windows. Three more draws on r19 (``signoff run --only drc --seed N`` for
N = 2, 3 and 4, 13 to 16 minutes each) passed too. The draws may overlap, and how many distinct windows the four covered
was not counted.
