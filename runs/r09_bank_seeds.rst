r09: bank seeds, the first layout that meets timing at sign-off
================================================================

Commit ``272455e``: bank seeds in ``flow/global_place.tcl``, placement with its timing and routability aims, and the ECO
stage on the routing stage's extraction with the router's own repair loop, on the r07 netlist (109,004 cells).
A trial from r07's floorplan database stopped at global routing; ``make eco THREADS=8`` then ran the same flow from the
floorplan and reproduced the trial's figures exactly, and ``make finish`` wrote the filled database and the GDS.

============================  =========  ===========  ==========  ==============  ==============  ======
stage                         cells      WNS (ps)     TNS (ns)    hold WNS (ps)   overflow edges  DRC
============================  =========  ===========  ==========  ==============  ==============  ======
placement                     125,831    +27.9        0           -14.6 (ideal)   not routed
clock tree                    141,893    +2.2         0           +3.4            not routed
global route, before repair   141,893    -302.9       n/a         -12.6           12
global route, after repair    145,716    -92.1        -3.5        +4.6            12
detailed route                145,716    -4.0         -0.019      +5.5                            0
ECO (routed repair)           145,719    -1.9         -0.005      +5.5                            0
finish (fill)                 145,719    -2.0         -0.006      +5.5
============================  =========  ===========  ==========  ==============  ==============  ======

The tree stage inserted 13,684 hold buffers (13,021 at registers, 663 at macro inputs), against 23,513 in r07. Port
registers against the mean register arrival at SS: ``sa_*`` -11.2 to -3.4 ps, ``eg_*`` -8.2 to +12.9 ps, ``sb_*`` -11.1
to -1.2 ps. Detailed routing took 206 s on eight threads, and the whole flow from the floorplan about 25 minutes.

Sign-off
--------

``signoff run signoff/pag.toml -j 4 --record`` on ``build/flow/13_finish.def`` and ``build/flow/pag.gds``:

::

    PASS  lock, size, design, placement, structure, grid, bench, crossings, lvs, macros, rtl, coverage,
          parasitics, corners, power
    FAIL  equiv        pending/registers: nothing fails under the pending row pag:equiv:registers: remove the row
    FAIL  electrical   pending/*: nothing fails under the pending row pag:electrical:*: remove the row
    FAIL  slack        pending/setup/func/*, output_setup/func/SS, hold/*: nothing fails under the pending rows

Setup and hold slack, the output port, slew and capacitance, and the equivalence of the routed netlist all pass. The
three checks fail only because the pending rows of r06 still stand; they are removed for the next run. The project's
``make equiv`` on ``12_eco.v`` proved the routed netlist equal to the RTL in under a minute.

Scan
----

``make check-scan`` on this layout failed on chain 9: all 68 checked bits came out inverted. The scan reorder had walked
back from the scan output through an inverter that repair had put on the last flop's output. Fixed in the tree stage
for r10, where the walk passes buffers only.
