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
