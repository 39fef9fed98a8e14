Put aggregator plan
===================

The put aggregator (``pag``) is the one-sided put engine of one 400G scale-up port of the NIC. It takes stores of up to
32 bytes on two ports, collects them per remote 128-byte page in context banks, and sends each page as a put-with-signal
packet of up to four 256-bit beats. It is closed flat on ASAP7 at 1.4 GHz (714 ps) at SS, 0.63 V, 100 C. What is seen at
the ports and registers is in the interface note, and this plan covers how it is built.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - module
     - contents
   * - ingress
     - 2
     - ``pag_ingress``
     - two-entry skid buffer, aperture match, remote offset, byte count, bank and set hash
   * - steer
     - 1
     - ``pag_steer``
     - in-order pair issue from the C1 registers, queue credits, fence hold, clash hold
   * - crossbar
     - 1
     - ``pag_crossbar``
     - decode of each lane's bank, fan-out to the bank queues
   * - bank
     - ``NUM_BANKS`` (8), a power of two, 4 or 8
     - ``pag_bank``
     - input queue, 16 contexts in eight two-way sets, context update, macro write, flush queue, read sequencer, four
       payload macros and one bitmap macro (``fakeregfile_64x64``)
   * - flush control
     - 1
     - ``pag_flush_control``
     - timeout prescaler, fence drain tracking
   * - egress
     - 1
     - ``pag_egress``
     - bank arbiter, read-data gather, packet builder with the peer table (``fakeram7_128x64``), output buffer
   * - ring
     - 1
     - ``pag_ring``
     - ring node on ``ring_clk``, request and acknowledge crossing, core-side responder, registers and counters

SRAMs sit behind ``pag_regfile`` and ``pag_peer_ram``, clock gates behind ``pag_clock_gate`` and synchronizers behind
``pag_sync``. The kit has no usable model of either macro, so ``rtl/models`` holds our own. The register file writes through
a bit mask and returns the old row when a read and a write of one row share an edge. The single-port RAM keeps its output
during a write.

Pipeline
--------

A store that fills its context, with egress idle and its bank queue empty, goes through these cycles.

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - work
   * - C0
     - ingress
     - accepted at the port into the skid buffer
   * - C1
     - ingress
     - aperture match, remote offset, byte count, hash to bank and set
   * - C2
     - steer
     - credit check, fence hold, issue onto a crossbar lane
   * - C3
     - crossbar
     - transport to the bank, written into the bank's input queue
   * - C4
     - bank
     - tag compare, hit or allocate, fill-count add, full decision, age reset, macro write registers loaded
   * - C5
     - bank, egress
     - macro write, flush request, bank arbiter grant registered
   * - C6
     - bank, egress
     - read address of beat 0 at the bank's macros, peer table read
   * - C7
     - bank
     - macro read data registered at the bank's foot
   * - C8
     - egress
     - read data gathered into the egress stage
   * - C9
     - egress
     - header and first beat registered at the egress port

So ``eg_valid`` with ``eg_sop`` is seen at the tenth edge after the acceptance edge, which is the limit. The plan first
gathered the macro outputs directly in C7 and kept this cycle spare. At global routing of the first layout the path from
bank 0's macros to the gather register needed 1,218 ps, so the spare cycle went to the register at the bank's foot
(``runs/``).

The two ports accept in pairs. Both ingress units keep the same skid occupancy, push a slot whenever either port accepts,
and move their C1 registers together. A pair keeps its order through C2, and C2 issues A before B. A store only leaves C2
when its bank queue has a credit and every older store has left, so a stall on one port can never reorder stores between
ports. A store that matches no aperture, or has no byte enabled, is dropped in C2. Its fence still acts.

Consecutive pages of a peer go to consecutive banks, and the set is a fold of the higher page bits and the peer.

.. code-block:: text

   bank = (page[2:0] + peer[2:0]) mod NUM_BANKS         (the sum's low b bits)
   set  = page[b+2:b] ^ page[b+5:b+3] ^ peer[6:4]       (b = log2(NUM_BANKS))

When lane A issues to the bank that the B store in C2 also needs, port B's ``ready`` is held low until lane A issues to
another bank than the one they met in, C2 is empty, or 16 cycles pass. A meeting during a hold does not restart it, and
a hold that ran for 16 cycles is followed by 16 cycles in which none starts, so a bank slowed by evictions cannot shut
port B out. Two
sequential streams that meet in one bank therefore settle one bank apart and stay there, because both move to the next
bank every 16 stores of 8 bytes. Setting the hold only when both lanes issue together does not work, because one credit
comes back per cycle, so the two stores rarely issue together. That rule gave 1.1 stores per cycle in a unit test of
ingress and steer against bank queue models, and the rule above gave 2.0. The testbench's ``banks`` run starts the two
streams 0 to 7 banks apart, and each alignment reaches 2.000 stores per cycle; without the clash hold, streams that start
in one bank stay together at 1.000.

Bank queues and credits
-----------------------

Each bank has an input queue of four stores that both lanes can write in one cycle, A's entry first. Steer holds a credit
count for each queue. It takes a credit when it issues and gets one back from a registered pulse that the bank sends per
pop. A credit issued in cycle ``t`` is written at the end of ``t + 1``, popped at the end of ``t + 2`` at the earliest,
returned at the end of ``t + 3``, and usable in ``t + 4``, so four entries sustain one store per cycle into one bank. The
queue also holds stores that arrive while C4 waits for a way.

Contexts
--------

Each bank has 16 contexts in eight two-way sets. A context's state, tag (peer and page, 48 bits, since the hash cannot be
inverted), fill count, age, beat-written flags and request bit are flops. Each context is free, open or closed. Only an
open context is hit, and only a free one is allocated.

Every change from open to closed is made by C4, in the same cycle as that cycle's store.

- A hit merges the store. The fill count adds the store's enabled bytes and saturates at 128, so rewritten bytes count
  again. When it reaches 128 the context closes, cause full.
- A hit on a context whose request bit is set merges first and closes the context in the same write.
- A miss takes a free way of the set. Otherwise it evicts an open way (way 0 when both are open, cause eviction) and waits.
  A waiting store evicts once only, so with both ways open the second stays open. With both ways closed it waits.
- In a cycle in which the store closes nothing, C4 closes one open context whose request bit is set.

The age sweeper and the fence only set request bits. The age counts prescaled ticks from allocation, also while
``TIMEOUT`` is 0, and a tick every ``PRESCALE + 1`` cycles comes from flush control. While the age is at least a
non-zero ``TIMEOUT``, the request bit is set with cause timeout. A fence sets the request bit of every open context
with cause fence.

A closed context goes on the bank's flush queue, which is first in, first out. So two packets of one page leave in store
order. The context becomes free after its last beat has been read.

Macros
------

The payload row is ``{context[3:0], beat[1:0]}``. Payload macro ``k`` holds bytes ``8k`` to ``8k + 7`` of the beat. Its bit
write mask comes from the byte enables. The bitmap macro uses the same row, with the byte enables on bits 31:0. The first
write to a beat after allocation writes the bitmap with a full mask, so the bits of an earlier context are never read.
Later writes set bits through the mask. A beat that the context never wrote is sent with zero byte enables, and egress
drives every byte with a zero enable as zero.

Flush and egress
----------------

The bank arbiter grants the head of one bank's flush queue at a time, round robin. A packet of ``n`` beats is granted
only when ``outstanding + n <= 8 + taken``, where ``outstanding`` counts the beats granted and not yet taken at the port
(in the read path, the seven-entry beat queue and the port register) and ``taken`` is 1 when a beat is taken at the port
in that cycle. Packets of two or more beats therefore leave back to back at one beat per cycle, and the queue never
overflows. The bank's read sequencer then reads the packet's beats on consecutive cycles, and the bank registers each
beat at its foot. An idle bank drives zero read data, so the gather is an OR of the banks, built as an AND-OR chain
toward the middle of the south band. The packet has ``N`` beats, where ``N - 1`` is the highest written beat.

The packet builder reads the peer's row of the peer table in C6, adds one to the signal counter, forms the header, and writes
the row back. The table has no write mask, so a write-back rewrites the remote base too. Reads have priority over the
write-back, and a bypass register gives the new counter to a following packet to the same peer. Grants are at least two
cycles apart, so no new table read starts while a write-back waits. The pipeline ordering model showed why: with table
reads of one-beat packets on consecutive cycles, the first write-back never gets the port, and with one write-back register
the third packet of peers 0, 1, 0 repeats the first one's counter. Full packets are not slowed by this. A ring access to the table
waits while any read, increment and write-back is in flight. Once one is waiting, the builder starts no new table read until
it has been served, so back-to-back short packets cannot starve the ring. A ring write also updates the bypass. Each ring
access then falls wholly before or wholly after a packet's use of the row.

Ordering models
---------------

Two Murphi models, run by ``make model`` outside CI, check the ordering rules: a message-level model of stores, contexts,
queues, fences and packets, and a cycle-by-cycle model of C2 to C8 with the peer table port. Their sizes, what they check and
what they leave out (the clash hold, C0 and C1, resets, the ring crossing, exact age timing, throughput and latency) are in
``murphi/README.rst``. The one fault that they found is the peer table rule above. Its trace is a testbench case in the
``ring`` run.

Fence
-----

A fence store waits in C2 until every credit is home, which means every earlier store of both ports has been written into
its context, including those that waited in a queue or in C4. It is then issued alone. When it has been written too, flush
control sets the request bit of every open context. C2 holds every later store until every bank is empty and egress is
idle, which is when the last packet holding an earlier store has left.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - uncertainty (hold, setup)
   * - ``clk``
     - 0.714 ns
     - 10 ns
     - 8 ps, 20 ps
   * - ``ring_clk``
     - 4.0 ns, asynchronous to ``clk``
     - 10 ns
     - 8 ps, 20 ps

In ``func``, ``scan_en`` is held at 0. In ``shift`` it is held at 1 and each domain shifts on its own clock. Chains never
mix domains and never end on a synchronizer's first stage. We plan 16 core chains and one ring chain. Clock gates are the
kit's ``ICGx2_ASAP7_75t_L`` behind ``pag_clock_gate``, with the test enable on ``scan_en``. The wrapper ORs the domain's
synchronized reset into the enable, because a gated flop with a synchronous reset otherwise sees no edge during reset.

Every flop has a synchronous reset or none. The reset pins are asynchronous and pass through two-flop synchronizers.

- ``rst_n`` into ``clk`` gives the core reset.
- ``ring_rst_n`` into ``ring_clk`` gives the ring reset.
- ``ring_rst_n`` into ``clk`` resets the core-side responder of the ring.
- The ring request enters ``clk`` and the acknowledge enters ``ring_clk`` through two-flop synchronizers, as a four-phase
  level handshake. The request bundle in the node and the reply bundle in the responder have no reset, no reset opens
  their clock gates, and they change only when the handshake loads them, so a ring reset that reaches one side before
  the other can neither clear nor disturb a bundle in flight.

The core-side responder is reset by the ring reset, not by the core reset. While the core is in reset it still answers each
request, with status reset, and performs none. It decides in one cycle whether the core is in reset, so a request that meets
the end of a core reset is either performed and answered done, or not performed and answered reset.

A core reset alone empties the pipelines, frees every context without sending it and clears the registers, which disables
the apertures. The peer table keeps its contents. Both ports take no store at an edge at which the core is reset,
because ``ready`` is the skid buffer's registered room ANDed with the synchronized reset. A packet already started on
egress is completed, with zero byte enables on its remaining beats, and its counter write-back finishes. Egress packet
state must survive the core reset for that, and must not depend on the ring reset alone either, so it is cleared only
when both synchronized resets are high in the ``clk`` domain. Both resets must therefore overlap at power-up, which the
integration notes state.

A ring reset alone clears the handshake state of the ring node and the core-side responder, which aborts a handshake in
flight on both sides. It also clears the peer-table command request, at the same edge as the packet builder's side of
that handshake, so a table access aborted before the builder has started it holds off no packet. A reply that leaves after the ring reset has begun carries the register's value, or no reply
leaves. The node answers busy only while a request of its own is in flight, from taking it until its reply leaves. A
request that arrives while the previous handshake is still ending (request low, acknowledge still seen high) is taken
and its bundle loaded, and the node raises request once its synchronized acknowledge is low. The responder drops the
acknowledge only after it has seen the request low, so the four-phase handshake is kept, after a reset too. After a
ring reset the responder ignores the request for seven ``clk`` cycles. With the shortest ring reset the node may still
hold its request when the responder leaves reset, and an aborted access must not be started a second time.

Derivations
-----------

Budgets at SS, with 20 ps setup uncertainty and 5% OCV on cells and nets.

.. list-table::
   :header-rows: 1

   * - path
     - derivation
     - logic and wire
   * - C4 context update
     - 714 less 20 uncertainty, about 35 OCV, about 55 scan-flop clock-to-output and 40 setup
     - about 565 ps
   * - C7 bank foot
     - 714 less 240 macro clock-to-output (218 plus 10% for a typical-only view), 20 uncertainty, setup and OCV
     - about 400 ps for the AND with the read flag, in the bank's channel
   * - C8 gather
     - 714 less scan-flop clock-to-output, 20 uncertainty, setup and OCV
     - about 580 ps for up to 220 um and the OR
   * - store inputs
     - 714 less 285 input delay and uncertainty
     - about 400 ps to the skid flops
   * - egress outputs
     - 714 less 320 output delay and uncertainty
     - about 370 ps from the port flops

The macro clock pins see the clock about 40 ps (SS) before the registers that drive them, and at least 20 ps at FF
(Clock and power, Macro clock gates). That gives the macro inputs their 50 ps of hold without
padding 5,680 macro inputs. Only register-to-macro paths, which are short, and macro-to-gather paths, which gain, see the
offset.

The south edge is 331.992 um long, and its pins take the core's span of it, 329.832 um. The 1,130 pins (355 for each
store port, 420 for egress) share that span in proportion to their counts, on M5 and M7 alternately, 565 on each. In
r19 ``sa_*`` run from 1.8 to 104.6 um, ``eg_*`` from 104.8 to 227.2 um and ``sb_*`` from 227.4 to 330.5 um
(``runs/r19``, final DEF). The pins keep clear of the M5 and M7 supply straps that reach the edge. The 122 gaps at those
straps take 107.5 um, so elsewhere the pins stand about 0.22 um apart (0.12 to 0.28 um), and pins of one layer at least
0.384 um apart. The floorplan stage stops if the core's width gives less than 0.2 um a pin.

The outline is a 2.2:1 rectangle sized for 62% utilization. The floorplan stage counts each cell at its size after the
scan swap, which puts every flop on its scan twin, 0.27 um wider. On r19's netlist that is 18,328.8 um\ :sup:`2` of
cells, plus 2,638.5 um\ :sup:`2` for the 36,193 flops, which is 20,967.3 um\ :sup:`2`. The macros take
9,724.4 um\ :sup:`2` by their LEF outlines: 40 register files of 8.360 x 28.000 um (9,363.2 um\ :sup:`2`) and the
peer table of 16.720 x 21.600 um (361.2 um\ :sup:`2`). The sum, 30,691.7 um\ :sup:`2`, needs a core of
49,503 um\ :sup:`2` at 62%, or about 330.0 x 150.0 um at 2.2:1. The die is held at r06's size (RTL freeze) and
rounded down to whole sites and rows, with a margin of 1.08 um (four rows) on every side. The core is
6,108 sites of 0.054 um (329.832 um) by 554 rows of 0.270 um (149.580 um), 49,336.3 um\ :sup:`2`, and the die is
331.992 x 151.740 um, 50,377 um\ :sup:`2`. Note that r06's 152.010 um less the margins is exactly 555 rows, but the
stage's division comes out just under 555 in floating point and rounds down to 554. With r19's netlist the core is
62.2% used after the scan swap, 65.0% after placement and 69.1% in the routed block (``runs/r19``).

Size
----

The requirements estimate about 82,000 placed cells. At ``NUM_BANKS`` 8, which the 41 macros need, r19 synthesized to
108,963 cells and its routed block holds 145,807 (``runs/r19``). We therefore plan on about 109,000 cells at synthesis
and 146,000 after routing. Synthesis stays under the specification's 110,000 cells for a flat sign-off run on this
machine, with 1,037 to spare. The macro clock gates (Clock and power, Macro clock gates) add 81 clock gates and a
four-way enable decode in each bank. With them r20 synthesized to 108,697 cells with the 41 macros (354 clock gates), and its routed block
holds 140,188, because hanging the gates by their feeding registers cut the tree stage's hold buffers from 13,698 to
9,105 (``runs/r20_macro_clock_gates.rst``). From r21 the tree stage holds the port branches near their aims, orders
the chains by the tree and repairs hold without padding (Clock and power, Branches and hold after the tree), and the
routed block holds 133,451 cells, 5,175 of them hold buffers against r20's 11,695, with 23,376.1 um\ :sup:`2` of
standard cells against 23,867.2 (``runs/r21_hold_recovery.rst``). We therefore plan on about 109,000 cells at synthesis
and 134,000 after routing.

Release 1.2 aims below r20's layout, as the project's own goals beside the specification's limits: at most 6,000 hold
buffers in the routed block (``make check-hold-buffers`` on the final DEF), standard-cell area under 23,867.2
um\ :sup:`2` and power at TT on the workload under 121.387 mW (goals in ``signoff/pag.toml``), every check of the
release sign-off passing with setup and hold met at every corner, and the stage margins and the other own checks as at
release 1.1. From synthesis to the routed block in r21 (stage reports; hold buffers counted in each stage's DEF):

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - cell area (um\ :sup:`2`)
     - hold buffers
   * - synthesis, scan swap
     - 108,656
     - 21,010.2
     - 0
   * - scan stitch
     - 110,753
     - 21,224.8
     - 0
   * - placement
     - 126,068
     - 22,381.1
     - 132
   * - clock tree
     - 133,045
     - 23,258.4
     - 4,361
   * - global route, repaired
     - 132,889
     - 23,332.4
     - 4,631
   * - ECO
     - 133,451
     - 23,376.1
     - 5,175

The tables below are r19's.

Synthesized cells by unit, r19's RTL:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - clock gates
     - other cells
     - cells
   * - ingress A
     - 1,049
     - 3
     - 1,545
     - 2,597
   * - ingress B
     - 1,049
     - 3
     - 1,598
     - 2,650
   * - steer
     - 1,472
     - 3
     - 1,757
     - 3,232
   * - crossbar and top level
     - 0
     - 0
     - 1,776
     - 1,776
   * - bank: input queue
     - 1,464
     - 4
     - 1,710
     - 3,178
   * - bank: contexts
     - 1,153
     - 16
     - 1,305
     - 2,474
   * - bank: flush queue
     - 117
     - 0
     - 500
     - 617
   * - bank: read sequencer
     - 15
     - 0
     - 24
     - 39
   * - bank: macro write and read registers, macro ports
     - 651
     - 2
     - 3,964
     - 4,617
   * - one bank
     - 3,400
     - 22
     - 7,503
     - 10,925
   * - eight banks
     - 27,200
     - 176
     - 60,024
     - 87,400
   * - flush control
     - 22
     - 0
     - 79
     - 101
   * - egress: bank arbiter
     - 8
     - 0
     - 12
     - 20
   * - egress: requests, grant, gather
     - 372
     - 2
     - 1,088
     - 1,462
   * - egress: output buffer and port
     - 2,717
     - 11
     - 2,461
     - 5,189
   * - packet builder
     - 187
     - 3
     - 211
     - 401
   * - peer table port
     - 0
     - 0
     - 79
     - 79
   * - ring node and crossing
     - 130
     - 2
     - 271
     - 403
   * - ring responder
     - 78
     - 2
     - 1,065
     - 1,145
   * - registers
     - 1,903
     - 68
     - 1,224
     - 3,195
   * - reset synchronizers
     - 6
     - 0
     - 3
     - 9
   * - total
     - 36,193
     - 273
     - 73,193
     - 109,659

Flops and clock gates come from r19's flat netlist, whose register and gate names carry the RTL path
(``g_bank[0].u_bank.u_queue...``). Its logic cells carry none, so we counted them in a second synthesis of the same RTL
and constraints by ``tools/synth.tcl``, with every module kept and optimized across its borders, and with the
constraints' cell names written with the hierarchy separator. That run puts each cell in a module and has the same
flops and clock gates in every unit. It has 696 cells more than the flat netlist (0.6%), because kept borders cost
inverters (20,160 against 18,064), and most of the top-level row is 1,642 such inverters. The crossbar kept no module
of its own: its store fan-out is wire, and its 16 bank strobes are gates of the top level. The same script with the
flow's words, run again on r19's RTL, gave r19's netlist cell for cell.

The banks are four fifths of the cells. Each keeps 3,400 flops: four queue entries of 347 bits, the tags (48 bits),
fill counts, ages and flags of 16 contexts, the macro write registers, and the 289-bit read register at its foot.

From synthesis to the routed block (``runs/r19``, stage reports and logs):

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - what it adds
   * - synthesis
     - 108,963
     - 36,193 flops, 273 clock gates, 18,064 inverters, 514 buffers
   * - scan swap
     - 108,963
     - no cells; every flop on its scan twin, 2,638.5 um\ :sup:`2` more cell area
   * - scan stitch
     - 111,060
     - scan-enable tree of 2,114 buffers, less 17 buffers on the scan outputs
   * - placement
     - 126,892
     - 1,208 port buffers, design-rule and setup repair, 144 hold buffers
   * - clock tree
     - 143,355
     - 3,803 tree buffers, 41 macro clock buffers, 13,955 hold buffers (13,698 in the last pass), setup repair
   * - global route, repaired
     - 145,772
     - 1,848 hold buffers, repair on routed estimates
   * - ECO
     - 145,807
     - 27 buffers, 8 hold buffers

The routed block's 145,807 cells, counted in r19's final DEF by cell type and by the names that each repair gives its
cells:

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - scan flops
     - 36,193
   * - clock gates
     - 273
   * - logic from synthesis
     - 69,447
   * - logic rebuilt by repair
     - 2,780
   * - tie cells
     - 263
   * - buffers and inverters of setup and design-rule repair
     - 15,134
   * - port buffers
     - 1,207
   * - scan-enable buffers
     - 727
   * - clock tree buffers
     - 3,844
   * - hold buffers
     - 15,939
   * - total
     - 145,807

The estimate is below the synthesized count alone, so most of the difference is in the logic, not in layout. The plan's
first count had about 23,000 flops where the first synthesis kept 33,865, and the bank queues and contexts alone kept
20,928, because they hold whole stores and tags in flops (``runs/r01``). The read register at the bank's foot
(``runs/r03``) has since added 289 flops a bank. Synthesis adds about two other cells per flop. Layout then adds 39,893
cells and repair takes out 3,049 of the synthesized ones, 36,844 more in all, a third of the netlist. Hold buffers are
the largest part, 15,939 or a tenth of the routed block, and in the tree stage 13,498 of its last 13,698 sit at
register inputs. Cell area grows from 20,967.3 um\ :sup:`2` after the scan swap to 24,355.0 um\ :sup:`2` after the
ECO stage.

RTL freeze
----------

The RTL is frozen at the egress port register change (``runs/r07``), the last change that the runs called for: the
``eg_ready`` path into that register's clock gate enable. The frozen outline is a die of 331.992 x 151.740 um
(50,377 um\ :sup:`2`) with a core of 329.832 x 149.580 um (554 rows), four rows (1.08 um) inside the die edge. The flow
holds the die at the r06 size of 331.992 x 152.010 um, rounded down to whole sites and rows, whatever the netlist gives. A later RTL change needs a reason from a report, a review or a failing test, recorded
with the run that shows it.

Changes after freeze:

- The macro clock gates (Clock and power, Macro clock gates), for the sign-off's power and static drop on r19
  (``runs/r19_final_layout.rst``). They add a gate for each macro clock pin and a four-way enable decode for each bank,
  and change no function at the ports.
- The ``scan_mode`` input and its test points (Scan mode), added by an ECO in release 1.3 and written in the RTL from
  release 1.4.
- Release 1.4's four repairs, each from a failing bench case (``runs/r23_rtl_repairs.rst``): steer issues from the C1
  registers, with the hash moved into C1, so the first beat is taken at the tenth edge (Pipeline); the egress grant
  counts the room that the port frees in the same cycle (Flush and egress); the ring node answers busy only while its
  own request is in flight; and the ring crossing's bundles have no reset (Clocks and resets).

Floorplan
---------

- South edge, west to east: ``sa_*``, ``eg_*``, ``sb_*``, each bus in ascending bit order, on M5 and M7.
- West edge: ``clk``, ``rst_n``, ``ring_*`` and ``scan_*``, on M4 and M6.
- A south band about 25 um tall holds the pin escapes and the ingress registers: ingress A in the west, egress and the packet
  builder in the middle, ingress B in the east.
- North of it a bank field holds eight bank columns, west to east, with the ring node and registers at the west end. Each
  column stacks three macros on one side and two on the other, mirrored so that every pin edge faces the column's channel,
  where the bank's logic sits. Macros are R0 or MY only, because their pins are on M4.
- The crossbar runs east-west on M6 over the macros, whose obstructions stop at M4, and drops into each channel.
- The peer table sits in the pocket beside the two-macro stacks of the two middle banks, its pins facing the channel that
  leads down to the packet builder.
- No macro stands in the band.

Clock and power
---------------

The ``clk`` root enters on the west edge. A trunk fed east from the west pin with leaves tapped along it would put about
150 ps at SS between the ends of the south edge, against a 30 ps window for the port registers, so the tree must be
balanced from one point. The plan was a hand-built unbranched trunk to the middle of the die with a balanced
distribution below it. In the first layouts the hub at the end of that trunk drove the whole top level of the tree, and
the clock reached the registers about 1.1 ns after the pin with global-route parasitics (``runs/r03``). The flow now
lets the tree builder balance one tree from the pin, with a 30 ps skew limit and the branches behind the clock gates
balanced against the rest. Its port registers stayed within the window at SS and FF except one egress register at
+38.5 ps (``runs/r04``, ``runs/r05``). At the builder's default slew aim its own view of the tree and the timer's parted
by up to 88 ps on subtrees behind heavily loaded buffers, and paths from the banks' flush queues into egress missed by
14 ps after routing; with a sharper slew aim the registers lie within 59 ps by the timer and the tree needed 10,624 hold
buffers instead of 17,413 (``runs/r17``). In r19 the port registers lie between -16.9 and +8.9 ps of the mean at SS.
Until the tree is built, the flow adds a 30 ps setup allowance for its skew, about half that spread, so that placement
is timed no more hopefully than the routed block (``runs/r15``, ``runs/r18``). Behind the tree, the register that port
budgets count from is chosen once each stage's wires are in, as sign-off chooses it (``runs/r18``). At global routing
the estimates read the extraction rules, so that the repair there works to the wires that routing will give
(``runs/r17``).

Branches and hold after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder balances the nominal tree: 18.2 ps of skew at 396.2 to 414.5 ps of latency in r20 and r21. Every hold
check across two branches also pays the 5% derates on the clock paths that the two do not share, about a tenth of the
latency at the far ends (40 ps at SS, 24 ps at FF), so the timer's spread of the registers is 72.5 ps and the sign-off's
clock skew 74.4 ps on r20 (``runs/r21_hold_recovery.rst``). The 30 ps limit bounds the nominal balance. What a hold
check affords before it needs a buffer, as skew between launch and capture with the derates in it, measured at r21l's
tree stage before repair at FF:

.. list-table::
   :header-rows: 1

   * - path
     - skew afforded at FF (10th percentile, median)
     - what the tree stage does
   * - scan hop (clock-to-output and wire into the scan input)
     - 15.7 ps, 17.9 ps
     - orders each chain by the tree, so that most hops stay under one buffer and go from a later to an earlier leaf
   * - register to register
     - 1.9 ps, 29.1 ps
     - nothing beyond the builder's balance; the misses are between gated branches of ``u_steer`` and ingress B
   * - input port to register
     - -2.0 ps, -1.0 ps
     - holds each port group's branches near an aim within 20 ps of the mean (below)
   * - register to macro input
     - -22.2 ps, -19.1 ps
     - hangs each macro clock gate ahead of its feeding registers (Macro clock gates)

Input port paths afford no skew: their minimum input delay is 0 ps from the reference register near the mean, and the
derates take the rest. The store ports' input registers sit behind the four ingress slot gates. After the tree, each
branch head (a clock gate, or else a leaf buffer) whose registers are at least 90% port registers of one group takes its
clock from the tree cell, above it or beside it, that brings its registers' mean arrival at SS nearest the group's aim:
12 ps ahead of the mean for the input registers of ``sa_*`` and ``sb_*``, 8 ps behind it for the launching registers of
``eg_*``, whose outputs also have a minimum delay of 0 ps. A tree cell that drives nothing but one group's heads takes
the buffer size nearest the aim. Every register of a moved head stays within 20 ps of the mean at every corner at the
tree stage, because routing moved the south band's registers 8 to 12 ps further out: in r21l the ``sa_*`` slot gates,
moved one level up, lay 16 ps ahead at the tree stage and 33 ps ahead on the sign-off's extraction. In r21 the
``sa_*`` slot driver went from BUFx12 to BUFx6f (+12.0 to +2.5 ps at SS), ``sb_*`` stayed at -12.4 ps, and five egress
leaves moved to earlier cells (``eg_*`` at most +19.7 ps, from +23.8 ps).

Registers that a port reaches or that reach one but sit on a leaf of mostly other registers move with no branch, and
the sign-off holds every one of them within 5% of the period (35.7 ps) of the mean. In r23c, 86 of 1,841 did not at SS:
egress control registers that ``eg_ready`` reaches through the grant's room, on leaves at up to +60 ps, and one
egress output register on a leaf of bank 2 at +57.9 ps. The ECO stage therefore measures every port register of the
free tree on the routed wires, and one more than 28 ps from the mean takes its clock from the leaf within 80 um whose
own registers lie nearest the group's aim and within 15 ps of the mean, at most four a leaf in a round. Each of up to
three rounds is routed and measured again. In r23, 80 and then 27 registers moved, and none was left beyond 30.1 ps at
SS on the flow's extraction (``runs/r23_rtl_repairs.rst``). In r24 two moved (``runs/r24_ring_reset_command.rst``).

The chains are stitched by location before the tree, with each synchronizer pair together. Once the tree is in, each
chain keeps its flops and ports and the tree stage orders its leaf groups depth first along the tree, the later branch
first among those under one buffer, with the groups of the chain's first and last flops kept at its ends beside the
scan ports. Shift hold buffers fell from 2,289 to 59 in the routed block.

Hold repair mends the ends under the stage's margin and pads no others. The tree stage's margin is 3 ps, the 10th
percentile of the shift of register paths' hold slack from its estimates to the global routes' (``make hold-shift``);
global routing repairs with the same margin, and the ECO stage with 8 ps, because the sign-off's extraction read FF hold
up to 6.1 ps worse than the flow's on r21l. Hold buffers expected by class, from r21's final DEF: about 2,800 at input
ports and 2,200 after their first gate (input port paths, with some register paths), 60 in scan hops, 70 at register
outputs, none at macro inputs, about 5,200 in all, against 11,695 in r20.

Macro clock gates
~~~~~~~~~~~~~~~~~

Until r19 the 81 macro clock pins (``wclk`` and ``rclk`` of the 40 register files, ``clk`` of the peer table) ran on the
free clock. The kit's register file view charges 1.345 pJ at each rise and at each fall of every clock pin, with no
condition on the enables, which is 3.77 mW a pin at 1.4 GHz: the sign-off's power report on r19 read 352.0 mW in macros
of 412.5 mW in all, and its static drop 5.02% (VDD) and 5.56% (VSS) against 2.5%. A bank's macros are written or read on
about a quarter of the workload's cycles. From r20 every macro clock pin has a clock gate of its own, in the wrapper
``pag_macro_clock_gate`` (the kit's ``ICGx4_ASAP7_75t_L``, test enable on ``scan_en``):

.. list-table::
   :header-rows: 1

   * - pin
     - gate enable
     - registers it comes from
   * - payload macro ``k``, ``wclk``
     - ``macro_write`` and any of the byte enables ``8k`` to ``8k + 7`` of the written beat
     - the write registers, loaded from the bank queue's head store in C4 in the cycle before the write
   * - bitmap macro, ``wclk``
     - ``macro_write``
     - the same
   * - all five macros of a bank, ``rclk``
     - ``read_enable`` (``grant | active`` of the read sequencer)
     - the egress grant register and the sequencer's state register, through one OR
   * - peer table, ``clk``
     - ``table_enable`` (packet read start, ring access or counter write-back)
     - the egress grant registers and the builder's state registers, through a few gates

The macros' own enables are unchanged, so a gate only removes edges at which the macro would not have changed. A payload
macro with an all-zero mask was clocked by every store to its bank; it is now clocked only for its own bytes. The
payload enable is decoded from the write registers rather than registered itself, so that the late hit decision in C4
gains no load. The gates have no reset term, unlike ``pag_clock_gate``: each enable is the macro's own access, which must
pass during a core reset too, because the counter write-back to the peer table finishes in it. Synthesis keeps every gate
as the RTL places it, so the five read gates of a bank are not merged.

Each gate stands beside its pin. The tree stage hangs the gate's clock input on the free tree where the clock path of
the nearest register that feeds the macro leaves it (for a write clock, the net that drives the bank's write gate), and
climbs up to three levels so that the pin sees the clock 40 ps (SS) and 20 ps (FF) before the earliest register that
feeds it. Gates hung by the nearest leaf, as the macro buffers were, saw the clock after the bank's write registers,
which sit behind their own gate on an early branch, and left about 2,000 macro inputs to hold repair (``runs/r20``). A
higher level can come later at a far macro: in r20 two write clocks climbed to a buffer whose net spanned banks 5 to 7,
and their pins stayed up to 15 ps (FF) after their registers. From r21 a write clock still short after the climb tries
the tree cells beside its gate that drive no register, nearest first, and every write clock and the peer table's clock
meet the offset (``runs/r21_hold_recovery.rst``).

The offset serves the hold of the macro inputs, whose paths from the bank's write registers are short. A read clock's
earliest feeding register is the egress grant register in the south band, whose paths to the read controls run across
the die. In r21, timed after the tree stage's repair, 35 read clocks reach less than 40/20 ps, 21 of them even after
that register at FF (down to -30.2 ps). No read input missed hold before repair at either corner in r20, r21l or r21,
and the routed read inputs of r21l kept +21.4 ps at FF. So the offset of 40 ps (SS) and 20 ps (FF) is the plan for the write clocks and the peer
table; a read clock is held to the hold checks of its inputs, which the tree stage reports by class before repair
(``9_cts_hold_before.txt``). The tree stage stops if a macro clock pin is driven by anything but a gate. An ``ICGx4``
driving one pin takes about 53 ps at SS, against about 52 ps for the ``BUFx12`` that drove both pins of a macro, and an
``ICGx2`` about 90 ps. The gate's enable is required about a gate delay earlier than the macro's own, and its setup time
(44 to 55 ps) is close to the macro's 50 ps. On r19 the worst paths to the macros' ``ren_in`` had 164 ps of setup slack,
to ``ce_in`` 131 ps and to ``wen_in`` 242 ps at SS, so the enables keep about 78 ps (peer table), 111 ps (read) and
189 ps (write).

On the workload the gates pass an edge on a quarter of the cycles at each bitmap ``wclk`` and at the peer table, and on
one in sixteen at each payload ``wclk`` and each ``rclk`` (the bench counts 2.000, 2.000, 2.500 and 0.250 edges a cycle
for the four kinds), about seven pins' worth of the 81. The sign-off then read 121 mW on r20, and a static drop of 1.14%
(VDD) and 1.23% (VSS) with its macro power added to each macro (``runs/r20``).

In shift the test enable opens every gate, as the free clock did, so the macros are written from whatever the chains
hold. The peer table keeps its contents across a core reset but not across a scan test, so it must be written again
over the ring after one (integration notes).

Signals use M1 to M7. M8 and M9 carry power. The grid has M1 and M2 rails, M5 (vertical) and M6 (horizontal) straps, M7
(vertical) straps clear of the south pin slots, and M8 (horizontal) and M9 (vertical) straps, connected from M5 to M9, with
macro grids on M5 over the macros' M4 pins. M8 and M9 carry nothing else, so their straps are 1.92 um wide, under the
deck's 2.0 um limit, on a 6.0 um pitch for the pair, with the 1.0 um spacing that wide metal needs. Static IR drop is
judged by the sign-off with 1.0 mW per 64x64 macro and 1.5 mW for the peer table added to the macros' own power, fed
at points on the M9 straps under bump pads (16 um pads on a 50 um pitch, alternating supplies), against 2.5% per rail. The pad array is taken as centred on the block
(seven by three pads), and each pad feeds every strap of its supply that lies under it over the pad's 16 um height.

Scan mode (release 1.3)
-----------------------

Up to release 1.2 the capture of a scan test loads macro read data into 2,432 flops: the banks' ``read_data`` (2,048)
and ``read_be`` (256), and the packet builder's ``pt_read_data`` (64), ``writeback_base`` (48) and ``writeback_signal``
(16). A macro's contents are unknown to a tester after power-up and after every shift, so those flops had to be masked.
The static input ``scan_mode`` (interface, Scan mode) is held at 1 for a whole scan test. While it is 1 no flop of
either domain loads a value that depends on a macro's contents, and while it is 0 it changes nothing.

The masks sit on the select terms that already exist, not on the clock gates' enables. ``pag_clock_gate`` ORs the
domain's synchronized reset into the enable, and the reset synchronizers are scanned, so about half of all captures open
every such gate whatever its enable says. A mask after the reset OR would also keep ``read_data`` from being cleared by
the reset that ends a scan test, and the gather ORs every bank, so packets would carry shifted bits until each bank had
been read once.

- In each bank, ``read_data`` and ``read_be`` load the macro outputs through AND gates whose other input is the
  ``reading`` term (with ``beat_written`` for ``read_be``). ``scan_mode`` clears that term, so the registers load zero
  whenever they are clocked and a reset still clears them.
- In the packet builder, ``scan_mode`` forces the write-back bypass select to 1, so ``writeback_base`` and
  ``writeback_signal`` load from their own flops (plus one for the counter), never from the table.
- ``pt_read_data`` is loaded by its own clock gate (``u_capture_gate``). ``scan_mode`` shuts that gate, its reset term
  included, so in capture ``pt_read_data`` keeps its shifted value. It has no reset, so nothing else changes.

These test points are part of the RTL and go through synthesis and layout with the rest of it. Release 1.3 added them
by an ECO on release 1.2's routed database, and the ECO's scripts stay in ``eco/``, outside the build.

``scan_mode`` is held by case analysis in both modes (0 in ``func``, 1 in ``shift``), so it starts no timed path. A mask
adds one gate on its select path. On release 1.3's layout (r22), with the flow's own extraction, the worst setup slack
at SS through the bank selects was 39 to 406 ps, through the write-back bypass 13.0 ps on a path that ends in the
counter's increment (29.6 ps in r21), and through the capture gate's enable 283.3 ps (303.8 ps in r21). Hold through
every test point kept at least 67.8 ps at FF.
