Integration notes
=================

The put aggregator (``pag``) is a flat ASAP7 block, and the NIC places eight of them, one per 400G scale-up port. These
notes give what the chip needs to place, time, test and feed it. What is seen at the ports is in the Interface of the
put aggregator, and the floorplan and clocking are in the Put aggregator plan.

The block is laid out from the RTL, which holds ``scan_mode`` and its test points, and the figures of that layout are
measured in its run record. Release 1.5 hands off r24 (``runs/r24_ring_reset_command.rst``), and release 1.4 handed off
r23. Release 1.3 handed off r22, in which those test points were added by an ECO on r21's routed database with no start
cell moved (``runs/r22_scan_mode_eco.rst``), and the ECO's scripts stay in ``eco/``, outside the build. Figures of r21
that concern the outline, the placement, the clock tree and the chains therefore hold for r22, and figures marked r22
are release 1.3's. Figures marked r21 were measured on r21 (``runs/r21_hold_recovery.rst``), which release 1.2 hands
off. r21 is r20 (``runs/r20_macro_clock_gates.rst``) up to placement, stage report for stage report, and differs from
the clock tree stage on: port branches held near their aims, scan chains ordered by the tree, hold repair without
padding. Figures marked r20 that concern the outline, the pins, the placement, the chains' flops and the scan-enable
tree therefore hold for r21 too. The release runs of 1.0 and 1.1 rebuilt r20 from clean clones and gave the same stage
reports, power, drop and port comparison (``runs/r20_release_run.rst``, ``runs/r20_release_run_1_1.rst``).

Outline
-------

The outline was frozen at RTL freeze (Put aggregator plan, RTL freeze). Measured in r20's final DEF, with the origin at
the die's south-west corner:

- Die 331.992 x 151.740 um (50,376 um\ :sup:`2`).
- Core 1.080 to 330.912 um east and 1.080 to 150.660 um north (329.832 x 149.580 um), 554 rows of 0.270 um, four rows
  inside the die edge.
- Signals are routed on M1 to M7. M8 and M9 carry power only.
- The abstract obstructs M1 to M9 over the whole die, so the chip routes nothing across the block.

Pins
----

Every signal pin is on the south or west edge, 1,272 in all from release 1.3 (1,271 before it, and ``scan_mode``). Each is a rectangle one wire wide (0.024 um on M4 and M5,
0.032 um on M6 and M7) and 0.4 um deep at the die edge. Positions are pin centres, measured from the south-west corner
in the pins section of r20's final DEF, along x on the south edge and along y on the west edge. Every pin has the same
position and layer as in r19.

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - order, west to east or south to north
     - layers
     - pins
     - first to last (um)
     - mean pitch (um)
   * - south
     - store port A
     - ``sa_valid``, ``sa_ready``, ``sa_addr``, ``sa_data``, ``sa_be``, ``sa_fence``
     - M5, M7
     - 355
     - 1.788 to 104.604
     - 0.290
   * - south
     - egress
     - ``eg_valid``, ``eg_ready``, ``eg_sop``, ``eg_eop``, ``eg_hdr``, ``eg_data``, ``eg_be``
     - M5, M7
     - 420
     - 104.848 to 227.196
     - 0.292
   * - south
     - store port B
     - ``sb_valid``, ``sb_ready``, ``sb_addr``, ``sb_data``, ``sb_be``, ``sb_fence``
     - M5, M7
     - 355
     - 227.408 to 330.512
     - 0.291
   * - west
     - scan
     - ``scan_in[0]`` to ``scan_in[16]``, ``scan_out[0]`` to ``scan_out[16]``, ``scan_en``, ``scan_mode``
     - M4, M6
     - 36
     - 2.844 to 70.736
     - 1.940
   * - west
     - clocks and resets
     - ``rst_n``, ``clk``, ``ring_rst_n``, ``ring_clk``
     - M4, M6
     - 4
     - 74.268 to 76.624
     - 0.785
   * - west
     - register ring
     - ``ring_in_valid``, ``ring_out_valid``, ``ring_in_data``, ``ring_out_data``, ``ring_id``
     - M4, M6
     - 102
     - 80.172 to 150.416
     - 0.695

- Every bus runs in ascending bit order. This matches the frozen pin order of the fabric and transmit blocks.
- The south pins alternate M5 and M7 along the whole edge, starting with M5 at ``sa_valid``, so the pin of rank ``n``
  from the west end (``n`` from 0) is on M5 when ``n`` is even. The west pins alternate M4 and M6 within each group,
  starting with M4.
- Pins are spread evenly over the parts of the edge that the supply straps of their layers leave free, each on a track
  of its layer. On the south edge neighbours are 0.220 um apart (median), 0.124 um at the least, and up to 1.044 um
  where a strap crosses. Pins on one layer are 0.384 um apart at the least and 0.58 um on average.
- The north and east edges have no pins.
- ``scan_mode`` follows ``scan_en`` at the north end of the scan group.
- VDD and VSS are pins on the M9 straps, 55 of each, 1.92 um wide, from y = 1.071 um to 151.040 um (VDD) and 150.669 um
  (VSS). VSS straps are centred at x = 3.08 + 6k um and VDD straps at x = 6.08 + 6k um, for k = 0 to 54.

The buses and the west single pins lie as follows (r24, where the pins stage placed every pin as in r23).

.. list-table::
   :header-rows: 1

   * - field
     - from (um)
     - to (um)
   * - ``sa_addr[63:0]``
     - 2.172
     - 20.624
   * - ``sa_data[255:0]``
     - 20.844
     - 94.800
   * - ``sa_be[31:0]``
     - 95.004
     - 104.400
   * - ``eg_hdr[127:0]``
     - 105.744
     - 142.476
   * - ``eg_data[255:0]``
     - 142.736
     - 217.980
   * - ``eg_be[31:0]``
     - 218.192
     - 227.196
   * - ``sb_addr[63:0]``
     - 227.856
     - 246.876
   * - ``sb_data[255:0]``
     - 247.120
     - 321.228
   * - ``sb_be[31:0]``
     - 321.424
     - 330.300
   * - ``scan_in[16:0]``
     - 2.844
     - 33.420
   * - ``scan_out[16:0]``
     - 35.984
     - 67.472
   * - ``scan_en`` (M4)
     - 69.132
     -
   * - ``scan_mode`` (M6)
     - 70.736
     -
   * - ``rst_n`` (M4), ``clk`` (M6)
     - 74.268, 75.088
     -
   * - ``ring_rst_n`` (M4), ``ring_clk`` (M6)
     - 75.852, 76.624
     -
   * - ``ring_in_data[47:0]``
     - 81.324
     - 114.000
   * - ``ring_out_data[47:0]``
     - 114.540
     - 148.112
   * - ``ring_id[3:0]``
     - 148.668
     - 150.416

Port timing
-----------

The constraints give each interface a budget on the chip's side of the port. An input delay is the time that the chip
takes from its launching clock edge to the pin, and an output delay is the time that it needs from the pin to its
capturing edge. The block has the rest of the cycle, less the uncertainty. The delays are counted from the block's mean
register clock arrival, not from its clock pin. Once the clock tree is built, the constraints name as reference the
register whose clock arrival lies nearest the mean at every corner, so the block's insertion delay is not part of any
budget. Before the tree they count from the ideal edge.

.. list-table::
   :header-rows: 1

   * - interface
     - inputs
     - outputs
     - clock
     - ``func``, max
     - ``shift``, max
     - min
   * - store ports
     - ``sa_*`` and ``sb_*`` other than ``ready``
     - ``sa_ready``, ``sb_ready``
     - ``clk``
     - 285 ps
     - 3.0 ns
     - 0
   * - egress
     - ``eg_ready``
     - the other ``eg_*``
     - ``clk``
     - 320 ps
     - 3.0 ns
     - 0
   * - register ring
     - ``ring_in_valid``, ``ring_in_data``, ``ring_id``
     - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - 2.0 ns
     - 3.0 ns
     - 0
   * - core scan
     - ``scan_in[15:0]``
     - ``scan_out[15:0]``
     - ``clk``
     - 100 ps, nominal
     - 3.0 ns
     - 0
   * - ring scan
     - ``scan_in[16]``
     - ``scan_out[16]``
     - ``ring_clk``
     - 100 ps, nominal
     - 3.0 ns
     - 0

- Each budget applies to inputs and outputs alike, so a store port input leaves the block about 409 ps (714 less 285 and
  20 ps of uncertainty) to its skid registers, less their setup.
- The scan ports are unused in functional mode. Their nominal 100 ps keeps them constrained, and the minimum of zero
  lets hold repair see the early arrival at each chain's first and last flop.
- ``ring_id`` is a static strap, but it is timed with the ring inputs.
- ``rst_n`` and ``ring_rst_n`` are held to 700 ps from the pin to the first stage of each of their synchronizers, with
  no clock latency and no hold check, in both modes.
- ``scan_en`` is a constant in both modes (0 in ``func``, 1 in ``shift``), so its changes are not timed.
- Every input is taken as driven by ``BUFx4_ASAP7_75t_L``, and every output as loaded with 10 fF. A chip whose driver is
  weaker or whose load is larger must time those ports with the Liberty view.
- Setup uncertainty is 20 ps and hold uncertainty 8 ps on both clocks. Cells and nets are derated by 5% early and late,
  and the macros by 10%, because their views are typical only.

The chip must line up its neighbours' register clocks with the block's mean register arrival, or time the ports with the
Liberty view, whose arcs include the block's clock tree. At r21's tree stage the mean register arrival was 411.2 ps
after the ``clk`` pin at SS and 240.0 ps at FF, and the ``ring_clk`` tree was 164 to 169 ps deep. The tree stage holds
each port group's branches near an aim, within 20 ps of the mean at the tree stage (Put aggregator plan, Clock and
power). On the sign-off's extraction of r21, timed with every fifth register as the mean (400.4 ps at SS, 234.4 ps at
FF), the port registers lie:

.. list-table::
   :header-rows: 1

   * - group
     - SS
     - FF
   * - ``sa_*``
     - -11.5 to -4.4 ps
     - -11.0 to -3.7 ps
   * - ``sb_*``
     - -23.9 to -9.2 ps
     - -12.2 to +0.3 ps
   * - ``eg_*``
     - -9.3 to +28.6 ps
     - -4.5 to +20.4 ps

Each lies within 30 ps of the mean. From the earliest (``sb_*``) to the latest (``eg_*``) they span 52.5 ps at SS on the
extracted block; at the tree stage they spanned 38.3 ps (r20: 42.8 ps). On r20's extraction release 1.1's sign-off read a
port skew of 31.6 ps.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - registers
   * - ``clk``
     - 714 ps (1.4 GHz)
     - 10 ns
     - 36,063 scan flops (r20) and the 81 macro clock pins, each behind a clock gate of its own
   * - ``ring_clk``
     - 4.0 ns (250 MHz), asynchronous to ``clk``
     - 10 ns
     - 130 scan flops (r20)

The two domains exchange only the ring's request and acknowledge handshake and the ring reset, each through a two-flop
synchronizer, so the chip needs no phase relation between the clocks. Both clocks must run during reset, because every
flop has a synchronous reset or none.

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins and active low. Each enters every domain that it resets
through a two-flop synchronizer. If a domain first sees its pin low at edge ``k`` and first sees it high again at edge
``m``, the domain is reset at edges ``k + 2`` to ``m + 1`` and works from edge ``m + 2``.

- At power-up both resets must be low together for at least four ``ring_clk`` cycles. The egress packet state clears
  only while both synchronized resets are asserted in the ``clk`` domain, so without the overlap egress may start with
  unknown state.
- After that either reset may be pulsed alone, ``rst_n`` for at least three ``clk`` cycles and ``ring_rst_n`` for at
  least three ``ring_clk`` cycles.
- A core reset alone (``rst_n``) discards every store not yet sent, frees every context without sending it, and clears
  the registers, which disables the apertures. The peer table keeps its contents. ``sa_ready`` and ``sb_ready`` are
  low at edges ``k + 2`` to ``m + 1``, so no store is taken at a reset edge, and the first store can be taken at edge
  ``m + 2``. A packet whose first beat is presented by edge ``k + 2`` is completed, with zero byte enables and zero
  data on its remaining beats and with its signal counter write-back, and no other packet starts until the core works
  again. Ring requests are answered with status 1 (core in reset) and not performed. The Interface of the put
  aggregator (Resets) gives the cycle-level detail.
- A ring reset alone (``ring_rst_n``) clears the ring node and the core-side responder, which aborts a ring access in
  flight. That access may or may not have been performed. A reply that leaves after the ring reset has begun carries
  the register's value, or no reply leaves. Stores, packets and registers are not affected.

Test
----

The block has full scan with 16 chains on ``clk`` and one on ``ring_clk``. In shift mode ``scan_en`` is held at 1 and
each domain shifts on its own clock, at up to 100 MHz (10 ns). Chains never mix domains, so both clocks may shift at
once, and no chain ends on a synchronizer's first stage. The scan flops drive the chain from their inverting output, so
``scan_out[i]`` shows ``scan_in[i]`` as many edges later as the chain is long, inverted when that length is odd.

.. list-table:: Scan chains of r20 (scan stitching and ``make check-scan`` on r20)
   :header-rows: 1

   * - chain
     - scan input
     - scan output
     - clock
     - flops
     - output inverted
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``clk``
     - 2,253
     - yes
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``clk``
     - 2,257
     - yes
   * - 2, 3
     - ``scan_in[2]``, ``scan_in[3]``
     - ``scan_out[2]``, ``scan_out[3]``
     - ``clk``
     - 2,254 each
     - no
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``clk``
     - 2,253
     - yes
   * - 5 to 7
     - ``scan_in[5]`` to ``scan_in[7]``
     - ``scan_out[5]`` to ``scan_out[7]``
     - ``clk``
     - 2,254 each
     - no
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - ``clk``
     - 2,253
     - yes
   * - 9 to 11
     - ``scan_in[9]`` to ``scan_in[11]``
     - ``scan_out[9]`` to ``scan_out[11]``
     - ``clk``
     - 2,254 each
     - no
   * - 12
     - ``scan_in[12]``
     - ``scan_out[12]``
     - ``clk``
     - 2,253
     - yes
   * - 13 to 15
     - ``scan_in[13]`` to ``scan_in[15]``
     - ``scan_out[13]`` to ``scan_out[15]``
     - ``clk``
     - 2,254 each
     - no
   * - 16
     - ``scan_in[16]``
     - ``scan_out[16]``
     - ``ring_clk``
     - 130
     - no

``make check-scan`` on r20, on r21 in release 1.2's run and on r22 (release 1.3) with ``scan_mode`` held at 1 shifted
the core chains and then the ring chain through the routed netlist and found no mismatch on any chain. ``scan_en``
drives a buffer tree (2,114 ``BUFx4_ASAP7_75t_L`` in three levels on r20), and since its changes are not timed, the
tester should change it only with the clocks stopped.

Every clock gate has its test enable on ``scan_en``, so in shift every gated flop sees each shift edge. The macro clock
gates are opened by ``scan_en`` as well, so in shift every macro clock pin is clocked, and each macro reads or writes
with whatever enables, addresses and data the chains hold at that edge. The contents of all 41 macros are therefore
lost during shift. After a scan test both resets must be applied together, as at power-up, and the peer table must be
written again through the register ring before traffic starts. The constraints have no capture mode. A capture edge is
timed only as functional mode, with ``scan_en`` at 0.

Scan mode
~~~~~~~~~

From release 1.3 the block has the static input ``scan_mode`` (Interface of the put aggregator, Scan mode). The tester
holds it at 1 for the whole test and at 0 otherwise:

1. Assert ``rst_n`` and ``ring_rst_n``, then raise ``scan_mode``.
2. Shift, capture and unload the patterns with both resets asserted outside the capture cycles.
3. After the last unload, with both resets still asserted, lower ``scan_mode``.
4. Hold both resets for their power-up length, release them, and write the peer table again over the ring before
   traffic.

No pattern needs a mask. While ``scan_mode`` is 1, test points in the RTL clear the banks' ``reading`` selects into
``read_data`` and ``read_be``, force the packet builder's write-back bypass, and shut the capture gate of
``pt_read_data``, its reset term included, so no flop of either domain loads a macro's read data. Up to release 1.2
these 2,432 flops loaded it through logic alone and had to be masked:

.. list-table:: Flops that capture macro read data with ``scan_mode`` at 0 (``make scan-capture-flops SCAN_CAPTURE_HOLD=``)
   :header-rows: 1

   * - register
     - flops
   * - ``g_bank[0..7].u_bank.read_data``
     - 2,048
   * - ``g_bank[0..7].u_bank.read_be``
     - 256
   * - ``u_egress.u_builder.pt_read_data``
     - 64
   * - ``u_egress.u_builder.writeback_base``
     - 48
   * - ``u_egress.u_builder.writeback_signal``
     - 16

``make scan-capture-flops`` walks the routed layout from every macro output to the first clocked cells, with the held
inputs propagated through each cell's Liberty function (``scan_mode`` at 1 and ``scan_en`` at 0, as in capture), and
passes an input only where it can change the cell's output. On r24 (release 1.5) it listed no flop, and its bad case,
which ties the ``scan_mode`` input of bank 0's test point low on a copy of that layout, listed 288 flops (r23 and r22 the
same).

``make check-scan-capture`` and ``make check-scan-traffic`` judge one four-state simulation of the routed netlist, the
``after_scan`` test of the bench. After two peer table rows are written, both resets are asserted and ``scan_mode``
rises. Sixteen scan patterns are then applied to all 17 chains at 10 ns. Each shifts in random state and captures once
with ``scan_en`` low and random values on every functional input, the resets included, ``clk`` first and ``ring_clk``
one period later. Over each capture every macro's read outputs are forced unknown, because a tester knows nothing of a
macro's contents after a shift. The unload shifts in the next pattern, and every unloaded bit must be known.
``scan_mode`` then falls with both resets asserted, a store is presented at port A through the resets, and the bench
applies the resets as at power-up, writes the two rows and two apertures again over the ring, and sends 1,000 random
stores, whose packets are checked against the reference model. ``make check-scan-traffic-late`` runs the other order,
with ``scan_mode`` falling after the resets' release and before the set-up.

On r24 (release 1.5, seed 1) every chain shifted without a mismatch, the 568,048 captured bits unloaded held no
unknown bit, and all 157 packets after the resets were correct in both orders; with bank 0's test point undone the
unload held 1,664 unknown bits (r23: 1,408). On r22 (release 1.3, seed 1) the 579,088 bits unloaded held none, and all 152 packets
were correct in both orders. ``make check-scan-capture-seeds`` ran seeds 2 to
11 once each: no seed unloaded an unknown bit. With bank 0's masks undone the same simulation unloaded 1,888 unknown
bits from bank 0's ``read_data`` and ``read_be``, which is the capture check's bad case. Without the forcing it unloaded
none, because the register files are written through the shifts and their read data is seldom unknown at a capture.

.. list-table:: Unknown bits unloaded after sixteen patterns, by seed (``make check-scan-capture-seeds``)
   :header-rows: 1

   * - layout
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
   * - r21, release 1.2 (no forcing)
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
   * - r22, release 1.3 (read outputs forced unknown at capture)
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

On r21 all unknown bits came from the packet builder (``pt_read_data`` in all eleven seeds, the write-back registers in
nine). A random pattern seldom writes the peer table in full (one pattern wrote only 42 to 73 of its 128 rows on r20),
so after a scan test the table holds a mix of old and unknown rows, and traffic started without writing it again sends
packets with the wrong signal counter and remote base, which is the traffic check's bad case. On r23 sixteen patterns
wrote the table 281 times but missed both of the traffic's rows, so the bad case applies 32.

Power
-----

Static IR drop is judged with the block's own power on the testbench's workload run, fed at points under the chip's
bump pads.

- The pads are 16 um on a 50 um pitch, with the supplies alternating in both directions, and are taken as centred on the
  die. That gives seven pads east to west and three south to north (11 VDD and 10 VSS). Each pad feeds every M9 strap of
  its supply that lies wholly under it, at points one strap width apart over the pad's 16 um height.
- ``make power-sources`` writes these points for the sign-off from the final DEF (``scripts/bump_sources.py``). On r20
  and r21 they are 200 VDD and 192 VSS points.
- A chip whose bump array lies otherwise over the block must repeat the analysis with its own pad positions.

.. list-table::
   :header-rows: 1

   * - figure
     - power
     - VDD drop
     - VSS drop
     - source
   * - sign-off, macro Liberty power plus the specification's
     - 121.0 mW at TT, 63.8 mW of it in the macros
     - 1.17% (8.2 mV)
     - 1.21% (8.5 mV)
     - sign-off ``power`` and ``ir``, r21 (release 1.2's run)
   * - the same on r20
     - 121.4 mW at TT, 63.8 mW of it in the macros
     - 1.14% (8.0 mV)
     - 1.23% (8.6 mV)
     - sign-off ``power`` and ``ir``, r20

The macros' share is their own Liberty power on the workload, 22.3 mW, plus the 41.5 mW that the sign-off adds at the
specification's figures (1.0 mW a register file and 1.5 mW the peer table). On r19, whose macro clocks ran free, the
sign-off read 412.5 mW, 352.0 mW of it in the macros, and drops of 5.02% (VDD) and 5.56% (VSS). The specification's
limit is 2.5% per rail for the block. The chip's own grid drop from the bumps to the block's M9 adds to the block's, so
the chip's budget for each rail must allow for both.

Macros
------

.. list-table::
   :header-rows: 1

   * - macro
     - use
     - count
     - size (um)
     - timing view
   * - ``fakeregfile_64x64``
     - 64x64 two-port register file with bit write mask, four payload macros and one bitmap macro per bank
     - 40
     - 8.360 x 28.000
     - typical only (0.7 V, 25 C)
   * - ``fakeram7_128x64``
     - 128x64 single-port RAM, the peer table
     - 1
     - 16.720 x 21.600
     - typical only (0.7 V, 25 C)

Both macros come from the kit, are placed R0 or MY with their pins on M4, and have typical-only timing views. They are
timed at SS and FF with that view and a 10% derate, so every timing figure that rests on them is an estimate. The kit
has no usable behavioural model of either, so ``rtl/models`` holds ours, and it has no layout of either, so they are
empty cells in the GDS.

Hand-off views
--------------

``make views`` writes these into ``build/views``, all from the final layout. The LEF and netlist carry ``scan_mode``,
and the Liberty views give it no timing arc.

.. list-table::
   :header-rows: 1

   * - file
     - how it is made
     - what it rests on
   * - ``pag.odb``, ``pag.def``
     - copies of the final database and its DEF
     - the routed layout
   * - ``pag.gds``
     - the flow's stream-out, which merges the final DEF with the kit's cell layouts in KLayout
     - the macros are empty cells
   * - ``pag.lef``
     - abstract written from the database, every occupied layer obstructed over the die
     - the final pins and M9 supply pins
   * - ``pag.v``
     - netlist written from the database without fill and tap cells
     - stitched chains, clock tree, hold buffers, macros by the kit's names
   * - ``pag_slow.spef``, ``pag_fast.spef``
     - extraction of the final DEF with the kit's extraction rules and the via resistances of the sign-off's extraction
     - one rule set, so both corners get the same parasitics, the same as the sign-off's
   * - ``pag_slow.lib``, ``pag_fast.lib``
     - timing model of the database with that corner's SPEF and the functional constraints without the driving cell,
       clocks propagated
     - the SS or FF cell libraries and the macros' typical-only views, so an estimate, and functional mode only
   * - ``pag_func.sdc``, ``pag_shift.sdc``
     - each mode's constraints read behind the tree with both corners' parasitics, written flat
     - the reference register chosen on that layout, in r21 ``g_bank[6].u_bank.u_queue.g_entry[3].entry[148]`` for
       ``clk`` and ``u_ring.u_node.ring_out_data[16]`` for ``ring_clk``

The views of release 1.5 are made from r24, and those of release 1.4 from r23, with the constraints of
``constraints/``, which hold ``scan_mode`` at 0 in ``func`` and at 1 in ``shift``. Those of release 1.3 were made from r22 with the ECO's constraints, which held it the
same way. Those of release 1.2 were made from r21, and those of releases 1.0 and 1.1 from r20.

Liberty view against the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-liberty``, which ``make checks`` runs, times each corner's Liberty view in a one-cell wrapper with the
constraints that the models were written with. It times the sign-off's netlist and extraction of the same layout with
the same constraints, and compares the worst setup and hold slack of each port group. A group whose view is more than
10 ps better than the layout fails, and one whose view is worse is noted.

On r21 the check passed at both corners (release 1.2's run). Every data port group (``sa``, ``sb``, ``eg``, scan and
the ring) agrees within 1.0 ps at both corners, except ``eg_ready`` hold, where the view is 7.3 ps (slow) and 1.0 ps
(fast) worse than the layout. The view is worse than the layout by 20.2 ps (slow) and 7.9 ps (fast) on reset setup, so
a chip timed with the views is pessimistic there. On r20 the groups agreed within 2.1 ps, and reset setup and ring
input hold were up to 22.2 ps pessimistic. The views' SPEF is the sign-off's extraction, with its via resistances. On
r19, extracted without them, the views were up to 26 ps optimistic on the outputs.

Port slack in ps at the slow corner on r21 (``make check-liberty`` in release 1.2's run):

.. code-block:: text

   group     check       view    layout      diff  view port              layout port
   sa_in     setup       57.6      57.5       0.0  sa_valid               sa_valid
   sa_in     hold        47.8      47.8       0.0  sa_data[190]           sa_data[190]
   sa_out    setup      170.6     171.5      -0.9  sa_ready               sa_ready
   sa_out    hold       165.3     165.6      -0.3  sa_ready               sa_ready
   sb_in     setup       53.9      54.1      -0.2  sb_valid               sb_valid
   sb_in     hold        23.2      23.0       0.2  sb_addr[36]            sb_addr[36]
   sb_out    setup      124.6     125.1      -0.5  sb_ready               sb_ready
   sb_out    hold       195.8     195.9      -0.1  sb_ready               sb_ready
   eg_in     setup       31.0      30.9       0.1  eg_ready               eg_ready
   eg_in     hold         9.5      16.8      -7.3  eg_ready               eg_ready
   eg_out    setup      136.9     137.5      -0.6  eg_valid               eg_valid
   eg_out    hold        93.0      93.2      -0.2  eg_data[52]            eg_data[52]
   ring_in   setup     1515.2    1515.4      -0.3  ring_in_data[41]       ring_in_data[41]
   ring_in   hold        18.3      18.4      -0.1  ring_in_data[16]       ring_in_data[16]
   ring_out  setup     1821.0    1821.4      -0.4  ring_out_data[47]      ring_out_data[47]
   ring_out  hold        97.0      97.0      -0.0  ring_out_data[1]       ring_out_data[1]
   scan_in   setup      251.5     251.7      -0.3  scan_in[15]            scan_in[15]
   scan_in   hold        19.8      19.8       0.0  scan_in[16]            scan_in[16]
   scan_out  setup      155.9     155.7       0.3  scan_out[15]           scan_out[15]
   scan_out  hold       127.8     127.9      -0.1  scan_out[0]            scan_out[16]
   resets    setup      635.3     655.5     -20.2  rst_n                  ring_rst_n

