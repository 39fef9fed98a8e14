Release run of 1.5
==================

Release 1.5 hands off r24, the layout of ``runs/r24_ring_reset_command.rst``: the flow from synthesis of the RTL in
which a ring reset clears the peer-table command request. Its figures come from one ``make signoff`` in a fresh clone
with an empty build folder (a plain folder, not a link), which signs off ``signoff/pag.toml`` under ``--release`` and
runs ``make checks``.

How it ran
----------

- ``runs/signoff.csv`` was renewed first on r24 in the working copy's build folder by ``signoff run signoff/pag.toml
  --record -j 8`` (71 minutes), committed with its records as ``293248f``.
- A clone of ``293248f`` in a folder of its own ran ``make signoff THREADS=8`` from 08:28 to 09:39 (71 minutes of wall
  time): synthesis, the flow, GDS and views in about ten minutes, the sign-off to about 09:34, then ``make checks``.
  Nothing else ran on the machine meanwhile.

Same layout as the working copy's r24
-------------------------------------

The clone's synthesized netlist, every stage report of the flow (``build/flow/reports``) and the final DEF equalled,
byte for byte, those of the working copy's build. Of the views, the Liberty files, LEF, netlist, DEF, database and both
SDCs are equal; the SPEFs differ only in their date line. The two GDS files have the same size and differ in 1,260
bytes, which were not compared record by record. Every sign-off figure but the RTL simulation's run time equalled the
working copy's run.

Result
------

The sign-off ended ``SIGNOFF PASS pag: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels``
(``runs/r24_release_1_5_excerpt.txt``). ``lock`` was not applicable in the clone, because no locked copy of the limits
lies beside it; the working copy's run compared the lock and passed (3 of 3). The record check compared 25 figures with
``runs/signoff.csv`` and passed; goals passed 5 of 5, faults 11 of 11 (``ring_reset_command`` among them), gatesim
24 of 24.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (r24)
   * - setup at SS
     - +14.8 ps
   * - hold at FF / TT / SS
     - +4.9 / +11.3 / +13.5 ps
   * - port skew, clock skew, clock slew
     - 27.5 ps, 99.8 ps, 41.8 ps
   * - power at TT, standard-cell area
     - 120.00 mW, 23,122.3 um\ :sup:`2`
   * - static drop VDD / VSS
     - 1.58% / 1.30%

``make checks`` then failed on ``check-rc`` alone (80.9% to 87.4% by layer, the listed ``layer_rc`` row), so ``make
signoff`` exited with an error after the sign-off had passed. Every other own check passed, the hold buffer count
(4,592) among them.
