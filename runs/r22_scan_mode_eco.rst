r22: scan-mode ECO on r21's routed database
============================================

Release 1.2's scan test captured macro read data: 2,432 flops (the banks' ``read_data`` and ``read_be``, and the packet
builder's ``pt_read_data``, ``writeback_base`` and ``writeback_signal``) load a macro's output in capture, and
``make check-scan-capture`` unloaded 664 unknown bits on r21 (seed 1). r22 adds the input ``scan_mode`` and test points
that hold those flops while it is 1, as a functional ECO on r21's routed database before fill
(``build/flow/12_eco.odb``), so that the RTL, constraints and flow of release 1.2 stay as they are (plan, Scan mode
(release 1.3)). ``make scan-mode-eco`` runs ``eco/scan_mode.tcl`` and ``eco/finish.tcl`` into ``build/eco``.

The script locks every start cell, takes the next M6 track above ``scan_en`` for the pin (y = 72.272 um), and finds the
select nets by query from the register names. The masks clear the banks' ``reading`` selects, force the write-back
bypass select (the AND4 output ``_068398_``, found by holding ``bypass_valid`` at 0 in the timer), and clear the
``pt_read_data`` capture gate's enable after its reset OR. That gave 29 masks (three to five a bank, one for the
bypass and one for the capture gate), an inverter of ``scan_mode`` for each bank and the builder, and a chain of five
``BUFx4`` from the pin eastward, 43 cells and 4.0 um\ :sup:`2` in all. Only the new cells were legalized (27.1 um of
displacement in all, at most 9.3 um for one mask in bank 7), the new and rewired nets were routed incrementally in
21 s, and fill went back in.

The first try, r22a, gave every mask an ``AND2x2`` or ``OR2x2``. One of bank 2's masks then drove the 62 loads that a
``BUFx?`` had driven, and setup on the flow's extraction fell from +5.3 to +3.7 ps, on a gather path from bank 1's
``read_data[104]`` whose wires the router had moved (+0.8 ps on the ``AND5`` and +0.7 ps on the ``INV`` after it).
r22 sizes each mask by its load count (x2 up to 16 loads, x4 up to 40, x6 beyond). The router then moved fewer
neighbours (553 nets against 680) and setup on the flow's extraction read +4.8 ps.

::

   build/eco/reports/1_scan_mode.txt          build/eco/reports/2_finish.txt
   cells_added        43                      cells              133494
   test_points        29                      cell_area_um2      23380.1
   changed_nets       73                      setup_wns_ps       4.8
   router_violations  0                       hold_wns_ps        8.1
   wiring_faults      0                       antenna_violations 0

   build/eco/reports/2_moved_wire_hold.txt
   nets timed        608
   nets untimed      18 (port-driven or constant)
   margin            8 ps
   worst             clknet_0_clk 8.1 ps
   under the margin  0

What the router moved
---------------------

626 nets differ from the start DEF (``scripts/eco_nets.py``): 44 new, 29 whose pins changed and 553 whose wires alone
moved. The router moves sound wires to make room, which an incremental route cannot stop. Eight of those are clock nets
(``clknet_0_clk``, three nets of bank 4's ``read_data`` tree, two of the egress request registers, bank 3's queue entry
2, and the leaf buffers' net of ``_039100_``). Their cells, places and sinks are unchanged (``frozen`` passed
``clock_tree``), and the clock arrival at each of their 45 sinks moved by at most 0.9 ps at SS and 0.7 ps at FF on the
flow's extraction (``make eco-timing-r21 eco-timing``). Every moved or new net keeps the flow's ECO hold margin of 8 ps
at its driver and, for a clock net, at the data inputs of every register that it clocks.

Timing
------

.. list-table:: r21 against r22
   :header-rows: 1

   * - figure
     - r21
     - r22
   * - cells, standard-cell area
     - 133,451, 23,376.1 um\ :sup:`2`
     - 133,494, 23,380.1 um\ :sup:`2`
   * - setup at SS, flow's extraction (func)
     - +5.3 ps
     - +4.8 ps
   * - hold at FF, flow's extraction
     - +7.8 ps
     - +8.1 ps
   * - setup at SS, sign-off (func)
     - +11.7 ps
     - +12.2 ps
   * - hold at FF / TT / SS, sign-off
     - +5.7 / +11.2 / +11.5 ps
     - +5.7 / +11.2 / +11.5 ps
   * - worst setup through the write-back bypass select at SS, flow's extraction
     - +29.6 ps
     - +13.0 ps
   * - worst setup through a bank select at SS, flow's extraction
     - +40.5 ps (bank 4)
     - +39.4 ps (bank 4)
   * - hold buffers
     - 5,175
     - 5,175

The bypass select loses 16.6 ps to the ``OR2x4`` and its wire, on the path from the row compare through the counter's
increment into ``writeback_signal``, and keeps 13.0 ps. The bank selects lose 1 to 80 ps of slacks of 39 to 400 ps.
The block's worst setup path is still r21's gather path from bank 1, 0.5 ps worse for moved neighbouring wires.

Timing on the sign-off's extraction
-----------------------------------

The sign-off's ``slack`` check on r22 (the record run of ``pag_eco``, below) against release 1.2's on r21 (``signoff
run signoff/pag.toml --only slack`` on a rebuild of r21), worst path of each item: no item loses more than 1.0 ps.

.. list-table::
   :header-rows: 1

   * - item (func)
     - r21
     - r22
     - worst path (the same on both layouts)
   * - setup SS / TT / FF
     - +11.71 / +111.98 / +164.93 ps
     - +12.15 / +110.98 / +165.15 ps
     - ``eg_ready`` to ``u_egress.u_buffer.eg_data[30]`` (``eg_be[9]`` at FF)
   * - hold FF / TT / SS
     - +5.66 / +11.22 / +11.50 ps
     - +5.66 / +11.22 / +11.52 ps
     - ``u_steer.c2_b[312]`` to ``lane_b_store[312]``; ``c2_a[186]`` to ``lane_a_store[186]``; bank 4's
       ``head_page[0]`` to a context tag
   * - output setup SS, output hold FF
     - +125.09, +46.07 ps
     - +124.16, +45.82 ps
     - ``u_core_reset_sync`` to ``sb_ready``; ``eg_data[52]``

The largest loss, 1.00 ps of TT setup on ``eg_ready`` to ``eg_data[30]``, is on a path whose cells and wires the ECO
did not touch: the input's budget counts from the clock arrival of the register nearest the mean, and the capture clock
crosses ``clknet_0_clk``, whose wire the router moved. ``make eco-timing-signoff`` times both layouts with the flow's
timer on these parasitics (``build/eco/timing/``):

::

   check corner class                 r21 worst ps   r22 worst ps
   setup slow   input->clock_gate         28.2           26.7
   setup slow   input->register           12.7           11.2
   setup slow   register->clock_gate      24.8           24.8
   setup slow   register->register        16.7           15.2
   hold  fast   input->register            6.7            6.0
   hold  fast   register->output          25.4           22.0
   hold  fast   register->register         5.6            5.6
   hold  fast   register->scan_in          7.6            7.6

Here every input and output class moves together because the port reference register changed: on r21 the register
nearest the mean arrival was bank 6's queue entry 3 (427.0 ps at SS), on r22 ``u_ring.u_responder.reply_status[0]``
(428.5 ps), so every input budget starts 1.5 ps later; the data path of ``eg_ready`` to ``eg_data[30]`` is the same to
the tenth of a picosecond, cell for cell (a probe of the two worst paths, ``report_checks -format
full_clock_expanded``, not kept). The sign-off picks its own reference and reads +12.15 ps on r22 against +11.71 ps;
the flow's timer reads 11.2 against 12.7. The register-to-register loss of 1.5 ps at SS is on bank 5's
``u_flush_fifo.head_valid`` to ``u_egress.request[27]``: the load of ``rebuffer24715`` (net ``net24698``) rose from 14.6
to 15.2 fF, which costs 1.4 ps on that buffer and 0.6 ps on the ``NOR2`` after it, while the capture clock's
``clknet_0__039013_`` rose from 20.4 to 20.8 fF and gives back 0.5 ps. Neither net is among those that the ECO added,
rewired or moved (``reports/nets.txt``), so the change is coupling to a neighbouring wire that the router moved; which
neighbour was not traced.

Scan
----

On r22 ``make scan-capture-flops`` with ``scan_mode`` at 1 and ``scan_en`` at 0 lists no flop (2,432 with nothing held),
``make check-scan`` shifts all 17 chains, and ``make check-scan-capture`` unloads no unknown bit of 579,088 with every
macro's read outputs forced unknown over each capture; seeds 1 to 11 each gave 0 (r21: 64 to 832). Traffic after the
scan test was correct in both orders of ``scan_mode``'s fall and the resets' release (152 packets each). With bank 0's
masks undone on a copy of the layout, the capture-flop check lists 288 flops and the capture check unloads 1,888
unknown bits, all from bank 0's ``read_data`` and ``read_be``; without the forcing, the capture check had passed that
copy, because the register files are written through the shifts.

The ECO's netlist is proved equal to the RTL with ``scan_mode`` tied to 0 (``make equiv``, about 30 s). With it tied to
1 the proof ends INCONCLUSIVE (exit 2), which fails the target.

Bench patch
-----------

``eco/pag_tb.patch`` is applied to a copy of the locked bench for the gate-level ``after_scan`` test only:

.. code-block:: diff

   --- a/tb/pag_tb.sv
   +++ b/tb/pag_tb.sv
   @@ -35,6 +35,7 @@
      logic [47:0]   ring_in_data = '0;
      logic [3:0]    ring_id = 4'd5;
      logic          scan_en = 1'b0;
   +  logic          scan_mode = 1'b0;
      logic [16:0]   scan_in = '0;
      wire           sa_ready;
      wire           sb_ready;
   @@ -78,6 +79,7 @@
        .ring_out_data  (ring_out_data),
        .ring_id        (ring_id),
        .scan_en        (scan_en),
   +    .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
      );
   @@ -2412,6 +2414,7 @@
      int scan_unknown [SCAN_CHAINS];
      int scan_unknown_listed = 0;
      bit unknown_watch = 0;
   +  bit scan_reads_unknown = 0;
    
      // UNKNOWN OUTPUTS
      // The monitors keep what they see in two-state variables, where an unknown reads as 0, so a four-state run looks at
   @@ -2487,7 +2490,10 @@
    
      // CAPTURE
      // Every functional input takes a random value. The core domain captures first and the ring domain one period later,
   -  // so that no path between the two races in the zero-delay netlist.
   +  // so that no path between the two races in the zero-delay netlist. Both resets are asserted again for the shift,
   +  // as scan_mode may only fall while they are.
   +  // A tester knows no macro's contents, so scan_reads_unknown asks the scan checks to force every macro's read data
   +  // unknown over both capture edges.
      task automatic scan_capture();
        bit [3:0] node;
        node = ring_id;
   @@ -2510,23 +2516,28 @@
        ring_id = 4'($urandom);
        $display("SCAN capture: rst_n %b ring_rst_n %b sa_valid %b sb_valid %b eg_ready %b ring_in_valid %b ring_id %0d",
                 rst_n, ring_rst_n, sa_valid, sb_valid, eg_ready, ring_in_valid, ring_id);
   +    scan_reads_unknown = 1'b1;
        scan_pulse(1'b1, 1'b0);
        scan_pulse(1'b0, 1'b1);
   +    scan_reads_unknown = 1'b0;
        scan_en = 1'b1;
   -    rst_n = 1'b1;
   -    ring_rst_n = 1'b1;
   +    rst_n = 1'b0;
   +    ring_rst_n = 1'b0;
        ring_id = node;
      endtask
    
      // Patterns as a tester applies them: random state shifted in, one capture, and the unload shifting in the next
      // pattern. The block then starts as at power-up. Random state seldom sets the peer table's write enable, so one
      // pattern writes only part of the table, and sixteen are applied. +keep_peer_table leaves out the rewrite of the peer
   -  // table that must follow a scan test.
   +  // table that must follow a scan test. scan_mode rises after both resets and falls before their release, or with
   +  // +scan_mode_late once they have been released.
      task automatic run_after_scan();
        int edges;
        int patterns;
        int stores;
        int failing;
   +    int early_store;
   +    bit late;
        longint unsigned register_file_edges;
        longint unsigned peer_table_edges;
        edges = 0;
   @@ -2540,6 +2551,7 @@
        edges += SCAN_EXTRA_CYCLES;
        if (!$value$plusargs("scan_patterns=%d", patterns)) patterns = 16;
        if (!$value$plusargs("stores=%d", stores)) stores = 1000;
   +    late = $test$plusargs("scan_mode_late");
        unknown_watch = 1;
    
        // The model keeps these rows through the resets, as the block keeps its table through a core reset, while the scan
   @@ -2549,14 +2561,21 @@
        ring_sync();
    
        // SCAN TEST
   -    // The ports hold scan state until both resets have acted, so the bench stops judging them.
   +    // The ports hold scan state until both resets have acted, so the bench stops judging them. The resets stay
   +    // asserted through the shifts, while the design's reset flops hold scan data, so ports_defined is held low and
   +    // the bench's copies of those flops start again as at power-up once the clocks run.
        started = 0;
        ring_started = 0;
   -    ports_defined = 0;
   +    force ports_defined = 1'b0;
        scan_clocks_stop();
        register_file_edges = fakeregfile_64x64_check::bitmap_write_edges + fakeregfile_64x64_check::payload_write_edges
                              + fakeregfile_64x64_check::read_edges;
        peer_table_edges = fakeram7_128x64_check::edges;
   +    rst_n = 1'b0;
   +    ring_rst_n = 1'b0;
   +    #(SCAN_HALF_PERIOD_NS);
   +    scan_mode = 1'b1;
   +    #(SCAN_HALF_PERIOD_NS);
        scan_en = 1'b1;
        scan_shift(-1, edges);
        for (int pattern = 0; pattern < patterns; pattern++) begin
   @@ -2566,6 +2585,13 @@
        scan_en = 1'b0;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
   +    if (!late) begin
   +      #(SCAN_HALF_PERIOD_NS);
   +      scan_mode = 1'b0;
   +    end
   +    {core_sync1, core_sync2, ring_core_sync1, ring_core_sync2} = '1;
   +    both_edges = 0;
   +    release ports_defined;
        release clk;
        release ring_clk;
    
   @@ -2587,7 +2613,16 @@
        if (failing > 0) fail($sformatf("scan test: %0d chains with mismatches or unknown bits", failing));
    
        // RECOVERY
   +    // A store waits at port A through the resets and is taken in the first cycle after them. No aperture is enabled
   +    // before the set-up, so the model drops and counts it.
   +    $display("NOTE scan_mode falls %s the resets' release", late ? "after" : "before");
   +    early_store = put(0, 64'h0000_0100_0000_0000, random_data(), '1);
        power_up();
   +    if (!tag_cycle.exists(early_store)) fail("the store presented through the resets was not taken");
   +    if (late) begin
   +      @(negedge clk);
   +      scan_mode = 1'b0;
   +    end
        if ($test$plusargs("keep_peer_table")) begin
          setup_aperture(0, 64'h0000_0100_0000_0000, WINDOW_MASK, 48'h0, PEER_A, 1);
          setup_aperture(1, 64'h0000_0200_0000_0000, WINDOW_MASK, 48'h1200_0000_0000, PEER_B, 1);

Not checked
-----------

- The router moved 553 neighbouring nets, eight of them clock nets. Their timing is covered as above, but no attempt
  was made to keep them in place.
- A wrongly wired mask fails equivalence only as INCONCLUSIVE, not NOT-EQUIVALENT.
