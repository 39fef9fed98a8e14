r18: port budgets measured with the wires in
============================================

r17's sign-off failed setup by 22 ps on paths from ``eg_ready``, which the flow had read as met
(``runs/r17_clock_slew_aim.rst``). The constraints count each port budget from the register nearest the mean clock
arrival, and that register is chosen when they are read. Every stage behind the tree read them before its wires, so
the choice rested on arrivals without wire delay. Commit ``96f967e`` reads the constraints first as before the tree,
then loads the stage's wires (the placement estimate, or the extraction that the ECO and finish stages work on), and
reads them again. The ECO stage also works to 6 ps of hold margin instead of 3, since r17's sign-off read a hold miss
of 1.0 ps at FF where the flow had read at least +3.1 ps.

``make finish THREADS=8`` rebuilt every stage, because the stage library changed; up to the tree the databases are
r17's.

============================  =========  ===========  ==========  ==============  ==============  ======
stage                         cells      WNS (ps)     TNS (ns)    hold WNS (ps)   overflow edges  DRC
============================  =========  ===========  ==========  ==============  ==============  ======
placement (with allowance)    125,986    +31.2        0           -15.3 (ideal)   not routed
clock tree                    140,584    +0.4         0           +4.8            not routed
global route, before repair   140,584    -202.4       -8.547      -10.5           10
global route, after repair    143,307    -37.5        -0.087      +6.3            7
detailed route                143,307    -41.1        -0.165      +5.7                            0
ECO (routed repair)           143,315    +7.3         0           +6.2                            0
finish (fill)                 143,315    +7.0         0           +6.2
============================  =========  ===========  ==========  ==============  ==============  ======

With the reference register chosen on estimated wires, the global-route repair now saw the port paths and worked to
-37.5 ps; detailed routing then read -41.1 ps, because its report still counts from a register chosen on placement
estimates. The ECO stage, which chooses on its own extraction, kept two rounds of the router's repair and ended at
+7.3 ps with no router violation and no wiring fault. Cell area is 24,097.1 um2 (68.6% with the macros).

Sign-off slack and the stage margins
------------------------------------

``signoff run signoff/pag.toml --only slack,electrical -j 3`` on r18 passed both: slack 36 of 36, setup +13.5 ps
(func, SS), hold +4.5 ps; electrical 13 of 13. The flow's ECO stage had read +7.3 ps, so the flow now reads port paths
no better than the sign-off does.

The stage margins then missed at placement: +31.2 ps there against +13.5 ps, 17.7 ps better where 15 is the most
allowed (the tree stage, +0.4 ps, and global routing, -37.5 ps, are within it). The tree of r17 spreads the registers'
clock arrivals over about 59 ps at SS by the timer, so half of that is an allowance of about 30 ps rather than 20.
Trials from r18's scan-stitched database at seven threads, through the ECO stage:

==========  =================  ===========  ===========  ===========================
allowance   placement WNS      ECO WNS      sign-off     placement against sign-off
==========  =================  ===========  ===========  ===========================
20 (r18)    +31.2 ps           +7.3 ps      +13.5 ps     17.7 ps better
30          +24.5 ps           +7.2 ps      +11.2 ps     13.3 ps better
40          +26.8 ps           +6.7 ps      not run
==========  =================  ===========  ===========  ===========================

The sign-off figure of the 30 ps trial is from ``signoff run --only slack -D layout=build/flow_a30/12_eco`` (hold
+5.8 ps), without fill. At 40 ps the placement's repair worked further and read better again. Commit ``c525b24`` sets
30 ps: that is r19.
