r08: placement trials with bank fences and with a free placement
================================================================

Both trials start from r07's floorplan database (109,004-cell netlist) and stop at global routing, in a build folder of
their own with the stage scripts run one by one on four threads.

==================================  ==========  =========  ============  ==========  ===============  ==============
trial                               placed      WNS (ps)   tree WNS      hold        global route     overflow edges
                                    cells       placed     (ps)          buffers     WNS before (ps)  before repair
==================================  ==========  =========  ============  ==========  ===============  ==============
r07, for comparison                 122,604     +13.8      -48.8         23,513      -460.3           1,375
fences: each bank's registers in    129,875     +24.6      -62.1         10,301      -450.5           over 20,000
its channel for the whole flow
free placement with its timing      123,643     +15.1      -93.8         26,214      -869.5           1,172
and routability aims                                                                                  (2,302 after)
==================================  ==========  =========  ============  ==========  ===============  ==============

Fences
------

Each bank's named cells (3,422 registers and clock gates) went into a region over its own channel. The banks then sat in
their channels, but the placer keeps every other cell out of a region that holds cells, and with a flat netlist the
banks' own logic has no bank name. That logic was pushed into the strip between the band and the macros, and global
routing overflowed at over 20,000 edges there (the report stops counting at that number), across the whole width at
y = 40 to 80 um. The tree also came out with 74.4 ps of skew. Fences for the whole flow were dropped.

Free placement
--------------

With the ports fixed and the placer's timing and routability aims on, the banks' registers still spread over the die
(bank 0's queue from x = 8 to 286 um). Repair at global routing added 12,454 cells and the overflow rose to 2,302 edges,
more than r07's, so this alone does not make the design routable.

Decision
--------

Seeds: the regions hold the bank registers only for a first spread, then go, and the rest of the cells are spread around
the seeds held in place (r09).
