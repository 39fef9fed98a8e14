Release run of 1.3
==================

Release 1.3 hands off r22, the layout of ``runs/r22_scan_mode_eco.rst``: r21, release 1.2's routed database before
fill, with the input ``scan_mode`` and 43 cells added by the scan-mode ECO (``make scan-mode-eco``). The RTL, the
constraints, the testbench, the reference model and the flow are those of release 1.2. Its figures come from one
``make signoff`` in a fresh clone with an empty build folder, which signs off the ECO's configuration
``signoff/pag_eco.toml`` under ``--release`` and runs ``make checks`` on the ECO's layout.

How it ran
----------

- ``runs/signoff.csv`` got its ``pag_eco`` rows first, on r22 in the working copy's build folder, with ``signoff run
  signoff/pag_eco.toml --only bench,size,placement,slack,power,routing,sdc,constrained,exceptions --record -j 8``
  (about 60 minutes, most of it in the timing audits), committed as ``be6fcdb``.
- First attempt: a clone of ``be6fcdb`` beside the working copy, its build link pointing to a new, empty folder.
  ``make signoff`` ran from 14:25 to 15:56 (5,437 s). The sign-off ended **SIGNOFF PASS** (31 passed), but ``make
  checks`` failed on ``check-scan-capture``, ``check-scan-traffic``, ``check-scan-traffic-late`` and
  ``check-scan-capture-seeds`` before any simulation: the rule that writes the patched bench into ``build/eco/tb``
  passed ``patch -o`` a path through the build link, and GNU patch 2.8 refuses to create a file whose path crosses a
  symbolic link ("Can't create file build/eco/tb/pag_tb.sv : Too many levels of symbolic links"). CI did not see it,
  because ``.ci/run`` makes ``build/`` a plain folder. ``check-rc`` failed as listed. This attempt is not release 1.3.
- The rule now writes the patched bench through standard output (``2c3a325``, which also mends the argument list of
  ``make eco-timing-signoff``, a target that ``make signoff`` does not run). The four scan checks then passed on the
  working copy's r22 behind the same kind of link.
- Second attempt, release 1.3's run: a clone of ``2c3a325`` with its build link pointing to a new, empty folder.
  ``make signoff`` ran from 15:52 to 17:36 (6,264 s): synthesis, the flow, the ECO, the GDS and the views in about
  thirteen minutes, ``signoff run signoff/pag_eco.toml --release -j 8`` to about 17:27 (its timing audits end at
  4,292 s), then ``make checks``. The machine also ran the first attempt's last checks and a few timing probes of the
  working copy meanwhile; how much that lengthened the run was not measured.

Same layout as r21 and r22
--------------------------

The clone's synthesized netlist, all 25 stage reports of the flow to its ECO stage (``build/flow/reports``), all
twelve stage DEFs, the scan-mode ECO's 12 reports, its two DEFs and its netlist equalled, byte for byte, those of the working
copy's build at ``be6fcdb`` (``make views``), whose stage reports give r21's figures (``12_eco``: 133,451 cells, +5.5 ps,
+8.1 ps) and r22's (``2_finish``: 133,494 cells, +4.8 ps, +8.1 ps). Of the views, the Liberty, LEF, netlist, DEF and
database are equal; the SPEFs differ only in their date line, and the GDS only in the dates of its library and 215
structure headers (compared record by record). The first attempt's build gave the same reports.

Result
------

The sign-off ended ``SIGNOFF PASS pag_eco: 31 passed; not applicable: antenna, rebuilt, levels``
(``runs/r22_release_1_3_excerpt.txt``). The record check compared 20 figures with the ``pag_eco`` rows and passed; goals
passed 8 of 8, release 1.2's area and power bounds and the ECO's three bounds of no moved, removed or resized cell among
them; ``faults`` passed 10 of 10 and ``gatesim`` 24 of 24, with ``scan_mode`` held at 0 as ``[[inserted]]`` says.

``frozen`` against r21's database before fill (``build/flow/12_eco.def``): placement, clock tree, pins, outline and the
layers V7 to M9 unchanged (9 of 9 items), ``scan_mode`` the one excepted pin; cells added 43, moved 0, removed 0,
resized 0; nets rerouted 625. ``equiv`` proved the ECO's netlist equal to the synthesized netlist (470 outputs, 36,274
registers, 5,834 macro inputs) and ``rtl`` to release 1.2's RTL (36,264 of 36,274 registers by proof, 10 on 20,000
random cycles, as in release 1.2), both "compared only with scan_en = 0, scan_mode = 0".

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r22)
     - release 1.2 (r21)
   * - setup slack, func, SS / TT / FF
     - +12.2 ps / +111.0 ps / +165.2 ps
     - +11.7 ps / +112.0 ps / +164.9 ps
   * - hold slack, FF / TT / SS, func and shift alike
     - +5.7 ps / +11.2 ps / +11.5 ps
     - +5.7 ps / +11.2 ps / +11.5 ps
   * - setup slack, shift, SS
     - +559.3 ps
     - +559.3 ps
   * - clock latency, skew, port skew, clock slew
     - 400.6 ps, 71.8 ps, 28.5 ps, 28.2 ps
     - 400.6 ps, 71.3 ps, 28.5 ps, 29.9 ps
   * - power at TT on the workload
     - 120.98 mW (63.8 mW in the macros, 12.1 mW in the clock network, 5.7 mW leakage)
     - 120.97 mW (the same split)
   * - static drop
     - 1.17% (VDD), 1.21% (VSS), 8.5 mV worst
     - 1.17% (VDD), 1.21% (VSS), 8.5 mV worst
   * - cells placed, standard-cell area
     - 133,494, 23,380.1 um\ :sup:`2`
     - 133,451, 23,376.1 um\ :sup:`2`
   * - hold buffers in the final DEF
     - 5,175
     - 5,175
   * - wire length
     - 1,618,603 um
     - 1,617,224 um
   * - DRC
     - passed on 109 of 544 windows
     - the same
   * - mutants, faults, gate-level runs
     - 29 of 30 and 20 of 20 control, survivor 16; 10 of 10; 24 of 24
     - the same

No slack item of the sign-off lost more than 1.0 ps: TT setup on ``eg_ready`` to ``eg_data[30]`` lost 1.00 ps, a
path whose cells and wires the ECO did not touch (``runs/r22_scan_mode_eco.rst``, Timing on the sign-off's extraction).
The clock skew rose 0.5 ps. The clock slew reads 28.2 ps against release 1.2's 29.9 ps on a clock tree whose cells
are unchanged; the ECO moved the wires of eight clock nets, and which pin set release 1.2's figure was not looked at. Wire length rose 1,379 um, the ``scan_mode``
net and the rerouted neighbours.

``make checks``
---------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-slvt``
     - passed, 12.3% (16,464 of 133,494) against 28%
   * - ``check-hold-buffers``
     - passed, 5,175 against 6,000
   * - ``check-margins``
     - passed: placement +22.4 ps, tree +1.2 ps, global route -52.8 ps against the sign-off's +12.2 ps, placement
       10.2 ps better against the allowed 15 ps
   * - ``check-rc``
     - failed, on r21's first detailed route, which the ECO does not change: 82.2% (M2), 84.3% (M3), 88.4% (M4),
       85.2% (M5), 86.5% (M6), 85.7% (M7) of 19,790 nets within 15%, against 90% (``signoff/pending``, ``layer_rc``)
   * - ``check-scan``
     - passed: 17 chains shift with ``scan_mode`` at 1, no mismatch
   * - ``check-scan-capture``
     - passed: 0 unknown bits and 0 mismatches of 579,088 unloaded over 16 patterns (seed 1), every macro's read
       outputs forced unknown over each capture (release 1.2: 664 unknown bits)
   * - ``check-scan-capture-seeds``
     - passed: 0 unknown bits on each of seeds 1 to 11 (table below)
   * - ``scan-capture-flops``
     - passed: no flop and no clock gate sees macro read data with ``scan_mode`` at 1 and ``scan_en`` at 0 (2,432 flops
       with nothing held)
   * - ``check-scan-traffic``, ``check-scan-traffic-late``
     - passed: 152 packets correct after the scan test, with ``scan_mode`` falling before the resets' release and after
       it
   * - ``check-liberty`` and its self-test
     - passed: every data port group within 0.9 ps of the layout's port slack at both corners but ``eg_ready`` hold,
       7.3 ps (SS) and 1.1 ps (FF) pessimistic in the view; reset setup 20.7 ps (SS) and 7.8 ps (FF) pessimistic; the
       bad case refused

.. list-table:: Unknown bits unloaded, by seed (sixteen patterns each)
   :header-rows: 1

   * - seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - r22, release 1.3's run
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - r21 (``runs/r22_scan_mode_eco.rst``)
     - 664
     - 128
     - 832
     - 512
     - 509
     - 338
     - 448
     - 521
     - 529
     - 64
     - 128

``make checks`` failed on layer RC alone, the one row left in ``signoff/pending``, so release 1.3 is not signed off by
the requirements' own test. Every scan check passed, so ``scan_capture`` leaves ``signoff/pending``.

CI
--

``.ci/run`` in a fresh clone of ``479d083`` (the ECO's targets already in ``make ci``: the ECO with its routed bars and
timing by mode, equivalence of its netlist with ``scan_mode`` at 0, and the shift, capture, capture-flop and traffic
checks on its netlist), with an empty ``HOME`` and ``build/`` a plain folder, passed in 1,402 s (release 1.2: 1,414 s).
Again in a fresh clone of ``8acad5a``, with the mended rule and these records, it passed in 1,488 s. Both are near the
requirements' aim of 30 minutes; the bad cases' expected failures print FAIL lines in its log.

Not checked
-----------

- Only seed 1 of the capture check has a bad case (bank 0's masks bypassed); seeds 2 to 11 were run on r22 alone.
- The fall in clock slew from release 1.2's run to this one (29.9 to 28.2 ps) was not looked into.
- The ``eco-timing-signoff`` tables (``runs/r22_scan_mode_eco.rst``) were made from the record run's parasitics in the
  working copy, not from this run's.

