r03: bank-foot read register, flow on the new netlist
=====================================================

Netlist with the read data registered at each bank's foot: 107,943 cells, 36,193 flops (``make synth``). The flow ran
from the floorplan through global routing with the same settings as r02 (``make groute THREADS=8``, 9 minutes).

============================  =========  ===========  ==============  ==============
stage                         cells      WNS (ps)     hold WNS (ps)   overflow edges
============================  =========  ===========  ==============  ==============
placement                     123,082    -1.4         -14.5           not routed
clock tree                    150,657    -42.1        +3.2            not routed
global route, before repair   150,657    -1,053.7     -74.7           318
global route, after repair    164,397    -393.3       -127.7          1,066
============================  =========  ===========  ==============  ==============

The gather paths from r02 are gone from the top of the list at placement and after the clock tree. The clock tree
stage inserted 24,377 hold buffers (23,073 at registers, 1,304 at macro inputs), and 16,526 of them drive another hold
buffer, so about 8,000 endpoints got chains.

Cause at global routing
-----------------------

A path from bank 3's foot register to the gather register, timed with global-route parasitics::

    clock_trunk_1 .. clock_trunk_4   4 x BUFx12, each driving 99 to 131 fF
    clock_hub/Y                      BUFx12, 561.8 fF, slew 663.8 ps, 286.0 ps
    ...
    g_bank[3].u_bank.read_data[95]/CLK      1224.4 ps after the clock edge
    u_egress.gather_data[95]/CLK            1050.0 ps after the clock edge
    slack                                   -437.7 ps

The clock reaches the registers about 1.1 ns after the pin with global-route parasitics, against a mean of 437 ps at
the clock tree stage. The hub buffer drives the top level of the tree across the die alone, and the launch and capture
branches differ by 174 ps. The data part of the path (about 1 ns) runs through two 50 fF wires driven by BUFx3.

Next: the tree builder from the clock pin with a skew limit, without the hand-built trunk and hub (r04).
