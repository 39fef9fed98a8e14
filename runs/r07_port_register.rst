r07: egress port register on the free clock, equivalence fault found, detailed routing not closed
=================================================================================================

Commits ``fb6ae1e`` to ``d61d2eb``. The egress port register now loads through a multiplexer on the free clock in
place of a clock gate whose enable depended on ``eg_ready`` (the r05 miss). Synthesis gave 109,004 cells (107,943 in
r06). ``make eco THREADS=8`` ran from the floorplan.

============================  =========  ===========  ==============  ==============
stage                         cells      WNS (ps)     hold WNS (ps)   overflow edges
============================  =========  ===========  ==============  ==============
placement                     122,604    +13.8        -14.5 (ideal)   not routed
clock tree                    148,802    -48.8        +3.7            not routed
global route, before repair   148,802    -460.3       -109.1          1,375
global route, after repair    161,002    -293.0       -50.9           2,169
detailed route                161,002    failed       failed          n/a
============================  =========  ===========  ==============  ==============

The ``eg_ready`` path into the clock gate enable is gone from the worst paths after the tree. The clock tree stage
inserted 23,513 hold buffers (20,866 at registers, 2,647 at macro inputs).

Detailed routing did not close: the router stopped with 1,677 violations and 114 wiring faults after six rounds (24
minutes) and named the wires over the macros of bank 4 as the main cause. The stage's extraction then refused the layout (647 faults) and the stage failed.
Global routing had overflowed at 2,169 edges, most of them horizontal in a 20 um wide column at x = 200 to 220 um over
the whole height of the die, where the back-to-back macro stacks of banks 4 and 5 leave only M6 for horizontal wires.

Equivalence fault of r06
------------------------

The 40 registers that sign-off found unequal in r06 (queue entry bit 327 and ``head_page[31]`` of every bank) come from
the scan reorder after the clock tree. To reconnect a chain's end, it walked back from the scan output through
buffers and took the first input it reached. On chain 0 that was a repair buffer on the last flop's output, which also
fed that flop's functional loads, so ``u_steer.lane_b_store[327]`` was replaced by an aperture mask bit at 40 register
inputs. The walk now stops at a net that has other loads. This fix is in r07's tree stage.

Placement
---------

With the routed run failed, the placement was read cell by cell. Each bank's queue and context registers were spread
over most of the die (bank 0's queue from x = 8 to 286 um, bank 6's contexts near bank 0's macros), so the paths from
the banks' registers to their own macros and to the gather crossed the macro walls. In r06 the worst gather path ran
214 um for a start-to-end distance of 38 um, with 461 ps in wires against a best of 14 ps.

The placement stage also ran with the ports left free to move, which in this placer switches its timing and
routability aims off although the pins were fixed. Both points went into the placement trials of r08 and r09.
