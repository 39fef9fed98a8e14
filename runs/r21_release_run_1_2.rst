Release run of 1.2
==================

Release 1.2 hands off r21, the layout of ``runs/r21_hold_recovery.rst``: r20 with the tree stage's port branches held
near their aims, the scan chains ordered by the tree and hold repair without padding. The RTL, the constraints, the
testbench and the reference model are those of release 1.1. Its figures come from one ``make signoff`` in a fresh clone
with an empty build folder.

How it ran
----------

- ``runs/signoff.csv`` was renewed first on r21 in the working copy's build folder with ``signoff run signoff/pag.toml
  --only bench,size,placement,slack,power,routing --record -j 8`` (18.6 minutes), committed as ``70f8aa1``.
- A clone was made at commit ``70f8aa1`` beside the working copy, with its build link pointing to a new, empty folder,
  and ``make signoff`` ran from 03:01 to 04:35 (5,589 s). It built synthesis, the flow, the GDS and the hand-off views
  in about twelve minutes, ran ``signoff run signoff/pag.toml --release -j 8`` from about 03:14 to 04:27, and then
  ``make checks``.

Same layout as r21
------------------

The clone's synthesized netlist, all 31 stage reports (``build/flow/reports``) and all thirteen stage DEFs equalled,
byte for byte, those of the ``make finish`` that built r21 in the working copy at commit ``50283ac`` (the same flow;
later commits changed no input of the flow).

Result
------

The sign-off ended ``SIGNOFF PASS pag: 30 passed; not applicable: frozen, antenna, rebuilt, levels``
(``runs/r21_release_1_2_excerpt.txt``). The record check compared 20 figures with ``runs/signoff.csv`` and passed, and
the goals check passed 5 of 5, release 1.2's two goals among them.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r21)
     - release 1.1 (r20)
   * - setup slack, func, SS / TT / FF
     - +11.7 ps / +112.0 ps / +164.9 ps
     - +8.8 ps / +112.2 ps / +160.2 ps
   * - hold slack, func, FF / TT / SS
     - +5.7 ps / +11.2 ps / +11.5 ps
     - +7.0 ps / +11.4 ps / +20.3 ps
   * - clock latency, skew, port skew, clock slew
     - 400.6 ps, 71.3 ps, 28.5 ps, 29.9 ps
     - 399.8 ps, 74.4 ps, 31.6 ps, 22.5 ps
   * - power at TT on the workload
     - 120.97 mW (63.8 mW in the macros, 12.1 mW in the clock network, 5.7 mW leakage)
     - 121.39 mW (63.8 mW in the macros, 12.1 mW in the clock network)
   * - static drop
     - 1.17% (VDD), 1.21% (VSS), 8.5 mV worst
     - 1.14% (VDD), 1.23% (VSS), 8.6 mV worst
   * - cells placed, standard-cell area
     - 133,451, 23,376.1 um\ :sup:`2`
     - 140,188, 23,867.2 um\ :sup:`2`
   * - hold buffers in the final DEF
     - 5,175
     - 11,695
   * - wire length
     - 1,617,224 um
     - 1,580,950 um
   * - DRC
     - passed on 109 of 544 windows
     - the same
   * - mutants, faults, gate-level runs
     - 29 of 30 and 20 of 20 control, survivor 16; 10 of 10; 24 of 24
     - the same

The SS setup slack ends 2.9 ps above r20's. FF hold ends 1.3 ps below r20's, because the tree and global-route stages no
longer pad ends that already meet their margins; the ECO stage mends to 8 ps on the flow's extraction, which read FF hold
up to 6.1 ps better than the sign-off's on r21l. Wire length rose 2.3%, by the chains' new order and the port branches'
moves. The clock slew at registers rose from 22.5 to 29.9 ps against the kit's 60 ps; which register sets it was
not looked at.

``make checks``
---------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-slvt``
     - passed, 12.3% (16,464 of 133,451) against 28%
   * - ``check-hold-buffers``
     - passed, 5,175 against 6,000
   * - ``check-margins``
     - passed: placement +22.4 ps, tree +1.2 ps, global route -52.8 ps against the sign-off's +11.7 ps, placement
       10.7 ps better against the allowed 15 ps
   * - ``check-rc``
     - failed: 82.2% (M2), 84.3% (M3), 88.4% (M4), 85.2% (M5), 86.5% (M6), 85.7% (M7) of 19,790 nets within 15%,
       against 90% (``signoff/pending``, ``layer_rc``)
   * - ``check-scan``
     - passed: 17 chains, no mismatch
   * - ``check-scan-capture``
     - failed: 664 unknown bits of 579,088 unloaded over 16 patterns, from ``pt_read_data`` (64 flops, chains 2 and 4),
       ``writeback_base`` (48) and ``writeback_signal`` (16, both chain 4) (``signoff/pending``, ``scan_capture``)
   * - ``check-scan-traffic``
     - passed: 155 packets correct after the scan test and the resets
   * - ``check-liberty`` and its self-test
     - passed: every data port group within 1.0 ps of the layout's port slack at both corners but ``eg_ready`` hold,
       7.3 ps (SS) and 1.0 ps (FF) pessimistic in the view; reset setup 20.2 ps (SS) and 7.9 ps (FF) pessimistic; the
       bad case refused

``make checks`` failed on layer RC and scan capture, the two rows of ``signoff/pending``, as in release 1.1, so release
1.2 is not signed off by the requirements' own test. On r21 the scan unload found 664 unknown bits where r20's found
64: the chains' new order puts the same macro-capturing flops (``make scan-capture-flops``: 2,432, unchanged) at other
places in the chains, so the same sixteen random patterns load and capture other values; the cause is the one already
listed, macro read data captured from rows not written since power-up.
