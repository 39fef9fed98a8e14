Design review
=============

The plan was reviewed before design work against the requirements alone. Each row of the first set is a case that was
shown to fail on the plan as it stood, the fix that the plan took, and what covers it now. A second set of cases came
later from reading the plan and the requirements, without a run; the design had already moved past each of them, and
each was then run as a directed case on the design. Testbench runs are named by their ``+test`` argument.
Flow runs are in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-01
     - high
     - A context made full in C4 stays hittable, so later stores to the page write rows that the flush has already read,
       or a store to another page allocates it while it is being read.
     - Contexts are free, open or closed. Only C4 closes a context, a closed one is never hit or allocated, and it is
       freed after its last beat is read.
     - ``latency``: seven back-to-back 32-byte stores to one page with ``eg_ready`` high and low, and a miss in the same
       set one cycle after a fill
   * - DR-02
     - high
     - The age sweeper times out a context while a store to it is in C4, so the store's bytes are lost or sent twice.
     - The sweeper and the fence only set a request bit, which C4 applies. A store to that context merges first.
     - ``timeout``: a second store one cycle before, on and after the timeout, at every beat
   * - DR-03
     - high
     - One store per bank per cycle gives 1.875 stores per cycle with eight banks, and the rate's workload was undefined.
     - Bank input queues written by both lanes, registered credits, and a defined workload.
     - ``workload`` (``store_rate`` 2.000), ``random``
   * - DR-04
     - high
     - A store waiting in C4 for a way has no room for the two stores behind it on the crossbar, and a one-cycle stall
       back to C2 does not fit 714 ps.
     - The bank input queue holds them, with credits covering the round trip.
     - ``banks``: a miss in a full set, then stores from both ports to that bank on consecutive cycles, egress held low
   * - DR-05
     - high
     - A fence is written while an earlier store waits for an eviction, and that store later opens a context that nobody
       flushes.
     - The fence waits until every earlier store is written, then closes every open context. Later stores wait in C2
       until the last earlier packet has left.
     - ``fence``: a fence on A while a B store waits on an eviction, egress stalled, timeout at its maximum
   * - DR-06
     - high
     - A ring write to a peer table row between a packet's read and its write-back is overwritten with the old base.
     - Ring accesses wait while a read, increment and write-back is in flight, and a ring write updates the bypass.
     - ``peer_table``: a ring write of the row at each offset around a packet to that peer and between two
   * - DR-07
     - high
     - A ring request during a core reset waits forever, and a request at the end of a reset can be both performed and
       refused.
     - The responder is reset by the ring reset, answers with status reset while the core is in reset, and decides in one
       cycle. Four-phase level handshake.
     - ``core_reset`` and ``reset_ring_access``: a ring write pending at each cycle of core resets of 3, 6 and 100
       cycles, and a request in the first ring cycle after each reset
   * - DR-08
     - high
     - Flops behind a clock gate with a synchronous reset see no edge during reset, so stale contexts survive and are sent.
     - The clock gate wrapper ORs the synchronized reset into the enable.
     - four-state run (``make xprop``), and ``core_reset``: a reset with open contexts in an idle bank, no packet after it
   * - DR-09
     - medium
     - A core reset during a packet drops ``eg_valid`` before ``eg_ready`` and leaves a packet without an end.
     - The packet in flight is completed with zero byte enables and ``eg_eop``, then egress holds ``eg_valid`` low.
     - ``core_reset``: a reset at each beat of a packet, ``eg_ready`` high and held low
   * - DR-10
     - medium
     - A ready register with a synchronous reset can be high in the first reset cycle and accept a store.
     - ``ready`` is ANDed with the synchronized reset, so it is low in every reset cycle.
     - ``core_reset``: a reset while both ports are valid, no acceptance in any reset cycle
   * - DR-11
     - medium
     - Same-bank waits used the spare latency cycle, and the latency had no defined start.
     - Latency runs from the filling store's acceptance to ``eg_valid`` with ``eg_sop``, egress idle, bank queue empty.
     - ``latency``: fills from A, from B and alternating (``full_flush_latency`` 10)
   * - DR-12
     - medium
     - Clocking the registers that drive macro inputs 40 ps late moves the hold fault to their own D pins and shifts the
       mean arrival that port budgets count from.
     - The offset is on the macro side: macro clock pins hang one or two levels above the leaves.
     - the clock tree stage's hold report at FF, hold buffers counted by endpoint group (``runs/``)
   * - DR-13
     - high
     - The bank field held 77% utilization and the band 31%, the band carried at least 968 east-west wires, and 1,130 pins
       did not fit the edge.
     - Band about 25 um, field about 105 um, crossbar on M6 over the macros, outline recomputed with room for the pins.
     - utilization per region after placement and overflow per region after global routing (``runs/``)
   * - DR-14
     - medium
     - The peer table's pins are on one vertical edge and it may only be R0 or MY, and in the band it blocked M1 to M4.
     - It sits in the pocket beside the two-macro stacks of the two middle banks, pins facing a channel.
     - the floorplan check (``make check-floorplan``) and overflow at that channel mouth
   * - DR-15
     - high
     - A trunk fed east from the west pin puts about 150 ps between the ends of the south edge, against 30 ps for the port
       registers.
     - The root runs unbranched to the middle, then a balanced distribution feeds the leaves.
     - port register spread at SS and FF after the clock tree, and sign-off's port skew
   * - DR-16
     - medium
     - M6 and M8 are both horizontal with no M7 straps, so the grid did not connect, and one feed point per bump read about
       2.9% of drop.
     - M7 straps clear of the pin slots, M5 to M9 connected, feed points on the M9 straps under each bump pad.
     - sign-off's grid and static IR checks (``runs/r14``: the grid passes; ``runs/r20``: the drop is 1.14% on VDD and
       1.23% on VSS)
   * - DR-17
     - minor
     - The C4 and C7 budgets were 20 to 30 ps optimistic.
     - Restated as about 565 ps and 400 ps. The C7 gather then missed by 504 ps at global routing, and the read data is
       now registered at the bank's foot, using the plan's spare latency cycle.
     - placed timing at SS by stage (``runs/``)

Second set of cases
-------------------

Each case of the second set was run on the design as it stood, with the directed case below, and each held. The column
``fault`` names the deliberate fault in ``tests/faults/`` that plants the case's failure in a copy of the design; the
sign-off's faults check expects the named bench run to fail with it (``signoff/pag.toml``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 26 22 8

   * - id
     - severity
     - failing case
     - outcome
     - covered by
     - fault
   * - DR-18
     - high
     - A stall on one port lets a younger store of the other port pass an older one, so the wrong value of a byte wins
       and a store can pass a fence.
     - Already handled: the ports accept in pairs that keep their order to C2, C2 issues in order, A first, and a bank
       queue written by both lanes in one cycle takes A's entry first.
     - ``banks`` and ``fence``: S1 on A to a bank with no credit, S2 on A and S3 on B to one byte of another bank in
       the next cycle (asserted: cycles t, t+1, t+1), with 2 to 4 filler stores; with S2 a fence, the next B store is
       accepted in the cycle after it (asserted with three fillers) and must not pass it
     - ``stall_order_queue``, ``stall_order_fence``
   * - DR-19
     - high
     - Egress state that must survive a core reset has no reset at power-up, so ``eg_valid`` can start unknown.
     - Already handled: that state clears when both synchronized resets are high, and both resets overlap at power-up
       (integration notes).
     - four-state run (``make xprop``), and ``core_reset`` with both resets asserted over a packet in three orders,
       with the beat held and mid-packet, and a core reset alone at each beat of a packet
     - ``egress_core_reset``, ``egress_no_power_reset`` (bench and four-state run)
   * - DR-20
     - medium
     - Back-to-back short packets keep a table access always in flight and lock the ring out of the peer table.
     - Already handled: once a ring access waits, no new packet table read starts until it is served.
     - ``ring``: six ring accesses to the table while 3,000 one-byte stores to consecutive pages, closed by a timeout
       of one tick, leave as back-to-back one-beat packets to alternating peers; each is answered within 200 ring
       cycles (worst 7)
     - ``ring_starved`` (995 ring cycles)
   * - DR-21
     - high
     - With a bank per page, two sequential streams that meet stay in one bank for a whole page, and the queues would need
       13 entries for 1.95 stores per cycle.
     - Already handled: consecutive pages go to consecutive banks, and the clash hold keeps the streams one bank apart.
     - ``banks``: the workload's two streams started 0 to 7 banks apart, 1,000-cycle windows, each at least 1.95
       (2.000 at every alignment); ``workload`` (``store_rate`` 2.000)
     - ``no_clash_hold`` (1.000 with the streams aligned)
   * - DR-22
     - medium
     - The outcome of a store that matches no aperture was undefined, also for its fence.
     - Specified (interface note, conflicts table): it is accepted, counted as dropped, dropped in C2, and its fence
       still acts. It takes no credit, so the fence's wait for every credit treats it as complete.
     - ``fence``: an unmatched fence after open contexts in several banks, and behind an eviction; ``core_reset``: an
       unmatched fence store in the first cycle after a reset; ``ring``: aperture cases
     - ``unmatched_fence_lost``

Later review: macro clocks and layer RC
----------------------------------------

The sign-off of r19 left static drop and layer RC correlation open. Reading its power report and the correlation
method against the requirements gave the first five cases below. The changed clocking plan (plan, Clock and power,
Macro clock gates) was then read against the requirements before the RTL changed, which gave the cases from DR-28 on.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-23
     - high
     - Every macro clock pin runs on the free clock. The kit's register file view charges 1.345 pJ at each clock edge
       with no condition, so the 81 pins take about 305 mW of r19's 412.5 mW, and the static drop is 5.02% (VDD) and
       5.56% (VSS) against 2.5%.
     - A clock gate for each macro clock pin, enabled by that pin's own access (plan, Macro clock gates).
     - the sign-off's ``power`` and ``ir`` checks (``runs/r20``); every bench run, equivalence of the routed netlist to
       the RTL
   * - DR-24
     - medium
     - All five macros of a bank share ``macro_write``, so an 8-byte store clocks three payload macros with an all-zero
       mask.
     - A write enable register for each payload macro, set only when one of its eight bytes is written.
     - ``workload`` and ``random`` (stores of 1 to 32 bytes at every offset); the sign-off's ``power`` check
   * - DR-25
     - high
     - The tree stage takes every macro clock pin off its net and hangs it on a new buffer from the free tree, which
       would bypass any gate that the RTL puts there.
     - The tree stage hangs the gates instead, each beside its pin and measured at its pin, and stops with an error if
       a macro clock pin is driven by anything but a gate.
     - the tree stage's clock report (81 pins behind gates, with their offsets); equivalence of the routed netlist to
       the RTL
   * - DR-26
     - medium
     - The open static-drop row blamed the sign-off command, but the command documents ``macro_mw`` as added to each
       instance's own power, so the cause was the free-running macro clocks.
     - The row and its stand-in check are removed once the command's ``ir`` passes; the command then judges the drop
       at more than the specification's power.
     - the sign-off's ``ir`` check (``runs/r20``)
   * - DR-27
     - medium
     - Layer RC was judged against the extraction of the finished layout, after the ECO's routed repair had resized
       cells and rerouted nets, and against an extraction that reads 4% to 12% apart from the flow's own with the same
       rules, so the reference was not like for like.
     - The estimate is judged only on nets unchanged since global routing, against one extraction, and inputs of
       different conventions or runs are refused.
     - ``make check-rc`` and its bad cases (``runs/r19_rc_like_for_like.rst``)
   * - DR-28
     - medium
     - A mutant that widens a gate enable (the enable tied high, the byte test dropped) changes no result at the
       ports, so no bench run catches it and the gating could be lost unseen.
     - The macro models check, while ``scan_en`` is low, that every rising edge at a macro clock pin comes with that
       macro's own access, and the bench fails otherwise. A deliberate fault ties one payload gate open.
     - every bench run on the RTL and on both netlists; fault ``payload_gate_open``
   * - DR-29
     - medium
     - The four-state run sends only stores that match no aperture and checks only ports, so an unknown enable in a gate's
       latch would not be seen.
     - The four-state run writes a bank, reads a packet and reaches the peer table, and checks that no gated macro clock
       or gate enable is unknown once both resets have ended.
     - four-state run (``make xprop``)
   * - DR-30
     - medium
     - The plan said the payload enable is loaded from the C2 head store. Taken literally, a store waiting in C4 for a
       way while C2 holds a store to other bytes would be written with its payload gate shut.
     - The enable is decoded from the write registers of the store being written, which C4 loads from the bank queue's
       head; the plan says so.
     - ``random`` and ``workload`` (partial-beat stores behind bank queue waits), with the macro clock check of DR-28
   * - DR-31
     - medium
     - A registered payload enable fed from ``store_write`` adds four loads and an AND to the late hit decision in C4,
       whose setup slack was 11.2 ps at sign-off on r19.
     - The enable is decoded in the write cycle from ``macro_write`` and the registered byte enables, with no new
       register.
     - setup at SS to the gates' enables and to C4 in the flow's stage reports and the sign-off's ``slack`` check
       (``runs/r20``)
   * - DR-32
     - low
     - The plan named a gate delay of about 40 ps for an ``ICGx2`` and gave no enable slack for the gates.
     - The plan names ``ICGx4`` (about 53 ps at SS), derives the enables' slack from r19, and the tree stage prints each
       pin's offset at both corners.
     - the tree stage's clock report; the sign-off's ``slack`` check
   * - DR-33
     - low
     - The plan's reason for gates without a reset term ("a macro needs no edge in reset") invites a reset-cleared
       enable, which would lose the peer table's counter write-back that finishes during a core reset.
     - Reworded: each enable is the macro's own access, which must pass in a core reset too.
     - ``core_reset``: a core reset alone at each beat of a packet, and 65 core resets alone whose first edge steps one
       cycle at a time from before the fill of one or two four-beat packets to ten cycles after the last end of
       packet, and over six packets behind a stalled egress, each followed by the peer's row read over the ring and
       judged exactly or within four, and by a store on each port and a ring request in the first cycle after the
       reset; fault ``writeback_core_reset``
   * - DR-34
     - low
     - The plan gave no expected power or drop for the gated design.
     - Estimated in the plan: about 25 mW of macro clock power, about 130 mW in all, a drop near 1.7%.
     - the sign-off's ``power`` and ``ir`` checks (``runs/r20``)
   * - DR-35
     - low
     - What the macros do in shift was unstated: every gate is open, the macros are written from the chains, and the
       peer table, which survives a core reset, does not survive a scan test.
     - Stated in the plan and the integration notes, with the peer table to be written again after a scan test.
     - ``make check-scan-traffic``: sixteen random scan patterns on all 17 chains of the routed netlist, then both
       resets, the set-up over the ring and 1,000 stores checked against the reference model (passes; its bad case
       leaves the peer table unwritten); ``make check-scan-capture`` on the same run fails, because the chains capture
       unknown macro read data (``signoff/pending``)
   * - DR-36
     - low
     - Synthesis could merge the five equal read gates of a bank into one gate driving five pins.
     - Synthesis keeps every gate as the RTL places it, and the tree stage stops if a gate drives more than its pin.
     - the tree stage's log (81 macro clock gates taken off the tree)

Later review: hold recovery at the tree stage
---------------------------------------------

The tree-stage change of release 1.2 (port register branches, scan order by the tree, write clocks by tree cells
beside them, hold repair without padding; ``runs/r21_hold_recovery.rst``) was read against the requirements and the
plan by a reviewer who had no part in it, on trial r21l: the code, its stage reports and logs, and the reviewer's own
timing of r21l's and r20's databases on the flow's extraction. The reviewer did not run the sign-off, the gate-level
simulation or equivalence. Each finding below names its fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-37
     - high
     - Port registers leave the window after routing. On r21l's ECO stage the ``sa_*`` registers lay -33.3 to -26.4 ps
       from the mean at SS and ``eg_*`` up to +35.6 ps, against -22.8 ps and +24.1 ps at the tree stage: routing moved
       the south band 8 to 12 ps further out, and the 25 ps cap was judged only on placement estimates. The sign-off's
       extraction gave -32.7 ps and +34.7 ps.
     - Every port head stays within 20 ps of the mean at the tree stage on either side, egress leaves included; the
       ``sa_*`` slot gates keep their branch and its driver is sized (BUFx12 to BUFx6f, +2.5 ps at SS).
     - the tree report's port window (r21: -18.6 to +19.7 ps at SS); the sign-off's ``clocks`` check in release 1.2's
       run (passed, port skew 28.5 ps; on its extraction ``sa_*`` -11.5 to -4.4 ps and ``eg_*`` up to +28.6 ps)
   * - DR-38
     - medium
     - Without padding the routed block's hold margins are thin: r21l's sign-off read +0.8 ps at FF where the flow's
       ECO stage read +6.1 ps, and the flow's extraction read FF hold up to 6.1 ps better than the sign-off's.
     - The ECO stage's hold margin rises from 6 to 8 ps.
     - the flow's ECO stage (r21: +8.1 ps); the sign-off's ``slack`` check in release 1.2's run (FF hold +5.7 ps)
   * - DR-39
     - medium
     - Moving the ``sa_*`` slot gates one level up moved their clock 36 ps earlier and left the enable from ``sa_valid``
       13.9 ps of setup at SS on r21l (79.5 ps on r20); the branch choice never looked at the gate's enable.
     - In r21 the slot gates stay on their branch; the sized driver moves them about 10 ps.
     - the sign-off's ``slack`` check (clock gating setup) in release 1.2's run, passed; on its extraction the
       ``sa_*`` slot gates' enables keep +50.6 ps at SS
   * - DR-40
     - medium
     - The move left ``clkbuf_leaf_33_clk`` driving nothing, a cell switching at the clock's rate for no function.
     - The tree stage removes tree cells left without loads, and logs how many.
     - the tree stage's log (r21: none left; the driver is kept and sized)
   * - DR-41
     - low
     - The hold-miss report would stop on a peer table pin (``ce_in``, ``addr_in``), whose name starts with neither r nor
       w.
     - Such pins are classed as macro.
     - the code; no peer table input was under the margin in r21
   * - DR-42
     - low
     - The plan, the integration notes and this review did not state the new structures, and the code cited run records
       that did not exist yet.
     - The plan (Clock and power, Size), the integration notes' clock arrivals and ``runs/r21_hold_recovery.rst``.
     - this release's documents
   * - DR-43
     - low
     - 29 read clocks stay short of 40/20 ps, eight of them later than their earliest feeding register at FF (down to
       -24.7 ps).
     - The plan restates the offset for read clocks from the hold checks: no read input missed hold before repair, and
       r21l's routed read inputs kept +21.4 ps at FF.
     - ``9_cts_hold_before.txt`` (no read input under the margin); the sign-off's ``slack`` check
   * - DR-44
     - low
     - The macro offsets in the tree report were timed before later moves, by up to 3 ps, and the limit of four gates
       on one net applies only to the nearby tries.
     - The report times the offsets after repair; the limit is documented as it is.
     - ``9_cts_clock.txt`` of r21
   * - DR-45
     - low
     - With the ``sa_*`` slot gates early, 160 endpoints fed by their registers came under 10 ps at FF at the tree
       stage.
     - Gone with DR-37's fix: the slot gates keep their branch.
     - the sign-off's ``slack`` check in release 1.2's run
   * - DR-46
     - low
     - A missing clock arrival read as 0 ps in the scan order; two timings used stale wires; the stage counts of hold
       buffers do not add up to the final DEF's.
     - A missing arrival stops the stage; the wires are estimated again before the mean is taken; the run record
       explains the count (placement's 132 and setup repair's buffers are in the final DEF only).
     - the code; ``runs/r21_hold_recovery.rst``

Later review: scan-mode ECO (release 1.3)
-----------------------------------------

Before the ECO was written, the plan's section Scan mode was read against the requirements and release 1.2's block
(RTL, bench, constraints, flow and run records) by a reviewer with no part in it, without running anything. Its five
findings are ECO-1 to ECO-5, and the plan carries each fix. Once the ECO was built, a second reviewer with no part in it
read the script, the test points, the constraints, the bench patch, the checks and the sign-off configuration against
the requirements and the plan, re-ran the capture-flop walk, planted three faults in copies of the layout and simulated
them, and timed a moved clock net. That reviewer did not see the sign-off's whole run. Its findings are DR-47 to DR-54.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - ECO-1
     - high
     - Masks at the clock gates' enables do not close them. ``pag_clock_gate`` ORs the domain's reset into ``ENA``, and
       the resets come from scanned synchronizer stages, so in about half of the captures (the bench's capture drives
       ``rst_n`` and ``ring_rst_n`` at random) the banks' ``u_read_gate`` and the builder's ``u_capture_gate`` open, and
       ``read_data``, ``read_be`` and ``pt_read_data`` load macro outputs.
     - Masks on the existing select terms: the banks' ``reading`` selects (27 masks), the write-back bypass select
       forced to 1, and the ``pt_read_data`` gate's enable cleared after the reset OR (plan, Scan mode (release 1.3)).
     - ``make scan-capture-flops`` with ``scan_mode`` at 1 and ``scan_en`` at 0: no flop on r22 (2,432 with nothing
       held); ``make check-scan-capture-seeds`` with every macro read output unknown at capture: 0 unknown bits on
       seeds 1 to 11, captures in and out of reset (``runs/r22_scan_mode_eco.rst``)
   * - ECO-2
     - high
     - With the mask after the reset OR and ``scan_mode`` still 1 through the reset after a test, ``read_data`` keeps
       its shifted bits, the gather ORs every bank, and every packet is corrupted until each bank has been read once.
     - Select-side masks, so the reset still clears ``read_data``. ``scan_mode`` falls while both resets are asserted,
       and the resets are then held their usual length (interface, Scan mode).
     - ``make check-scan-traffic`` and ``check-scan-traffic-late`` (both orders, a store through the resets): 152
       packets correct each on r22; the rejected design planted in all eight banks fails the late order (DR-52)
   * - ECO-3
     - high
     - With ``scan_mode`` patched into the RTL, equivalence compares the ECO's netlist only with the patched RTL, and
       mutants on the new terms survive the bench's twelve runs with ``scan_mode`` at 0.
     - The masks are test points that the RTL lacks, declared as ``[[inserted]]`` with ``scan_mode`` held at 0 in
       ``signoff/pag_eco.toml``; ``make equiv`` ties it to 0 in the netlist's copy; ``scan_mode`` at 1 is tested by the
       gate-level ``after_scan`` run, which is in CI.
     - the sign-off's ``equiv`` and ``rtl`` on the ECO's configuration (passed, "compared only with scan_en = 0,
       scan_mode = 0"); ``make equiv`` on r22 in CI; ``make check-scan-capture`` in CI
   * - ECO-4
     - high
     - Release 1.2's final database is filled, ``[frozen]`` placement counts removed cells, the flow's ECO repair moves
       resized cells, and a new port cannot keep ``ports``, ``netlist`` or ``logic``.
     - Start before fill (``12_eco``) and refill; lock every start cell and legalize only the new ones; keep placement,
       clock tree, pins and outline, with ``scan_mode`` excepted from pins.
     - the sign-off's ``frozen`` on r22: 9 of 9, cells added 43, moved 0, removed 0, resized 0, nets rerouted 625
   * - ECO-5
     - high
     - The new net runs about 330 um to eight bank channels and the builder, the incremental route moves neighbouring
       wires, and release 1.2 signs off with +5.7 ps of hold at FF and +11.7 ps of setup at SS, with no repair that
       moves a cell.
     - ``scan_mode`` buffered for slew only (five ``BUFx4``) and held by case analysis in both modes; the select paths
       timed through each mask; the flow's ECO hold margin required on every net that the ECO added, rewired or moved.
     - ``reports/2_test_point_slack.txt`` and ``2_moved_wire_hold.txt`` (608 nets, worst 8.1 ps against 8);
       ``make eco-timing`` by mode and path class; the sign-off's ``slack`` in both modes (+12.2 ps setup at SS,
       +5.7 ps hold at FF)
   * - DR-47
     - medium
     - CI never failed the ECO's layout on router violations, opens or negative slack: the ECO's stages wrote the counts
       and the slack to their reports, and ``check-route`` read only the flow's ``12_eco`` report.
     - The ECO's finish report carries both counts, and ``make check-eco-route`` holds it to the flow's routed bars.
     - ``make ci`` (``check-eco-route``: 0 violations, 0 faults, +4.8 ps, +8.1 ps on r22)
   * - DR-48
     - medium
     - ``make scan-capture-flops`` passed when macro read data reached a clock gate's enable: the walk named the gate
       but counted no flop. Planted: ``u_build_gate``'s enable moved to the peer table's ``rd_out[0]`` net, and the
       count stayed 0.
     - A gate whose enable sees macro data counts the flops that it clocks, and the check fails on them.
     - the planted case as a bad case of ``make checks-selftest``
   * - DR-49
     - medium
     - The capture simulation passed with bank 0's masks undone (0 unknown bits), because the register files are
       written through the shifts and their read data is known at capture.
     - Every macro's read outputs are forced unknown over each capture, and the judge fails an unload whose captures
       were not all forced.
     - ``make check-scan-capture`` on the same copy: 1,888 unknown bits from bank 0, a bad case of
       ``checks-selftest``
   * - DR-50
     - low
     - The moved-wire hold check judged a clock net only at its driver, so a moved wire that delays a capture clock
       would not be seen, and the plan said that the clock tree was unchanged while eight clock nets' wires moved.
     - A moved clock net is also judged at the data inputs of every register below it; the clock arrival at every sink
       of each moved clock net is listed against r21; the plan says which clock wires moved.
     - ``2_moved_wire_hold.txt`` (worst 8.1 ps); ``make eco-timing-r21 eco-timing``: arrivals within 0.9 ps (SS) and
       0.7 ps (FF) at all 45 sinks
   * - DR-51
     - low
     - The comparison by endpoint class asked for by ECO-5 had no target, and its script was called by nothing.
     - ``make eco-timing``, ``eco-timing-r21`` and ``eco-timing-signoff`` (``eco/timing.tcl``).
     - ``runs/r22_scan_mode_eco.rst``
   * - DR-52
     - low
     - ECO-2's check had no bad case: the rejected design (each bank's read gate enable ANDed with the inverse of
       ``scan_mode``, after the reset OR) fails only the late order, and nothing held the check to failing it.
     - The planted design as a bad case that ``check-scan-traffic-late`` must refuse.
     - ``make checks-selftest``
   * - DR-53
     - low
     - The ECO's constraint files were read only by the sign-off and the views, so a case analysis that matched nothing
       would pass CI, and the many-seed capture run was in neither CI nor ``make checks``.
     - ``make eco-timing`` reads them in both modes and fails unless ``scan_mode`` and ``scan_en`` carry the held
       values; ``check-scan-capture-seeds`` is in ``make checks``.
     - ``make ci``; ``make checks`` in release 1.3's run
   * - DR-54
     - low
     - The documents, the record of the sign-off's figures and the pending list lagged the ECO; the plan gave 3.5 um2
       for cells of 4.0 um2; ``make eco`` was given to the ECO while the README called it the flow's ECO stage.
     - The rows above, ``runs/r22_scan_mode_eco.rst``, ``runs/signoff.csv`` renewed for ``pag_eco``, the README, the
       plan's area, and the target renamed ``scan-mode-eco``.
     - release 1.3's documents and run

Later review: RTL repairs (release 1.4)
---------------------------------------

DR-55 to DR-59 are faults of release 1.3's RTL and bench, each seen at the ports with ``NUM_BANKS`` 8 and 4, which
release 1.4 mends. Once the repairs were in, a reviewer with no part in them read the RTL change against the
requirements, the plan and the interface and worked cases through it in simulation, with monitors on the beat queue,
``outstanding`` and both sides of the ring handshake, a stage-by-stage probe of the pipeline, and cut ring accesses.
That reviewer ran no synthesis or layout. Its findings are DR-60 to DR-62, and release 1.5 mends DR-60.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - DR-55
     - high
     - A store that fills its context, accepted at edge A with egress idle, had its first beat taken at edge A+11,
       against the limit of 10: steer spent a register stage on the bank and set hash before its issue decision.
     - Steer issues from the two C1 registers. The hash moved into ingress ahead of the C1 register, and each aperture
       hashes its own bank beside its compare, so the match only selects one.
     - ``latency``: 88 fills on every bank from both ports, and fills after 40 idle cycles (11 before, 10 after)
   * - DR-56
     - high
     - The latency run counted to the edge at which ``eg_valid`` rises, one edge before the first beat is taken, so it
       printed 10 for a latency of 11.
     - The count runs from the edge that accepts the filling store to the edge that takes the first beat, and the run
       fails above 10.
     - ``latency`` failed on release 1.3's RTL and passes on release 1.4's
   * - DR-57
     - medium
     - Queued four-beat packets left 8 beats in 9 cycles, and three-beat packets in a mix also left gaps, because a grant
       waited for ``outstanding`` to fall to 4 while the room is 8 beats.
     - A packet of ``n`` beats is granted when ``outstanding + n <= 8`` plus the beat that the port takes in the same
       cycle, with ``eg_ready`` selecting between two outcomes formed from registers.
     - ``egress``: 24 queued packets of 1, 2, 3 and 4 beats and a mix (4-beat 0.897 beats per cycle before, 1.000 after)
   * - DR-58
     - medium
     - A request for this node that arrived two to three ring cycles after the previous reply had left was answered busy,
       because the node stayed busy until the responder's acknowledge had fallen.
     - The node is busy only while its own request is in flight. A request taken while the acknowledge is still falling
       waits in the node, which raises the request once it has fallen.
     - ``ring``: a second read at spacings 1 to 10 (busy at spacing 5 before)
   * - DR-59
     - high
     - A ring reset alone that reached the responder before the node turned a read reply into status 0 with data 0,
       because the responder's reset cleared the reply bundle while the node could still capture it. The reverse order
       could clear the request bundle under a capturing responder, and with the shortest reset the responder could start
       the aborted access again.
     - The request and reply bundles have no reset and their clock gates are not opened by it. The responder ignores
       the request for seven ``clk`` cycles after a ring reset.
     - ``ring_reset``: reads of ID, CONFIG and TIMEOUT cut at ring cycles 0 to 6 and five phases (8 wrong replies before)
   * - DR-60
     - medium
     - A ring reset alone that meets a peer-table access (``PT_COMMAND``) before the builder has started it stops every
       packet for the length of the reset: ``pt_request`` is cleared only by a power reset or ``pt_done``, so
       ``ring_waiting`` holds off every grant. With one-beat packets streaming and a reset of 1.5 us, no beat was taken
       in 2,101 cycles. The interface says that stores and packets go on unchanged through a ring reset alone.
     - Mended in release 1.5. The ring reset clears ``pt_request`` at the same edge as the builder's ring state, so
       an aborted command holds off no grant. The core reset alone still leaves it set.
     - ``ring_reset``: reads and writes of ``PT_COMMAND`` cut by a 1 us ring reset at 30 offsets while both ports
       stream full pages, longest egress gap at most 10 cycles (fault ``ring_reset_command``)
   * - DR-61
     - low
     - The interface gave the full-flush latency of 10 for a store that finds its bank queue empty, but a store queued
       in order behind older stores to another bank took 12.
     - The interface adds that no older store may wait ahead of it in the pipeline.
     - the reviewer's case; ``latency`` drains before each fill
   * - DR-62
     - low
     - The interface said that a new packet starts at most every second cycle, but packets queued while ``eg_ready`` was
       low leave on consecutive cycles, one-beat packets included.
     - The interface now says that an idle cycle can follow a one-beat packet, and that queued packets can leave on
       consecutive cycles.
     - ``egress``: the back-to-back check allows an idle cycle only after a one-beat packet
