r19: layer RC judged like for like
==================================

``make check-rc`` on r19 missed on every layer (53.3% to 81.2% of nets within 15%, ``runs/r19_final_layout.rst``). It
compared the flow's estimate at global routing with the sign-off's SS extraction of the final layout, after the ECO
stage had resized cells, added hold buffers and rerouted nets. The flow's own extraction, which the estimate was made to
foretell (``runs/r17_clock_slew_aim.rst``), also read 4% to 12% above the sign-off's with the same rules file. This
record separates the two causes. All figures are from r19's databases at commit ``770006e``.

The reference
-------------

The check now judges against the sign-off's extractor run on the first detailed route (``11_route``). That stage only
routes, so its cells, their places and the pins of all 149,356 nets are those of ``10_groute`` (compared in the two
DEFs), and no net has to be left out. ``scripts/rc_extract.tcl`` extracts as the sign-off does, with OpenROAD's
extractor, the platform's rules at their only model and the sign-off's via resistances. Run on r19's ``13_finish.def``
it reproduced the sign-off's ``SS.spef`` exactly, every line after the header's date.

The other way, the sign-off's SPEF with every net left out that the ECO stage touched, was measured too. Between
``10_groute`` and ``13_finish`` the ECO stage added 35 cells, resized 80 and moved 33, and the routes of 1,349 nets
differ between ``11_route`` and ``13_finish``. Of the nets over 20 um that leaves out 1,374 (7.1%). We did not choose it
because a reroute can only be told from the DEF's text, and it judges fewer nets for the same result.

Where the 4% to 12% comes from
------------------------------

On r19's finished layout, net by net (49,161 nets over 1 fF), the flow's extraction reads a median of +10.1% over the
sign-off's (10th percentile +5.1%, 90th +18.2%). It puts 68% more on ground and 37% less on couplings, in sums over all
nets. The following were ruled out, each by extracting again and comparing:

- Pin capacitance. Both SPEFs say ``PIN_CAP NONE``, and both put almost nothing on load pins' own nodes (medians 0.004
  and 0.002 fF, against 0.268 fF for the kit's least input pin).
- Rules and corner. Both read ``rcx_patterns.rules``, which holds one model. Choosing that model and setting the
  sign-off's via resistances moved no capacitance in the place-and-route tool.
- The database rebuilt from DEF. The tool's extraction of ``13_finish.def`` read back with the LEFs equals that of
  ``13_finish.odb``.
- The tool. OpenROAD's extractor on the sign-off's ``final.odb`` with the flow's set-up gave the sign-off's SPEF.

The gap is therefore the place-and-route tool's own extractor against OpenROAD's, with the same rules. None of the
tool's extraction options that we tried (its older engine versions, its neighbour reach, context depth, coupling
threshold) reproduced OpenROAD's figures: the closest medians were +3.8% and +7.8%, with other spreads. The check
judges against OpenROAD's extractor alone. The gap by main layer on ``11_route`` is +10.7% (M2), +10.9% (M3), +8.1%
(M4), +7.4% (M5), +6.1% (M6) and +6.7% (M7), and it grows with fanout (+6.3% at one load, +11.7% at 17 or more) and
falls with length (+9.6% at 20 to 30 um, +5.5% at 120 to 200 um).

Results
-------

Nets over 20 um by global route, within 15%, median error, and 10th and 90th percentiles. The first two columns are
``make check-rc`` with ``SIGNOFF_SPEF`` set to the sign-off's SPEF (69 nets with changed pins left out) and with the
default reference. The third is the estimate of the proposed per-layer rules scale, fitted on these same nets, so it is
no test of the scale.

=====  ==============================  ===============================  ===========================
layer  sign-off SPEF (final layout)    first detailed route (default)   scaled rules, fitted on r19
=====  ==============================  ===============================  ===========================
M2     600: 53.3%, +11.8 (-7.2/+29.4)  602: 53.3%, +11.8 (-7.2/+29.2)   76.6%, +1.3 (-16.1/+15.6)
M3     3,914: 69.6%, +8.9              3,919: 69.9%, +8.9 (-7.0/+23.6)  83.7%, +0.0 (-14.0/+13.4)
M4     3,380: 81.2%, +5.2              3,389: 81.1%, +5.1 (-5.4/+20.2)  88.8%, -0.6 (-10.4/+13.7)
M5     2,644: 78.3%, +4.2              2,657: 78.2%, +4.0 (-8.5/+20.9)  83.3%, -0.5 (-12.3/+15.6)
M6     5,934: 77.7%, +6.2              5,960: 77.6%, +6.2 (-5.2/+21.9)  86.9%, +0.3 (-10.6/+14.9)
M7     2,878: 76.4%, +6.1              2,892: 77.1%, +6.0 (-6.4/+22.2)  85.0%, +0.0 (-11.7/+15.0)
=====  ==============================  ===============================  ===========================

The ECO stage was not the cause: like for like, the shares moved by 0.7 points at most. With the ECO's nets left out of
the sign-off's SPEF the shares were 51.7% to 80.6%. Against the flow's own extraction of ``11_route`` the same estimate
is within 15% for 82.2% (M2) to 90.3% (M4), with medians of -2.9% to +1.2%.

The spread
----------

Binned by fanout, length, share of the guides over macros and the routing use of the gcells crossed (guides a gcell over
its tracks on that layer, from ``10_groute.guide``), 4,363 of the 4,678 nets outside 15% lie above it. Short nets and
high fanout carry the tail: 65.1% within at 20 to 30 um against 92.9% at 120 to 200 um, and 67.7% at 17 loads or more
against 82.3% at two. These follow the extractors' gap above, as the estimate stays within -5.5% to -0.2% of the flow's
extraction (medians) in every bin of fanout and length. Nets mostly over macros (102 with more than 75% of their guides
there) reach 60.8%, and nets in sparse gcells (use under 35%) 67%, but both classes are small.

A per-layer scale of the rules that the estimator reads centres every layer but leaves 76.6% to 88.8% within 15%. What
remains is a part per net and per pin, which no per-layer value can take out. The tool's via and M1 values and its
crowding factors left the estimate unchanged in trials. The scale is proposed for the global-route hook and will be
judged on r20. It would also lower the global-route stage's own estimates by 2.5% to 12.8% by layer, which the flow's
extraction after routing then reads higher again.

Bad cases
---------

``scripts/check_rc.py`` now refuses, with ``FAIL inputs refused``, a SPEF whose design differs from the DEF's, one that
says other than ``PIN_CAP NONE``, one with a median of 0.13 fF or more on load pins' own nodes, and one that holds fewer
than 95% of the DEF's nets with the same pins. ``tests/cases/rc_other_layout`` is refused on the last, and r16's
``11_route.spef`` against r19's DEF was refused at 51.8%. A copy of ``tests/cases/rc_bad`` with ``PIN_CAP
INPUT_OUTPUT``, and one with 0.6 fF on each load pin, were refused by hand. ``tests/cases/rc_bad`` still fails by its
verdict (M7 at -34.4%).

Not done
--------

- The scale was fitted and measured on the same r19 nets. Nothing here shows it holds on another layout.
- Reroutes between ``11_route`` and ``13_finish`` were told by the DEF's route text, which also differs for small
  patches.
- The check takes the extraction (about 2.5 minutes) every run.
