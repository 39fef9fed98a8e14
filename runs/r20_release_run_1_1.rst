Release run of 1.1
==================

Release 1.1 adds the counter cases of DR-33, the scan test followed by traffic of DR-35 and the layer RC spread on r20
(``runs/r20_verification_1_1.rst``). It changes no RTL, constraint or layout script, so its layout is r20's. Its
figures come from one ``make signoff`` in a fresh clone with an empty build folder.

How it ran
----------

- A first clone at commit ``528a95d`` built synthesis, all thirteen flow stages, the GDS and the views from an empty
  build folder, and its sign-off step stopped in ``design`` with ``fail bench/runs: 13 runs (at most 12)``: the counter
  cases were then a run of their own. The run was stopped there. Its stage reports had already been compared (below).
- The counter cases were moved into ``core_reset`` (commit ``5513a80``), and ``signoff run --only
  design,bench,coverage,mutants,faults`` passed on that.
- A second clone was made at commit ``3292f8d`` with its build link pointing to a new, empty folder, and ``make
  signoff`` ran from 22:36 to 00:11 (5,700 s). It built synthesis, the flow, the GDS and the hand-off views in about nine
  minutes, ran ``signoff run signoff/pag.toml --release -j 8`` from about 22:45 to 00:02, and then ``make checks``.
  The record in ``runs/signoff.csv`` was not renewed, because no recorded figure moved.

Same layout as r20
------------------

All 28 stage reports of the second clone's flow (``build/flow/reports``) equalled, byte for byte, those of a
``make finish`` of commit ``8fc5f44`` (release 1.0's records) run on the same machine earlier the same day, whose ECO
stage gave r20's figures: 140,188 cells, setup +6.7 ps and hold +6.2 ps. Both gave the same synthesized netlist and the
same DEF at every stage. The GDS differed only in the creation dates of the library and its cells, read record by
record. The first clone's reports equalled them too. The sign-off's figures below are release 1.0's to the last digit.

Result
------

The sign-off ended ``SIGNOFF PASS pag: 30 passed; not applicable: frozen, antenna, rebuilt, levels``
(``runs/r20_release_1_1_excerpt.txt``). The record check compared 20 figures with ``runs/signoff.csv`` and passed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.0
   * - setup slack, func, SS / TT / FF
     - +8.8 ps / +112.2 ps / +160.2 ps
     - the same
   * - hold slack, func, FF / TT / SS
     - +7.0 ps / +11.4 ps / +20.3 ps
     - the same
   * - clock latency, skew, port skew, clock slew
     - 399.8 ps, 74.4 ps, 31.6 ps, 22.5 ps
     - the same
   * - power at TT on the workload
     - 121.4 mW (63.8 mW in the macros, 12.1 mW in the clock network)
     - the same
   * - static drop
     - 1.14% (VDD), 1.23% (VSS), 8.6 mV worst
     - the same
   * - cells placed, standard-cell area
     - 140,188, 23,867 um\ :sup:`2`
     - the same
   * - bench
     - 12 runs, 8.8 s of simulation, ``core_reset`` 135,534 cycles
     - 12 runs
   * - gatesim
     - 24 of 24
     - 24 of 24
   * - mutants
     - 29 of 30, 20 of 20 in control logic, survivor 16
     - the same
   * - faults
     - 10 of 10
     - 9 of 9

``make checks`` then ran the project's checks on the run's report and the layout:

.. code-block:: text

   check-slvt              SLVT 14742 of 140188 (10.5%), limit 28%: passed
   check-margins           placement +22.4, tree 0.0, global route -12.5 against +8.8 ps: passed
   check-rc                80.3% to 88.1% within 15% by layer, against 90%: failed (signoff/pending)
   check-scan              17 chains of 130 to 2257 flops, no mismatch: passed
   check-scan-capture      16 patterns, no mismatch, 64 unknown bits (pt_read_data, pattern 10): failed
                           (signoff/pending)
   check-scan-traffic      155 packets after the scan test, all as the reference model: passed
   check-liberty           every data port group within 2.1 ps at both corners; resets and ring input hold
                           worse in the view by up to 22.2 ps: passed
   check-liberty-selftest  eg_ready's setup arcs doubled: refused

``make checks``, and with it ``make signoff``, ended with ``checks failed: check-rc check-scan-capture`` after 5,700 s
in all. The block passes the sign-off command under the release bars and is not signed off by the requirements' test,
which also needs the project's scripts to pass. Both misses are listed in ``signoff/pending`` with their figures.

Not run in this run: CI's own steps, which a fresh clone of ``3292f8d`` passed with ``.ci/run`` and an empty
``HOME`` in 1,117 s on the same machine while the sign-off's timing audits ran, and the ordering models.
