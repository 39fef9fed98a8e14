r12: the frozen RTL laid out with every flow fix, and its sign-off
===================================================================

Commits ``81d7f23`` (inverters of every family pass in the scan walk, and the tree stage checks that it walked every
flop) and ``abd5db1`` (5 ps of setup margin in the ECO stage) went into ``make eco THREADS=8`` from the floorplan (r11).
Its ECO stage ended at -8.5 ps after the router's repair loop undid its second of three rounds for too little gain.
Commit ``8b3b97b`` (six rounds, any gain kept) then reran the ECO stage alone on the same routed
database (r12), and ``make finish`` wrote the filled database and the GDS. The figures below are r12's; the stages up to
detailed routing are r11's.

============================  =========  ===========  ==========  ==============  ==============  ======
stage                         cells      WNS (ps)     TNS (ns)    hold WNS (ps)   overflow edges  DRC
============================  =========  ===========  ==========  ==============  ==============  ======
placement                     125,590    +28.7        0           -14.6 (ideal)   not routed
clock tree                    142,610    +1.8         0           +4.0            not routed
global route, before repair   142,610    -207.6       -76.3       -17.3           9
global route, after repair    146,889    -81.3        -0.638      +3.3            10
detailed route                146,889    -19.1        -1.704      -6.7                            0
ECO (routed repair)           147,052    -8.5         -0.137      +3.1                            0
finish (fill)                 147,052    -8.5         -0.142      +3.1
============================  =========  ===========  ==========  ==============  ==============  ======

The bank seeds held 27,376 registers and clock gates in their channels for the first spread. The tree stage reordered
all 36,193 scan flops and inserted 14,369 hold buffers (13,998 at registers, 371 at macro inputs). Detailed routing took
223 s on eight threads with no violation and no wiring fault. The ECO stage's router repair kept two of four rounds.
Cell area is 24,429 um2 (69.3% utilization with the macros).

The project's checks on this layout: ``make equiv`` on ``12_eco.v`` proved it equal to the RTL, ``make check-scan``
shifted all 17 chains correctly, and ``make check-slvt`` found 13.1% SLVT cells (19,245 of 147,052).

Sign-off
--------

The whole ``signoff run signoff/pag.toml`` on this layout passed slack (36 of 36 items: func setup at SS +16.3 ps, hold
at FF +3.4 ps), lvs, equiv, macros, power, parasitics, corners, size, placement, structure, grid and crossings, and a
run of drc alone (``--only drc -j 8``, 24 minutes, 109 windows drawn) passed. It failed electrical on one item,
port_buffers: the ECO stage's repair had folded ``sb_valid``'s input buffer into logic. r13 carries the fix.
