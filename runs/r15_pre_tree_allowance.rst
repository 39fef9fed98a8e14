r15: setup allowance for the tree's skew before it is built
===========================================================

In r14 placement timing was 18 ps better than the sign-off's, because placement times ideal clocks and the tree then
spreads the registers' clock arrivals over about 40 ps at SS. Commit ``bdb9c49`` adds ``pre_tree_setup_allowance``
(20 ps) to the setup uncertainty while the flow runs without a built tree: the constraints add it only when the flow
sets it and ``::clock_tree_built`` is 0, so synthesis and sign-off time as before, and the synthesized netlist came out
identical. The flow was first run on a copy of the repository with that change alone (``make finish THREADS=8``, 14
minutes); the build was then taken over as ``build/flow``.

============================  =========  ===========  ==========  ==============  ==============  ======
stage                         cells      WNS (ps)     TNS (ns)    hold WNS (ps)   overflow edges  DRC
============================  =========  ===========  ==========  ==============  ==============  ======
placement (with allowance)    126,549    +21.9        0           -14.6 (ideal)   not routed
clock tree                    150,170    -2.3         -0.004      +3.1            not routed
global route, before repair   150,170    -387.4       -102.5      -11.2           13
global route, after repair    153,378    -89.1        -1.258      +3.1            13
detailed route                153,378    -3.0         -0.006      +0.8                            0
ECO (routed repair)           153,386    +6.1         0           +4.0                            0
finish (fill)                 153,386    +5.7         0           +4.0
============================  =========  ===========  ==========  ==============  ==============  ======

The global placement stages were identical to r14's; the placement stage's timing-driven pass and repair then worked
to the allowance (959 more cells than r14). The tree reordered all 36,193 scan flops and inserted 21,075 hold buffers
(19,686 at registers, 1,389 at macro inputs), against 14,333 in r14. Port registers against the mean register arrival
at SS: ``sa_*`` -12.7 to -5.4 ps, ``eg_*`` -10.8 to +15.3 ps, ``sb_*`` -9.2 to +8.1 ps; at FF ``sa_*`` -7.8 to -0.8,
``eg_*`` -8.7 to +8.0, ``sb_*`` -3.9 to +8.1 ps. Detailed routing took 112 s on eight threads with no violation. The ECO
stage's router repair kept its first round and ended with no negative endpoint, no router violation and no wiring
fault, and kept all 1,260 port buffers. Cell area is 25,049.3 um2 (70.5% with the macros), 3.3% more than r14.

Sign-off
--------

``signoff run signoff/pag.toml -j 8 --record`` ran from 04:59 to 06:42 (the timing audits took from 05:11 to about
06:40) and ended ``SIGNOFF FAIL``: 26 checks passed, ``sdc`` failed, ``ir`` was open, and frozen, antenna, rebuilt, levels,
faults and record had nothing to judge (record wrote its 18 figures to ``runs/signoff.csv``). The console output and the
worst setup path are in ``runs/r15_signoff_excerpt.txt``.

- PASS: lock, size, placement, structure, bench, design, grid, coverage, crossings, equiv, lvs, rtl, power (413.2 mW),
  macros, electrical (13 of 13), parasitics, slack (36 of 36), corners, gatesim (24 of 24), routing, drc (109 of 544
  windows), mutants, exceptions (3 of 3), constrained (19 of 19), clocks (16 of 16) and goals (2 of 2).
- Setup slack +12.5 ps (func, SS, from a bank's flush queue read pointer to its head register); hold +3.4 ps (FF),
  +6.1 ps (TT) and +10.0 ps (SS).
- FAIL: sdc, input_delay/func and output_delay/func on the 17 scan inputs and outputs, whose functional budget of zero
  the check refuses ("max above 0"). r16 carries the fix.
- OPEN: ir, 5.03% (VDD) and 5.57% (VSS), the ``tool:`` row.
- The rtl check notes that 10 of 114,883 compare points (ingress A's ``c1_store`` bits 288, 289, 290 and seven more)
  rest on 20,000 random cycles rather than a proof.

``make check-margins`` on this run: placement +21.9 ps, tree -2.3 ps and global route -89.1 ps against +12.5 ps, all
within the 15 ps margin (placement 9.4 ps better).

The project's checks on this layout: ``make equiv`` on ``12_eco.v`` EQUIVALENT, ``make check-scan`` passed on all 17
chains, ``make check-slvt`` 13.8% (21,200 of 153,386), ``make xprop`` passed (310 core and 51 ring cycles with known
control outputs), ``make check-floorplan`` passed (65.4% after placement; band 56.4%, channels 55.0% to 59.5%), and
``make check-route`` passed.

Static IR drop
--------------

The sign-off reads 5.03% on VDD (35.2 mV) and 5.57% on VSS (39.0 mV), with the macros at their Liberty power plus the
specification's figure (the ``tool:`` row). ``make check-ir``, with the macros at the specification's power (102.6 mW in
all), reads 1.36% on VDD (9.6 mV) and 1.35% on VSS (9.4 mV).

Layer RC
--------

``make check-rc`` (OpenROAD's estimate from the router's guides against the sign-off's SS extraction) misses the target
on every layer again:

=====  ======  ======  =======  =======  =======
layer  nets    within  median   p10      p90
=====  ======  ======  =======  =======  =======
M2     607     47.8%   +9.4%    -15.4%   +40.9%
M3     3,873   55.7%   +10.8%   -8.8%    +37.5%
M4     3,279   66.0%   +0.5%    -13.9%   +32.4%
M5     2,729   62.2%   +7.8%    -9.4%    +36.3%
M6     6,002   71.5%   +1.0%    -12.3%   +29.5%
M7     3,004   55.5%   +10.3%   -9.1%    +38.8%
=====  ======  ======  =======  =======  =======

Mutant survivors
----------------

The sign-off's mutants passed with the same two survivors as r12 to r14.

- Survivor 16 holds the ``reset`` term of one tag register's clock gate at 0 (bank 3, context 9). The tag registers
  have no reset; their gate opens whenever the context is free and its set is at the head of the queue, so a tag is
  written before the context can be allocated, and a tag is compared only while its context is open
  (``rtl/pag_context_table.sv``). Every context is free after a core reset whatever the tag holds, so no port can show
  the change: the mutant is equivalent in function, read from the RTL.
- Survivor 21 inverts the peer table macro's clock. The bench sees no change in zero-delay simulation; this was not
  analysed further, and it stays listed as a weakness of the bench.
