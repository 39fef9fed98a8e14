r23: the repaired RTL laid out again
===================================

Release 1.4 mends four faults of release 1.3's RTL (design review, DR-55 to DR-59) and counts the full-flush latency
to the edge that takes the first beat. It also writes release 1.3's scan-mode test points into the RTL, so the block is
laid out again by the flow from synthesis, and the ECO's scripts stay in ``eco/`` outside the build (release 1.3 runs
them at commit ``6980be9``). Every run below is ``make finish THREADS=8`` from synthesis in the working copy's build
folder.

Bench
-----

Each new case was run on the RTL before the repairs and failed, and passes on the repaired RTL.

.. list-table::
   :header-rows: 1

   * - case (run)
     - before the repairs
     - after
   * - full-flush latency, 88 fills and fills after 40 idle cycles (``latency``)
     - 11 cycles in every fill, ``FIGURE full_flush_latency 11``
     - 10
   * - back-to-back queued packets, beats per cycle for 1, 2, 3, 4 beats and a mix (``egress``)
     - 0.558, 0.873, 0.867, 0.897, 0.833
     - 0.558, 1.000, 1.000, 1.000, 0.938
   * - second read at spacings 1 to 10 (``ring``)
     - busy at spacing 5, one slot after the first reply left
     - busy only at spacings 1 to 3
   * - reads cut by a ring reset at ring cycles 0 to 6 and five phases (``ring_reset``)
     - 8 replies with status 0 and data 0 (cuts two ring cycles after the take)
     - none wrong

The one-beat figure is the interface's limit of one grant every second cycle. The stall-order case of DR-18 now
needs 2 to 4 filler stores where it needed 3 to 5, because each port holds one store less ahead of the bank queue.

Layouts
-------

r23a laid out the RTL with ``scan_mode`` alone, before the repairs, to check the flow with the new port: the pins
stage places ``scan_mode`` among the scan pins of the west edge by name, and the ECO stage closed at +5.8 ps setup
and +8.1 ps hold, as r21 did.

r23b, the first layout of the repaired RTL, ended the ECO stage at -42.1 ps. The flow's reports gave two new classes:

::

   [INFO LPN-0116] The worst path runs from u_ingress_b.skid_read$_SDFF_PP0_/CLK to
                   u_ingress_b.c1_store\[351\]$_DFF_P_/D, with slack -54.176.          (9_cts.log)
   u_ingress_b.g_slot\[1\].u_slot_gate.u_icg/ENA  -45.768  ...  final  -42.511          (12_eco.log)

- The skid head to the C1 register's one-hot bank (``c1_store[351]`` is ``bank_select[4]``): the moved hash added a
  3-bit add and a decode after the aperture match and its priority select, 33 endpoints of port A and 52 of port B
  under +15 ps on the flow's extraction.
- ``sb_valid`` into the skid slot clock gates: the gate's clock arrives 252.6 ps ahead of the port registers' mean,
  to which the port budget is referenced, so 157 ps of port logic after the 285 ps input delay missed by 42 ps.

r23c takes both out in the RTL. Each aperture hashes the bank, one-hot bank and set of its own remote page beside its
compare, and the match only selects one. A slot's clock gate opens whenever the port is ready (registered terms
alone), and ``skid_fired`` tells whether the port filled the slot, so no port input reaches a clock gate enable. The
bench and the four-state run passed before the run.

.. list-table:: flow stages (WNS at SS, hold at FF, the flow's own figures)
   :header-rows: 1

   * - stage
     - r23a
     - r23b
     - r23c
   * - synthesis, cells
     - 108,405
     - 107,342
     - 108,463
   * - placement
     - +27.0
     - +20.8
     - +3.5
   * - clock tree
     - +8.5
     - -54.2
     - +0.2
   * - global route, repaired (overflow edges)
     - -101.3 (16)
     - -11.6 (43)
     - +16.1 (44)
   * - detailed route
     - -150.1
     - -15.3
     - +4.0
   * - ECO: setup, hold
     - +5.8, +8.1
     - -42.1, +8.1
     - +6.4, +8.0
   * - routed cells, standard-cell area
     - 135,195, 23,639.5 um\ :sup:`2`
     - 132,847, 23,136.7 um\ :sup:`2`
     - 135,221, 23,412.2 um\ :sup:`2`

The repairs remove the 690 flops of steer's pair register. The per-aperture hash adds about 1,100 cells at synthesis.

Hold buffers
------------

``make check-hold-buffers`` counts 6,830 hold buffers in r23c's final DEF, against release 1.2's aim of 6,000 (r21:
5,175), so the count is listed in ``signoff/pending`` as ``hold_buffers`` and the check now reads that list. r23a,
without the repairs, already inserted 6,887 at the tree stage (r21: 4,184), so the rise is not the repairs' own.
Followed from each hold buffer to the first cell that is not one, in ``13_finish.v``:

.. list-table::
   :header-rows: 1

   * - endpoints
     - hold buffers
   * - port B skid slots (``u_ingress_b.g_slot[*].skid_entry``)
     - 2,678
   * - port A skid slots
     - 2,033
   * - banks' write data registers
     - 786
   * - lane registers (B, A)
     - 285, 103
   * - others
     - 945

An input's hold is timed against the budgets' reference register (``at_mean_arrival``), with a minimum input delay of
zero. The sign-off's worst input hold path, ``sb_addr[34]`` to port B's slot 1, shows the cause: the reference
register (bank 3's ``read_data[73]``) and the skid flop share the tree only to ``clkbuf_1_0__f_clk``, 65 ps of about
220 ps, and no reconvergence credit is given on an input path, so the 5% derates on the rest of both clock paths bind,
most at SS (before repair at the tree stage, 1,378 input endpoints short by 64.3 ns in all at SS and 1,402 by 53.3 ns
at FF). Port B's inputs then end about +42 ps at FF. No attempt to lower the count was made in this release.

Scan checks
-----------

With ``scan_mode`` held at 1, ``make check-scan`` shifted all 17 chains without a mismatch, ``scan-capture-flops``
found no flop or clock gate that sees macro read data (the synthesized test points are one gate a bank, whose
``scan_mode`` input the bad case ties low: 288 flops), ``check-scan-capture`` unloaded 568,048 bits with no unknown
bit, and the traffic after the scan test was correct in both orders. The traffic's bad case, sixteen patterns without
the peer-table rewrite, passed on r23c at seeds 1, 2 and 3: the patterns wrote the table 281 times (seed 2) and never
the traffic's rows of peers 3 and 10. It now runs 32 patterns, which overwrite peer 10's row (41 bench errors). The
equivalence of the routed netlist to the RTL, with ``scan_en`` and ``scan_mode`` held at 0, passed (EQUIVALENT).

r23c's sign-off
---------------

``signoff run signoff/pag.toml --record -j 8`` on r23c (68 minutes) ended **SIGNOFF FAIL** on one item of ``clocks``,
with every other check passed:

::

   FAIL  clocks       15 of 16 items passed, 3840 s
           fail port_skew/func/SS/clk: 0.057878 ns (at most 0.0357), u_egress.u_buffer.eg_data[206]$_DFFE_PP_/CLK
           at 0.458, mean 0.4001; 86 of 1841 port registers over

r23c's other figures: setup +14.8 ps (SS, ``eg_ready`` into the beat queue's gates), hold +2.1 ps (FF, a beat queue
entry into ``eg_be[27]``), 120.85 mW, 23,412.2 um\ :sup:`2`, drop 1.22% on both rails. The 86 registers lay on leaves
that the tree stage does not move, because fewer than nine tenths of their registers are port registers:
``eg_data[206]`` on a leaf of bank 2's flush queue (+57.9 ps), twelve egress output registers on one leaf at +37 to
+39 ps, and the egress control registers that ``eg_ready`` now reaches through the grant's room (``grant``, the
arbiter's pointer, ``read_left``, ``packets_pending``, ``outstanding``, ``idle``, the beat queue's pointers and count)
at +36 to +60 ps. A probe with the flow's extraction (OpenROAD, the mean of every register clock pin at SS) counted
the same 86 registers and put ``eg_data[206]`` at +61.7 ps.

Two attempts at the tree stage and the routed stage followed, from r23c's placement and routed database in a
folder of their own:

- At the tree stage, each port register of the free tree outside 18 ps took the leaf within 100 um whose output
  arrival predicted it nearest the group's aim. The prediction left out the wire and the added load: 50 of 216 moved,
  and ``eg_data[206]`` still came to +40.6 ps at the tree stage. Rejected.
- At the ECO stage on the routed wires, each port register over 28 ps took the leaf whose own registers lay nearest
  the aim within 15 ps. Unbounded, 60 went to one leaf, which then lay 30 ps later; four a leaf within 40 um left 47
  without a leaf. Four a leaf within 80 um in up to three rounds, each measured on the routed wires of the last, moved
  80 and then 27 registers and left none over 35.7 ps by the probe (worst -30.1 ps, a skid slot behind its gate), with
  setup +6.2 ps, hold +8.0 ps and no router violation. This is the flow's ECO stage from r23d.

r23's sign-off
--------------

``make finish`` from synthesis gave r23c's stage reports up to detailed routing (the port register finders moved into
the clock library, which every stage reads), and the ECO stage moved 80 and then 27 port registers (``12_eco.txt``:
135,327 cells, +6.2 ps, +8.0 ps, no router violation, no wiring fault). ``signoff run signoff/pag.toml --record -j 8``
on it (75 minutes) ended **SIGNOFF PASS** with 29 checks passed and renewed ``runs/signoff.csv``
(``runs/r23_signoff_excerpt.txt``).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r22, release 1.3
     - r23c
     - r23
   * - setup at SS
     - +12.2 ps
     - +14.8 ps
     - +9.7 ps (``eg_ready`` to ``eg_data[206]``)
   * - hold at FF / TT / SS
     - +5.7 / +11.2 / +11.5 ps
     - +2.1 / +10.7 / +7.1 ps
     - +2.2 / +11.4 / +9.8 ps
   * - port skew at SS
     - 28.5 ps
     - 57.9 ps, 86 registers over 35.7: failed
     - 30.5 ps, none over
   * - clock skew, clock slew
     - 71.8 ps, 28.2 ps
     - 104.8 ps, 20.8 ps
     - 105.0 ps, 46.0 ps
   * - power at TT, standard-cell area
     - 120.98 mW, 23,380.1 um\ :sup:`2`
     - 120.85 mW, 23,412.2 um\ :sup:`2`
     - 121.03 mW, 23,420.9 um\ :sup:`2`
   * - static drop VDD / VSS
     - 1.17% / 1.21%
     - 1.22% / 1.22%
     - 1.22% / 1.22%

``make checks`` on r23: SLVT 14.8%, stage margins met (global route 6.4 ps better than the sign-off, against 15),
every scan check passed (no unknown bit on seeds 1 to 11), the hold buffer count open (6,936, listed), and layer RC
failed (81.4%, 80.7%, 87.1%, 82.4%, 85.9% and 80.9% on M2 to M7, against 90%). The clock slew rose from 20.8 to 46.0 ps
with the moves, because some registers now hang on leaves up to 80 um away; it was not analysed further. Hold at FF
keeps 2.2 ps, at a beat queue entry into ``eg_be[27]``, on the ECO stage's margin of 8 ps on the flow's extraction.
