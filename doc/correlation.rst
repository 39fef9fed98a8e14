Correlation
===========

Layer RC
--------

The global-route stage repairs timing on its own estimate of each net's wires, so that estimate has to foretell what the
sign-off extracts. We judge it per routing layer, M2 to M7, on signal nets over 20 um of global route, each grouped by
the layer with most of its guide length. A net's error is (estimated - extracted) / extracted of its total capacitance,
and the target is 90% of each layer's nets within 15%.

The table below is what ``make check-rc`` prints (``scripts/check_rc.py``) for r20, the release layout, in the release
run at commit ``46291f8`` (``runs/r20_release_run.rst``). Release 1.1's run at commit ``3292f8d`` printed the same
(``runs/r20_release_run_1_1.rst``). ``nets`` counts the nets judged, ``left`` those left
out, ``within`` those within 15%, and p10 and p90 are the 10th and 90th percentiles of the error.

.. code-block:: text

   layer     nets   left  within   share   median      p10      p90  result
   M2         523      0     420   80.3%    -1.3%   -13.5%   +15.6%  FAIL
   M3        3979      0    3349   84.2%    -0.6%   -13.5%   +13.2%  FAIL
   M4        3207      0    2824   88.1%    +0.2%    -9.7%   +14.7%  FAIL
   M5        2637      0    2215   84.0%    +0.2%   -11.4%   +16.0%  FAIL
   M6        5882      0    5103   86.8%    -0.3%   -11.1%   +14.7%  FAIL
   M7        2814      0    2379   84.5%    +0.2%   -11.5%   +16.0%  FAIL

On r21, release 1.2's layout, the same check in release 1.2's run at commit ``70f8aa1`` printed
(``runs/r21_release_run_1_2.rst``):

.. code-block:: text

   layer     nets   left  within   share   median      p10      p90  result
   M2         563      0     463   82.2%    -1.7%   -14.2%   +13.4%  FAIL
   M3        4112      0    3468   84.3%    -0.7%   -13.8%   +13.0%  FAIL
   M4        3338      0    2952   88.4%    -0.0%    -9.9%   +14.3%  FAIL
   M5        2849      0    2427   85.2%    +0.1%   -11.3%   +15.3%  FAIL
   M6        5838      0    5047   86.5%    -0.1%   -10.5%   +15.1%  FAIL
   M7        3090      0    2648   85.7%    +0.2%   -11.2%   +14.8%  FAIL

Every layer misses the 90% target on both layouts. No net is left out, because the reference is the first detailed route, whose cells,
places and nets are those of global routing. A net is left out only when its pins differ between the estimate and the
reference, which happens only when the reference is the sign-off's SPEF of the final layout (``RC_REFERENCE=signoff``).

The estimate reads the extraction rules scaled by layer (0.872 on M2 to 0.975 on M5), fitted on r19 and not refitted
for r20. On r19, before the scale, the same check gave 53.3% (M2), 69.9% (M3), 81.1% (M4), 78.2% (M5), 77.6% (M6) and
77.1% (M7), with medians of +4.0% to +11.8% (``runs/r19_rc_like_for_like.rst``).

How it is measured:

- The estimate is the flow's own, made by the place-and-route tool on ``10_groute.odb`` with the global-route hook,
  as that stage makes it.
- The reference is OpenROAD's extractor on ``11_route.def`` with the platform's rules, set up as the sign-off's. On
  r19's finished layout it gave the sign-off's SS extraction exactly.
- The check refuses two SPEFs that differ in design, in the ``PIN_CAP`` convention or by pin capacitance on load
  pins' nodes, or that hold under 95% of the DEF's nets with the same pins.

What limits it:

- The flow's own extraction reads 6% to 11% above the reference by layer (medians on r19), with the same rules. The
  scale takes that gap out of the estimate on average, but not net by net.
- Guide lengths run from gcell to gcell, and short nets carry most of the tail. On r19 nets of high fanout did too, but
  on r20 they do not, and the router moves many nets off their guides' main layer (Layer RC spread on r20, below).
- Clock nets, nets of 20 um or less, and nets mostly on M1, M8 or M9 are not judged.

Layer RC spread on r20
----------------------

``make rc-spread`` (``scripts/rc_spread.py``) bins the nets that ``make check-rc`` judged. It reads the check's
``nets.csv``, the global-route guides (``10_groute.guide``) and the first detailed route (``11_route.def``), and it
gives no verdict. We ran ``make check-rc`` on r20's first detailed route, rebuilt by ``make finish`` at commit
``8fc5f44``. It printed the table in Layer RC above to the decimal, and ``make rc-spread`` then read the same 19,042
nets. Each cell below gives the share within 15% and, in brackets, the number of nets.

By fanout (loads):

=======  ===========  =============  =============  ===========  =============  =============  =============
loads    M2           M3             M4             M5           M6             M7             all
=======  ===========  =============  =============  ===========  =============  =============  =============
1        75.7% (115)  66.9% (363)    85.0% (1,007)  81.1% (921)  85.0% (2,212)  82.0% (1,054)  82.5% (5,672)
2        78.9% (71)   75.3% (292)    89.6% (589)    86.3% (539)  89.6% (1,362)  87.5% (504)    87.3% (3,357)
3 to 4   82.7% (52)   78.0% (369)    87.6% (339)    85.9% (476)  86.8% (507)    86.4% (579)    85.1% (2,322)
5 to 8   83.9% (31)   79.1% (220)    90.5% (346)    84.4% (358)  85.5% (601)    84.6% (345)    85.3% (1,901)
9 to 16  81.2% (112)  85.7% (777)    89.3% (608)    83.1% (225)  86.8% (970)    83.1% (260)    86.2% (2,952)
17+      82.4% (142)  89.8% (1,958)  90.3% (318)    89.0% (118)  89.1% (230)    91.7% (72)     89.4% (2,838)
=======  ===========  =============  =============  ===========  =============  =============  =============

By guide length (um):

=========  ===========  =============  ===========  ===========  =============  =============  =============
um         M2           M3             M4           M5           M6             M7             all
=========  ===========  =============  ===========  ===========  =============  =============  =============
20 to 30   69.2% (185)  82.7% (1,814)  83.6% (676)  79.8% (817)  81.1% (888)    79.3% (695)    81.1% (5,075)
30 to 50   87.1% (132)  87.8% (1,619)  83.2% (822)  83.2% (883)  83.7% (1,673)  83.3% (1,050)  84.6% (6,179)
50 to 80   94.0% (83)   80.1% (443)    91.0% (949)  86.6% (576)  89.1% (1,821)  87.1% (612)    88.1% (4,484)
80 to 120  83.7% (104)  71.9% (89)     94.1% (640)  91.5% (259)  90.5% (1,238)  94.4% (302)    91.0% (2,632)
120+       63.2% (19)   64.3% (14)     90.8% (120)  90.2% (102)  91.6% (262)    87.1% (155)    88.8% (672)
=========  ===========  =============  ===========  ===========  =============  =============  =============

Short nets still carry the tail. Nets of 20 to 30 um reach 81.1% and nets of 80 to 120 um 91.0%. Fanout no longer
does. One load is the weakest bin at 82.5%, and 17 loads or more the best at 89.4%, where r19 had 67.7% at 17 or more
against 82.3% at two (``runs/r19_rc_like_for_like.rst``). The weakest large group is M3 nets with one load (66.9% of
363).

The router often routes a net mostly on another layer than its guides. A net's routed layer here is the one with most
wire length in the NETS section of ``11_route.def``, summed from point to point of each wire segment. Vias and patches
add no length, so a via stack counts on no layer. ``kept`` counts the nets whose routed layer is the main layer of
their guides.

=====  ======  ======  =====  ===========  ============  ======================
layer  nets    kept    share  kept within  moved within  moved mostly to
=====  ======  ======  =====  ===========  ============  ======================
M2     523     42      8.0%   95.2%        79.0%         M4 49%, M6 30%, M3 15%
M3     3,979   2,245   56.4%  88.9%        78.1%         M5 59%, M7 18%, M4 15%
M4     3,207   1,427   44.5%  89.3%        87.1%         M6 78%, M3 8%, M5 6%
M5     2,637   1,625   61.6%  83.6%        84.6%         M7 56%, M3 25%, M6 10%
M6     5,882   4,522   76.9%  86.1%        89.0%         M4 80%, M5 13%, M7 3%
M7     2,814   1,027   36.5%  88.1%        82.5%         M5 85%, M3 7%, M6 5%
all    19,042  10,888  57.2%  86.9%        83.7%         -
=====  ======  ======  =====  ===========  ============  ======================

Only 57.2% of the nets keep their main layer, 8.0% on M2 and 36.5% on M7. On M2, M3 and M7 the nets that keep it are
within 15% more often than those that move, so the router's layer choice is part of the miss. It is not all of it.
The nets that keep their layer reach only 83.6% on M5 and 86.1% on M6, and on those two layers the nets that move do
better.

A per-layer correction with a fanout term does not reach the target either. We fitted extracted = a × estimated + b ×
fanout + c on each layer's own r20 nets, once by plain least squares and once weighted by 1 / extracted², which
minimizes the relative error that the tolerance is stated in.

=====  =====  ========  =========  ============
layer  nets   check-rc  plain fit  relative fit
=====  =====  ========  =========  ============
M2     523    80.3%     86.4%      86.4%
M3     3,979  84.2%     86.5%      86.8%
M4     3,207  88.1%     88.4%      89.6%
M5     2,637  84.0%     85.7%      85.4%
M6     5,882  86.8%     86.7%      87.6%
M7     2,814  84.5%     84.8%      85.7%
=====  =====  ========  =========  ============

Both fits are in sample, and neither reaches 90% on any layer, so no correction of this form can pass.

What limits layer RC on r20:

- The spread is per net and about as wide as the tolerance, with 10th and 90th percentiles of about -13% and +15%
  around medians within 1.3% of zero.
- Short nets carry most of the tail. High fanout no longer does.
- The router moves the main layer of 42.8% of the judged nets away from that of the guides, which the estimate follows.
- No per-layer scale with a fanout term and a constant passes, even fitted on the same nets (84.8% to 88.4% by
  plain least squares, 85.4% to 89.6% weighted by relative error).

We did not try an estimate that follows the router's layer choice, and the fits were not judged on another layout.

Stage timing
------------

The flow closes timing on its own view of each stage's wires, so each stage's worst setup slack has to foretell the
sign-off's. ``make check-margins`` (``scripts/check_margins.py``) prints the table below from the flow's stage reports
and the sign-off's ``func`` SS setup slack of the same layout; a stage may read at most 15 ps better than the sign-off.
The figures are r20's (``runs/r20_macro_clock_gates.rst``).

.. code-block:: text

   stage          flow WNS  sign-off WNS  difference  result
   8_place            22.4           8.8        13.6  pass
   9_cts               0.0           8.8        -8.8  pass
   10_groute         -12.5           8.8       -21.3  pass
   setup slack in ps; sign-off setup_slack_func_SS_ns; the flow may read at most 15 ps better

Every stage is within the bar. ``make check-margins`` printed this table on r20 against ``signoff run --only
slack,electrical,clocks,power,ir``, and the same table in the release run's ``make checks`` against its own sign-off
report (``runs/r20_release_run.rst``).

On r21 the same check in release 1.2's run (``runs/r21_release_run_1_2.rst``) printed:

.. code-block:: text

   stage          flow WNS  sign-off WNS  difference  result
   8_place            22.4          11.7        10.7  pass
   9_cts               1.2          11.7       -10.5  pass
   10_groute         -52.8          11.7       -64.5  pass

How it is measured:

- Placement is timed on placement estimates with a 30 ps allowance for the tree's skew, the tree stage on placement
  estimates with the tree built, and global routing on the router's estimates with the extraction rules scaled by layer
  (Layer RC above).
- The sign-off times the finished layout on its own extraction at SS, after the ECO stage's repair.

What limits it:

- Placement reads best, because its allowance for the skew of a tree not yet built is an average. It stays within the
  bar by 4.3 ps on r21, by 1.4 ps on r20 and by 1.7 ps on r19.
- On r21 global routing reads 64.5 ps worse than the sign-off. Its repair starts from -222.8 ps (r20: -185.8 ps), a
  difference whose cause was not traced, and the ECO stage's routed repair closes what it leaves.
- Global routing reads worse than the sign-off. Its estimates foretell the sign-off's extraction, but the repair after it
  and the ECO stage's routed repair still change the worst paths before sign-off.

