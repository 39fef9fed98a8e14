Correlation
===========

Layer RC
--------

The global-route stage repairs timing on its own estimate of each net's wires, so that estimate has to foretell what the
sign-off extracts. We judge it per routing layer, M2 to M7, on signal nets over 20 um of global route, each grouped by
the layer with most of its guide length. A net's error is (estimated - extracted) / extracted of its total capacitance,
and the target is 90% of each layer's nets within 15%.

The table below is what ``make check-rc`` prints (``scripts/check_rc.py``) for r19 (``runs/r19_rc_like_for_like.rst``)
at commit ``770006e``. ``nets`` counts the nets judged, ``left`` those left out, ``within`` those within 15%, and p10
and p90 are the 10th and 90th percentiles of the error.

.. code-block:: text

   layer     nets   left  within   share   median      p10      p90  result
   M2         602      0     321   53.3%   +11.8%    -7.2%   +29.2%  FAIL
   M3        3919      0    2739   69.9%    +8.9%    -7.0%   +23.6%  FAIL
   M4        3389      0    2750   81.1%    +5.1%    -5.4%   +20.2%  FAIL
   M5        2657      0    2078   78.2%    +4.0%    -8.5%   +20.9%  FAIL
   M6        5960      0    4624   77.6%    +6.2%    -5.2%   +21.9%  FAIL
   M7        2892      0    2229   77.1%    +6.0%    -6.4%   +22.2%  FAIL

Every layer misses the 90% target. No net is left out, because the reference is the first detailed route, whose cells,
places and nets are those of global routing. A net is left out only when its pins differ between the estimate and the
reference, which happens only when the reference is the sign-off's SPEF of the final layout (``RC_REFERENCE=signoff``).
There the ECO stage's repair left out 69 nets on r19, with the same shares to within 0.7 points.

How it is measured:

- The estimate is the flow's own, made by the place-and-route tool on ``10_groute.odb`` with the global-route hook,
  as that stage makes it.
- The reference is OpenROAD's extractor on ``11_route.def`` with the platform's rules, set up as the sign-off's. On
  r19's finished layout it gave the sign-off's SS extraction exactly.
- The check refuses two SPEFs that differ in design, in the ``PIN_CAP`` convention or by pin capacitance on load
  pins' nodes, or that hold under 95% of the DEF's nets with the same pins.

What limits it:

- The flow's own extraction reads 6% to 11% above the reference by layer (medians on r19), with the same rules. The
  estimate foretells that extraction, so its medians sit high.
- Guide lengths run from gcell to gcell, and short nets and nets of high fanout carry most of the tail.
- Clock nets, nets of 20 um or less, and nets mostly on M1, M8 or M9 are not judged.
