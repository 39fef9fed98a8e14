r16: a nominal functional budget on the scan ports
===================================================

The first whole sign-off run in which the timing audits finished (r15) failed ``sdc`` on the scan ports in functional
mode: the constraints gave them input and output delays of zero, and the check wants a budget above zero. The same
failure had stopped CI's early sign-off. The constraints now give the scan ports a nominal 100 ps budget in ``func``
with a minimum of zero (and ``signoff/pag.toml`` states it under ``[[timing.port]]``); shift mode is unchanged. An early
run on r15's placed DEF (``signoff run --early``) then passed sdc (23 of 23), constrained and exceptions.

``make finish THREADS=8`` with that change alone gave the same netlist and placement as r15. The tree stage's repair
then saw the scan ports' new paths, so the tree and everything after it differ from r15:

============================  =========  ===========  ==========  ==============  ==============  ======
stage                         cells      WNS (ps)     TNS (ns)    hold WNS (ps)   overflow edges  DRC
============================  =========  ===========  ==========  ==============  ==============  ======
placement (with allowance)    126,549    +21.9        0           -14.6 (ideal)   not routed
clock tree                    149,954    -14.5        -0.027      +4.2            not routed
global route, before repair   149,954    -318.0       -81.4       -8.9            8
global route, after repair    154,324    -47.7        -1.514      +5.1            10
detailed route                154,324    -14.8        -0.037      +4.0                            0
ECO (routed repair)           154,333    +6.1         0           +4.0                            0
finish (fill)                 154,333    +5.7         0           +4.0
============================  =========  ===========  ==========  ==============  ==============  ======

The tree inserted 21,103 hold buffers (19,697 at registers, 1,406 at macro inputs). Port registers against the mean
register arrival at SS: ``sa_*`` -12.7 to -5.4 ps, ``eg_*`` -10.7 to +15.8 ps, ``sb_*`` -9.3 to +8.1 ps; at FF ``sa_*``
-7.8 to -0.8, ``eg_*`` -8.6 to +8.5, ``sb_*`` -4.0 to +8.1 ps. Detailed routing took 151 s on eight threads with no
violation. The ECO stage kept all 1,260 port buffers. Cell area is 25,124.9 um2 (70.6% with the macros).

Checks on this layout
---------------------

No whole sign-off run has been made on r16. ``signoff run --only slack,electrical -j 3`` passed both: slack 36 of 36,
with setup +7.3 ps (func, SS) and hold +2.6 ps (FF), +4.3 ps (TT) and +10.7 ps (SS); electrical 13 of 13.
``signoff run --only power,ir -j 3`` passed power. ``make check-margins`` on the slack run: placement +21.9 ps, tree
-14.5 ps and global route -47.7 ps against +7.3 ps, all within 15 ps, placement by 0.4 ps.

The project's checks: ``make equiv`` on ``12_eco.v`` EQUIVALENT, ``make check-scan`` passed on all 17 chains, ``make
check-slvt`` 13.3% (20,499 of 154,333), ``make check-route`` and ``make check-floorplan`` passed, ``make xprop``
passed. ``make check-rc`` against the slack run's SS extraction missed again: 50.4% (M2), 58.5% (M3), 65.9% (M4), 61.1%
(M5), 71.3% (M6) and 57.2% (M7) of nets within 15%, medians 0% to +10.4%, 10th percentiles -8.3% to -15.5% and 90th
+29.8% to +42.3%.

Static IR drop: the sign-off's ``ir`` read 5.03% (VDD, 35.2 mV) and 5.57% (VSS, 39.0 mV) at 413.5 mW, open on its
``tool:`` row; ``make check-ir`` with the macros at the specification's power (102.9 mW) read 1.36% (VDD, 9.5 mV) and
1.35% (VSS, 9.5 mV).

Repeatability
-------------

The flow's result is not repeatable. A clean checkout of the same flow inputs (``make ci THREADS=8`` at commit
``e13d3d9``) built the same netlist and the same database up to scan stitching, but its placement stage
differed from the timing-driven pass on: 125,986 cells and +31.2 ps with the allowance (r16: 126,549 and +21.9 ps). Its
ECO stage ended at -14.3 ps (149,293 cells), and ``make check-route`` stopped CI there, since ``signoff/pending`` no
longer listed a routed-stage setup miss. The placement stage, run again in r16's own build folder afterwards, gave the
clean checkout's placement too, while the same stage had given r16's placement twice before (for r15 and for r16).
The cause was not found. ``signoff/pending`` lists the routed-stage setup miss again, and r16's figures are those of
its own build, which the clean checkout does not reproduce.
