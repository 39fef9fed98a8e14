r17: the stale placement of r16, the tree builder's slew aim, and estimates that foretell extraction
====================================================================================================

Why a clean build differed from r16
-----------------------------------

r16 ended its ECO stage at +6.1 ps, and a clean checkout of the same inputs at -14.3 ps (``runs/r16_scan_port_budget.rst``).
The cause is in the flow's make include: every stage reads the constraints (``open_stage``), but only the floorplan and
tree stages depended on them. When r16 changed the scan ports' functional budget, the floorplan stage ran again, gave the
same database, and so the stages up to placement were kept from r15: r16's placement had been timed with r15's
constraints. A clean build, and the placement stage run again by hand, timed it with r16's. Commit ``dda7dc5`` makes every
stage depend on the constraints. ``make finish THREADS=8`` then built the committed inputs from scratch (r17a) and gave
the clean checkout's cell counts and slacks at every stage (125,986 cells and +31.2 ps at placement, -14.3 ps after the
ECO stage): the flow repeats at a fixed thread count.

r17a: the failing paths
-----------------------

The ECO stage ended at -14.3 ps (TNS -51 ps, 17 endpoints), all on paths from the banks' flush queues into egress
(``u_egress.outstanding[3]`` -14.3 ps, ``u_egress.request[*]`` up to -6.4 ps) and into bank 2's input queue. The worst
launched from ``g_bank[6].u_bank.u_flush_fifo.head_valid`` at a clock latency of 531.8 ps (SS) and was captured at 401.0
ps (early), with 583 ps of data path: about 90 ps of the miss was clock skew. The router's repair stopped at -17.4 ps
before rerouting ("further steps gained less than they cost"); a trial with set_opt_config's weight of slack against area
at 20 ended at the same -14.3 ps, so the path was not a matter of sizing.

The tree builder reported 18.8 ps of skew and 436 to 455 ps of latency, but the timer read the registers' clock pins at
459 to 543 ps at SS after the tree stage. A walk of the tree with the timer's arrivals showed the late registers under a
few subtrees: 1,207 registers behind ``clkbuf_4_4_0_clk`` (a buffer with a single load, which the builder had added as
balancing delay) at a mean of 493 ps against 470 for the whole tree, behind ``clkbuf_5_1_0_clk``, which drove ten loads
(65 fF) with a 74 ps slew into a buffer that then took 86 ps. The builder's view and the timer's parted most where the
slews were slow.

Trials at the tree stage (from r17a's placement, four threads, judged at the tree stage):

=================================  =========  ============  ============  =================================
tree option                        cells      WNS (ps)      hold buffers  registers' clock at SS (timer)
=================================  =========  ============  ============  =================================
as r17a                            145,601    -1.3          17,413        459 to 543 ps
-max_skew 15 in place of 30        144,862    +0.7          15,781        (not measured)
-useful_skew 25                    145,601    -1.3          17,413        same tree as r17a
slew aim at 0.4 (-load_ratio)      140,584    +0.4          10,624        425 to 484 ps
=================================  =========  ============  ============  =================================

The sharper slew aim (its ratio at 0.4 of the default 0.6) took the tail of late registers away and 39% of the hold
buffers with it; the port registers stayed between -18.7 and +2.0 ps of the mean at SS, and the macros' clocks 44.7 ps
or more ahead of their leaf registers at SS (20.6 ps at FF). Carried on through routing and the ECO stage, it ended at
+5.8 ps (r17b: commit ``9d37705``, ``tools/hooks/cts_options.tcl``).

Estimates on global routes
--------------------------

The global-route stage read -358.9 ps before its repair and -87.6 ps after it, and detailed routing then gave -6.0 ps:
its estimates were pessimistic and its repair added cells that routing did not need. The tool's estimator, told the
platform's extraction rules (``tools/hooks/groute_estimates.tcl``), foretold the flow's own extraction of r17b for 83.7%
(M7) to 90.9% (M3) of nets over 20 um within 15%, against 39.2% (M6) to 79.8% (M2) from the layer RC alone. With it, from
r17b's tree, the global-route stage repaired to -71.8 ps with 1,638 fewer cells, detailed routing gave +1.1 ps and the
ECO stage +8.3 ps (trial at eight threads). Commit ``96c8c51`` adopts it: that is r17.

Stages of r17
-------------

``make finish THREADS=8`` at commit ``96c8c51`` (the earlier stages are r17a's and r17b's, and rebuilt from an empty
folder they come out the same):

============================  =========  ===========  ==========  ==============  ==============  ======
stage                         cells      WNS (ps)     TNS (ns)    hold WNS (ps)   overflow edges  DRC
============================  =========  ===========  ==========  ==============  ==============  ======
placement (with allowance)    125,986    +31.2        0           -15.3 (ideal)   not routed
clock tree                    140,584    +0.4         0           +4.8            not routed
global route, before repair   140,584    -275.1       -6.833      -18.3           7
global route, after repair    143,436    -71.8        -0.138      +7.4            12
detailed route                143,436    +1.1         0           +1.5                            0
ECO (routed repair)           143,438    +8.3         0           +3.1                            0
finish (fill)                 143,438    +8.1         0           +3.2
============================  =========  ===========  ==========  ==============  ==============  ======

The tree inserted 10,624 hold buffers (10,585 at registers, 39 at macro inputs), against 21,103 in r16. Port registers
against the mean register arrival at SS: ``sa_*`` -13.7 to -9.5 ps, ``eg_*`` -18.7 to +2.0 ps, ``sb_*`` -14.3 to -8.0 ps;
at FF ``sa_*`` -11.0 to -5.3, ``eg_*`` -14.7 to +0.9, ``sb_*`` -9.3 to -1.1 ps. Detailed routing took 78 s on eight
threads with no violation. The ECO stage kept two rounds of the router's repair and all 1,260 port buffers, and ended
with no negative endpoint, no router violation and no wiring fault. Cell area is 24,110.2 um2 (68.6% with the macros),
4.0% less than r16.

Sign-off on r17
---------------

``signoff run signoff/pag.toml -j 8 --record`` on r17 (commit ``c6ab178``) was stopped after its first 20 checks,
when slack had failed; lock, size, placement, structure, bench, design, grid, coverage, crossings, equiv, lvs, rtl,
power, macros, parasitics, electrical, corners and gatesim (24 of 24) had passed, and ir was open on its ``tool:`` row
(5.02% and 5.56%). Slack passed 33 of 36 items:

.. code-block:: text

   fail setup/func/SS: -0.022033 ns (at least 0), eg_ready to u_egress.packets_pending[2]$_SDFF_PP0_/D; 58 of 78156 endpoints miss, by 0.1965 ns in all
   fail hold/func/FF: -0.001021 ns (at least 0), g_bank[3].u_bank.u_flush_fifo.head_written[1]$_SDFFE_PP0P_/QN to g_bank[3].u_bank.u_read_sequencer.active$_SDFFE_PP0P_/D; 1 of 78151 endpoints miss, by 0.001021 ns in all

The flow had read +12.4 ps on the same setup path. Its input delay counted from ``g_bank[1].u_bank.u_flush_fifo
.entries[10][1]``, whose clock arrives 374 ps after the pin at SS (midway between early and late), against a mean of
407.5 ps over the registers; the sign-off counted from ``g_bank[2].u_bank.bitmap_mask[27]`` at 409 ps. The constraints
pick the register nearest the mean when they are read, and every stage behind the tree read them before its wires:
the choice was made on arrivals without wire delay. Read again after the extraction, the flow gave -21.7 ps on that
path, as the sign-off did. r16's tree happened to leave the two choices close. The fix (r18) reads the constraints
again once the stage's wires are in. The hold miss is on a path inside bank 3 that the flow read at +3.1 ps or better at
FF; the ECO stage gets 6 ps of hold margin in place of 3.
