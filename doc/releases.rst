Releases
========

Release 1.5
-----------

Release 1.5 mends DR-60: a ring reset alone clears the peer-table command request at the same edge as the packet
builder's side of that handshake, so a ``PT_COMMAND`` cut by a ring reset before the builder has started it no longer
stops egress for the length of the reset. The block is laid out again by the flow from synthesis (r24,
``runs/r24_ring_reset_command.rst``).

- The ``ring_reset`` run now ends with reads and writes of ``PT_COMMAND`` cut by a ring reset of 1 us at 30 offsets,
  0.02 to 1.47 ns after the ring edge that follows the take, while both ports stream full pages. The longest egress
  gap is 3 cycles (limit 10). The faults check plants the old reset term (``ring_reset_command``), which fails it.
- The interface and integration notes give the store ports' ``ready`` and the last packet to start at a core reset by
  the right edges (``k + 2``), and the interface adds that a ring access to the peer table between two packets can
  leave idle cycles on egress.

Release 1.5's sign-off is ``signoff run signoff/pag.toml --record -j 8`` on the working copy's build of r24, whose
build inputs are those of commit ``8ffe596`` (71 minutes): **SIGNOFF PASS**, 29 passed (frozen, antenna, rebuilt and
levels not applicable, record written), goals 5 of 5, faults 11 of 11, gatesim 24 of 24 (``runs/r24_signoff_excerpt.txt``).
Beside release 1.4: setup +14.8 ps at SS (+9.7), hold +4.9 / +11.3 / +13.5 ps at FF / TT / SS (+2.2 / +11.4 / +9.8),
standard-cell area 23,122.3 um\ :sup:`2` (23,420.9), 120.00 mW (121.03), drop 1.58% / 1.30% on VDD / VSS (1.22% on
both), clock skew 99.8 ps (105.0), port skew 27.5 ps (30.5), clock slew 41.8 ps (46.0), 4,592 hold buffers (6,936).
``make checks`` then failed on layer RC alone (80.9% to 87.4% by layer), so release 1.5 is not signed off by the
requirements' test. The release run, ``make signoff`` in a fresh clone of ``293248f`` (71 minutes), rebuilt r24 byte for
byte and ended **SIGNOFF PASS** under ``--release`` with the same figures and the record check 25 of 25, and its
``make checks`` failed on layer RC alone (``runs/r24_release_run_1_5.rst``). ``.ci/run`` in a fresh clone of ``c895519``
with an empty ``HOME`` passed in 1,067 s, and its flow stage reports equalled the working copy's.

Status
~~~~~~

Closed, beyond release 1.4's list below: DR-60, and the hold buffer count (4,592 against release 1.2's aim of 6,000),
which fell with the new synthesis and layout and was not lowered by any change aimed at it.

Open (details in ``signoff/pending`` and ``runs/``):

- Layer RC, as in release 1.4 (``doc/correlation.rst``).
- The placed cell count (132,172) is far over the requirements' estimate of about 82,000.
- Weaknesses found and not removed:

  - The responder still waits while ``pt_request`` is high before it performs a table command. By reasoning this can no
    longer happen, since ``pt_request`` now falls with every ring reset and a cycle after ``pt_done``, before a new
    request can be decided; the wait is kept as an interlock and no test reaches it.
  - The interface's bound of three idle cycles for a peer-table access between packets is the figure of one bench
    case (four-beat packets streaming), not a derived bound.
  - Sign-off hold at FF is +4.9 ps, on the flow's ECO margin of 8 ps.
  - The drop on VDD rose to 1.58% at one spot beside a clock leaf buffer, under the limit, and was not analysed.
  - Power is 120.00 mW against release 1.2's aim of 121.387 mW.
  - Release 1.4's other weaknesses below stand, DR-60 and its power margin aside. On r24 the clock slew and skew
    are 41.8 and 99.8 ps, against release 1.3's 28.2 and 71.8 ps.

Release 1.4
-----------

Release 1.4 mends four faults of release 1.3's RTL and writes release 1.3's scan-mode test points into the RTL, so
the block is laid out again from synthesis (r23, ``runs/r23_rtl_repairs.rst``). The scan-mode ECO's scripts, make
include, constraints and bench patch stay in ``eco/``, outside the build and CI; they run at commit ``6980be9``.

- First beat: steer issues from the two C1 registers, and the bank and set hash moved into ingress beside each
  aperture's compare, so a filling store's first beat is taken at the tenth edge after its acceptance (was the
  eleventh). The full-flush latency is now counted to the edge that takes the first beat; it was counted to the rise
  of ``eg_valid`` and printed 10 for a latency of 11. Measured: 10 in every fill (DR-55, DR-56).
- Back-to-back packets: a packet of ``n`` beats is granted when ``outstanding + n <= 8`` plus the beat that the port
  takes in the same cycle, so packets of 2, 3 and 4 beats leave at 1.000 beats per cycle (4-beat packets were 8 beats
  in 9 cycles) and one-beat packets one every second cycle (DR-57).
- Ring busy: the node answers busy only while its own request is in flight; a request taken while the previous
  acknowledge is still falling waits in the node (DR-58).
- Ring reset: the request and reply bundles have no reset and their clock gates are not opened by one, and the
  responder ignores the request for seven ``clk`` cycles after a ring reset, so a cut read is answered with the
  register's value or not at all, and an aborted access is not started twice (DR-59).
- Each repair has a bench case that failed on release 1.3's RTL and passes now (the ``latency``, ``egress``,
  ``ring`` and ``ring_reset`` runs). The interface and plan state the reset timing by the edges at which ``rst_n`` is
  first seen low and high, and close thirteen points at which a reader of the ports had to guess.
- Layout: the repairs moved two paths into the store ports' slot gate enables and the C1 bank one-hot (r23b, -42.1
  ps), mended in the RTL; the flow's ECO stage now moves port registers that the routed wires put far from the mean
  clock arrival onto nearby leaves, after r23c failed the sign-off's port skew.

Release 1.4 has no release run from a clean checkout yet. Its sign-off is ``signoff run signoff/pag.toml --record -j 8``
on the working copy's build of r23, whose inputs are those of commit ``dcc0c2b`` (75 minutes): **SIGNOFF PASS**, 29
passed (frozen, antenna, rebuilt and levels not applicable, record written), goals 5 of 5, faults 10 of 10, gatesim 24
of 24 (``runs/r23_signoff_excerpt.txt``). Beside release 1.3: setup +9.7 ps at SS (+12.2), hold +2.2 / +11.4 / +9.8 ps
at FF / TT / SS (+5.7 / +11.2 / +11.5), standard-cell area 23,420.9 um\ :sup:`2` (23,380.1), 121.03 mW (120.98), drop
1.22% on both rails (1.17% / 1.21%), clock skew 105.0 ps (71.8), port skew 30.5 ps (28.5), clock slew 46.0 ps (28.2).
``make checks`` then failed on layer RC alone (80.7% to 87.1% by layer), and the hold buffer count is open and listed,
so release 1.4 is not signed off by the requirements' test. ``.ci/run`` in a fresh clone of ``9e4abd2`` with an empty
``HOME`` passed in 1,324 s, and its synthesized netlist and every flow stage report through the ECO stage equalled the
working copy's; in a fresh clone of ``88891b8``, which adds the records, it passed in 1,201 s.

Status
~~~~~~

Closed, beyond release 1.3's list below: the four RTL faults and the latency count (DR-55 to DR-59), the interface's
reset timing and open points, and DR-61 and DR-62 from the review of the repairs.

Open (details in ``signoff/pending`` and ``runs/``):

- Layer RC, as in release 1.3 (``doc/correlation.rst``).
- Hold buffers: 6,936 in r23's routed block against release 1.2's aim of 6,000 (r21: 5,175), most of them on the
  store ports' inputs into the skid slots; listed as ``hold_buffers``, and no attempt to lower the count was made.
- The placed cell count (135,327) is far over the requirements' estimate of about 82,000.
- Weaknesses found and not removed:

  - DR-60: a ring reset alone that meets a peer-table access before the builder starts it stops every packet for the
    reset's length, against the interface; it predates the repairs and is not mended in this release.
  - Sign-off hold at FF is +2.2 ps, on the flow's ECO margin of 8 ps, which rests on one measured gap between the
    flow's extraction and the sign-off's.
  - The ECO stage's port register moves are chosen from the routed arrivals of the leaves' own registers and are not
    checked again after the last round's routing by the flow; the sign-off's clocks check judges the result.
  - The moves raised the clock slew from 20.8 to 46.0 ps (registers up to 80 um from their new leaf), and the clock
    skew reads 105.0 ps against release 1.3's 71.8 ps; neither was analysed further.
  - Power is 121.03 mW against release 1.2's aim of 121.387 mW, 0.36 mW of margin.
  - ``make model`` was not run for release 1.4. Its pipeline model follows the plan's stages C2 to C8, which the
    repaired RTL now keeps, and leaves out the ring node and its crossing, which the repairs changed.
  - The traffic check's bad case needs 32 scan patterns on r23's netlist, because sixteen wrote neither of the
    traffic's peer rows; whether a pattern count corrupts those rows depends on the netlist.
  - The bench cannot tell from the ports whether a ring request arrived in the very slot of a finished reply, so that
    case is logged and not failed.
  - From release 1.3: a wrong scan-mode mask fails equivalence only as INCONCLUSIVE with ``scan_mode`` at 1 (now an
    RTL gate, which the equivalence proof covers with ``scan_mode`` at 0 only); the capture check's forcing uses the
    bench's hierarchical names; the tester's ``scan_mode`` order is not checked by the block.
  - From release 1.2: 35 read clocks short of the macro offset, hold buffers between steer's gated branches, DRC on
    109 of 544 windows, 10 compare points of the rtl check on random cycles, typical-only macro timing views, one RC
    rule set for both corners.

Release 1.3
-----------

Release 1.3 adds the static input ``scan_mode`` so that no scan capture depends on a macro's contents. Up to release
1.2 the capture of a scan test loaded macro read data into 2,432 flops, and the unload of r21's scan test held 664
unknown bits (seed 1), so a tester had to mask those flops. The change is a functional ECO on release 1.2's routed
database before fill: the RTL, constraints, testbench, reference model and flow of release 1.2 are unchanged and
rebuild r21, and ``make scan-mode-eco`` changes its database into r22 (plan, Scan mode (release 1.3);
``runs/r22_scan_mode_eco.rst``).

- Test points on the select terms that already exist, not on the clock gates' enables, which OR in the scanned resets:
  27 masks on the banks' ``reading`` selects of ``read_data`` and ``read_be`` (three to five a bank), one ``OR2x4``
  forcing the write-back bypass select ``_068398_``, and one ``AND2x2`` on the ``pt_read_data`` capture gate's enable
  after its reset OR; nine inverters of ``scan_mode`` and five ``BUFx4`` from the pin eastward: 43 cells,
  4.0 um\ :sup:`2`. The pin is on M6 at y = 72.272 um on the west edge, the next track above ``scan_en``; every other pin
  keeps its shape, place and order.
- The script (``eco/scan_mode.tcl``, ``eco/finish.tcl``) finds every net by query from the register names, locks every
  start cell, legalizes only the new cells, routes the new and changed nets incrementally, refills and writes the
  database, DEF, GDS, netlist and timing reports of each step. No start cell moved, went or changed size. The router
  moved the wires of 553 neighbouring nets, eight of them clock nets; every moved net keeps the flow's ECO hold margin of
  8 ps on the flow's extraction (worst 8.1 ps), and clock arrivals at their 45 sinks moved by at most 0.9 ps.
- ``scan_mode`` rises with both resets asserted before the first shift and falls after the last unload while both are
  still asserted, which are then held their usual length (integration notes, Test). Constraints ``eco/pag_func.sdc``
  and ``eco/pag_shift.sdc`` source the frozen ones and hold ``scan_mode`` at 0 and 1 by case analysis.
- The ECO's own sign-off configuration, ``signoff/pag_eco.toml``, keeps the locked limits, freezes r21's database
  before fill (placement, clock tree, pins and outline; ``scan_mode`` excepted from pins), declares the masks as
  ``[[inserted]]`` with ``scan_mode`` held at 0, so that ``equiv`` and ``rtl`` prove the ECO's netlist equal to release
  1.2's netlist and RTL in functional mode, and adds goals of no moved, removed or resized start cell.
- The gate-level ``after_scan`` test runs on a patched copy of the locked bench (``eco/pag_tb.patch``) that drives
  ``scan_mode`` through the whole scan test, forces every macro's read data unknown over each capture, and lowers
  ``scan_mode`` before or after the resets' release (``make check-scan-traffic``, ``check-scan-traffic-late``).
- The ECO was read by a reviewer with no part in it (``doc/design_review.rst``, DR-47 to DR-54) beside the five
  findings of the plan's review (ECO-1 to ECO-5); each has its fix and covering run.

Its release run, ``make signoff`` in a fresh clone of ``2c3a325`` from an empty build folder (104 minutes), rebuilt r21
stage report for stage report, applied the ECO with the same reports as the working copy's r22, and ended **SIGNOFF
PASS** under ``--release`` on ``signoff/pag_eco.toml`` (31 passed, goals 8 of 8, record 20 of 20;
``runs/r22_release_run_1_3.rst``). ``frozen`` passed 9 of 9 with 43 cells added, none moved, removed or resized, and
625 nets rerouted; ``equiv`` and ``rtl`` proved the ECO's netlist equal to release 1.2's netlist and RTL with
``scan_en`` and ``scan_mode`` at 0. Beside release 1.2: setup +12.2 ps at SS (+11.7), hold +5.7 / +11.2 / +11.5 ps at
FF / TT / SS in both modes (the same), standard-cell area 23,380.1 um\ :sup:`2` (23,376.1), 120.98 mW (120.97), drop
1.17% / 1.21% (the same), clock skew 71.8 ps (71.3), port skew 28.5 ps (the same). No sign-off slack item lost more than
1.0 ps; the write-back bypass select, which the ECO lengthened, keeps 13.0 ps of 29.6 ps on the flow's extraction.
``make checks`` failed on layer RC alone, the one listed row, so release 1.3 is not signed off by the requirements'
test. The capture check unloaded no unknown bit on seed 1 nor on any of seeds 2 to 11 (r21: 64 to 832), no flop loads
a macro's output in capture with ``scan_mode`` at 1, and traffic was correct in both orders, so ``scan_capture`` is
closed.
A first attempt at ``be6fcdb`` passed the sign-off but failed the four scan checks that simulate the patched bench,
before any simulation: the rule that patches the bench could not write through the build link (mended in
``2c3a325``). ``.ci/run`` in a fresh
clone of ``479d083`` (the ECO's targets in ``make ci``, before the record) with an empty ``HOME`` passed in 1,402 s
(release 1.2: 1,414 s), and in a fresh clone of ``8acad5a`` (the records) in 1,488 s.

Status
~~~~~~

Closed, beyond release 1.2's list below: scan capture (with ``scan_mode`` at 1 no flop loads a macro's output, and the
unload holds no unknown bit on eleven seeds); the ECO's review findings ECO-1 to ECO-5 and DR-47 to DR-54, each with
its fix and covering run; the ECO's own sign-off configuration, constraints per mode, bench patch, checks with bad
cases, and views with the new pin.

Open (details in ``signoff/pending`` and ``runs/``):

- Layer RC: 82.2% to 88.4% of nets within 15% by layer on r21's first detailed route, against 90%; unchanged by the
  ECO, which does not touch global routing (``doc/correlation.rst``).
- The placed cell count (133,494) is far over the requirements' estimate of about 82,000.
- Weaknesses found and not removed:

  - The incremental route moved the wires of 553 neighbouring nets, eight of them clock nets, which nothing held in
    place; each keeps the 8 ps hold margin on the flow's extraction, and clock arrivals moved by at most 0.9 ps, but
    coupling to moved wires changed nets that the ECO did not touch (``net24698``: +0.6 fF, 1.5 ps of a register path
    that keeps 15.2 ps), and which neighbour caused it was not traced.
  - A mask wired to the wrong net fails equivalence only as INCONCLUSIVE with ``scan_mode`` at 1; the masks' function is
    held by the structural capture-flop walk and the gate-level scan simulation, not by a proof.
  - The capture check's bad case (bank 0's masks bypassed) rests on seed 1's sixteen patterns; the macro read data is
    forced unknown by hierarchical names of the bench (``pag_tb.dut``).
  - The tester's procedure (``scan_mode`` rising and falling inside both resets) is a rule of the integration notes;
    the block does not check it.
  - The release's first attempt failed on a build rule that only a build link exposes; CI builds in a plain folder and
    would not have seen it.
  - From release 1.2, unchanged: FF hold at sign-off +5.7 ps, with the ECO stage's 8 ps margin resting on one measured
    gap; 35 read clocks short of the macro offset; hold buffers between ``u_steer``'s gated branches; port registers
    spanning 52.5 ps at SS; DRC on 109 of the 544 windows; 10 compare points of the rtl check on random cycles;
    typical-only macro timing views; one RC rule set for both corners.

Release 1.2
-----------

Release 1.2 takes out the cells and power that the layout added for no function: r20's routed block held 11,695 hold
buffers, 8.3% of its cells. The RTL, the constraints, the testbench and the reference model are unchanged; the
testbench and model are locked as they stood at ``3292f8d``. Only the clock tree stage, the hold repair settings and the
ECO stage's hold margin changed (``runs/r21_hold_recovery.rst``).

- The hold paths of r20's tree were studied before repair. Input port paths were 82% of what repair had to add: their
  hold check pays the 5% derates on the whole latency, and the store ports' slot gates came 12 to 28 ps (SS) after the
  mean. Register paths missed between gated branches of ``u_steer`` and ingress B, scan hops between leaves of
  different branches, and two write clocks hung on an overloaded net. At global routing the tool padded ends that
  already met the margin: 2,365 buffers for 3 ends.
- The tree stage now holds each port group's branch heads near an aim within 20 ps of the mean, sizing the driver of
  the ``sa_*`` slot gates (+12.0 to +2.5 ps at SS); orders each scan chain by the tree; hangs short write clocks on
  tree cells beside their gates; removes tree cells left without loads; and repairs hold without padding, with a 3 ps
  margin set from the measured shift to global routing and 8 ps at the ECO stage from the measured shift to the
  sign-off's extraction.
- Hold buffers by class, r20 to r21, final DEF: logic to register 4,179 to 2,197, input port to logic 3,183 to 2,837,
  scan hops 2,289 to 59, register to logic 1,776 to 68, macro inputs 103 to 0, other 165 to 14; 11,695 to 5,175 in all.
  Cells 140,188 to 133,451; standard-cell area 23,867.2 to 23,376.1 um\ :sup:`2`; power at TT on the workload
  121.387 to 120.970 mW.
- The tree change was read by a reviewer who had no part in it (``doc/design_review.rst``, DR-37 to DR-46); its high
  finding, port registers leaving the window after routing in the trial r21l, changed the design before release.
- The read clocks short of the plan's macro offset (35 in r21, timed after the tree stage's repair) are restated in the
  plan: their inputs missed no hold before repair, so the offset of 40 ps (SS) and 20 ps (FF) is the plan for the write
  clocks and the peer table, which all meet it.
- The README keeps the design, the picture, the targets, a short status, the releases table and the build; each
  release's notes are here.

Its release run, ``make signoff`` in a fresh clone of ``70f8aa1`` from an empty build folder (93 minutes), gave every
stage report and DEF of r21 and ended **SIGNOFF PASS** under ``--release`` (30 passed, goals 5 of 5, record 20 of 20):
setup +11.7 ps at SS (r20 +8.8 ps), hold +5.7 ps at FF (r20 +7.0 ps), 120.97 mW, drop 1.17% / 1.21%
(``runs/r21_release_run_1_2.rst``). ``make checks`` failed on layer RC and scan capture, the two listed rows, so release
1.2 is not signed off by the requirements' test; the hold buffer check (5,175 against 6,000), the stage margins
(placement 10.7 ps better than the sign-off against 15) and the other checks passed. ``.ci/run`` in a fresh clone of
``ca8ebae`` (the records and the README's releases row on top of ``70f8aa1``), with an empty ``HOME``, passed in 24
minutes.

Status
~~~~~~

Closed, beyond release 1.1's list below: release 1.2's aims (hold buffers 5,175 of at most 6,000; standard-cell area
23,376.1 um\ :sup:`2` and power 120.97 mW, both below r20's); the tree-stage review's findings, each with its fix; the
restated offset of the read clocks; ``make check-hold-buffers``, which refuses its bad case, and ``make hold-shift``.

Open (details in ``signoff/pending`` and ``runs/``):

- Layer RC: 82.2% to 88.4% of nets within 15% by layer on r21, against 90%; the same estimator as in release 1.1,
  and the spread per net as wide as before (``doc/correlation.rst``).
- Scan capture: 664 unknown bits in the unload of r21's scan test (64 on r20), from the packet builder's flops that
  capture the peer table's read data; 2,432 flops capture macro read data and must be masked by a tester until the block
  holds them in capture, an RTL and port change that this release does not make.
- The placed cell count (133,451) is far over the requirements' estimate of about 82,000.
- Weaknesses found and not removed:

  - FF hold at sign-off is +5.7 ps, 1.3 ps below r20's, because narrow ends are no longer padded; the ECO stage's 8 ps
    margin rests on one measured gap between the flow's extraction and the sign-off's (r21l, at worst 6.1 ps).
  - 35 read clocks see the clock less early than 40/20 ps, 21 of them after the egress grant register at FF; the plan
    relies on their inputs' hold checks instead.
  - The register paths between ``u_steer``'s gated branches still meet hold through buffers: their clock paths share
    only the top of the tree, and the tree stage does not balance gated branches beyond the tree builder.
  - Port registers span 52.5 ps at SS on the sign-off's extraction, from ``sb_*`` at -23.9 ps to ``eg_*`` at +28.6 ps,
    each within 30 ps of the mean; the egress leaves spread 37.9 ps among themselves; the 20 ps window at the tree stage
    rests on two layouts' drift to routing (r20, r21l).
  - The clock slew at registers rose from 22.5 to 29.9 ps (limit 60 ps), not analysed.
  - The DRC ran on 109 of the 544 windows; 10 compare points of the rtl check rest on random cycles; the macros' timing
    views are typical only; the SPEF of both corners comes from one set of RC rules; the scan capture check has no bad
    case of its own, and the unknown bits of other seeds were seen once and not kept.
  - The power fell by only 0.42 mW although 6,520 hold buffers went: where the rest went (setup repair's sizing, the
    SLVT share from 10.5% to 12.3%) was not measured on r20 with the same method.

Release 1.1
-----------

Release 1.1 closes the two verification cases that release 1.0 left open, with the same layout (r20) and no change of
RTL, constraint or layout script (``runs/r20_verification_1_1.rst``).

- DR-33: ``core_reset`` now also steps a core reset alone over every cycle of one and two packets and six stalled ones
  (65 resets), reads the peer's signal counter over the ring after each, and judges it exactly where the interface fixes
  it and otherwise within four of the packets counted at egress. All passed, the counter at most one ahead. The cases
  were first a run of their own, which the sign-off's limit of twelve runs refused. A new fault,
  ``writeback_core_reset``, fails them.
- DR-35: sixteen random scan patterns on the routed netlist, then both resets, the set-up over the ring and 1,000
  stores. The traffic is correct (``make check-scan-traffic``, now in CI). The unload is not: 2,432 flops capture macro
  read data, unknown for rows not written since power-up, which a tester must mask (``make check-scan-capture``,
  listed).
- The mutants and faults ran again with the new cases: 29 of 30 and 20 of 20 caught, survivor 16 alone, whose
  equivalence is argued in the run record; ten faults, each failing its run.
- Layer RC on r20 is binned by fanout, length and routed layer (``make rc-spread``, ``doc/correlation.rst``).

Its release run, ``make signoff`` in a fresh clone of ``3292f8d`` from an empty build folder, gave every stage report of
r20 and ended **SIGNOFF PASS** under ``--release`` (30 passed, record 20 of 20), with every figure equal to release
1.0's. ``make checks`` failed on layer RC and scan capture, so release 1.1 is not signed off by the requirements' test.
``.ci/run`` passed in a fresh clone of ``3292f8d``. A tag ``v1.1`` was set on ``361b07f`` where the release was made;
nothing here rests on it. Still open: ``layer_rc``, ``scan_capture``, and the weaknesses listed under Status.

Status
~~~~~~

The release run's sign-off ended **SIGNOFF PASS** under the release bars: 30 checks passed, and frozen, antenna,
rebuilt and levels had nothing to judge (``runs/r20_release_1_1_excerpt.txt``). The block is nevertheless **not signed
off** by the requirements' own test, which also needs the project's scripts to pass: ``make checks`` fails on layer RC,
whose estimate misses the 90% share on every layer, and on scan capture, whose unload holds unknown bits from macro
read data (see Open). RTL freeze is declared in ``doc/plan.rst`` (RTL freeze), with the outline and the one change
after it, the macro clock gates.

Closed:

- The RTL at full size (eight banks, 41 macros, a clock gate on each macro clock pin), its specification
  (``doc/plan.rst``, ``doc/interface.rst``), the design review with its later cases on the macro clocks and layer RC
  (``doc/design_review.rst``), and the two ordering models (``make model``).
- The testbench: all 12 runs pass on the RTL and on both netlists (``gatesim``), with ``store_rate`` 2.000 and
  ``full_flush_latency`` 10; every macro clock edge is checked against the macro's own access; ``core_reset`` reads the
  signal counter over the ring after 65 more core resets stepped over packets (DR-33); coverage passes; mutants catch 29
  of 30 (20 of 20 in control logic), with one survivor, 16, whose equivalence in function is argued from the RTL in
  ``runs/r20_verification_1_1.rst``; ten deliberate design faults in ``tests/faults/`` each fail their named run
  (``faults``).
- Layout to GDS from ``make``, with a database at each stage; the flow repeats from a clean checkout and closes its own
  timing (the ECO stage ends at +6.7 ps setup and +6.2 ps hold with no negative endpoint). ``.ci/run`` in a fresh clone
  at commit ``3292f8d``, with an empty ``HOME``, passed in 19 minutes.
- Static IR drop and power in the sign-off, at its own power: the macro clock gates took the block from 412.5 mW to
  121.4 mW and the drop from 5.02% / 5.56% to 1.14% / 1.23%.
- The project's own checks: equivalence of the routed netlist to the RTL (``make equiv``), the scan shift through all 17
  chains (``make check-scan``), functional traffic after a scan test on the routed netlist (``make check-scan-traffic``,
  DR-35), the SLVT share, the four-state power-up run (``make xprop``, which now also reaches the macro clock gates),
  the floorplan check, the routed-stage bars (``make check-route``), the stage margins and the Liberty views against the
  sign-off's port slack. Each is seen to refuse a bad case: those in ``tests/cases``, and for the four-state run an RTL
  copy without one reset (``make xprop-selftest``).
- Hand-off views (``make views``): database, GDS, LEF, Liberty at SS and FF, netlist, SPEF (the sign-off's extraction),
  SDC per mode; listed in ``doc/integration.rst``.

Open (details in ``signoff/pending`` and ``runs/``):

- Layer RC: the flow's estimate of net capacitance at global routing is within 15% of the sign-off's extractor on the
  first detailed route for 80.3% to 88.1% of nets by layer on r20, against 90%. Four estimators were tried; the last
  scales the extraction rules by layer toward the sign-off's extractor, fitted on r19 and judged on r20, which centred
  every layer (medians -1.3% to +0.2%) but left the spread per net about as wide as the tolerance. On r20 short nets
  carry the tail (81.1% within at 20 to 30 um) and high fanout no longer does (89.4% at 17 loads or more), the router
  keeps the guides' main layer for only 57.2% of the nets, and a per-layer fit with a fanout term reaches at most 89.6%
  even on the nets it was fitted to (``make rc-spread``, ``doc/correlation.rst``). ``make checks`` therefore fails on
  ``check-rc``, and the block is not signed off by the requirements' own test, which needs the project's scripts to pass
  as well.
- Scan capture: after a scan test the chains unload unknown bits, because 2,432 flops capture macro read data, which is
  unknown for any row not written since power-up (64 bits in one of sixteen patterns with the check's seed). A tester
  must mask those flops (``make scan-capture-flops``, ``doc/integration.rst``, Test), and holding them in capture needs
  a change of RTL and ports that this release does not make. ``make check-scan-capture`` therefore fails and is listed
  in ``signoff/pending``. Traffic after the scan test is correct (``make check-scan-traffic``).
- The placed cell count (140,188) is far over the requirements' estimate of about 82,000; the plan's Size section gives
  the breakdown.
- Weaknesses found and not removed: the placement stage is within the stage margin by only 1.4 ps; 31 of the 81 macro
  clock pins, the read clocks fed by the egress grant register and two write clocks, see the clock less early than the
  plan's 40 ps (SS) and 20 ps (FF) ahead of their earliest feeding register (73 hold buffers at macro inputs); the DRC
  ran on 109 of the 544 windows; 10 compare points of the rtl check rest on random cycles; the macros' timing views are
  typical only; the SPEF of both corners comes from one set of RC rules; the port registers span 42.8 ps at SS from
  earliest to latest, each within 30 ps of the mean; the scan capture check has no bad case of its own (it fails on the
  design), and the unknown bits of seeds other than the check's own were seen once and not kept.

Release 1.0
-----------

Release 1.0's sign-off is the release run of ``runs/r20_release_run.rst``: ``make signoff`` in a fresh clone built from
an empty build folder, whose sign-off step ran at commit ``46291f8`` (``signoff run signoff/pag.toml --release -j 8``)
and ended **SIGNOFF PASS** (30 checks passed; frozen, antenna, rebuilt and levels not applicable), with the record check
passing against ``runs/signoff.csv``. Its ``make checks`` failed on layer RC alone, so the release is not signed off by
the requirements' test. Commit ``8fc5f44`` adds to ``46291f8`` only documents, run records and the ``check-route``
target that CI runs and ``make signoff`` does not. A tag ``v1.0`` was set on ``8fc5f44`` where the release was made, but
a clone need not carry it, and nothing here rests on it.

A later ``make signoff`` of ``8fc5f44`` in a fresh clone on another machine repeated the release's figures (its ``lock``
check was not applicable there, because no locked files lay beside that clone). It took 176 minutes in all and 8,428 s
in the sign-off step, against about two and a half hours and 4,700 s in the release run, so the run time is a figure of
one machine.

Still open at the release: layer RC (80.3% to 88.1% of nets within 15% by layer, against 90%), and the weaknesses
then listed under Status, among them no directed case for the counter write-back across a core reset (DR-33) and no
simulation of traffic after a scan test (DR-35).
