r04: clock tree built from the clock pin
========================================

Same placed database as r03. The clock tree stage was run with the hand-built trunk and hub left out, so the tree
builder starts at the ``clk`` pin on the west edge and builds its own balanced top level (``-max_skew 30``, non-default
rule on the root only). Everything after the tree is as in r03.

============================  =========  ===========  ==============  ==============
stage                         cells      WNS (ps)     hold WNS (ps)   overflow edges
============================  =========  ===========  ==============  ==============
clock tree                    143,090    -73.2        +5.0            not routed
global route, before repair   143,090    -775.1       -40.3           201
global route, after repair    149,819    -292.9       -23.3           947
============================  =========  ===========  ==============  ==============

The tree inserted 18,224 hold buffers (17,470 at registers, 754 at macros), against 24,377 in r03. Port registers against
the mean register arrival stay inside the 30 ps window at both corners:

::

    slow  sa_*  min -10.3 max -3.1     eg_*  min 0.5 max 18.2     sb_*  min -10.0 max -6.0
    fast  sa_*  min -8.3  max 2.5      eg_*  min -1.0 max 6.2     sb_*  min -5.9  max -0.9

Global routing is still far from closed (-293 ps, 947 overflow edges after repair).
