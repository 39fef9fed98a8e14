`timescale 1ns/1ps

module pag_xprop_tb;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.357 clk = ~clk;
  always #2.0 ring_clk = ~ring_clk;

  // DESIGN
  logic          rst_n = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic          sa_valid = 1'b0;
  logic [63:0]   sa_addr = '0;
  logic [255:0]  sa_data = '0;
  logic [31:0]   sa_be = '0;
  logic          sa_fence = 1'b0;
  logic          sb_valid = 1'b0;
  logic [63:0]   sb_addr = '0;
  logic [255:0]  sb_data = '0;
  logic [31:0]   sb_be = '0;
  logic          sb_fence = 1'b0;
  logic          eg_ready = 1'b1;
  logic          ring_in_valid = 1'b0;
  logic [47:0]   ring_in_data = '0;
  wire           sa_ready;
  wire           sb_ready;
  wire           eg_valid;
  wire           eg_sop;
  wire           eg_eop;
  wire [127:0]   eg_hdr;
  wire [255:0]   eg_data;
  wire [31:0]    eg_be;
  wire           ring_out_valid;
  wire [47:0]    ring_out_data;
  wire [16:0]    scan_out;

  pag dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .sa_valid       (sa_valid),
    .sa_ready       (sa_ready),
    .sa_addr        (sa_addr),
    .sa_data        (sa_data),
    .sa_be          (sa_be),
    .sa_fence       (sa_fence),
    .sb_valid       (sb_valid),
    .sb_ready       (sb_ready),
    .sb_addr        (sb_addr),
    .sb_data        (sb_data),
    .sb_be          (sb_be),
    .sb_fence       (sb_fence),
    .eg_valid       (eg_valid),
    .eg_ready       (eg_ready),
    .eg_sop         (eg_sop),
    .eg_eop         (eg_eop),
    .eg_hdr         (eg_hdr),
    .eg_data        (eg_data),
    .eg_be          (eg_be),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_id        (4'd5),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (17'h0),
    .scan_out       (scan_out)
  );

  // VERDICT
  // The first failure ends the run, so that a stalled or unknown port gives its verdict at once instead of at the
  // time-out.
  bit verdict_given = 0;

  task automatic fail(string reason);
    if (!verdict_given) begin
      verdict_given = 1;
      $error("%s", reason);
      $display("XPROP FAIL: %s", reason);
    end
    $finish;
  endtask

  // RESET TRACKING
  // Outputs are judged from the first edge at which neither synchronized reset acts.
  logic core_sync1 = 1'b0;
  logic core_sync2 = 1'b0;
  logic ring_sync1 = 1'b0;
  logic ring_sync2 = 1'b0;
  bit   core_checking = 0;
  bit   ring_checking = 0;
  int   core_checks = 0;
  int   ring_checks = 0;

  always @(posedge clk) begin
    if (core_checking) begin
      core_checks++;
      if ($isunknown({sa_ready, sb_ready, eg_valid, eg_sop, eg_eop, scan_out}))
        fail($sformatf("unknown control output after reset: sa_ready %b sb_ready %b eg_valid %b eg_sop %b eg_eop %b",
                       sa_ready, sb_ready, eg_valid, eg_sop, eg_eop));
    end
    if (core_sync2) core_checking <= 1'b1;
    core_sync2 <= core_sync1;
    core_sync1 <= rst_n;
  end

  always @(posedge ring_clk) begin
    if (ring_checking) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) fail("unknown ring_out_valid after reset");
    end
    if (ring_sync2) ring_checking <= 1'b1;
    ring_sync2 <= ring_sync1;
    ring_sync1 <= ring_rst_n;
  end

  // MACRO CLOCK GATES
  // Every gated macro clock and its gate enable must be known once both resets have ended, and the macro models check
  // each clock edge against its access (scan_en is tied low here).
  logic [80:0] gate_clocks;
  logic [80:0] gate_enables;
  int          gate_checks = 0;
  longint unsigned edges_start[4];

  for (genvar bank = 0; bank < 8; bank++) begin : g_gates
    assign gate_clocks[10*bank +: 10] = {
      dut.g_bank[bank].u_bank.u_payload_0.u_write_gate.gated_clk,
      dut.g_bank[bank].u_bank.u_payload_0.u_read_gate.gated_clk,
      dut.g_bank[bank].u_bank.u_payload_1.u_write_gate.gated_clk,
      dut.g_bank[bank].u_bank.u_payload_1.u_read_gate.gated_clk,
      dut.g_bank[bank].u_bank.u_payload_2.u_write_gate.gated_clk,
      dut.g_bank[bank].u_bank.u_payload_2.u_read_gate.gated_clk,
      dut.g_bank[bank].u_bank.u_payload_3.u_write_gate.gated_clk,
      dut.g_bank[bank].u_bank.u_payload_3.u_read_gate.gated_clk,
      dut.g_bank[bank].u_bank.u_bitmap.u_write_gate.gated_clk,
      dut.g_bank[bank].u_bank.u_bitmap.u_read_gate.gated_clk};
    assign gate_enables[10*bank +: 10] = {
      dut.g_bank[bank].u_bank.u_payload_0.u_write_gate.enable,
      dut.g_bank[bank].u_bank.u_payload_0.u_read_gate.enable,
      dut.g_bank[bank].u_bank.u_payload_1.u_write_gate.enable,
      dut.g_bank[bank].u_bank.u_payload_1.u_read_gate.enable,
      dut.g_bank[bank].u_bank.u_payload_2.u_write_gate.enable,
      dut.g_bank[bank].u_bank.u_payload_2.u_read_gate.enable,
      dut.g_bank[bank].u_bank.u_payload_3.u_write_gate.enable,
      dut.g_bank[bank].u_bank.u_payload_3.u_read_gate.enable,
      dut.g_bank[bank].u_bank.u_bitmap.u_write_gate.enable,
      dut.g_bank[bank].u_bank.u_bitmap.u_read_gate.enable};
  end

  assign gate_clocks[80] = dut.u_egress.u_peer_table.u_gate.gated_clk;
  assign gate_enables[80] = dut.u_egress.u_peer_table.u_gate.enable;

  always @(core_checking, ring_checking) begin
    fakeregfile_64x64_check::checking = core_checking && ring_checking;
    fakeram7_128x64_check::checking = core_checking && ring_checking;
  end

  // Sampled inside the high phase, where an unknown latch shows on the gated clock.
  always @(posedge clk) begin
    if (core_checking && ring_checking) begin
      #0.1;
      gate_checks++;
      if ($isunknown({gate_clocks, gate_enables}))
        fail($sformatf("unknown macro clock gate: clocks %h enables %h", gate_clocks, gate_enables));
      if (macro_violations() != 0) fail($sformatf("%0d macro clock edges without an access", macro_violations()));
    end
  end

  function automatic int macro_violations();
    return fakeregfile_64x64_check::violations + fakeram7_128x64_check::violations;
  endfunction

  function automatic void snapshot_edges();
    edges_start = '{fakeregfile_64x64_check::bitmap_write_edges, fakeregfile_64x64_check::payload_write_edges,
                    fakeregfile_64x64_check::read_edges, fakeram7_128x64_check::edges};
  endfunction

  // RING ACCESS
  task automatic ring_access(bit write, bit [7:0] address, bit [31:0] data);
    int waited;
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {1'b0, write, 2'd0, 4'd5, address, write ? data : 32'h0};
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    for (waited = 0; waited < 200; waited++) begin
      @(posedge ring_clk);
      if (ring_out_valid === 1'b1 && ring_out_data[47] === 1'b1 && ring_out_data[43:40] === 4'd5) break;
    end
    if (waited == 200 || ring_out_data[45:44] !== 2'd0 || ring_out_data[39:32] !== address)
      fail($sformatf("ring %s of register %h: no good reply", write ? "write" : "read", address));
  endtask

  // SEQUENCE
  int packets = 0;

  always @(posedge clk) begin
    if (eg_valid === 1'b1 && eg_ready === 1'b1 && eg_eop === 1'b1) packets++;
  end

  initial begin
    int waited;

    repeat (6) @(posedge ring_clk);
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (60) @(posedge clk);

    // stores that match no aperture, then idle ports
    for (int i = 0; i < 8; i++) begin
      @(posedge clk);
      sa_valid <= 1'b1;
      sa_addr <= 64'h0000_0100_0000_0000 + 64'(32 * i);
      sa_be <= 32'hFFFF_FFFF;
      sa_fence <= (i == 7);
      sb_valid <= 1'b1;
      sb_addr <= 64'h0000_0200_0000_0000 + 64'(32 * i);
      sb_be <= 32'h0000_00FF;
      for (waited = 0; waited < 50 && !(sa_ready === 1'b1 && sb_ready === 1'b1); waited++) @(posedge clk);
      if (!(sa_ready === 1'b1 && sb_ready === 1'b1))
        fail($sformatf("store %0d that matches no aperture not taken in 50 cycles", i));
    end
    @(posedge clk);
    sa_valid <= 1'b0;
    sb_valid <= 1'b0;

    // a register read for this node and a message for another
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {1'b0, 1'b0, 2'd0, 4'd5, 8'h00, 32'h0};
    @(posedge ring_clk);
    ring_in_data <= {1'b0, 1'b1, 2'd0, 4'd9, 8'h12, 32'h1234_5678};
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    repeat (40) @(posedge ring_clk);
    snapshot_edges();

    // peer row 3, written and read back, and aperture 0 to it
    ring_access(1'b1, 8'h04, 32'd3);
    ring_access(1'b1, 8'h05, 32'h5678_9ABC);
    ring_access(1'b1, 8'h06, 32'h0010_1234);
    ring_access(1'b1, 8'h07, 32'd1);
    ring_access(1'b1, 8'h07, 32'd2);
    ring_access(1'b0, 8'h05, 32'h0);
    if (ring_out_data[31:0] !== 32'h5678_9ABC) fail($sformatf("peer row 3 reads back %h", ring_out_data[31:0]));
    ring_access(1'b1, 8'h41, 32'h0000_0100);
    ring_access(1'b1, 8'h43, 32'hFFFF_FF00);
    ring_access(1'b1, 8'h46, 32'h0000_0301);

    // one store into a bank, closed by its own fence, and its packet read out
    @(posedge clk);
    sa_valid <= 1'b1;
    sa_addr <= 64'h0000_0100_0000_1040;
    sa_data <= {8{32'hC001_D00D}};
    sa_be <= 32'h0000_F00F;
    sa_fence <= 1'b1;
    for (waited = 0; waited < 50 && sa_ready !== 1'b1; waited++) @(posedge clk);
    if (sa_ready !== 1'b1) fail("store to the bank not taken in 50 cycles");
    @(posedge clk);
    for (waited = 0; waited < 50 && sa_ready !== 1'b1; waited++) @(posedge clk);
    if (sa_ready !== 1'b1) fail("store to the bank not taken in 50 cycles");
    sa_valid <= 1'b0;
    sa_fence <= 1'b0;
    for (waited = 0; waited < 200 && packets == 0; waited++) @(posedge clk);
    if (packets == 0) fail("no packet in 200 cycles after the store");
    repeat (20) @(posedge clk);

    if (core_checks < 100 || ring_checks < 30)
      fail($sformatf("too few cycles checked: %0d core, %0d ring", core_checks, ring_checks));
    if (packets != 1) fail($sformatf("%0d packets sent, expected 1", packets));
    $display("NOTE macro clock edges after reset: bitmap wclk %0d, payload wclk %0d, rclk %0d, peer table clk %0d",
             fakeregfile_64x64_check::bitmap_write_edges - edges_start[0],
             fakeregfile_64x64_check::payload_write_edges - edges_start[1],
             fakeregfile_64x64_check::read_edges - edges_start[2], fakeram7_128x64_check::edges - edges_start[3]);
    if (fakeregfile_64x64_check::bitmap_write_edges == edges_start[0] ||
        fakeregfile_64x64_check::payload_write_edges == edges_start[1] ||
        fakeregfile_64x64_check::read_edges == edges_start[2] || fakeram7_128x64_check::edges == edges_start[3])
      fail("a kind of macro clock gate never opened");
    if (macro_violations() != 0) fail($sformatf("%0d macro clock edges without an access", macro_violations()));
    $display("XPROP PASS: %0d core and %0d ring cycles with known control outputs, %0d with known macro clock gates",
             core_checks, ring_checks, gate_checks);
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000;
    fail("run did not finish in 20 us");
  end

endmodule
