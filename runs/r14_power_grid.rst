r14: power grid widened on M8 and M9
====================================

r13's sign-off read a static drop of 26.1% (VDD) and 24.0% (VSS). Two causes were found in its drop map and grid:

- The feed was too narrow. Each pad fed one 1.6 um square on one strap, so about 45 mA left each point through 0.25 ohm
  per um of M9 strap, and the pad array started at 25 um from the west edge, which left the east 49 um of the die with
  no pad of its own.
- M8 and M9 straps were 1.6 um wide on a 10.8 um pitch, so each supply had 15% of those two layers, which carry nothing
  else.

Commit ``3b11670`` widens the M8 and M9 straps to 1.92 um on a 6.0 um pitch (the deck's 2.0 um width limit, and the 1.0
um spacing of wide metal), centres the pad array on the block (7 by 3 pads) and feeds every strap of a pad's supply
under the pad over its 16 um height (200 VDD and 192 VSS feed points). ``make finish FLOW_DIR=build/flow_grid THREADS=8``
built it in 12 minutes; the signal layers were not touched, but the tree and everything after it came out different.

============================  =========  ===========  ==========  ==============  ==============  ======
stage                         cells      WNS (ps)     TNS (ns)    hold WNS (ps)   overflow edges  DRC
============================  =========  ===========  ==========  ==============  ==============  ======
placement                     125,590    +28.7        0           -14.6 (ideal)   not routed
clock tree                    142,678    +0.3         0           +4.0            not routed
global route, before repair   142,678    -338.1       -46.2       -23.0           6
global route, after repair    145,231    -112.3       -14.9       +3.0            9
detailed route                145,231    -29.2        -1.779      +1.9                            0
ECO (routed repair)           145,257    -16.2        -1.554      +3.6                            0
finish (fill)                 145,257    -16.3        -1.562      +3.6
============================  =========  ===========  ==========  ==============  ==============  ======

The tree inserted 14,333 hold buffers (13,953 at registers, 380 at macro inputs) and reordered all 36,193 scan flops.
Port registers against the mean register arrival at SS: ``sa_*`` +0.5 to +14.2 ps, ``eg_*`` -15.8 to +23.1 ps,
``sb_*`` -17.2 to -8.4 ps; at FF ``sa_*`` -1.4 to +8.3, ``eg_*`` -7.6 to +14.7, ``sb_*`` -12.3 to -3.0 ps. Detailed
routing took 246 s on eight threads with no violation. The ECO stage kept all 1,260 port buffers; its router repair
undid rounds 3 and 4. Cell area is 24,248.8 um2, 68.9% of the core with the macros.

Static IR drop
--------------

``signoff run --only power,ir`` on this layout read 5.02% on VDD (35.2 mV, at bank 1's payload macro 0) and 5.56% on VSS
(38.9 mV, at bank 7's payload macro 3), at 411 mW. The drop now peaks at the macros of the north edge, between pads.

Of the 411 mW, 352 mW is macro power: the command adds ``power.macro_mw`` (the specification's 1.0 mW a register file and
1.5 mW for the peer table) to the power that the macros' Liberty views give, and the kit's register file view gives
7.5 mW of clock-pin power a macro at 1.4 GHz. The specification takes the macros at 1.0 and 1.5 mW, about 100 mW for
the whole block. That item stays open in ``signoff/pending`` as a ``tool:`` row, and ``make check-ir`` stands in: the
workload's instance power from the sign-off's ``power/instances.tsv`` with each macro at the specification's figure,
the same feed points, the kit's extraction-rule resistances, and the place-and-route tool's static analysis on the
final database. It reads 1.31% on VDD (9.1 mV) and 1.31% on VSS (9.2 mV), both at the north edge. Fed at one point in
the south-west corner (``tests/cases/ir_bad``), it reads 41.3% and 40.1% and fails, as it must. OpenROAD's own build,
given the same inputs from the DEF, reported 80.5% on VDD; that was not explained, and the check runs in the
place-and-route tool.

Layer RC
--------

``make check-rc`` compares each signal net's capacitance estimated at global routing with the sign-off's SS
extraction, for nets over 20 um, grouped by their main layer. The target (within 15% for 90% of nets) is missed on every
layer, with two estimators:

=====  ======  =================================  =================================
layer  nets    OpenROAD from the router's guides  the flow's own estimate
=====  ======  =================================  =================================
M2     496     47.0% within, median +5.2%         46.8% within, median +16.3%
M3     3,999   52.9%, +11.9%                      36.0%, +18.8%
M4     3,133   62.5%, +1.3%                       31.0%, +20.7%
M5     2,815   56.3%, +9.0%                       24.8%, +23.1%
M6     5,966   70.1%, +1.9%                       19.4%, +24.9%
M7     3,043   53.8%, +11.3%                      23.1%, +24.4%
=====  ======  =================================  =================================

The guide estimate is centred but spread from about -15% (10th percentile) to +31 to +43% (90th); the flow's own estimate
is 16 to 25% high with a similar spread. A per-layer scale would centre the second but not narrow either spread, which
comes from the estimate's lengths (guides run from gcell to gcell) and its fixed coupling. The item stays in
``signoff/pending``.

Sign-off
--------

``signoff run signoff/pag.toml -j 8 --record`` on this layout (``-D layout=build/flow_grid/13_finish``) ran from 04:04
to 04:57 and was stopped in the timing audits, when r15 had shown that the flow could close its own timing, so that
r15 could have the whole run. It had reported:

- PASS: lock, size, placement, structure, design, bench, grid, coverage, macros, crossings, equiv, lvs, rtl,
  parasitics, electrical (13 of 13), slack (36 of 36; worst setup on ``clk`` +10.7 ps at SS, worst hold +1.3 ps at SS
  and +3.6 ps at FF), corners, power (411 mW), gatesim (24 of 24), drc (109 of 544 windows), mutants (survivors 16
  and 21) and routing.
- OPEN: ir (5.02% and 5.56%, the ``tool:`` row above).
- Not reported: clocks, sdc, constrained, exceptions, levels, goals, faults, record.

Stage margins
-------------

``make check-margins`` reads the sign-off's ``report.json``, which a stopped run does not write, so these figures come
from the flow's stage reports and the sign-off's setup report of ``func`` at SS. Against the sign-off's +10.7 ps,
placement (+28.7 ps) was 18.0 ps better, over the 15 ps margin; the tree (+0.3 ps)
and global route (-112.3 ps) were within it. Placement times ideal clocks, so it sees none of the skew that the tree
brings (registers' arrivals at SS spread over about 40 ps). That led to r15.
