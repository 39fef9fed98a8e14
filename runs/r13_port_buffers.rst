r13: every port buffer kept, and the first static IR verdict
=============================================================

r12's whole sign-off failed only on one port buffer: the ECO stage's repair had folded ``sb_valid``'s input buffer into
logic. Commit ``4d59a50`` sets every port buffer ``dont_touch`` in the ECO stage and puts back one that an earlier stage
removed. r13 is ``make finish THREADS=8`` from an empty build folder at commit ``48bf075`` (whose flow inputs equal
``4d59a50``'s); it took 12 minutes and reproduced the r11 stages up to detailed routing exactly.

============================  =========  ===========  ==========  ==============  ==============  ======
stage                         cells      WNS (ps)     TNS (ns)    hold WNS (ps)   overflow edges  DRC
============================  =========  ===========  ==========  ==============  ==============  ======
placement                     125,590    +28.7        0           -14.6 (ideal)   not routed
clock tree                    142,610    +1.8         0           +4.0            not routed
global route, before repair   142,610    -207.6       -76.3       -17.3           9
global route, after repair    146,889    -81.3        -0.638      +3.3            10
detailed route                146,889    -19.1        -1.704      -6.7                            0
ECO (routed repair)           147,063    -13.4        -0.779      +3.2                            0
finish (fill)                 147,063    -13.4        -0.791      +3.2
============================  =========  ===========  ==========  ==============  ==============  ======

The ECO stage kept all 1,260 port buffers and restored ``sb_valid``'s. Cell area is 24,427.5 um2.

Sign-off
--------

``signoff run signoff/pag.toml -j 8 --record`` ran from 02:39 to 04:03 and was stopped while the timing audits (the
``clocks``, ``sdc``, ``constrained`` and ``exceptions`` checks, one thread each for ``func`` and ``shift`` at SS) were
still running after an hour, so that the layout of r14 could take the machine. It had reported:

- PASS: lock, size, placement, design, bench, structure, grid, coverage, crossings, equiv, lvs, macros, electrical
  (13 of 13, so the port-buffer item of r12 is closed), parasitics, corners, slack (36 of 36), rtl, power, gatesim
  (24 of 24), routing, drc (109 of 544 windows drawn), mutants (survivors 16 and 21, as before).
- FAIL: ir. Static drop 26.1% on VDD (183 mV) and 24.0% on VSS (168 mV), both worst at bank 7's payload macro 3 in the
  north-east corner, against 2.5%.
- Not reported: clocks, sdc, constrained, exceptions, levels, goals, faults, record.

The drop map (the worst drop in each 25 um square) grew from west to east even at the feed points, and the average drop
was 69 mV. The command judges 411 mW: 59 mW of standard cells and 352 mW of macros, because it adds the specification's
1.0 mW a register file to the 7.5 mW of clock-pin power that the kit's Liberty view of the register file gives at 1.4 GHz.
The grid had 1.6 um M8 and M9 straps on a 10.8 um pitch, one feed point per strap under a pad, and no pad east of
x = 283 um. The remedies went into r14.

The project's own checks on this layout: ``make equiv`` on ``12_eco.v`` EQUIVALENT, ``make check-scan`` passed on all 17
chains, ``make check-slvt`` 13.0% (19,051 of 147,063), ``make xprop`` passed.
