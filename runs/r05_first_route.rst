r05: clock tree from the pin in the flow, first detailed routing
================================================================

The flow with the clock tree built from the ``clk`` pin (the r04 change, now in ``flow/cts.tcl``) and the scan chains
reordered by clock leaf ran from the floorplan on the bank-foot netlist (107,943 cells), with ``make route THREADS=6``.

============================  =========  ===========  ==============  ==============
stage                         cells      WNS (ps)     hold WNS (ps)   overflow edges
============================  =========  ===========  ==============  ==============
placement                     121,332    -4.9         -14.5           not routed
clock tree                    144,215    -61.4        +4.7            not routed
global route, before repair   144,215    -731.9       -72.7           397
global route, after repair    151,307    -341.9       -13.5           1,093
============================  =========  ===========  ==============  ==============

The clock tree stage inserted 19,199 hold buffers (18,205 at registers, 994 at macro inputs). Port registers against the
mean register arrival at SS: ``sa_*`` -9.6 to +2.9 ps, ``eg_*`` -10.7 to +38.5 ps, ``sb_*`` -9.5 to -0.5 ps. One egress
port register lies 8.5 ps outside the 30 ps window.

Worst paths
-----------

::

    placement:    u_ingress_b.skid_read -> u_ingress_b.c1_store[290]                 -4.9 ps
    clock tree:   eg_ready -> u_egress.u_buffer.u_port_gate.u_icg/ENA               -61.4 ps
    global route: g_bank[1].u_bank.u_queue.head[2] -> g_bank[1].u_bank.write_data[70]  -193.8 ps (after repair)

After the clock tree the worst path is the egress ready input into the enable of the port register's clock gate. The
gate's clock pin sits ahead of the leaf tree, so its enable has to settle earlier than a register's D, and ``eg_ready``
already spends 320 ps outside. The fix is in the RTL: the port register loads through a D-pin select on the free clock,
so that ``eg_ready`` reaches register D pins instead of a clock gate enable. It is not made in this run.

At global routing the C4 path from the queue head to the macro write registers is the worst. Global-route parasitics
cost this run 670 ps of WNS against the clock tree stage before repair, far more than the 15 ps stage margin allows,
and the cause is not yet known.

Detailed routing
----------------

Detailed routing of this run took about seven minutes on six threads and left no router violation and no wiring fault.
Its stage report gave +51.5 ps of setup slack, which is void: the stage extracted the parasitics but did not read them
back, so the timer saw ideal wires. The route and finish stages now read their extraction back before they report.

Two faults found on this database went into the next run (r06) together:

- Each scan output net still had the tie cell and port buffer that drove it before stitching, so every scan output had
  a second driver. The early sign-off also failed the functional-mode false path to ``scan_out`` (it matched no path)
  and the scan ports' missing delays in functional mode.
- The scan stitch now removes those cells and nets, and functional mode gives the scan ports zero delays in place of
  the false path.
