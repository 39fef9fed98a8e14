r21: hold buffers and area at the clock tree
============================================

Cause
-----

r20's routed block holds 140,188 cells, and 11,695 of them are hold buffers. Counted in its final DEF by
``flow/lib/hold.tcl`` (mode, then the driver of the buffer chain and its first load beyond the chain), on r20 rebuilt
by ``make finish`` at commit ``f4500bd`` in a folder of its own, whose reports of stages 11 to 13 equalled r20's byte
for byte (140,188 cells, +6.7 ps and +6.2 ps):

.. list-table::
   :header-rows: 1

   * - cause
     - r20, final DEF
   * - func, logic to register
     - 4,179
   * - func, input port to logic
     - 3,183
   * - shift, register to scan input
     - 2,289
   * - func, register to logic
     - 1,776
   * - func, logic to logic
     - 138
   * - func, logic to macro
     - 103
   * - shift, logic to scan input
     - 26
   * - func, register to register
     - 1
   * - total
     - 11,695

The tree stage inserted 9,105 of them and global routing 2,365. None of the classes comes from the function: each has a
cause in the clock tree, the chain order or the repair settings. This run finds each cause from the paths, removes it,
and lets hold repair shrink with it. Every trial ran from r20's placement (``8_place``, unchanged in r21) to the tree
stage at least; the trials' databases were kept outside the build folder.

What the paths showed
---------------------

A study of r20's tree stage just before hold repair timed every endpoint within 3 ps of failing hold (the flow's
margin) and grouped them by what starts and ends the path. At FF 1,341 input port paths missed by a median of 31.3 ps
and 677 register paths by a median of 0.1 ps; 501 scan hops by a median of 3.4 ps; 134 macro inputs by a median of
15.0 ps. At SS the input port paths missed by a median of 49.6 ps. Summed over endpoints, input port paths were 82% of
the delay that repair had to add at FF.

Input ports. The minimum input delay is 0 ps, counted from the reference register near the mean arrival. The hold
check sets that register's early latency (0.95 of about 404 ps at SS) against the input register's late latency
(1.05 of about 433 ps), so the derates alone take about 40 ps at SS and 24 ps at FF before any skew. The store ports'
input registers (the skid entries, 348 behind each of the four ingress slot gates) came 12 to 28 ps (SS) after the mean,
because the tree builder hung each slot gate on a leaf buffer of its own and built two more levels below it. The worst
path, ``sa_data[239]`` into ``u_ingress_a.g_slot[1].skid_entry[239]``, missed by 63.4 ps at SS: data at 405.0 ps
(reference latency 382.4 ps early, 21.5 ps through the port buffer), required at 468.4 ps (capture latency 454.3 ps
late, 8 ps uncertainty, 6.1 ps hold). Only ``sa_*`` and ``sb_*`` inputs missed; ``eg_ready`` and the ring inputs met.

Register paths. 642 of the 677 register paths ran between two clock-gated branches: mostly from ``u_steer``'s C2 gate
(722 registers) to its lane A and lane B gates (350 each), and from ingress B's slot gate to its C1 gate. The capture
side came a median of 23.6 ps after the launch side (midpoints, derates included). The C2 gate hangs on the second
buffer below the clock pin and the lane gates on its siblings, so the two paths share only about 60 ps (FF) of tree,
and the derates of the rest cost about 18 ps; the builder's own balance between the branches is within a few ps. The
clock gates' branches as a whole spread from -16.8 to +35.1 ps about the mean at SS (bank 6's tag and queue gates
late, bank 2's early), which is the builder's coarse balance of gated branches against the free tree.

Why 74.4 ps against 30 ps. The builder balances the nominal tree: its own figure is 18.2 ps of skew at 396.2 to
414.5 ps of latency (CTS-0901), inside the 30 ps limit, with 23.5 ps kept back for routing. The timer's spread of the
registers is 72.5 ps (CTS-0928) because it includes the 5% derates, late on the latest and early on the earliest
register, which add about 0.05 x (396 + 415) = 40 ps at SS, and the gated branches' spread. The sign-off's 74.4 ps
clock skew is the same kind of figure on the extracted block. With 400 ps of latency the derated spread cannot come
near 30 ps; the limit bounds the nominal balance, which the builder meets.

Scan hops. The chains were stitched by location before the tree, and the tree stage only grouped the flops of one leaf
together, keeping the leaves in stitch order. A hop between two leaves of different branches saw their skew and the
derates of their unshared clock paths. The flow's study on r21l (below) gives the skew that a hop affords at FF: its
clock-to-output and wire exceed the scan input's hold time and the 8 ps uncertainty by 15.7 ps (10th percentile) to
17.9 ps (median), derates included.

Macro inputs. 73 buffers at macro inputs, 134 write inputs missing at FF. r20's tree report counted 31 pins short of the
plan's offset (29 read clocks and two write clocks). The write clock of ``g_bank[7].u_bank.u_payload_1`` (-1.9 ps SS,
-15.4 ps FF) had climbed to ``clkbuf_leaf_17_clk``, a buffer whose net also fed the read gates of banks 5 and 6 and
spanned banks 5 to 7: its gate's clock input saw the clock 46 ps (FF) after that buffer's output. No read input missed
hold before repair at either corner.

Global routing. r20's global-route stage found 3 endpoints under the 3 ps margin and inserted 2,365 hold buffers: the
tool's hold repair also pads ends that meet the margin narrowly, as a reserve for routing. ``make hold-shift`` on r20's
tree stage (``scripts/hold_shift.tcl``, here run as a probe before it was a make target) timed each endpoint within
25 ps of failing on placement estimates and on global-route estimates of the same database: register paths moved by a
median of -0.1 ps (10th percentile -3.0 ps) at FF, input paths by +5.7 ps, scan hops by -0.1 ps. Three endpoints went
under the margin.

Fixes
-----

All at the tree stage, after the tree builder, in ``flow/cts.tcl``; settings in ``flow/settings.tcl``.

- Scan order by the tree. In each chain the leaf groups follow the tree depth first, and among branches under one
  buffer the later comes first, so that most hops share all of their clock path but the leaf and go from a later to an
  earlier leaf. The groups of the chain's first and last flops stay at its ends, beside the scan ports, which carry a
  budget in func too (in r21k the last flop of chain 14 lay across the die and setup repair started from -156.6 ps at
  ``scan_out[14]``). Chains keep their flops, lengths, ports and synchronizer pairs.
- Port register branches. A branch head (a clock gate, or else a leaf buffer) whose registers are at least 90% port
  registers of one group (the store ports' input registers, egress' launching registers) takes its clock from the tree
  cell that brings its registers' mean arrival at SS nearest the group's aim (-12 ps for ``sa_*`` and ``sb_*``, +8 ps
  for ``eg_*``), with every register within 20 ps of the mean at every corner, and a tree cell that drives nothing but
  one group's heads takes the buffer size nearest the aim. The 20 ps leave room for routing, which moved the south
  band's registers 8 to 12 ps further out (r20, r21l).
- Macro write clocks. A write clock still short of 40 ps (SS) and 20 ps (FF) after the climb tries the tree cells near
  its gate that drive no register, nearest first. Read clocks stay where the climb put them (plan, Clock and power).
- Tree cells left without loads by these moves are removed.
- Hold repair at the tree and global-route stages mends the ends under the margin and pads no others
  (``tools/hooks/hold_options.tcl``). The tree stage's margin stays 3 ps, the 10th percentile of the measured shift
  to global routing. The ECO stage's margin rises from 6 to 8 ps, because the sign-off's extraction read FF hold up to
  6.1 ps (median 0.8 ps) worse than the flow's on r21l.

Trials
------

Tree-stage cells and hold buffers (registers and macros), then what global routing added and, where the trial was
routed, the hold buffers in the ECO stage's DEF. Letters name the trial databases.

.. list-table::
   :header-rows: 1
   :widths: 7 45 10 18 20

   * - run
     - change
     - cells after the tree
     - hold buffers at the tree stage
     - later
   * - r20
     - (before)
     - 137,739
     - 9,105 (73 at macros)
     - global route 2,365; 11,695 routed
   * - r21a
     - scan order by the tree; slot gates climb while within 25 ps; no padding
     - 133,073
     - 4,379 (44)
     - global route 246; ECO 329; ECO stage +7.5 ps, +6.0 ps
   * - r21b
     - r21a with padding
     - 135,791
     - 7,097 (73)
     - global route 1,555
   * - r21c
     - r21a with BUFx16f and BUFx24 in the tree
     - 134,192
     - 5,199 (50)
     - latency 406 to 427 ps
   * - r21d
     - r21a with the builder's default slew aim
     - 136,078
     - 6,892 (41)
     - latency 411 to 430 ps
   * - r21e
     - r21a with SLVT tree cells
     - 134,081
     - 4,978 (2)
     - latency 345 to 367 ps
   * - r21f
     - r21a; every short macro clock tries the nearest tree cells, leaves included
     - 134,260
     - 5,697 (0)
     - mean register arrival +17 ps, ``sb_*`` -35 ps at SS
   * - r21g
     - r21a at 8 threads instead of 4
     - 133,073
     - 4,379 (44)
     - the same as r21a in every figure
   * - r21i
     - r21a; only write clocks, only cells that drive no register
     - 132,770
     - 3,965 (0)
     - global route 323
   * - r21j
     - r21i with port heads placed by prediction (no head moved)
     - 133,392
     - 4,644 (0)
     - global route 286
   * - r21l
     - r21i; chain ends kept; built by ``make finish``
     - 132,578
     - 3,940 (0)
     - global route 279; ECO 288; 4,649 routed
   * - r21m
     - r21l; every port head within 20 ps, egress leaves included
     - 133,781
     - 4,695 (0)
     - 5,347 routed (ECO margin 6 ps); 5,640 with 8 ps; 5,961 with 10 ps
   * - r21
     - r21m; the driver of a group's heads sized; tree cells without loads removed; ECO margin 8 ps
     - 133,045
     - 4,184 (0)
     - global route 231; ECO 544; 5,175 routed

r21h and r21k were stopped before the end of the tree stage. r21n repeated r21m's ECO stage alone with margins of 10
and 8 ps. r21b against r21a gives what padding cost at the tree stage (2,718) and at global routing (1,309). r21c to
r21e tried a faster tree: SLVT cells cut the latency by 50 ps but the builder's different balance gave 599 more hold
buffers, and stronger or default-aimed cells gave more of both; the tree cells stay. r21g shows that the thread count
does not change the result at 4 or 8.

r21l was routed and run through ``signoff run --only slack,electrical,clocks,power,ir,placement,routing,size`` (stopped
after 45 minutes, before ``clocks`` and ``power`` reported): slack passed with +10.1 ps setup (SS) but +0.8 ps hold
(FF), against the flow's own +6.1 ps; electrical, ir (1.17% VDD), routing, placement and size passed. Timed on the
sign-off's extraction with the tree report's method (every fifth register as the mean), its ``sa_*`` registers lay
-32.7 to -25.6 ps from the mean at SS and ``eg_*`` up to +34.7 ps, against the plan's window of about 30 ps: the slot
gates' only earlier place was the buffer above their own, 31 ps earlier at SS, and routing moved the south band
further out. The tree-stage review (``doc/design_review.rst``, DR-37 to DR-46) found the same and more; r21m and r21
answer it. What the port moves buy: r21j against r21l, 704 hold buffers at the tree stage, when the ``sa_*`` slot gates
moved one level up; r21 keeps them on their own buffer and sizes it from BUFx12 to BUFx6f, which moves them from
+12.0 to +2.5 ps at SS and buys 511 against r21m.

Hold margins by stage
---------------------

``make hold-shift`` on r21's tree stage (``build/checks/hold_shift/shift.txt``), hold slack per endpoint within 25 ps
of failing, from the tree stage's placement estimates to global-route estimates of the same database, margin 3 ps:

.. code-block:: text

   corner class                endpoints   median      p10      p90  under margin: tree  groute  newly
   fast   input->register            590     +5.0     -1.7     +6.1                   0      17     17
   fast   input->scan_in               4     -7.9    -21.8     -4.1                   0       2      2
   fast   register->macro           1577     +1.0     -0.1     +4.1                   0       0      0
   fast   register->register        4261     +0.1     -2.6     +2.5                   0     144    144
   fast   register->scan_in        28638     -0.1     -0.6     +0.5                   0      10     10
   slow   input->register             70     -0.5     -7.2     +1.0                   0       0      0
   slow   input->scan_in               2     -2.7     -3.5     -2.0                   0       0      0
   slow   register->register         336     -1.6     -5.5     +0.9                   0       0      0
   slow   register->scan_in           12     -2.3     -8.3     +0.6                   0       1      1

At FF, where hold binds, the 10th percentile of the classes with many endpoints is -2.6 ps or less, so the tree stage
keeps its 3 ps margin; the 174 endpoints that go under it are global routing's to mend (231 buffers). From the flow's
extraction of the routed block to the sign-off's, hold slack at FF moved by a median of -0.8 ps and at worst -6.1 ps on
r21l (2,510 endpoints within 15 ps on both, timed on r21l's final database with the flow's SPEF and with the sign-off's), so
the ECO stage mends to 8 ps.

Results
-------

Hold buffers by class, r20 and r21 (final DEF, ``13_finish_hold.txt``; r21's stages in ``9_cts_hold.txt``,
``10_groute_hold.txt`` and ``12_eco_hold.txt``):

.. list-table::
   :header-rows: 1

   * - cause
     - r20, tree stage
     - r21, tree stage
     - r20, final DEF
     - r21, final DEF
   * - func, logic to register
     - 3,180
     - 1,354
     - 4,179
     - 2,197
   * - func, input port to logic
     - 3,150
     - 2,797
     - 3,183
     - 2,837
   * - shift, register to scan input
     - 1,521
     - 26
     - 2,289
     - 59
   * - func, register to logic
     - 1,103
     - 3
     - 1,776
     - 68
   * - func, logic to macro
     - 73
     - 0
     - 103
     - 0
   * - other
     - 78
     - 4
     - 165
     - 14
   * - total
     - 9,105
     - 4,184
     - 11,695
     - 5,175

The final DEF also counts the 132 hold buffers that placement's repair leaves and those that setup repair adds, so it
is more than the sum of the stages' own insertions (4,184, 231 and 544).

Before repair at the tree stage (``9_cts_hold_before.txt``), input port paths still miss at FF by 42,986 ps summed over
1,340 endpoints (r20 at r21a's study: 46,490 over 1,341), register paths by 2,333 ps over 646, scan hops by 84 ps over
13 and no macro input misses; at global routing 152 endpoints are under the margin, the worst at +0.1 ps.

The tree (tree stage, ``9_cts.log`` and ``9_cts_clock.txt``): the builder's latency 396.2 to 414.5 ps and skew 18.2 ps
are r20's, because the builder runs before every change. Port registers against the mean register arrival at the tree
stage:

.. list-table::
   :header-rows: 1

   * - group
     - r20, SS
     - r21, SS
     - r20, FF
     - r21, FF
   * - ``sa_*``
     - +7.6 to +14.8
     - -1.9 to +5.3
     - +0.7 to +8.2
     - -4.3 to +3.0
   * - ``sb_*``
     - -19.0 to -4.7
     - -18.6 to -5.4
     - -9.1 to +2.1
     - -8.8 to +1.9
   * - ``eg_*``
     - +0.2 to +23.8
     - -3.3 to +19.7
     - -0.6 to +18.4
     - -1.2 to +15.9

All 81 macro clock pins hang as reported in ``9_cts_clock.txt``, whose offsets r21 times after the tree stage's repair
(r20's were timed before it): every write clock and the peer table's clock meet 40 ps (SS) and 20 ps (FF), the two
that did not in r20 now at +66.1/+42.6 ps and +56.2/+32.6 ps from tree cells beside them. 35 read clocks are short, 21
of them after the egress grant register at FF (down to -30.2 ps); no read input missed hold before repair.

.. list-table::
   :header-rows: 1

   * - figure
     - r20
     - r21
   * - cells, routed
     - 140,188
     - 133,451
   * - standard-cell area (um\ :sup:`2`)
     - 23,867.2
     - 23,376.1
   * - hold buffers in the final DEF
     - 11,695
     - 5,175
   * - flow's ECO stage, setup and hold (ps)
     - +6.7, +6.2
     - +5.5, +8.1
   * - global route before repair, setup (ps)
     - -185.8
     - -222.8
   * - first detailed route, setup (ps)
     - -71.9
     - -41.7
   * - SLVT share
     - 10.5%
     - 12.3%

``make check-scan`` (17 chains, no mismatch), ``make check-scan-traffic`` (155 packets correct after the scan test),
``make check-slvt`` and ``make check-floorplan`` passed on r21's final layout.
