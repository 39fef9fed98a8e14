Correlation
===========

Layer RC
--------

The global-route stage repairs timing on its own estimate of each net's wires, so that estimate has to foretell what the
sign-off extracts. We judge it per routing layer, M2 to M7, on signal nets over 20 um of global route, each grouped by
the layer with most of its guide length. A net's error is (estimated - extracted) / extracted of its total capacitance,
and the target is 90% of each layer's nets within 15%.

The table below is what ``make check-rc`` prints (``scripts/check_rc.py``) for r20, the release layout, in the release
run at commit ``46291f8`` (``runs/r20_release_run.rst``). ``nets`` counts the nets judged, ``left`` those left
out, ``within`` those within 15%, and p10 and p90 are the 10th and 90th percentiles of the error.

.. code-block:: text

   layer     nets   left  within   share   median      p10      p90  result
   M2         523      0     420   80.3%    -1.3%   -13.5%   +15.6%  FAIL
   M3        3979      0    3349   84.2%    -0.6%   -13.5%   +13.2%  FAIL
   M4        3207      0    2824   88.1%    +0.2%    -9.7%   +14.7%  FAIL
   M5        2637      0    2215   84.0%    +0.2%   -11.4%   +16.0%  FAIL
   M6        5882      0    5103   86.8%    -0.3%   -11.1%   +14.7%  FAIL
   M7        2814      0    2379   84.5%    +0.2%   -11.5%   +16.0%  FAIL

Every layer misses the 90% target. No net is left out, because the reference is the first detailed route, whose cells,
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
- Guide lengths run from gcell to gcell, and short nets and nets of high fanout carry most of the tail.
- Clock nets, nets of 20 um or less, and nets mostly on M1, M8 or M9 are not judged.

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

How it is measured:

- Placement is timed on placement estimates with a 30 ps allowance for the tree's skew, the tree stage on placement
  estimates with the tree built, and global routing on the router's estimates with the extraction rules scaled by layer
  (Layer RC above).
- The sign-off times the finished layout on its own extraction at SS, after the ECO stage's repair.

What limits it:

- Placement reads best, because its allowance for the skew of a tree not yet built is an average. It stays within the
  bar by 1.4 ps, as it did on r19 by 1.7 ps.
- Global routing reads worse than the sign-off. Its estimates foretell the sign-off's extraction, but the repair after it
  and the ECO stage's routed repair still change the worst paths before sign-off.

