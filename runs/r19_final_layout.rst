r19: 30 ps of allowance before the tree (final layout)
=====================================================

r19 is r18's flow with a 30 ps setup allowance before the tree in place of 20 (commit ``c525b24``), built by
``make finish THREADS=8`` from an empty set of stamps. It gave exactly the databases of the 30 ps trial in
``runs/r18_port_reference.rst``, which ran at seven threads from r18's scan-stitched database.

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
