Release run of r20
==================

The release's figures come from one ``make signoff`` in a fresh clone of the repository with an empty build folder.

How it ran
----------

- A first clone at commit ``853b4c7`` built the flow and views from an empty build folder, and its sign-off step
  stopped with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``:
  ``make signoff`` passed ``--release`` with ``--record``, and the record still held r19's figures (412.5 mW among
  them). The record was renewed by ``signoff run --only bench,placement,size,slack,power,routing --record`` on r20,
  whose six checks passed (commit ``780b063``).
- A second clone was made at commit ``780b063`` with its build link pointing to a new, empty folder, and ``make signoff``
  built synthesis, all thirteen flow stages, the GDS and the hand-off views from the committed files. Every stage
  report equalled r20's (``runs/r20_macro_clock_gates.rst``) line for line, and synthesis gave the same netlist.
- The sign-off step stopped with the same error, because ``--record`` was still among the flags, and it was dropped
  from ``SIGNOFF_FLAGS`` (commit ``46291f8``).
- The clone was brought to ``46291f8``, which differs from ``780b063`` only in that flag, two documents and a run
  record, and ``make signoff`` was run again in it. Make rebuilt nothing, since no input of a built file had changed,
  and ran ``signoff run signoff/pag.toml --release -j 8`` and then ``make checks``.

Result
------

``signoff run signoff/pag.toml --release -j 8`` ran from 15:36 to 17:03 and ended ``SIGNOFF PASS pag: 30 passed; not
applicable: frozen, antenna, rebuilt, levels`` (``runs/r20_release_excerpt.txt``). The record check compared 20 figures
with ``runs/signoff.csv`` and passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release run
   * - setup slack, func, SS / TT / FF
     - +8.8 ps / +112.2 ps / +160.2 ps
   * - hold slack, func, FF / TT / SS
     - +7.0 ps / +11.4 ps / +20.3 ps
   * - clock latency, skew, port skew, clock slew
     - 399.8 ps, 74.4 ps, 31.6 ps, 22.5 ps
   * - power at TT on the workload
     - 121.4 mW (63.8 mW in the macros, 12.1 mW in the clock network)
   * - static drop
     - 1.14% (VDD), 1.23% (VSS), 8.6 mV worst
   * - cells placed, standard-cell area
     - 140,188, 23,867 um\ :sup:`2`
   * - die
     - 50,376.5 um\ :sup:`2` (goal at most 50,377)
   * - wire
     - 1.58 m, M2 to M7

``make checks`` then ran the project's checks on the run's report and the layout:

.. code-block:: text

   check-slvt              SLVT 14742 of 140188 (10.5%), limit 28%: passed
   check-margins           placement +22.4, tree 0.0, global route -12.5 against +8.8 ps: passed
   check-rc                80.3% to 88.1% within 15% by layer, against 90%: failed (signoff/pending)
   check-scan              17 chains of 130 to 2257 flops, no mismatch: passed
   check-liberty           every data port group within 2.1 ps at both corners; resets and ring input hold
                           worse in the view by up to 22.2 ps: passed
   check-liberty-selftest  eg_ready's setup arcs doubled: refused

``make checks``, and with it ``make signoff``, therefore ended with an error on ``check-rc`` alone. The block passes
the sign-off command under the release bars and is not signed off by the requirements' test, which also needs the
project's scripts to pass.

Not run in this run: CI's own steps (``make ci``), which run on every landing, and the ordering models.

