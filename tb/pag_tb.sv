`timescale 1ns/1ps

module pag_tb;
  import pag_pkg::bank_of;
  import pag_pkg::set_of;
  import pag_model_pkg::*;

  // CLOCKS
  real period_ns = 0.714;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.714;
  end

  always #(period_ns / 2.0) clk = ~clk;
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
  logic [3:0]    ring_id = 4'd5;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [16:0]   scan_in = '0;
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
    .ring_id        (ring_id),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH STATE
  pag_model        model = new();
  string           test_name;
  int              seed;
  int              errors = 0;
  longint unsigned cycle = 0;
  longint unsigned ring_cycle = 0;
  bit              started = 0;
  int              bank_bits = 3;

  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CONFIG = 8'h01;
  localparam bit [7:0] REG_TIMEOUT = 8'h02;
  localparam bit [7:0] REG_PRESCALE = 8'h03;
  localparam bit [7:0] REG_PT_ROW = 8'h04;
  localparam bit [7:0] REG_PT_LOW = 8'h05;
  localparam bit [7:0] REG_PT_HIGH = 8'h06;
  localparam bit [7:0] REG_PT_COMMAND = 8'h07;
  localparam bit [7:0] REG_COUNTERS = 8'h10;
  localparam bit [63:0] UNMAPPED = 64'hFFF0_0000_0000_0000;

  function automatic void fail(string text);
    errors++;
    $display("BENCH ERROR at cycle %0d (%0t): %s", cycle, $realtime, text);
    if (errors + model.errors > 40) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic bit [255:0] random_data();
    bit [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic bit [31:0] bytes_enabled(int first, int count);
    bit [31:0] be = '0;
    for (int i = first; i < first + count && i < 32; i++) be[i] = 1'b1;
    return be;
  endfunction

  // CORE RESET AS THE DESIGN SEES IT
  // Two flops follow rst_n, and the reset acts at every edge at which the second one still holds 0. The copies start
  // at 1, as the design's may at power-up, which puts the first reset edge at the third edge of clk.
  logic core_sync1 = 1'b1;
  logic core_sync2 = 1'b1;
  bit   core_acted_before = 0;
  longint unsigned core_reset_edges = 0;
  longint unsigned core_reset_end_cycle = 0;

  // RING RESET IN THE CORE DOMAIN
  // ring_rst_n has two flops of its own on clk. Egress state is cleared at an edge at which both resets act.
  logic ring_core_sync1 = 1'b1;
  logic ring_core_sync2 = 1'b1;
  int   both_edges = 0;                      // consecutive edges, up to the last one, at which both acted
  int   after_both = 1000;                   // edges since the last one at which both acted
  bit   both_fault = 0;
  bit   ports_defined = 0;                   // power-up reset has cleared egress

  // STORE PORT DRIVERS
  typedef struct {
    int         gap;
    bit [63:0]  addr;
    bit [255:0] data;
    bit [31:0]  be;
    bit         fence;
    int         tag;
  } item_t;

  item_t           port_queue [2][$];
  item_t           current [2];
  bit              presenting [2] = '{0, 0};
  int              gap_left [2] = '{0, 0};
  longint unsigned accepted_total [2] = '{0, 0};
  longint unsigned tag_cycle [int];
  int              next_tag = 0;
  int              hold_run [2] = '{0, 0};
  int              hold_max [2] = '{0, 0};

  function automatic int put(int port, bit [63:0] addr, bit [255:0] data, bit [31:0] be, bit fence = 0);
    item_t item;
    item.gap = 0;
    item.addr = addr;
    item.data = data;
    item.be = be;
    item.fence = fence;
    item.tag = next_tag++;
    port_queue[port].push_back(item);
    return item.tag;
  endfunction

  function automatic void gap(int port, int cycles);
    item_t item;
    item.gap = cycles;
    item.tag = -1;
    if (cycles > 0) port_queue[port].push_back(item);
  endfunction

  function automatic bit ports_idle();
    return port_queue[0].size() == 0 && port_queue[1].size() == 0 && !presenting[0] && !presenting[1]
           && gap_left[0] == 0 && gap_left[1] == 0;
  endfunction

  // EGRESS SINK
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_PATTERN} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  int          ready_percent = 50;
  int          ready_on = 1;
  int          ready_off = 1;

  typedef struct {
    bit [6:0]        peer;
    bit [40:0]       page;
    int              cause;
    int              beats;
    bit [15:0]       signal;
    bit [47:0]       address;
    longint unsigned first_cycle;              // first edge with the first beat presented
    longint unsigned taken_cycle;              // edge at which the first beat is taken
    longint unsigned end_cycle;
    bit              reset_hit;
  } seen_t;

  seen_t           seen [$];
  packet_t         packet;
  bit              in_packet = 0;
  int              beats_presented = 0;
  int              beats_taken = 0;
  longint unsigned sop_taken_cycle = 0;
  bit              egress_held = 0;
  bit              held_sop;
  bit              held_eop;
  bit [127:0]      held_hdr;
  bit [255:0]      held_data;
  bit [31:0]       held_be;
  int              egress_idle_run = 0;
  longint unsigned packets_seen = 0;
  longint unsigned packets_cut = 0;
  longint unsigned packets_dropped = 0;

  // CORE CYCLE
  always @(posedge clk) begin
    bit acts;
    bit ring_acts;
    bit accepted [2];
    mapping_t where;

    cycle++;
    acts = !core_sync2;
    core_sync2 <= core_sync1;
    core_sync1 <= rst_n;
    if (acts) core_reset_edges++;

    ring_acts = !ring_core_sync2;
    ring_core_sync2 <= ring_core_sync1;
    ring_core_sync1 <= ring_rst_n;

    // Nothing on the ports is judged or recorded before both resets have acted at two edges, because the flops wake
    // with unknown values.
    if (both_edges >= 2) ports_defined = 1;

    // STORE ACCEPTANCE
    accepted[0] = ports_defined && sa_valid && sa_ready;
    accepted[1] = ports_defined && sb_valid && sb_ready;
    if (acts && started && (sa_ready || sb_ready))
      fail($sformatf("ready in a core reset cycle: sa_ready %0b sb_ready %0b", sa_ready, sb_ready));
    if (!acts && core_acted_before && started) begin
      core_reset_end_cycle = cycle;
      if (!sa_ready || !sb_ready)
        fail($sformatf("first cycle after a core reset: sa_ready %0b sb_ready %0b", sa_ready, sb_ready));
    end
    for (int p = 0; p < 2; p++) begin
      if (accepted[p]) begin
        where = model.accept(p[0], current[p].addr, current[p].data, current[p].be, current[p].fence, cycle);
        if (current[p].tag >= 0) tag_cycle[current[p].tag] = cycle;
        accepted_total[p]++;
        presenting[p] = 0;
      end
    end
    // A hold is a cycle in which one port is stopped while the other is ready; a full bank queue stops both.
    if (sb_valid && !sb_ready && sa_ready && !acts) hold_run[1]++;
    else hold_run[1] = 0;
    if (sa_valid && !sa_ready && sb_ready && !acts) hold_run[0]++;
    else hold_run[0] = 0;
    for (int p = 0; p < 2; p++) if (hold_run[p] > hold_max[p]) hold_max[p] = hold_run[p];

    // EGRESS CLEARED BY BOTH RESETS
    // The port may show the clear one edge late, so eg_valid must be low once both have acted at two edges.
    if (after_both <= 1 && !eg_valid) begin
      if (in_packet) begin
        packets_dropped++;
        in_packet = 0;
      end
      egress_held = 0;
    end
    if (both_edges >= 2 && eg_valid && started) begin
      if (!both_fault) fail("eg_valid high while both resets act");
      both_fault = 1;
    end else both_fault = 0;

    // EGRESS MONITOR
    if (ports_defined) begin
      if (egress_held) begin
        if (!eg_valid) fail("eg_valid fell before eg_ready");
        else if (eg_sop != held_sop || eg_eop != held_eop || eg_hdr != held_hdr || eg_data != held_data
                 || eg_be != held_be)
          fail("egress fields changed while eg_ready was low");
      end
      if (eg_valid && !egress_held) begin
        if (!in_packet) begin
          if (!eg_sop) fail("egress beat without eg_sop outside a packet");
          if (core_acted_before && started) fail("new packet presented while the core is in reset");
          packet = model.packet_begin(eg_hdr, cycle);
          in_packet = 1;
          beats_presented = 0;
          beats_taken = 0;
        end else begin
          if (eg_sop) fail("eg_sop inside a packet");
          if (eg_hdr != '0) fail("eg_hdr not zero after the first beat");
        end
        beats_presented++;
        if ((eg_data & ~byte_mask(eg_be)) != '0) fail($sformatf("eg_data not zero where eg_be is zero (be %h)", eg_be));
        if (packet.reset_hit && beats_presented - 1 >= packet.first_zero_beat && (eg_be != 0 || eg_data != 0))
          fail("beat presented in reset carries bytes");
        if (eg_eop != (beats_presented == packet.beats))
          fail($sformatf("eg_eop %0b on beat %0d of %0d", eg_eop, beats_presented, packet.beats));
      end
      if (eg_valid && eg_ready && in_packet) begin
        if (beats_taken < 4) begin
          packet.data[beats_taken] = eg_data;
          packet.be[beats_taken] = eg_be;
        end
        beats_taken++;
        if (beats_taken == 1) sop_taken_cycle = cycle;
        if (beats_taken == 1 && !acts) model.packet_counted(packet);
        if (eg_eop || beats_taken >= 4) begin
          seen_t entry;
          packet.received = beats_taken;
          model.packet_end(packet, cycle);
          entry.peer = packet.peer;
          entry.page = packet.page;
          entry.cause = packet.cause;
          entry.beats = packet.beats;
          entry.signal = packet.signal;
          entry.address = packet.header[47:0];
          entry.first_cycle = packet.first_cycle;
          entry.taken_cycle = sop_taken_cycle;
          entry.end_cycle = cycle;
          entry.reset_hit = packet.reset_hit;
          if (packet.reset_hit) packets_cut++;
          seen.push_back(entry);
          packets_seen++;
          in_packet = 0;
        end
      end
      egress_held = eg_valid && !eg_ready;
      held_sop = eg_sop;
      held_eop = eg_eop;
      held_hdr = eg_hdr;
      held_data = eg_data;
      held_be = eg_be;
      if (eg_valid || in_packet) egress_idle_run = 0;
      else egress_idle_run++;
    end

    // CORE RESET TAKES EFFECT
    if (acts && !core_acted_before) begin
      model.core_reset();
      if (in_packet) begin
        packet.reset_hit = 1;
        packet.first_zero_beat = beats_presented;
      end
    end
    core_acted_before = acts;
    if (acts && ring_acts) begin
      both_edges++;
      after_both = 0;
    end else begin
      both_edges = 0;
      if (after_both < 1000) after_both++;
    end

    // PORT DRIVERS
    for (int p = 0; p < 2; p++) begin
      if (!presenting[p]) begin
        if (gap_left[p] > 0) gap_left[p]--;
        else if (port_queue[p].size() > 0) begin
          item_t item;
          item = port_queue[p].pop_front();
          if (item.gap > 0) gap_left[p] = item.gap - 1;
          else begin
            current[p] = item;
            presenting[p] = 1;
          end
        end
      end
    end
    sa_valid <= presenting[0];
    sb_valid <= presenting[1];
    if (presenting[0]) begin
      sa_addr <= current[0].addr;
      sa_data <= current[0].data;
      sa_be <= current[0].be;
      sa_fence <= current[0].fence;
    end else begin
      sa_addr <= {$urandom, $urandom};
      sa_data <= random_data();
      sa_be <= $urandom;
      sa_fence <= $urandom_range(1);
    end
    if (presenting[1]) begin
      sb_addr <= current[1].addr;
      sb_data <= current[1].data;
      sb_be <= current[1].be;
      sb_fence <= current[1].fence;
    end else begin
      sb_addr <= {$urandom, $urandom};
      sb_data <= random_data();
      sb_be <= $urandom;
      sb_fence <= $urandom_range(1);
    end

    // EGRESS READY
    case (ready_mode)
      READY_HIGH:    eg_ready <= 1'b1;
      READY_LOW:     eg_ready <= 1'b0;
      READY_RANDOM:  eg_ready <= ($urandom_range(99) < ready_percent);
      READY_PATTERN: eg_ready <= ((cycle % longint'(ready_on + ready_off)) < longint'(ready_on));
      default:       eg_ready <= 1'b1;
    endcase

    model.tick(cycle, egress_held);
  end

  // READY AGAINST VALID
  // In the low phase of every cycle both valid inputs are flipped for a moment, and ready must not follow.
  always @(negedge clk) begin
    logic ready_a;
    logic ready_b;
    if (started) begin
      ready_a = sa_ready;
      ready_b = sb_ready;
      sa_valid = !sa_valid;
      sb_valid = !sb_valid;
      #(period_ns / 8.0);
      if (sa_ready !== ready_a || sb_ready !== ready_b) fail("store port ready follows valid within the cycle");
      sa_valid = !sa_valid;
      sb_valid = !sb_valid;
    end
  end

  // RING MASTER
  // The node is the only one on the ring, so the master drives ring_in and takes every slot of ring_out.
  typedef struct {
    bit [47:0] message;
    int        id;                             // request number, -1 for a message that passes, EMPTY_SLOT for none
  } slot_t;

  localparam int EMPTY_SLOT = -2;

  // Register accesses of the test sequence run one at a time from this script.
  typedef enum int {EXPECT_DONE, CHECK_MODEL, KEEP_VALUE} script_kind_t;

  typedef struct {
    bit           write;
    bit [7:0]     address;
    bit [31:0]    data;
    script_kind_t kind;
  } script_t;

  slot_t           ring_queue [$];
  script_t         script [$];
  script_t         script_item;
  int              script_id = -1;
  bit [31:0]       read_values [bit [7:0]];
  logic            ring_sync1 = 1'b0;
  logic            ring_sync2 = 1'b0;
  bit              ring_acted_before = 1;
  bit              ring_started = 0;
  slot_t           slot_d1;
  slot_t           slot_d2;
  bit              slot_d1_valid = 0;
  bit              slot_d2_valid = 0;
  int              outstanding = -1;
  int              next_request = 0;
  int              ring_background = 0;
  bit              apply_writes = 1;
  bit [47:0]       request_message [int];
  int              reply_status [int];
  bit [31:0]       reply_data [int];
  bit              reply_done [int];
  longint unsigned request_ring_cycle [int];
  longint unsigned reply_ring_cycle [int];
  realtime         request_time [int];
  longint unsigned request_reset_edges [int];
  longint unsigned request_cycle [int];
  longint unsigned passed_messages = 0;
  longint unsigned busy_replies = 0;
  longint unsigned shared_slot_replies = 0;
  longint unsigned lost_requests = 0;
  longint unsigned ring_reset_end = 0;

  localparam int STATUS_LOST = -1;
  localparam int REPLY_LIMIT = 2000;

  function automatic bit [47:0] ring_message(bit reply, bit write, bit [1:0] status, bit [3:0] node,
                                             bit [7:0] address, bit [31:0] data);
    return {reply, write, status, node, address, data};
  endfunction

  function automatic int ring_send(bit write, bit [7:0] address, bit [31:0] data);
    slot_t slot;
    slot.id = next_request++;
    slot.message = ring_message(1'b0, write, 2'd0, ring_id, address, write ? data : 32'h0);
    request_message[slot.id] = slot.message;
    reply_done[slot.id] = 0;
    ring_queue.push_back(slot);
    return slot.id;
  endfunction

  function automatic void ring_idle(int slots);
    slot_t slot;
    slot.id = EMPTY_SLOT;
    slot.message = '0;
    repeat (slots) ring_queue.push_back(slot);
  endfunction

  function automatic void script_done(int status, bit [31:0] data);
    bit [31:0] mask;
    if (status != 0) begin
      fail($sformatf("%s of register %h answered status %0d", script_item.write ? "write" : "read",
                     script_item.address, status));
    end else if (script_item.kind == CHECK_MODEL) begin
      mask = model.field_mask(script_item.address);
      if (script_item.address == REG_PT_HIGH && !model.pt_high_signal_known) mask = 32'h0000_FFFF;
      if ((data & mask) != (model.read_value(script_item.address) & mask))
        fail($sformatf("register %h reads %h, expected %h", script_item.address, data,
                       model.read_value(script_item.address)));
    end
    if (script_item.kind == KEEP_VALUE) read_values[script_item.address] = data;
    script_id = -1;
  endfunction

  function automatic void deliver(int id, int status, bit [31:0] data);
    reply_status[id] = status;
    reply_data[id] = data;
    reply_done[id] = 1;
    reply_ring_cycle[id] = ring_cycle;
    if (status == STATUS_LOST) lost_requests++;
    if (apply_writes && request_message[id][46]) begin
      if (request_message[id][39:32] == REG_PT_COMMAND && request_message[id][31:0] == 1)
        model.row_write_answered(status, cycle);
      else if (status == 0)
        model.write_done(request_message[id][39:32], request_message[id][31:0], cycle);
    end
    if (id == script_id) script_done(status, data);
  endfunction

  function automatic void check_reply(int id, bit [47:0] reply, bit busy_slot);
    bit [47:0] request;
    int status;
    request = request_message[id];
    status = reply[45:44];
    if (!reply[47] || reply[46] != request[46] || reply[43:40] != request[43:40] || reply[39:32] != request[39:32])
      fail($sformatf("reply %h does not answer request %h", reply, request));
    if (busy_slot && status != 2) fail($sformatf("request %h while busy answered with status %0d", request, status));
    if (!busy_slot && status == 2) fail($sformatf("request %h answered busy outside its own slot", request));
    if (!busy_slot && status == 3 && model.mapped(request[39:32]))
      fail($sformatf("mapped address %h answered status 3", request[39:32]));
    if (!busy_slot && status == 0 && !model.mapped(request[39:32]))
      fail($sformatf("unmapped address %h answered status 0", request[39:32]));
    if (status == 1 && core_reset_edges == request_reset_edges[id] && !core_acted_before
        && request_cycle[id] > core_reset_end_cycle + 64)
      fail($sformatf("request %h answered status 1 with no core reset", request));
    if (status != 0 && !request[46] && reply[31:0] != 0)
      fail($sformatf("read reply with status %0d carries data %h", status, reply[31:0]));
    deliver(id, status, reply[31:0]);
  endfunction

  always @(posedge ring_clk) begin
    bit acts;
    bit inject;
    slot_t next_slot;

    ring_cycle++;
    acts = !ring_sync2;
    inject = ring_sync1 && ring_started;
    ring_sync2 <= ring_sync1;
    ring_sync1 <= ring_rst_n;

    // SLOT CHECK
    // ring_out now holds the node's answer to the slot driven two edges ago.
    if (ring_acted_before) begin
      if (ring_out_valid && ring_started) fail("ring_out_valid while the ring node is in reset");
      if (slot_d2_valid && slot_d2.id >= 0) deliver(slot_d2.id, STATUS_LOST, 0);
    end else if (ring_started) begin
      if (slot_d2_valid && !slot_d2.message[47] && slot_d2.message[43:40] == ring_id) begin
        // A reply that is not busy in this slot is the previous reply leaving, and the request is taken.
        if (outstanding >= 0 && ring_out_valid && ring_out_data[47] && ring_out_data[45:44] != 2'd2) begin
          shared_slot_replies++;
          check_reply(outstanding, ring_out_data, 0);
          outstanding = slot_d2.id;
        end else if (outstanding >= 0) begin
          if (!ring_out_valid) fail($sformatf("request %h while busy got no reply in its slot", slot_d2.message));
          else begin
            busy_replies++;
            check_reply(slot_d2.id, ring_out_data, 1);
          end
        end else if (ring_out_valid) begin
          fail($sformatf("request %h, which arrived after the previous reply had left, answered %h in its own slot",
                         slot_d2.message, ring_out_data));
          deliver(slot_d2.id, ring_out_data[45:44], ring_out_data[31:0]);
        end else begin
          outstanding = slot_d2.id;
        end
      end else if (slot_d2_valid) begin
        if (!ring_out_valid || ring_out_data != slot_d2.message)
          fail($sformatf("message %h for another node left as %0b %h", slot_d2.message, ring_out_valid,
                         ring_out_data));
        else passed_messages++;
      end else if (ring_out_valid) begin
        if (outstanding < 0) fail($sformatf("unexpected message %h on ring_out", ring_out_data));
        else begin
          check_reply(outstanding, ring_out_data, 0);
          outstanding = -1;
        end
      end
    end
    if (acts && outstanding >= 0) begin
      deliver(outstanding, STATUS_LOST, 0);
      outstanding = -1;
    end
    if (outstanding >= 0 && ring_cycle - request_ring_cycle[outstanding] > REPLY_LIMIT) begin
      fail($sformatf("no reply to ring request %h after %0d ring cycles", request_message[outstanding], REPLY_LIMIT));
      deliver(outstanding, STATUS_LOST, 0);
      outstanding = -1;
    end
    if (!acts && ring_acted_before) ring_reset_end = ring_cycle;
    ring_acted_before = acts;

    // SCRIPT
    if (script_id < 0 && script.size() > 0) begin
      script_item = script.pop_front();
      script_id = ring_send(script_item.write, script_item.address, script_item.data);
    end

    // INJECTION
    slot_d2 = slot_d1;
    slot_d2_valid = slot_d1_valid;
    slot_d1_valid = 0;
    if (inject && ring_queue.size() > 0) begin
      next_slot = ring_queue.pop_front();
      slot_d1_valid = next_slot.id != EMPTY_SLOT;
    end else if (inject && ring_background > 0 && $urandom_range(99) < ring_background) begin
      next_slot.id = -1;
      next_slot.message = {1'($urandom_range(1)), 3'($urandom_range(7)), 4'($urandom_range(15)), 8'($urandom),
                           32'($urandom)};
      if (next_slot.message[43:40] == ring_id) next_slot.message[47] = 1'b1;
      slot_d1_valid = 1;
    end
    if (slot_d1_valid) begin
      slot_d1 = next_slot;
      if (next_slot.id >= 0) begin
        request_ring_cycle[next_slot.id] = ring_cycle;
        request_time[next_slot.id] = $realtime;
        request_reset_edges[next_slot.id] = core_reset_edges;
        request_cycle[next_slot.id] = cycle;
        if (apply_writes && next_slot.message[46] && next_slot.message[39:32] == REG_PT_COMMAND
            && next_slot.message[31:0] == 1)
          model.row_write_issued(cycle);
      end
    end
    ring_in_valid <= slot_d1_valid;
    ring_in_data <= slot_d1_valid ? next_slot.message : {$urandom, 16'($urandom)};
  end

  // RING ACCESS
  task automatic ring_wait(int id);
    while (!reply_done[id]) @(posedge ring_clk);
  endtask

  task automatic ring_sync();
    while (script.size() > 0 || script_id >= 0) @(posedge ring_clk);
  endtask

  function automatic void reg_write(bit [7:0] address, bit [31:0] data);
    script.push_back('{1'b1, address, data, EXPECT_DONE});
  endfunction

  function automatic void reg_check(bit [7:0] address);
    script.push_back('{1'b0, address, 32'h0, CHECK_MODEL});
  endfunction

  function automatic void reg_keep(bit [7:0] address);
    script.push_back('{1'b0, address, 32'h0, KEEP_VALUE});
  endfunction

  function automatic void check_counters();
    for (int i = 0; i < 8; i++) reg_check(REG_COUNTERS + 8'(i));
  endfunction

  // MACRO CLOCK GATES
  // The macro models check that every edge at a macro clock pin comes with that macro's own access, which holds only
  // while scan_en is low. The gate latches wake unknown, so the check starts once both resets have acted.
  always @(started, scan_en) begin
    fakeregfile_64x64_check::checking = started && scan_en === 1'b0;
    fakeram7_128x64_check::checking = started && scan_en === 1'b0;
  end

  function automatic int gate_violations();
    return fakeregfile_64x64_check::violations + fakeram7_128x64_check::violations;
  endfunction

  // SET-UP
  function automatic void setup_peer(int peer, bit [47:0] base, bit [15:0] signal);
    reg_write(REG_PT_ROW, peer);
    reg_write(REG_PT_LOW, base[31:0]);
    reg_write(REG_PT_HIGH, {signal, base[47:32]});
    reg_write(REG_PT_COMMAND, 1);
  endfunction

  function automatic void setup_aperture(int index, bit [63:0] base, bit [63:0] mask, bit [47:0] remote, int peer,
                                         bit enable);
    bit [7:0] first;
    first = 8'h40 + 8'(8 * index);
    reg_write(first + 0, base[31:0]);
    reg_write(first + 1, base[63:32]);
    reg_write(first + 2, mask[31:0]);
    reg_write(first + 3, mask[63:32]);
    reg_write(first + 4, remote[31:0]);
    reg_write(first + 5, {16'h0, remote[47:32]});
    reg_write(first + 6, {17'h0, 7'(peer), 7'h0, enable});
  endfunction

  localparam bit [63:0] WINDOW_MASK = 64'hFFFF_FF00_0000_0000;
  localparam int PEER_A = 3;
  localparam int PEER_B = 10;

  // Apertures 0 and 1 hold the two main peers. The full set adds aliasing, overlap and disabled cases.
  task automatic setup_standard(bit full = 0);
    setup_peer(PEER_A, 48'hABCD_1234_5678, 16'hFFF0);
    setup_peer(PEER_B, 48'hFFFF_FFFF_F000, 16'h0100);
    setup_aperture(0, 64'h0000_0100_0000_0000, WINDOW_MASK, 48'h0, PEER_A, 1);
    setup_aperture(1, 64'h0000_0200_0000_0000, WINDOW_MASK, 48'h1200_0000_0000, PEER_B, 1);
    if (full) begin
      setup_peer(17, 48'h1234_5678_9A80, 16'h0000);
      setup_peer(100, 48'h0, 16'h7FFF);
      setup_aperture(2, 64'h0000_0300_0000_0000, 64'hFFFF_FFFF_FFFF_F000, 48'h8000, PEER_A, 1);
      setup_aperture(3, 64'h0000_0100_0000_0000, 64'hFFFF_FFFF_FFFF_0000, 48'h0, 100, 1);
      setup_aperture(4, 64'h0000_0400_0000_0000, WINDOW_MASK, 48'h0, 17, 0);
      setup_aperture(5, 64'h0000_0400_0000_0000, 64'hFFFF_FFF0_0000_0000, 48'h0, 100, 1);
      setup_aperture(7, 64'h8000_0000_0000_0000, 64'hFFFF_0000_0000_0000, 48'h0, 17, 1);
    end
    ring_sync();
    wait_cycles(80);
  endtask

  function automatic bit [63:0] address_of(int aperture, bit [40:0] page, int beat, int byte_index = 0);
    return model.address_for(aperture, {page, 2'(beat), 5'(byte_index)});
  endfunction

  function automatic int bank_of_page(int peer, bit [40:0] page);
    return int'(bank_of(7'(peer), page, bank_bits));
  endfunction

  function automatic int set_of_page(int peer, bit [40:0] page);
    return int'(set_of(7'(peer), page, bank_bits));
  endfunction

  // The first page at or after from in the given bank, and in the given set unless set is negative.
  function automatic bit [40:0] page_in(int peer, int bank, int set, bit [40:0] from);
    bit [40:0] page;
    page = from;
    while (bank_of_page(peer, page) != bank || (set >= 0 && set_of_page(peer, page) != set)) page++;
    return page;
  endfunction

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Each wait ends at a deadline and names what it waited for.
  longint unsigned deadline;

  task automatic wait_ports(int limit = 20000);
    deadline = cycle + longint'(limit);
    while (!ports_idle() && cycle < deadline) @(posedge clk);
    if (!ports_idle()) begin
      fail($sformatf("store ports stuck: %0d and %0d stores waiting, ready %0b %0b", port_queue[0].size(),
                     port_queue[1].size(), sa_ready, sb_ready));
      port_queue[0].delete();
      port_queue[1].delete();
    end
  endtask

  function automatic bit quiet();
    return ports_idle() && model.idle() && egress_idle_run >= 12;
  endfunction

  task automatic wait_quiet(string where, int limit = 20000);
    deadline = cycle + longint'(limit);
    while (!quiet() && cycle < deadline) @(posedge clk);
    if (!quiet()) begin
      fail($sformatf("%s: stores still not sent after %0d cycles (ports %0d %0d waiting)", where, limit,
                     port_queue[0].size(), port_queue[1].size()));
      model.show_pending(6);
      port_queue[0].delete();
      port_queue[1].delete();
    end
  endtask

  task automatic wait_packets(longint unsigned count, int limit, string where);
    deadline = cycle + longint'(limit);
    while (packets_seen < count && cycle < deadline) @(posedge clk);
    if (packets_seen < count) fail($sformatf("%s: %0d packets after %0d cycles, expected %0d", where,
                                             packets_seen, limit, count));
  endtask

  // A zero-byte fence store closes every open context, and then every packet must leave.
  task automatic drain(string where, int limit = 20000);
    ready_mode = READY_HIGH;
    void'(put(0, UNMAPPED, '0, 32'h0, 1'b1));
    wait_quiet(where, limit);
    model.check_drained(where);
    model.fences.delete();
  endtask

  // CORE RESET
  task automatic core_reset_pulse(int cycles);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic wait_core_out_of_reset();
    while (!(core_sync2 && !core_acted_before)) @(posedge clk);
  endtask

  task automatic ring_reset_pulse(int cycles);
    @(posedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (cycles) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
  endtask

  // After a core reset the registers hold their reset values, but the peer table keeps its rows.
  task automatic restore_after_core_reset();
    int rows[2] = '{PEER_A, PEER_B};
    foreach (rows[i]) begin
      reg_write(REG_PT_ROW, rows[i]);
      reg_write(REG_PT_COMMAND, 2);
      reg_keep(REG_PT_LOW);
      reg_keep(REG_PT_HIGH);
      ring_sync();
      model.resync_row(7'(rows[i]), {read_values[REG_PT_HIGH], read_values[REG_PT_LOW]});
    end
    setup_aperture(0, 64'h0000_0100_0000_0000, WINDOW_MASK, 48'h0, PEER_A, 1);
    setup_aperture(1, 64'h0000_0200_0000_0000, WINDOW_MASK, 48'h1200_0000_0000, PEER_B, 1);
    ring_sync();
  endtask

  // POWER-UP
  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    while (!(core_sync2 && ring_sync2)) @(posedge ring_clk);
    wait_cycles(4);
    started = 1;
    ring_started = 1;
    wait_ring_cycles(2);
    reg_check(REG_ID);
    reg_keep(REG_CONFIG);
    ring_sync();
    if (read_values[REG_CONFIG] != 32'h408) fail($sformatf("CONFIG reads %h, expected 408", read_values[REG_CONFIG]));
    bank_bits = $clog2(read_values[REG_CONFIG][3:0]);
  endtask

  task automatic ring_access(bit write, bit [7:0] address, bit [31:0] data, output int status,
                             output bit [31:0] value);
    int id;
    id = ring_send(write, address, data);
    ring_wait(id);
    status = reply_status[id];
    value = reply_data[id];
  endtask

  // STREAM HELPERS
  // Fills one page with 32-byte stores from one port and returns the tag of the last one.
  function automatic int fill_page(int port, int aperture, bit [40:0] page);
    int tag;
    for (int beat = 0; beat < 4; beat++) tag = put(port, address_of(aperture, page, beat), random_data(), '1);
    return tag;
  endfunction

  // Random stores over a window of pages of both main apertures.
  function automatic void traffic(int count, int pages, bit [40:0] base, int fence_per_mille, int zero_per_mille,
                                  int unmatched_per_mille);
    for (int i = 0; i < count; i++) begin
      int port;
      int kind;
      bit [40:0] page;
      bit [31:0] be;
      bit [63:0] addr;
      port = $urandom_range(1);
      page = base + 41'($urandom_range(pages - 1));
      kind = $urandom_range(9);
      if (kind < 3) be = '1;
      else if (kind < 7) be = 32'hFF << (8 * $urandom_range(3));
      else be = $urandom & $urandom;
      if ($urandom_range(999) < zero_per_mille) be = '0;
      addr = address_of($urandom_range(1), page, $urandom_range(3), $urandom_range(31));
      if ($urandom_range(999) < unmatched_per_mille) addr = UNMAPPED | 64'($urandom);
      void'(put(port, addr, random_data(), be, $urandom_range(999) < fence_per_mille));
      if ($urandom_range(9) == 0) gap(port, $urandom_range(4));
    end
  endfunction

  // Every context of a bank closed and waiting for egress, two pages in each set.
  task automatic block_bank(int port, int bank, bit [40:0] from);
    bit [40:0] page;
    ready_mode = READY_LOW;
    wait_cycles(2);
    for (int set = 0; set < 8; set++) begin
      page = from;
      for (int way = 0; way < 2; way++) begin
        page = page_in(PEER_A, bank, set, page);
        void'(fill_page(port, 0, page));
        page++;
      end
    end
    wait_ports();
    wait_cycles(20);
  endtask

  // WORKLOAD
  // Two streams of 8-byte stores through sequential buffers, one on each port.
  task automatic run_workload();
    bit [40:0] page_a;
    bit [40:0] page_b;
    longint unsigned count_start;
    longint unsigned count_end;
    longint unsigned edges_start[4];
    real edges_per_cycle[4];
    real rate;
    setup_standard();

    page_a = 41'h1000;
    page_b = page_in(PEER_B, (bank_of_page(PEER_A, page_a) + 4) % (1 << bank_bits), -1, 41'h2000);
    for (int i = 0; i < 2600; i++) begin
      bit [47:0] offset_a;
      bit [47:0] offset_b;
      offset_a = {page_a, 7'h0} + 48'(8 * i);
      offset_b = {page_b, 7'h0} + 48'(8 * i);
      void'(put(0, model.address_for(0, offset_a), random_data(), 32'hFF << offset_a[4:0]));
      void'(put(1, model.address_for(1, offset_b), random_data(), 32'hFF << offset_b[4:0]));
    end

    while (accepted_total[0] == 0) @(posedge clk);
    wait_cycles(300);
    count_start = accepted_total[0] + accepted_total[1];
    edges_start = '{fakeregfile_64x64_check::bitmap_write_edges, fakeregfile_64x64_check::payload_write_edges,
                    fakeregfile_64x64_check::read_edges, fakeram7_128x64_check::edges};
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    wait_cycles(2000);
    count_end = accepted_total[0] + accepted_total[1];
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    rate = real'(count_end - count_start) / 2000.0;
    $display("FIGURE store_rate %0.3f", rate);
    edges_per_cycle[0] = real'(fakeregfile_64x64_check::bitmap_write_edges - edges_start[0]) / 2000.0;
    edges_per_cycle[1] = real'(fakeregfile_64x64_check::payload_write_edges - edges_start[1]) / 2000.0;
    edges_per_cycle[2] = real'(fakeregfile_64x64_check::read_edges - edges_start[2]) / 2000.0;
    edges_per_cycle[3] = real'(fakeram7_128x64_check::edges - edges_start[3]) / 2000.0;
    $display("NOTE macro clock edges per cycle, summed over each kind: bitmap wclk %0.3f, payload wclk %0.3f, %s",
             edges_per_cycle[0], edges_per_cycle[1],
             $sformatf("rclk %0.3f, peer table clk %0.3f", edges_per_cycle[2], edges_per_cycle[3]));
    if (port_queue[0].size() == 0 || port_queue[1].size() == 0) fail("workload streams ran dry inside the window");
    drain("workload");
    check_counters();
    ring_sync();
  endtask

  // FLUSH LATENCY
  // Counted from the edge that accepts the filling store to the edge that takes the packet's first beat (eg_valid,
  // eg_sop and eg_ready high), with egress idle and eg_ready high.
  localparam int FLUSH_LIMIT = 10;
  int    worst_latency = 0;
  int    group_fills = 0;
  int    group_over = 0;
  int    group_worst = 0;
  string group_first_over;

  function automatic void judge_fill(string what, int tag, int first, int beats);
    int latency;
    if (seen.size() <= first || !tag_cycle.exists(tag)) return;
    latency = int'(seen[first].taken_cycle - tag_cycle[tag]);
    if (seen[first].cause != 0) fail($sformatf("%s: filled page left with cause %0d", what, seen[first].cause));
    if (seen[first].beats != beats) fail($sformatf("%s: %0d beats, expected %0d", what, seen[first].beats, beats));
    group_fills++;
    if (latency > group_worst) group_worst = latency;
    if (latency > worst_latency) worst_latency = latency;
    if (latency > FLUSH_LIMIT) begin
      if (group_over == 0) group_first_over = $sformatf("%s, %0d cycles", what, latency);
      group_over++;
    end
  endfunction

  function automatic void latency_group_end(string group);
    $display("NOTE %s: %0d fills, worst flush latency %0d cycles", group, group_fills, group_worst);
    if (group_over > 0)
      fail($sformatf("%s: first beat taken more than %0d cycles after the filling store in %0d of %0d fills %s",
                     group, FLUSH_LIMIT, group_over, group_fills, $sformatf("(worst %0d, first %s)", group_worst,
                                                                             group_first_over)));
    group_fills = 0;
    group_over = 0;
    group_worst = 0;
  endfunction

  // Mode 0 fills from A, 1 from B, 2 from both ports in turn.
  task automatic measure_fill(int mode, int bank, int store_bytes);
    bit [40:0] page;
    int tag;
    int port;
    int count;
    int first;
    page = page_in(PEER_A, bank, -1, 41'h4000 + 41'(64 * bank + 8 * mode + 512 * store_bytes));
    wait_quiet("latency");
    wait_cycles(4);
    count = 128 / store_bytes;
    first = seen.size();
    for (int i = 0; i < count; i++) begin
      bit [47:0] offset;
      port = (mode == 2) ? (i % 2) : mode;
      offset = {page, 7'h0} + 48'(store_bytes * i);
      if (i == count - 1) begin
        gap(port, 8);
        gap(1 - port, 8);
      end
      tag = put(port, model.address_for(0, offset), random_data(), bytes_enabled(offset[4:0], store_bytes));
    end
    wait_packets(packets_seen + 1, 400, "latency");
    judge_fill($sformatf("mode %0d bank %0d by %0d-byte stores", mode, bank, store_bytes), tag, first, 4);
  endtask

  // A context three quarters written, 40 idle cycles, then the store that fills it on the given port. Kind 0 writes
  // beats 0 to 2 and then beat 3, kind 1 uses sixteen 8-byte stores, and kind 2 writes one beat four times.
  task automatic measure_fill_after_idle(int kind, int port, int bank);
    bit [40:0] page;
    int opening_port;
    int beat;
    int count;
    int first;
    int tag;
    page = page_in(PEER_A, bank, -1, 41'h2000 + 41'(256 * kind + 32 * bank + 8 * port));
    opening_port = port ^ (bank % 2);
    beat = bank % 4;
    count = (kind == 1) ? 16 : 4;
    wait_quiet("latency after idle");
    for (int i = 0; i < count - 1; i++)
      case (kind)
        0: void'(put(opening_port, address_of(0, page, i), random_data(), '1));
        1: void'(put(opening_port, address_of(0, page, i / 4, 8 * (i % 4)), random_data(), 32'hFF << (8 * (i % 4))));
        default: void'(put(opening_port, address_of(0, page, beat), random_data(), '1));
      endcase
    wait_ports();
    wait_cycles(40);
    first = seen.size();
    case (kind)
      0: tag = put(port, address_of(0, page, 3), random_data(), '1);
      1: tag = put(port, address_of(0, page, 3, 24), random_data(), 32'hFF00_0000);
      default: tag = put(port, address_of(0, page, beat), random_data(), '1);
    endcase
    wait_packets(packets_seen + 1, 400, "latency after idle");
    judge_fill($sformatf("bank %0d, filling store on port %s after 40 idle cycles", bank, port ? "B" : "A"), tag,
               first, (kind == 2) ? beat + 1 : 4);
  endtask

  task automatic run_latency();
    string kinds[3] = '{"beats 0 to 2, idle, beat 3", "fifteen 8-byte stores, idle, the sixteenth",
                        "one beat written three times, idle, a fourth time"};
    setup_standard();
    ready_mode = READY_HIGH;
    for (int mode = 0; mode < 3; mode++)
      for (int bank = 0; bank < (1 << bank_bits); bank++) measure_fill(mode, bank, 32);
    latency_group_end("fills by 32-byte stores");
    for (int mode = 0; mode < 2; mode++)
      for (int bank = 0; bank < (1 << bank_bits); bank++) measure_fill(mode, bank, 8);
    latency_group_end("fills by 8-byte stores");

    // fills after an idle gap, with the timeout disabled
    reg_write(REG_TIMEOUT, 0);
    ring_sync();
    foreach (kinds[kind]) begin
      for (int bank = 0; bank < (1 << bank_bits); bank++)
        for (int port = 0; port < 2; port++) measure_fill_after_idle(kind, port, bank);
      latency_group_end(kinds[kind]);
    end
    reg_write(REG_TIMEOUT, 64);
    ring_sync();

    $display("FIGURE full_flush_latency %0d", worst_latency);
    drain("latency");
    run_back_to_back();
    run_same_context_cases();
    run_fill_sweep();
    check_counters();
    ring_sync();
  endtask

  // Back-to-back stores to one context never stall.
  task automatic run_back_to_back();
    int tags[$];
    bit [40:0] page;
    for (int round = 0; round < 3; round++) begin
      page = 41'h6000 + 41'(round);
      wait_quiet("back to back");
      // The fence of the last drain may still hold the ports for a few cycles after it is taken.
      wait_cycles(16);
      tags.delete();
      for (int i = 0; i < 16; i++) begin
        bit [47:0] offset;
        offset = {page, 7'h0} + 48'(8 * i);
        tags.push_back(put(0, model.address_for(0, offset), random_data(), 32'hFF << offset[4:0]));
      end
      for (int beat = 0; beat < 4; beat++)
        tags.push_back(put(0, address_of(0, page + 41'h100, beat), random_data(), '1));
      wait_ports();
      for (int i = 1; i < tags.size(); i++)
        if (tag_cycle[tags[i]] != tag_cycle[tags[i-1]] + 1)
          fail($sformatf("back-to-back store %0d to one context accepted %0d cycles after the one before", i,
                         tag_cycle[tags[i]] - tag_cycle[tags[i-1]]));
    end
    drain("back to back");
  endtask

  // DR-01: seven 32-byte stores to one page, and a miss in the same set right after a fill.
  task automatic run_same_context_cases();
    bit [40:0] page;
    bit [40:0] other;
    int beats[7] = '{0, 1, 2, 3, 0, 1, 0};
    for (int round = 0; round < 4; round++) begin
      page = page_in(PEER_A, round % 8, 2, 41'h7000 + 41'(round * 64));
      other = page_in(PEER_A, round % 8, 2, page + 1);
      ready_mode = (round % 2 == 0) ? READY_HIGH : READY_LOW;
      for (int i = 0; i < 7; i++) begin
        void'(put(0, address_of(0, page, beats[i]), random_data(), '1));
        if (round >= 2 && i == 3) void'(put(0, address_of(0, other, 1), random_data(), 32'h0000_FF00));
      end
      wait_ports();
      wait_cycles(60);
      drain("same context");
    end

    // rewritten bytes count again, so a context closes full with fewer distinct bytes
    for (int round = 0; round < 2; round++) begin
      page = 41'h7800 + 41'(round);
      for (int i = 0; i < 4; i++) void'(put(i % 2, address_of(0, page, round * 3), random_data(), '1));
      for (int i = 0; i < 16; i++) void'(put(0, address_of(0, page + 2, 1, 8), random_data(), 32'h0000_FF00));
      wait_ports();
      wait_cycles(30);
      drain("rewritten bytes");
    end
  endtask

  // Every context of every bank open at once, each filled to exactly 128 bytes by stores of 1 to 15 bytes.
  task automatic run_fill_sweep();
    bit [40:0] pages[$];
    bit [40:0] page;
    int sizes[16] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 8};
    int first;
    reg_write(REG_TIMEOUT, 0);
    ring_sync();
    for (int bank = 0; bank < (1 << bank_bits); bank++)
      for (int set = 0; set < 8; set++) begin
        page = 41'hD000;
        for (int way = 0; way < 2; way++) begin
          page = page_in(PEER_A, bank, set, page);
          pages.push_back(page);
          page++;
        end
      end
    // mixed sizes, then single bytes so that the fill count passes through every value
    for (int pass = 0; pass < 2; pass++) begin
      first = seen.size();
      for (int round = 0; round < (pass ? 128 : 16); round++)
        foreach (pages[i]) begin
          int size;
          int start;
          size = pass ? 1 : sizes[(round + i) % 16];
          start = pass ? round % 32 : $urandom_range(32 - size);
          void'(put(i % 2, address_of(0, pages[i] + 41'(pass * 4096), pass ? round / 32 : (round + i) % 4, start),
                    random_data(), bytes_enabled(start, size)));
        end
      wait_ports(40000);
      wait_quiet("fill sweep");
      if (seen.size() - first != pages.size())
        fail($sformatf("fill sweep: %0d packets for %0d pages", seen.size() - first, pages.size()));
      for (int i = first; i < seen.size(); i++)
        if (seen[i].cause != 0) fail($sformatf("fill sweep: page %h left with cause %0d", seen[i].page, seen[i].cause));
      drain("fill sweep");
    end
    reg_write(REG_TIMEOUT, 64);
    ring_sync();
  endtask

  // BANKS
  task automatic run_banks();
    setup_standard();
    run_collisions();
    run_same_byte_cases();
    run_full_set_miss();
    for (int fillers = 2; fillers <= 4; fillers++) run_stall_order(fillers, 0);
    run_conflict_eviction();
    run_aligned_streams();
    check_counters();
    ring_sync();
  endtask

  // Both ports into one bank: port B is held for at most 16 cycles. The pages fill without evictions.
  task automatic run_collisions();
    int bank;
    bit [40:0] page;
    for (int round = 0; round < 4; round++) begin
      bank = round * 2;
      hold_max[1] = 0;
      for (int i = 0; i < 64; i++) begin
        bit [47:0] offset;
        page = page_in(PEER_A, bank, -1, 41'h9000 + 41'(round * 256 + 8 * (i / 16)));
        offset = {page, 7'h0} + 48'(8 * (i % 16));
        void'(put(0, model.address_for(0, offset), random_data(), 32'hFF << offset[4:0]));
      end
      for (int i = 0; i < 24; i++) begin
        bit [47:0] offset;
        if (round == 3) page = page_in(PEER_A, bank, -1, 41'h9000 + 41'(round * 256 + 8 * (i / 16)));
        else page = page_in(PEER_B, bank, -1, 41'hA000 + 41'(round * 256 + 8 * (i / 16)));
        offset = {page, 7'h0} + 48'(8 * (i % 16)) + 48'(round == 3 ? 4 : 0);
        void'(put(1, model.address_for(round == 3 ? 0 : 1, offset), random_data(), 32'hF << offset[4:0]));
        gap(1, round % 3);
      end
      wait_ports();
      if (hold_max[1] > 16) fail($sformatf("port B held %0d cycles in a bank collision", hold_max[1]));
      drain("collision");
    end

    // the same with a bank slowed by conflict evictions
    for (int round = 0; round < 2; round++) begin
      bank = 1 + round;
      hold_max[1] = 0;
      for (int i = 0; i < 48; i++) begin
        page = page_in(PEER_A, bank, -1, 41'h9800 + 41'(64 * i));
        void'(put(0, address_of(0, page, i % 4, 8 * (i % 4)), random_data(), 32'hFF << (8 * (i % 4))));
      end
      for (int i = 0; i < 12; i++) begin
        page = page_in(PEER_B, bank, -1, 41'hA800 + 41'(64 * i));
        void'(put(1, address_of(1, page, i % 4), random_data(), bytes_enabled(4 * i % 32, 4)));
        gap(1, round);
      end
      wait_ports();
      if (hold_max[1] > 16)
        fail($sformatf("port B held %0d cycles in a bank collision slowed by evictions", hold_max[1]));
      drain("collision with evictions");
    end
  endtask

  // Two sequential streams of 8-byte stores, as in the workload, whose pages start in the same bank (the clash case:
  // each stream stays in one bank for 16 stores) or a given number of banks apart. Every alignment must reach the
  // workload's 1.95 stores per cycle over a 1,000-cycle window after 200 cycles of warm-up.
  task automatic run_aligned_streams();
    real worst = 3.0;
    for (int apart = 0; apart < (1 << bank_bits); apart++) begin
      bit [40:0] page_a;
      bit [40:0] page_b;
      longint unsigned count_start;
      real rate;
      ready_mode = READY_HIGH;
      page_a = page_in(PEER_A, 0, -1, 41'hB0000 + 41'(apart * 512));
      page_b = page_in(PEER_B, apart, -1, 41'hC0000 + 41'(apart * 512));
      for (int i = 0; i < 1300; i++) begin
        bit [47:0] offset_a;
        bit [47:0] offset_b;
        offset_a = {page_a, 7'h0} + 48'(8 * i);
        offset_b = {page_b, 7'h0} + 48'(8 * i);
        void'(put(0, model.address_for(0, offset_a), random_data(), 32'hFF << offset_a[4:0]));
        void'(put(1, model.address_for(1, offset_b), random_data(), 32'hFF << offset_b[4:0]));
      end
      while (port_queue[0].size() == 1300) @(posedge clk);
      wait_cycles(200);
      count_start = accepted_total[0] + accepted_total[1];
      wait_cycles(1000);
      rate = real'(accepted_total[0] + accepted_total[1] - count_start) / 1000.0;
      if (port_queue[0].size() == 0 || port_queue[1].size() == 0) fail("aligned streams ran dry inside the window");
      $display("NOTE streams %0d banks apart at the start: %0.3f stores per cycle", apart, rate);
      if (rate < 1.95) fail($sformatf("streams %0d banks apart: %0.3f stores per cycle, below 1.95", apart, rate));
      if (rate < worst) worst = rate;
      wait_ports();
      drain("aligned streams");
    end
    $display("NOTE worst rate over the stream alignments: %0.3f stores per cycle", worst);
  endtask

  // The same byte from A and B in one cycle, in one context and across two.
  task automatic run_same_byte_cases();
    bit [40:0] page;
    for (int round = 0; round < 6; round++) begin
      page = 41'hB000 + 41'(round * 8);
      ready_mode = (round < 3) ? READY_HIGH : READY_LOW;
      if (round % 3 == 2) begin
        for (int beat = 0; beat < 3; beat++) void'(put(0, address_of(0, page, beat), random_data(), '1));
        gap(1, 3);
        void'(put(0, address_of(0, page, 3), {32{8'h11}}, '1));
        void'(put(1, address_of(0, page, 3), {32{8'h22}}, 32'h0000_0F0F));
      end else begin
        void'(put(0, address_of(0, page, round % 4), {32{8'h33}}, 32'h0000_00FF));
        void'(put(1, address_of(0, page, round % 4), {32{8'h44}}, 32'h0000_0FF0));
        if (round % 3 == 1) begin
          void'(put(0, address_of(0, page, 0), {32{8'h55}}, 32'hFF00_0000));
          void'(put(1, address_of(0, page, 0), {32{8'h66}}, 32'hF000_0000));
        end
      end
      wait_ports();
      wait_cycles(30);
      drain("same byte");
    end
  endtask

  // DR-04: a store missing in a full set, then stores from both ports to that bank on consecutive cycles.
  task automatic run_full_set_miss();
    bit [40:0] first;
    bit [40:0] second;
    bit [40:0] third;
    bit [40:0] page;
    for (int bank = 1; bank < 4; bank++) begin
      ready_mode = READY_LOW;
      first = page_in(PEER_A, bank, 5, 41'hC000);
      second = page_in(PEER_A, bank, 5, first + 1);
      third = page_in(PEER_A, bank, 5, second + 1);
      void'(fill_page(0, 0, first));
      void'(fill_page(0, 0, second));
      wait_ports();
      wait_cycles(10);
      void'(put(0, address_of(0, third, 0), random_data(), 32'h0000_FFFF));
      for (int i = 0; i < 8; i++) begin
        page = page_in(PEER_A, bank, -1, third + 1 + 41'(i));
        void'(put(i % 2, address_of(0, page, i % 4), random_data(), bytes_enabled(4 * i, 4)));
      end
      wait_cycles(100);
      drain("full set miss");
    end
  endtask

  // A stall on one port must not reorder: S1 on A waits for a blocked bank, then S2 on A and S3 on B
  // write one byte in one cycle, and B's value must win. With S2 a fence, a later store on B must not pass it.
  task automatic run_stall_order(int fillers, bit fence_case);
    int bank_x;
    int bank_z;
    bit [40:0] page;
    bit [40:0] waiting;
    bit [40:0] shared;
    int tag_s1;
    int tag_s2;
    int tag_s3;
    int tag_later;
    longint unsigned packets_before;
    bank_x = 3;
    bank_z = 6;
    block_bank(1, bank_x, 41'h10000 + 41'(fillers * 4096 + fence_case * 65536));
    waiting = page_in(PEER_A, bank_x, -1, 41'h18000 + 41'(fillers * 256 + fence_case * 4096));
    void'(put(1, address_of(0, waiting, 0), random_data(), 32'h0000_00FF));
    for (int i = 0; i < fillers; i++) begin
      page = page_in(PEER_A, bank_x, -1, waiting + 1 + 41'(8 * i));
      void'(put(1, address_of(0, page, 1), random_data(), 32'h0000_FF00));
    end
    wait_ports();
    wait_cycles(10);

    shared = page_in(PEER_A, bank_z, -1, 41'h19000 + 41'(fillers * 256 + fence_case * 4096));
    page = page_in(PEER_A, bank_x, -1, waiting + 41'(200));
    packets_before = packets_seen;
    tag_s1 = put(0, address_of(0, page, 2), random_data(), 32'h00FF_0000);
    tag_s2 = put(0, address_of(0, shared, 1), {32{8'h01}} ^ {8'h10, 248'h0}, 32'h0000_0300, fence_case);
    gap(1, 1);
    tag_s3 = put(1, address_of(0, shared, 1), {32{8'h02}} ^ {8'h20, 248'h0}, 32'h0000_0500);
    if (fence_case) begin
      page = page_in(PEER_A, (bank_z + 1) % 8, -1, 41'h1A000 + 41'(fillers * 256));
      for (int beat = 0; beat < 4; beat++) begin
        int tag;
        tag = put(1, address_of(0, page, beat), random_data(), '1);
        if (beat == 0) tag_later = tag;
      end
    end
    wait_cycles(60);
    // The case holds only as stated: S1 accepted one cycle before S2 and S3, which share a cycle, and with a fence
    // the first later store on B accepted in the cycle after them, while S1 still waits for its bank.
    if (!tag_cycle.exists(tag_s1) || !tag_cycle.exists(tag_s2) || !tag_cycle.exists(tag_s3))
      fail($sformatf("stall order (%0d fillers): S1, S2 or S3 not accepted within 60 cycles", fillers));
    else if (tag_cycle[tag_s2] != tag_cycle[tag_s1] + 1 || tag_cycle[tag_s3] != tag_cycle[tag_s2])
      fail($sformatf("stall order (%0d fillers): S1, S2 and S3 accepted in cycles %0d, %0d and %0d, not t, t+1, t+1",
                     fillers, tag_cycle[tag_s1], tag_cycle[tag_s2], tag_cycle[tag_s3]));
    // With three fillers the next B store is accepted in the cycle after the fence, as in the case; with four the
    // skid buffers are full and it waits at the port.
    if (fence_case && fillers == 3 && (!tag_cycle.exists(tag_later) || tag_cycle[tag_later] != tag_cycle[tag_s2] + 1))
      fail($sformatf("stall order (%0d fillers): the store after the fence was not accepted in the next cycle",
                     fillers));
    if (fence_case && tag_cycle.exists(tag_later))
      $display("NOTE stall order (%0d fillers): S1, S2 (fence) and S3 accepted in cycles %0d, %0d and %0d, the next B store in %0d",
               fillers, tag_cycle[tag_s1], tag_cycle[tag_s2], tag_cycle[tag_s3], tag_cycle[tag_later]);
    if (packets_seen != packets_before)
      fail($sformatf("stall order (%0d fillers): a packet left while bank %0d was blocked", fillers, bank_x));
    ready_mode = READY_HIGH;
    wait_ports();
    drain(fence_case ? "stall order with fence" : "stall order");
  endtask

  // Conflict eviction: a third page in a set with two open contexts, and with one closed and one open.
  task automatic run_conflict_eviction();
    bit [40:0] pages[3];
    int first;
    int evictions;
    reg_write(REG_TIMEOUT, 0);
    ring_sync();
    for (int round = 0; round < 6; round++) begin
      int bank;
      int set;
      bank = round;
      set = (3 * round) % 8;
      pages[0] = page_in(PEER_A, bank, set, 41'h20000 + 41'(round * 1024));
      pages[1] = page_in(PEER_A, bank, set, pages[0] + 1);
      pages[2] = page_in(PEER_A, bank, set, pages[1] + 1);
      ready_mode = (round >= 3) ? READY_LOW : READY_HIGH;
      // Egress buffers two full packets, so two pages of other banks fill it first and the full page stays closed.
      if (round >= 3) begin
        void'(fill_page(0, 0, page_in(PEER_A, (bank + 1) % 8, -1, 41'h28000 + 41'(round * 1024))));
        void'(fill_page(0, 0, page_in(PEER_A, (bank + 2) % 8, -1, 41'h2C000 + 41'(round * 1024))));
        wait_ports();
        wait_cycles(20);
        void'(fill_page(0, 0, pages[0]));
      end
      else void'(put(0, address_of(0, pages[0], 1), random_data(), 32'h0000_00F0));
      void'(put(0, address_of(0, pages[1], 2), random_data(), 32'h0000_0F00));
      wait_ports();
      wait_cycles(10);
      first = seen.size();
      void'(put(1, address_of(0, pages[2], 3), random_data(), 32'hF000_0000));
      wait_ports(400);
      wait_cycles(round >= 3 ? 80 : 40);
      ready_mode = READY_HIGH;
      wait_cycles(60);
      evictions = 0;
      for (int i = first; i < seen.size(); i++)
        if (seen[i].cause == 2) begin
          evictions++;
          if (seen[i].page != pages[1] && (round >= 3 || seen[i].page != pages[0]))
            fail($sformatf("eviction closed page %h, not an open page of the set", seen[i].page));
        end
      if (evictions != 1) fail($sformatf("conflict eviction round %0d: %0d packets with cause 2", round, evictions));
      drain("conflict eviction");
    end
    reg_write(REG_TIMEOUT, 64);
    ring_sync();
  endtask

  // TIMEOUTS
  task automatic measure_timeout(int ticks, int prescale, bit second_store);
    bit [40:0] page;
    int tag;
    int first;
    longint unsigned wait_time;
    longint unsigned lowest;
    longint unsigned highest;
    reg_write(REG_TIMEOUT, ticks);
    reg_write(REG_PRESCALE, prescale);
    ring_sync();
    wait_quiet("timeout");
    page = 41'h30000 + 41'(ticks * 64 + prescale);
    first = seen.size();
    tag = put(0, address_of(0, page, 0), random_data(), 32'h0000_000F);
    if (second_store) begin
      gap(0, ticks * (prescale + 1) / 2);
      void'(put(0, address_of(0, page, 2), random_data(), 32'h0000_00F0));
    end
    wait_packets(packets_seen + 1, ticks * (prescale + 1) + 200, "timeout");
    if (seen.size() > first) begin
      wait_time = seen[first].first_cycle - 1 - tag_cycle[tag];
      lowest = longint'((ticks - 1) * (prescale + 1));
      highest = longint'(ticks * (prescale + 1) + 16);
      if (seen[first].cause != 1) fail($sformatf("timed-out page left with cause %0d", seen[first].cause));
      if (wait_time < lowest || wait_time > highest)
        fail($sformatf("TIMEOUT %0d PRESCALE %0d: packet %0d cycles after the opening store, expected %0d to %0d",
                       ticks, prescale, wait_time, lowest, highest));
    end
    wait_quiet("timeout");
  endtask

  task automatic run_timeout();
    longint unsigned packets_before;
    int settings[6][3] = '{'{3, 4, 0}, '{1, 0, 0}, '{10, 0, 0}, '{2, 30, 0}, '{8, 7, 1}, '{64, 15, 0}};
    setup_standard();
    foreach (settings[i]) measure_timeout(settings[i][0], settings[i][1], settings[i][2][0]);

    // TIMEOUT 0 disables the sweep
    reg_write(REG_TIMEOUT, 0);
    reg_write(REG_PRESCALE, 0);
    ring_sync();
    packets_before = packets_seen;
    void'(put(0, address_of(0, 41'h31000, 1), random_data(), 32'h0000_0F00));
    wait_cycles(1500);
    if (packets_seen != packets_before) fail("a packet left with TIMEOUT 0");
    drain("timeout disabled");

    run_timeout_sweep();

    // many contexts time out behind a stalled egress
    reg_write(REG_TIMEOUT, 4);
    reg_write(REG_PRESCALE, 3);
    ring_sync();
    ready_mode = READY_LOW;
    for (int i = 0; i < 40; i++)
      void'(put(i % 2, address_of(i % 2, 41'h32000 + 41'(i), i % 4), random_data(), bytes_enabled(i % 29, 3)));
    wait_ports();
    wait_cycles(200);
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    wait_cycles(300);
    drain("timeouts behind egress");
    check_counters();
    ring_sync();
  endtask

  // DR-02: a second store to a context one cycle before, on and after its timeout, at every beat.
  task automatic run_timeout_sweep();
    bit [40:0] page;
    reg_write(REG_TIMEOUT, 4);
    reg_write(REG_PRESCALE, 1);
    ring_sync();
    for (int beat = 0; beat < 4; beat++) begin
      for (int offset = 2; offset <= 16; offset++) begin
        page = 41'h34000 + 41'(beat * 64 + offset);
        void'(put(0, address_of(0, page, 0), random_data(), 32'h0000_FFFF));
        gap(0, offset - 1);
        void'(put(0, address_of(0, page, beat), random_data(), 32'h00FF_FF00));
        wait_ports();
        wait_cycles(30);
      end
    end
    drain("timeout sweep");
    reg_write(REG_TIMEOUT, 64);
    reg_write(REG_PRESCALE, 15);
    ring_sync();
  endtask

  // FENCES
  task automatic run_fence();
    setup_standard();
    for (int round = 0; round < 4; round++) run_fence_basic(round);
    run_fence_same_cycle();
    run_fence_behind_eviction();
    run_stall_order(4, 1);
    run_stall_order(3, 1);
    check_counters();
    ring_sync();
  endtask

  // Open contexts in several banks, a fence, then full pages that must leave after all of them.
  task automatic run_fence_basic(int round);
    int first;
    bit [40:0] page;
    int fence_port;
    bit [63:0] fence_address;
    bit [31:0] fence_be;
    int fence_tag;
    fence_port = round % 2;
    ready_mode = READY_LOW;
    for (int i = 0; i < 6; i++) begin
      page = 41'h40000 + 41'(round * 64 + i);
      void'(put(i % 2, address_of(i % 2, page, i % 4), random_data(), bytes_enabled(2 * i, 6)));
    end
    wait_ports();
    wait_cycles(8);
    first = seen.size();
    fence_address = (round < 2) ? address_of(0, 41'h40100 + 41'(round), 1) : UNMAPPED;
    fence_be = (round % 2 == 0) ? 32'h0000_0F00 : 32'h0;
    fence_tag = put(fence_port, fence_address, random_data(), fence_be, 1'b1);
    deadline = cycle + 200;
    while (!tag_cycle.exists(fence_tag) && cycle < deadline) @(posedge clk);
    page = 41'h40200 + 41'(round * 2);
    void'(fill_page(1 - fence_port, 0, page));
    void'(fill_page(fence_port, 1, page + 1));
    wait_cycles(40);
    ready_mode = READY_HIGH;
    wait_quiet("fence");
    for (int i = first; i < seen.size() && i < first + 6; i++)
      if (seen[i].cause != 3)
        fail($sformatf("fence round %0d: packet %0d before the fence has cause %0d", round, i - first, seen[i].cause));
    drain("fence");
  endtask

  // A fence on one port with a store on the other in the same cycle, and fences on both.
  task automatic run_fence_same_cycle();
    bit [40:0] page;
    for (int round = 0; round < 3; round++) begin
      ready_mode = READY_LOW;
      page = 41'h41000 + 41'(round * 16);
      void'(put(0, address_of(0, page, 0), random_data(), 32'h0000_00FF));
      void'(put(1, address_of(0, page + 1, 0), random_data(), 32'h0000_00FF));
      void'(put(0, address_of(0, page, 0), random_data(), 32'h0000_0F0F, round != 1));
      void'(put(1, address_of(0, page, 0), random_data(), 32'h0000_00F0, round != 0));
      void'(put(1, address_of(0, page + 1, 0), random_data(), 32'h0000_FF00));
      void'(put(0, address_of(0, page + 2, 3), random_data(), 32'h0000_FF00, 1'b1));
      void'(put(0, address_of(0, page + 2, 3), random_data(), 32'h0000_F000, 1'b1));
      wait_ports();
      wait_cycles(30);
      drain("fence same cycle");
    end
  endtask

  // DR-05: a fence on A while a store on B waits for a way, egress stalled, timeout at its maximum.
  task automatic run_fence_behind_eviction();
    bit [40:0] first;
    bit [40:0] second;
    bit [40:0] third;
    int fence_tag;
    longint unsigned start;
    reg_write(REG_TIMEOUT, 255);
    reg_write(REG_PRESCALE, 16'hFFFF);
    ring_sync();
    for (int round = 0; round < 2; round++) begin
      ready_mode = READY_LOW;
      first = page_in(PEER_A, 2 + round, 6, 41'h42000);
      second = page_in(PEER_A, 2 + round, 6, first + 1);
      third = page_in(PEER_A, 2 + round, 6, second + 1);
      void'(fill_page(0, 0, first));
      void'(fill_page(0, 0, second));
      wait_ports();
      wait_cycles(5);
      void'(put(1, address_of(0, third, 2), random_data(), 32'h00FF_0000));
      void'(put(0, address_of(0, 41'h42800 + 41'(round), 1), random_data(), 32'h0000_0F00));
      gap(0, 3);
      fence_tag = put(0, round == 0 ? UNMAPPED : address_of(0, 41'h42900, 0), random_data(), 32'h0000_000F, 1'b1);
      deadline = cycle + 200;
      while (!tag_cycle.exists(fence_tag) && cycle < deadline) @(posedge clk);
      void'(fill_page(0, 0, 41'h42A00 + 41'(round)));
      void'(fill_page(1, 1, 41'h42B00 + 41'(round)));
      wait_cycles(120);
      ready_mode = READY_HIGH;
      start = cycle;
      wait_quiet("fence behind eviction", 2000);
      if (cycle - start > 1500) fail("fence behind an eviction waited for a timeout");
      drain("fence behind eviction");
    end
    reg_write(REG_TIMEOUT, 64);
    reg_write(REG_PRESCALE, 15);
    ring_sync();
  endtask

  // EGRESS BACKPRESSURE
  task automatic run_egress();
    int patterns[5][2] = '{'{0, 0}, '{1, 1}, '{1, 3}, '{7, 13}, '{0, 30}};
    setup_standard();
    reg_write(REG_TIMEOUT, 6);
    reg_write(REG_PRESCALE, 3);
    ring_sync();
    foreach (patterns[i]) begin
      if (i == 0) ready_mode = READY_LOW;
      else if (patterns[i][0] == 0) ready_mode = READY_RANDOM;
      else ready_mode = READY_PATTERN;
      ready_on = patterns[i][0];
      ready_off = patterns[i][1];
      ready_percent = patterns[i][1];
      traffic(i == 0 ? 300 : 500, (i == 3) ? 24 : 64 + 40 * i, 41'h50000 + 41'(4096 * i), i == 0 ? 0 : 2,
              i == 0 ? 0 : 5, i == 0 ? 0 : 5);
      if (i == 0) wait_cycles(400);
      else wait_ports();
      drain("egress");
    end
    run_packet_trains();
    check_counters();
    ring_sync();
  endtask

  // QUEUED PACKETS BACK TO BACK
  // Twenty-four pages are closed while eg_ready is low, and then eg_ready is held high. A packet must follow the one
  // before it with no idle cycle, except that one idle cycle may follow a one-beat packet, because a packet starts at
  // most every second cycle. Length 0 gives a random mix of 1 to 4 beats. Pages of one peer are closed by a fence
  // (full at 4 beats), and pages of two peers are closed full by rewriting their last beat.
  localparam int TRAIN_PAGES = 24;
  real train_rate[5] = '{1.0, 1.0, 1.0, 1.0, 1.0};

  task automatic packet_train(int length, bit two_peers, int round);
    bit [40:0] pages[TRAIN_PAGES];
    int apertures[TRAIN_PAGES];
    int lengths[TRAIN_PAGES];
    bit sets_used[int];
    int first;
    int gap;
    int forbidden;
    int total_beats;
    longint unsigned cycles;
    string first_gap;
    string name;
    real rate;

    // Consecutive pages from a 64-page boundary give each page a set of its own.
    for (int i = 0; i < TRAIN_PAGES; i++) begin
      int key;
      apertures[i] = two_peers ? i % 2 : 0;
      pages[i] = 41'h58000 + 41'(round * 256) + 41'(two_peers ? i / 2 + 16 * apertures[i] : i);
      lengths[i] = (length == 0) ? $urandom_range(1, 4) : length;
      key = 8 * bank_of_page(apertures[i] ? PEER_B : PEER_A, pages[i]) + set_of_page(apertures[i] ? PEER_B : PEER_A,
                                                                                   pages[i]);
      if (sets_used.exists(key)) fail($sformatf("packet train set-up: page %h shares a set", pages[i]));
      sets_used[key] = 1;
    end

    ready_mode = READY_LOW;
    wait_cycles(2);
    for (int i = 0; i < TRAIN_PAGES; i++)
      for (int store = 0; store < (two_peers ? 4 : lengths[i]); store++)
        void'(put(i % 2, address_of(apertures[i], pages[i], store < lengths[i] ? store : lengths[i] - 1),
                  random_data(), '1));
    wait_ports();
    if (!two_peers) begin
      void'(put(0, UNMAPPED, '0, 32'h0, 1'b1));
      wait_ports();
    end

    // every packet queued before egress may start
    wait_cycles(100);
    first = seen.size();
    if (!eg_valid) fail($sformatf("packet train of length %0d: nothing presented after the pages closed", length));
    ready_mode = READY_HIGH;
    wait_packets(packets_seen + TRAIN_PAGES, 2000, "packet train");
    if (seen.size() < first + TRAIN_PAGES) begin
      drain("packet train");
      return;
    end

    forbidden = 0;
    total_beats = 0;
    for (int i = first; i < seen.size(); i++) begin
      total_beats += seen[i].beats;
      if (i == first) continue;
      gap = int'(seen[i].taken_cycle - seen[i-1].end_cycle) - 1;
      if (gap > (seen[i-1].beats == 1 ? 1 : 0)) begin
        if (forbidden == 0)
          first_gap = $sformatf("packet %0d waited %0d idle cycles after one of %0d beats", i - first, gap,
                                seen[i-1].beats);
        forbidden++;
      end
    end
    cycles = seen[seen.size() - 1].end_cycle - seen[first].taken_cycle + 1;
    rate = real'(total_beats) / real'(cycles);
    if (rate < train_rate[length]) train_rate[length] = rate;
    name = (length == 0) ? "mixed" : $sformatf("%0d-beat", length);
    $display("NOTE %s packets of %0d peer(s) back to back: %0d beats in %0d cycles", name, two_peers ? 2 : 1,
             total_beats, cycles);
    if (forbidden > 0)
      fail($sformatf("%s packets of %0d peer(s) back to back: %0d idle gaps not allowed, first: %s", name,
                     two_peers ? 2 : 1, forbidden, first_gap));
    drain("packet train");
  endtask

  task automatic run_packet_trains();
    int round = 0;
    reg_write(REG_TIMEOUT, 0);
    ring_sync();
    for (int length = 0; length <= 4; length++)
      for (int two_peers = 0; two_peers < 2; two_peers++) packet_train(length, two_peers[0], round++);
    for (int length = 1; length <= 4; length++)
      $display("FIGURE back_to_back_beats_per_cycle_%0d %0.3f", length, train_rate[length]);
    $display("FIGURE back_to_back_beats_per_cycle_mix %0.3f", train_rate[0]);
    reg_write(REG_TIMEOUT, 6);
    ring_sync();
  endtask

  task automatic run_random();
    setup_standard(1);
    reg_write(REG_TIMEOUT, 1 + $urandom_range(20));
    reg_write(REG_PRESCALE, $urandom_range(7));
    ring_sync();
    for (int round = 0; round < 4; round++) begin
      ready_mode = READY_RANDOM;
      ready_percent = 40 + 20 * $urandom_range(3);
      traffic(900, 8 + 40 * $urandom_range(4), 41'h60000 + 41'(4096 * round), 4, 10, 10);
      for (int i = 0; i < 40; i++) begin
        if ($urandom_range(1))
          void'(put($urandom_range(1), address_of(2, 41'h100 + 41'($urandom_range(31)), $urandom_range(3)),
                    random_data(), $urandom));
        else
          void'(put($urandom_range(1), 64'h0000_0100_0000_8000 + 64'($urandom_range(4095)), random_data(), $urandom));
      end
      wait_ports(60000);
      drain("random", 60000);
    end
    check_counters();
    ring_sync();
  endtask

  // RING AND REGISTERS
  task automatic run_ring();
    int status;
    bit [31:0] value;
    int first;
    int second;
    bit [7:0] unmapped[8] = '{8'h08, 8'h0F, 8'h18, 8'h3F, 8'h47, 8'h7F, 8'h80, 8'hFF};
    int rows[8] = '{0, 1, 63, 64, 126, 127, PEER_A, PEER_B};
    bit [31:0] patterns[3] = '{32'hFFFF_FFFF, 32'hA5A5_5A5A, 32'h5A5A_A5A5};

    // reset values
    for (int address = 0; address < 8; address++) reg_check(8'(address));
    for (int address = 8'h10; address < 8'h18; address++) reg_check(8'(address));
    for (int address = 8'h40; address < 8'h80; address++) if (address % 8 != 7) reg_check(8'(address));
    ring_sync();

    // unmapped addresses
    foreach (unmapped[i]) begin
      ring_access(1'b0, unmapped[i], 0, status, value);
      if (status != 3 || value != 0) fail($sformatf("read of unmapped %h: status %0d data %h", unmapped[i], status, value));
      ring_access(1'b1, unmapped[i], 32'hFFFF_FFFF, status, value);
      if (status != 3) fail($sformatf("write of unmapped %h: status %0d", unmapped[i], status));
    end

    // read-only and write-only registers
    reg_write(REG_ID, 32'h1234_5678);
    reg_write(REG_CONFIG, 32'h0);
    reg_write(REG_COUNTERS + 8'd3, 32'h55);
    reg_check(REG_ID);
    reg_check(REG_CONFIG);
    reg_check(REG_COUNTERS + 8'd3);
    reg_write(REG_PT_ROW, 32'h7F);
    reg_write(REG_PT_LOW, 32'h0BAD_F00D);
    reg_write(REG_PT_HIGH, 32'h1357_2468);
    reg_check(REG_PT_COMMAND);

    // read-write registers
    foreach (patterns[p]) begin
      for (int address = 2; address < 7; address++) begin
        reg_write(8'(address), patterns[p]);
        reg_check(8'(address));
      end
      for (int address = 8'h40; address < 8'h80; address++)
        if (address % 8 != 7 && !(address % 8 == 6 && patterns[p][0])) begin
          reg_write(8'(address), patterns[p] ^ 32'(address));
          reg_check(8'(address));
        end
    end
    for (int address = 8'h40; address < 8'h80; address++) if (address % 8 != 7) reg_write(8'(address), 0);
    reg_write(REG_TIMEOUT, 64);
    reg_write(REG_PRESCALE, 15);
    ring_sync();

    // busy: a second request before the first reply
    for (int round = 0; round < 4; round++) begin
      first = ring_send(1'(round % 2), REG_TIMEOUT, 32'h40);
      second = ring_send(1'(round / 2), REG_PRESCALE, 32'h33);
      ring_wait(first);
      ring_wait(second);
      if (reply_status[first] != 0) fail($sformatf("first request answered status %0d", reply_status[first]));
      if (reply_status[second] != 2) fail($sformatf("second request answered status %0d, not busy", reply_status[second]));
      reg_check(REG_PRESCALE);
      ring_sync();
    end
    run_ring_spacing();

    // messages for other nodes, and a dense ring
    ring_background = 50;
    for (int i = 0; i < 20; i++) reg_check(REG_TIMEOUT);
    ring_sync();
    ring_background = 95;
    for (int i = 0; i < 10; i++) reg_check(REG_ID);
    ring_sync();
    ring_background = 0;
    if (passed_messages < 100) fail($sformatf("only %0d messages passed the node", passed_messages));

    // peer table rows
    foreach (rows[i]) setup_peer(rows[i], {16'(rows[i]), 32'hC0DE_0000 | 32'(i)}, 16'(rows[i] * 3));
    ring_sync();
    wait_cycles(100);
    foreach (rows[i]) begin
      reg_write(REG_PT_ROW, rows[i]);
      reg_write(REG_PT_COMMAND, 2);
      reg_check(REG_PT_LOW);
      reg_check(REG_PT_HIGH);
    end
    ring_sync();

    run_aperture_priority();
    setup_standard(1);
    run_apertures();
    run_short_packets();
    check_counters();
    ring_sync();
  endtask

  // Two reads for this node, the second from the slot after the first up to several slots after the first reply has
  // left, on an otherwise empty ring. The ring master judges each slot, allowing busy only before that reply has left,
  // and every reply that is not busy must carry the register's value.
  task automatic run_ring_spacing();
    bit [7:0] addresses[2] = '{REG_PRESCALE, REG_CONFIG};
    bit [7:0] address;
    bit [31:0] expected;
    int first;
    int second;
    int longest = 0;
    int busy = 0;
    int taken = 0;
    int arrival;
    string outcomes;
    for (int i = 0; i < 8; i++) begin
      first = ring_send(1'b0, REG_PRESCALE, 0);
      ring_wait(first);
      if (int'(reply_ring_cycle[first] - request_ring_cycle[first]) > longest)
        longest = int'(reply_ring_cycle[first] - request_ring_cycle[first]);
      wait_ring_cycles(1 + i % 3);
    end

    // Outcomes are listed as spacing/arrival/answer, where arrival counts slots from the one in which the first reply
    // left (negative before it).
    for (int round = 0; round < 4; round++) begin
      outcomes = "";
      for (int spacing = 1; spacing <= longest + 4; spacing++) begin
        address = addresses[(round + spacing) % 2];
        expected = model.read_value(address) & model.field_mask(address);
        first = ring_send(1'b0, address, 0);
        ring_idle(spacing - 1);
        second = ring_send(1'b0, address, 0);
        ring_wait(first);
        ring_wait(second);
        if (reply_status[first] != 0 || (reply_data[first] & model.field_mask(address)) != expected)
          fail($sformatf("read of %h, followed %0d slots later by another: status %0d data %h, expected %h", address,
                         spacing, reply_status[first], reply_data[first], expected));
        if (reply_status[second] == 2) busy++;
        else if (reply_status[second] != 0 || (reply_data[second] & model.field_mask(address)) != expected)
          fail($sformatf("read of %h %0d slots after another: status %0d data %h, expected %h", address, spacing,
                         reply_status[second], reply_data[second], expected));
        else taken++;
        arrival = int'(request_ring_cycle[second] + 1) - int'(reply_ring_cycle[first] - 1);
        outcomes = {outcomes, $sformatf(" %0d/%0d/%s", spacing, arrival, reply_status[second] == 2 ? "busy" : "done")};
        wait_ring_cycles(1 + round);
      end
      $display("NOTE request spacing, round %0d:%s", round, outcomes);
    end
    $display("NOTE request spacing 1 to %0d slots (longest reply %0d ring cycles): %0d second requests busy, %0d taken",
             longest + 4, longest, busy, taken);
  endtask

  // Eight apertures over one window, each with its own peer: the lowest enabled one takes every store.
  task automatic run_aperture_priority();
    for (int i = 0; i < 8; i++) begin
      setup_peer(40 + i, 48'h4000_0000_0000 + 48'(i * 4096), 16'(i * 16));
      setup_aperture(i, 64'h0000_0700_0000_0000, WINDOW_MASK, 48'(i) << 40, 40 + i, 0);
    end
    ring_sync();
    ready_mode = READY_HIGH;
    for (int round = 0; round < 10; round++) begin
      for (int i = 0; i < 8; i++)
        reg_write(8'h46 + 8'(8 * i), {17'h0, 7'(40 + i), 7'h0, round < 8 ? i >= round : (i % 2) == (round % 2)});
      ring_sync();
      for (int i = 0; i < 8; i++)
        void'(put(i % 2, 64'h0000_0700_0000_0000 + 64'(round * 4096 + i * 128), random_data(), 32'h0000_FF00 << i));
      wait_ports();
      drain("aperture priority");
    end
    for (int i = 0; i < 8; i++) reg_write(8'h46 + 8'(8 * i), 0);
    ring_sync();
  endtask

  // Lowest matching aperture, aliasing apertures, a disabled aperture, and addresses that match none.
  task automatic run_apertures();
    bit [63:0] addresses[16] = '{
      64'h0000_0100_0000_0000, 64'h0000_0100_0000_FFE0, 64'h0000_0100_0001_0000, 64'h0000_01FF_FFFF_FFE0,
      64'h0000_0300_0000_0040, 64'h0000_0100_0000_8040, 64'h0000_0300_0000_0FE0, 64'h0000_0400_0000_0100,
      64'h0000_040F_FFFF_FF00, 64'h0000_0410_0000_0000, 64'h8000_0000_1234_5660, 64'h8000_FFFF_FFFF_FFE0,
      64'h8001_0000_0000_0000, 64'h0000_0200_0000_0000, 64'h0000_0500_0000_0000, 64'h0000_00FF_FFFF_FFE0};
    ready_mode = READY_HIGH;
    for (int round = 0; round < 3; round++) begin
      foreach (addresses[i]) begin
        void'(put(i % 2, addresses[i] | 64'($urandom_range(31)), random_data(), $urandom | 32'h1));
        if (round == 1) void'(put((i + 1) % 2, addresses[i], random_data(), 32'h0, i % 5 == 0));
      end
      wait_ports();
      drain("apertures");
    end

    // every store unmatched, with and without data and fence
    for (int i = 0; i < 24; i++)
      void'(put(i % 2, 64'h0000_0600_0000_0000 + 64'(i * 32), random_data(), (i % 3 == 0) ? 32'h0 : $urandom,
                i % 4 == 0));
    wait_ports();
    wait_cycles(100);
    drain("no aperture");
  endtask

  // One-beat packets back to back must not lock the ring out of the peer table.
  task automatic run_short_packets();
    int id;
    int row;
    bit [63:0] value;
    bit [15:0] signal_before;
    bit [15:0] signal_now;
    longint unsigned latency;
    longint unsigned worst = 0;
    reg_write(REG_TIMEOUT, 1);
    reg_write(REG_PRESCALE, 0);
    ring_sync();
    ready_mode = READY_HIGH;
    // Peers alternate A, B, A so that back-to-back one-beat packets meet on one peer table row with another between.
    for (int i = 0; i < 3000; i++)
      void'(put(i % 2, address_of((i % 3 == 1) ? 1 : 0, 41'h70000 + 41'(i), 0), random_data(),
                32'h0000_0001 << (i % 32)));
    wait_cycles(200);
    for (int round = 0; round < 6; round++) begin
      row = (round % 3 == 0) ? PEER_A : (round % 3 == 1) ? 17 : 100;
      reg_write(REG_PT_ROW, row);
      if (round % 3 == 2) begin
        reg_write(REG_PT_LOW, 0);
        reg_write(REG_PT_HIGH, {16'h7000 + 16'(round), 16'h0});
      end
      ring_sync();
      signal_before = model.peer_table[row][63:48];
      id = ring_send(1'b1, REG_PT_COMMAND, (round % 3 == 2) ? 1 : 2);
      ring_wait(id);
      latency = reply_ring_cycle[id] - request_ring_cycle[id];
      if (latency > worst) worst = latency;
      if (latency > 200) fail($sformatf("peer table access under one-beat packets took %0d ring cycles", latency));
      if (ports_idle()) fail("one-beat traffic ended before the peer table accesses");

      // The row read back has the exact base, and a signal between the model's values before the command and now.
      if (round % 3 != 2) begin
        reg_keep(REG_PT_LOW);
        reg_keep(REG_PT_HIGH);
        ring_sync();
        value = {read_values[REG_PT_HIGH], read_values[REG_PT_LOW]};
        signal_now = model.peer_table[row][63:48];
        if (value[47:0] != model.peer_table[row][47:0]
            || 16'(value[63:48] - signal_before) > 16'(signal_now - signal_before))
          fail($sformatf("row %0d read under one-beat packets as %h, expected base %h and signal %h to %h", row,
                         value, model.peer_table[row][47:0], signal_before, signal_now));
      end
    end
    $display("NOTE worst peer table access under one-beat packets: %0d ring cycles", worst);
    wait_ports(20000);
    drain("short packets");
    reg_write(REG_TIMEOUT, 64);
    reg_write(REG_PRESCALE, 15);
    ring_sync();
  endtask

  // PEER TABLE AND PACKETS
  // DR-06: a ring write of a row at each offset around a packet to that peer, and between two.
  task automatic run_peer_table();
    bit [47:0] base;
    bit [15:0] signal;
    int id;
    setup_standard();
    ready_mode = READY_HIGH;
    for (int round = 0; round < 40; round++) begin
      int offset;
      offset = round - 12;
      base = 48'hABCD_1234_5678 + 48'(128 * 4096 * (round + 1)) + 48'(round);
      signal = (round == 39) ? 16'hFFFF : 16'h4000 + 16'(round * 256);
      reg_write(REG_PT_ROW, PEER_A);
      reg_write(REG_PT_LOW, base[31:0]);
      reg_write(REG_PT_HIGH, {signal, base[47:32]});
      ring_sync();
      if (offset < 0) begin
        void'(fill_page(0, 0, 41'h80000 + 41'(round * 2)));
        void'(fill_page(1, 0, 41'h80001 + 41'(round * 2)));
        wait_cycles(-offset);
        id = ring_send(1'b1, REG_PT_COMMAND, 1);
      end else begin
        id = ring_send(1'b1, REG_PT_COMMAND, 1);
        wait_cycles(offset);
        void'(fill_page(0, 0, 41'h80000 + 41'(round * 2)));
        void'(fill_page(1, 0, 41'h80001 + 41'(round * 2)));
      end
      ring_wait(id);
      wait_quiet("peer table write");
      wait_cycles(80);
      reg_write(REG_PT_COMMAND, 2);
      reg_keep(REG_PT_LOW);
      reg_keep(REG_PT_HIGH);
      ring_sync();
      if ({read_values[REG_PT_HIGH], read_values[REG_PT_LOW]} != model.peer_table[PEER_A])
        fail($sformatf("row %0d holds %h after round %0d, expected %h", PEER_A,
                       {read_values[REG_PT_HIGH], read_values[REG_PT_LOW]}, round, model.peer_table[PEER_A]));
    end

    $display("NOTE packets around row writes: %0d took the old row, %0d the new one", model.packets_before_row_write,
             model.packets_after_row_write);

    // a write to another row while packets flow
    for (int round = 0; round < 8; round++) begin
      traffic(60, 16, 41'h90000 + 41'(round * 64), 0, 0, 0);
      setup_peer(20 + round, 48'h1111_0000_0000 + 48'(round), 16'(round));
      ring_sync();
      wait_quiet("other row");
    end
    // a command value other than 1 or 2 does nothing, and a read does not write the staged value
    setup_peer(100, 48'h0123_4567_89AB, 16'h5A5A);
    reg_write(REG_PT_LOW, 32'hDEAD_BEEF);
    reg_write(REG_PT_HIGH, 32'hFEED_F00D);
    reg_write(REG_PT_COMMAND, 3);
    reg_keep(REG_PT_LOW);
    reg_keep(REG_PT_HIGH);
    ring_sync();
    if ({read_values[REG_PT_HIGH], read_values[REG_PT_LOW]} != 64'hFEED_F00D_DEAD_BEEF)
      fail($sformatf("command 3 changed the staged row to %h", {read_values[REG_PT_HIGH], read_values[REG_PT_LOW]}));
    reg_write(REG_PT_COMMAND, 2);
    reg_keep(REG_PT_LOW);
    reg_keep(REG_PT_HIGH);
    ring_sync();
    if ({read_values[REG_PT_HIGH], read_values[REG_PT_LOW]} != {16'h5A5A, 48'h0123_4567_89AB})
      fail($sformatf("row 100 reads %h after commands 3 and 2, expected %h",
                     {read_values[REG_PT_HIGH], read_values[REG_PT_LOW]}, {16'h5A5A, 48'h0123_4567_89AB}));

    drain("peer table");
    check_counters();
    ring_sync();
  endtask

  // CORE RESET
  task automatic after_core_reset(string where);
    wait_core_out_of_reset();
    wait_cycles(40);
    ready_mode = READY_HIGH;
    check_counters();
    ring_sync();
    restore_after_core_reset();
    drain(where);
  endtask

  // DR-19: both resets together while egress holds a packet, with eg_ready low or slow. The egress state is cleared,
  // so eg_valid falls and no beat of the packet appears after the resets.
  task automatic both_resets_in_packet(int order, bit hold, int round);
    longint unsigned dropped_before;
    ready_mode = hold ? READY_LOW : READY_PATTERN;
    ready_on = 1;
    ready_off = 7;
    void'(fill_page(round % 2, round % 2, 41'hAB000 + 41'(round)));
    deadline = cycle + 200;
    while (!(eg_valid && eg_sop) && cycle < deadline) @(posedge clk);
    if (!(eg_valid && eg_sop)) fail("both resets: no packet reached egress");
    dropped_before = packets_dropped;

    // The outcome for a row write-back cut by both resets is not specified, so the resets come after it.
    wait_cycles(6);
    case (order)
      0: begin
        rst_n <= 1'b0;
        wait_cycles(8);
        @(posedge ring_clk);
        ring_rst_n <= 1'b0;
      end
      1: begin
        @(posedge ring_clk);
        ring_rst_n <= 1'b0;
        wait_cycles(6);
        rst_n <= 1'b0;
      end
      default: begin
        @(posedge ring_clk);
        ring_rst_n <= 1'b0;
        rst_n <= 1'b0;
      end
    endcase
    wait_ring_cycles(5);
    if (eg_valid || in_packet) fail($sformatf("both resets (order %0d): egress still holds the packet", order));
    if (hold && packets_dropped == dropped_before)
      fail($sformatf("both resets (order %0d): the packet held on egress was not dropped", order));
    ring_rst_n <= 1'b1;
    wait_cycles(5);
    rst_n <= 1'b1;
    ready_mode = READY_HIGH;
    wait_core_out_of_reset();
    while (!ring_sync2) @(posedge ring_clk);
    after_core_reset("after both resets in a packet");
  endtask

  task automatic run_core_reset();
    int id;
    bit [40:0] pages[$];
    bit [40:0] page;
    longint unsigned packets_before;
    setup_standard();

    // mid-traffic, valid held on both ports through the reset
    for (int round = 0; round < 4; round++) begin
      ready_mode = (round % 2) ? READY_RANDOM : READY_HIGH;
      ready_percent = 50;
      reg_write(REG_TIMEOUT, 3);
      reg_write(REG_PRESCALE, 1);
      ring_sync();
      traffic(400, 48, 41'hA0000 + 41'(round * 256), 2, 5, 5);
      wait_cycles(150 + 37 * round);
      core_reset_pulse(3 + 5 * round);
      port_queue[0].delete();
      port_queue[1].delete();
      gap_left[0] = 0;
      gap_left[1] = 0;
      after_core_reset("after reset in traffic");
    end

    // DR-10 and an unmatched fence store in the first cycle after a reset
    for (int round = 0; round < 2; round++) begin
      core_reset_pulse(6);
      wait_cycles(3);
      void'(put(0, 64'h0000_0100_0000_0000, random_data(), 32'hFFFF_0000, 1'b1));
      void'(put(1, 64'h0000_0200_0000_0040, random_data(), round ? 32'h0 : 32'h0000_FFFF, round == 1));
      wait_core_out_of_reset();
      wait_cycles(2);
      if (!ports_idle()) fail("stores held through a reset not accepted in the first cycle after it");
      for (int i = 0; i < 8; i++) void'(put(i % 2, UNMAPPED + 64'(i * 4096), random_data(), '1));
      wait_ports();
      after_core_reset("after fence in first cycle");
      for (int i = 0; i < 8; i++) void'(fill_page(i % 2, i % 2, 41'hA8000 + 41'(i)));
      drain("after fence in first cycle");
    end

    // DR-08: open and queued contexts are dropped, never sent
    for (int round = 0; round < 2; round++) begin
      reg_write(REG_TIMEOUT, 200);
      ring_sync();
      ready_mode = round ? READY_LOW : READY_HIGH;
      for (int i = 0; i < 12; i++)
        void'(put(i % 2, address_of(i % 2, 41'hA9000 + 41'(i), 1), random_data(), 32'h0000_FF00));
      if (round) for (int i = 0; i < 4; i++) void'(fill_page(0, 0, 41'hA9100 + 41'(i)));
      wait_ports();
      wait_cycles(30);
      core_reset_pulse(5);
      wait_core_out_of_reset();
      ready_mode = READY_HIGH;
      wait_cycles(20);
      packets_before = packets_seen;
      wait_cycles(3000);
      if (packets_seen != packets_before) fail("a packet left after a core reset from contexts it emptied");
      after_core_reset("after reset with open contexts");
    end

    // every context open at a core reset, then stores to the same pages, whose packets hold only the new bytes
    reg_write(REG_TIMEOUT, 0);
    ring_sync();
    for (int bank = 0; bank < (1 << bank_bits); bank++)
      for (int set = 0; set < 8; set++) begin
        page = 41'hAC000;
        for (int way = 0; way < 2; way++) begin
          page = page_in(PEER_A, bank, set, page);
          pages.push_back(page);
          page++;
        end
      end
    foreach (pages[i]) void'(put(i % 2, address_of(0, pages[i], i % 4), random_data(), 32'h0000_FFFF));
    wait_ports();
    wait_cycles(30);
    packets_before = packets_seen;
    core_reset_pulse(4);
    after_core_reset("after reset with every context open");
    if (packets_seen != packets_before) fail("a context open at a core reset was sent");
    for (int i = pages.size() - 1; i >= 0; i--)
      void'(put(i % 2, address_of(0, pages[i], (i + 1) % 4), random_data(), 32'hFFFF_0000));
    wait_ports();
    drain("stores to pages open before a core reset");

    // DR-09: a reset at each beat of a packet, egress ready and held low
    for (int hold = 0; hold < 2; hold++) begin
      for (int offset = -2; offset < 7; offset++) begin
        ready_mode = hold ? READY_LOW : READY_HIGH;
        void'(fill_page(0, 0, 41'hAA000 + 41'(hold * 64 + offset + 2)));
        void'(fill_page(1, 1, 41'hAA100 + 41'(hold * 64 + offset + 2)));
        deadline = cycle + 200;
        while (!(eg_valid && eg_sop) && cycle < deadline) @(posedge clk);
        if (offset < 0) begin
          rst_n <= 1'b0;
          wait_cycles(4);
          rst_n <= 1'b1;
        end else begin
          wait_cycles(offset);
          core_reset_pulse(4);
        end
        wait_cycles(30);
        ready_mode = READY_HIGH;
        wait_core_out_of_reset();
        wait_cycles(40);
        if (in_packet) fail("a packet started before a core reset never ended");
        after_core_reset("after reset in a packet");
      end
    end
    for (int round = 0; round < 6; round++) both_resets_in_packet(round % 3, round < 3, round);

    // ring access during a core reset
    rst_n <= 1'b0;
    wait_cycles(10);
    id = ring_send(1'b1, REG_TIMEOUT, 32'h21);
    ring_wait(id);
    if (reply_status[id] != 1) fail($sformatf("write during a core reset answered status %0d", reply_status[id]));
    id = ring_send(1'b0, REG_ID, 0);
    ring_wait(id);
    if (reply_status[id] != 1 || reply_data[id] != 0)
      fail($sformatf("read during a core reset answered status %0d data %h", reply_status[id], reply_data[id]));
    rst_n <= 1'b1;
    wait_core_out_of_reset();
    wait_cycles(10);
    reg_check(REG_TIMEOUT);
    for (int address = 8'h40; address < 8'h47; address++) reg_check(8'(address));
    ring_sync();
    after_core_reset("after reset");

    // The sign-off allows twelve runs, so the counter cases run here as well as alone.
    run_counter_reset();
  endtask

  // DR-07: a ring write pending at each cycle of core resets of 3, 6 and 100 cycles.
  int race_outcomes[3] = '{0, 0, 0};

  task automatic reset_race(int length, int offset, int phase, bit after_end);
    int id;
    bit [7:0] written;
    realtime fall_time;
    written = 8'(8'h80 + 8'(offset & 8'h3F) + 8'(phase));
    if (after_end) begin
      core_reset_pulse(length);
      wait_core_out_of_reset();
      @(posedge ring_clk);
      id = ring_send(1'b1, REG_TIMEOUT, 32'(written));
      fall_time = 0;
    end else if (offset < 0) begin
      id = ring_send(1'b1, REG_TIMEOUT, 32'(written));
      wait_ring_cycles(-offset);
      wait_cycles(phase);
      fall_time = $realtime;
      core_reset_pulse(length);
    end else begin
      wait_cycles(phase);
      fall_time = $realtime;
      fork
        core_reset_pulse(length);
        begin
          wait_ring_cycles(offset);
          id = ring_send(1'b1, REG_TIMEOUT, 32'(written));
        end
      join
    end
    ring_wait(id);
    wait_core_out_of_reset();
    wait_cycles(20);
    reg_keep(REG_TIMEOUT);
    ring_sync();
    case (reply_status[id])
      0: if (read_values[REG_TIMEOUT][7:0] != written
             && !(read_values[REG_TIMEOUT][7:0] == 8'd64 && !after_end && request_time[id] < fall_time))
        fail($sformatf("write answered 0 around a %0d-cycle reset (offset %0d) left TIMEOUT %h", length, offset,
                       read_values[REG_TIMEOUT]));
      1: if (read_values[REG_TIMEOUT][7:0] != 8'd64)
        fail($sformatf("write answered 1 around a %0d-cycle reset (offset %0d) was performed: TIMEOUT %h", length,
                       offset, read_values[REG_TIMEOUT]));
      default: fail($sformatf("write around a core reset answered status %0d", reply_status[id]));
    endcase
    model.timeout = read_values[REG_TIMEOUT] & 32'hFF;
    if (reply_status[id] == 1) race_outcomes[0]++;
    else if (read_values[REG_TIMEOUT][7:0] == written) race_outcomes[1]++;
    else race_outcomes[2]++;
  endtask

  task automatic run_reset_ring_access();
    int lengths[3] = '{3, 6, 100};
    setup_standard();
    apply_writes = 0;
    foreach (lengths[l]) begin
      int last;
      last = (lengths[l] * 714) / 4000 + 3;
      for (int offset = -3; offset <= last; offset++)
        for (int phase = 0; phase < (lengths[l] > 50 ? 2 : 6); phase++)
          reset_race(lengths[l], offset, phase, 0);
      for (int phase = 0; phase < 3; phase++) reset_race(lengths[l], 0, phase, 1);
    end
    apply_writes = 1;
    $display("NOTE ring writes around core resets: %0d refused, %0d performed, %0d performed before the reset",
             race_outcomes[0], race_outcomes[1], race_outcomes[2]);
    reg_write(REG_TIMEOUT, 64);
    ring_sync();
    restore_after_core_reset();
    traffic(200, 16, 41'hB0000, 0, 0, 0);
    drain("after ring access resets");
    check_counters();
    ring_sync();
  endtask

  // SIGNAL COUNTER ACROSS A CORE RESET
  // DR-33: a core reset alone whose first edge steps one cycle at a time over packets to PEER_A, then that peer's row
  // read back over the ring. Every reset ends with a store on each port in the first cycle after it, and a ring
  // request that the node takes in the first ring cycle after it.
  int    counter_tags[$];
  int    counter_case = 0;
  int    counter_exact = 0;
  int    counter_ahead = 0;
  int    counter_most_ahead = 0;
  int    counter_refused = 0;
  string counter_outcomes;

  // Full pages of PEER_A, each in its own bank, on alternate ports. The tags of the stores that fill them are kept.
  function automatic void counter_fill(int pages, bit [40:0] base);
    bit [40:0] page;
    for (int i = 0; i < pages; i++) begin
      page = page_in(PEER_A, (4 * i + i / 2) % (1 << bank_bits), -1, base + 41'(16 * i));
      counter_tags.push_back(fill_page(i % 2, 0, page));
    end
  endfunction

  // Cycles from queueing the fills at a falling edge of clk to the first beat of the first packet, with no reset.
  task automatic counter_latency(int pages, bit [40:0] base, output int latency);
    int first;
    longint unsigned start;
    wait_quiet("counter latency");
    ready_mode = READY_HIGH;
    @(negedge clk);
    start = cycle;
    first = seen.size();
    counter_tags.delete();
    counter_fill(pages, base);
    wait_packets(packets_seen + longint'(pages), 400, "counter latency");
    latency = (seen.size() > first) ? int'(seen[first].first_cycle - start) : 0;
    drain("counter latency");
  endtask

  // The fills are queued at falling edge start, rst_n is low from falling edge start + fall for length cycles, and
  // latency places the first packet's first beat when no reset comes.
  task automatic counter_reset_case(int pages, int fall, int length, bit hold, int latency);
    bit [40:0] base;
    bit [63:0] first_address[2];
    bit [15:0] signal_before;
    bit [63:0] other_row;
    bit [15:0] expected;
    bit [15:0] ahead;
    bit [63:0] row;
    int first_tags[2];
    int first_seen;
    int id;
    int closed;
    int left;
    int limit;
    int offset;
    longint unsigned start;
    longint unsigned reset_edge;
    longint unsigned end_edge;
    realtime end_time;
    realtime send_time;
    string egress_state;

    base = 41'hE0000 + 41'(counter_case * 128);
    if (hold) egress_state = "stalled";
    else egress_state = "ready";
    counter_case++;
    wait_quiet("counter reset");
    ring_sync();
    signal_before = model.peer_table[PEER_A][63:48];
    other_row = model.peer_table[PEER_B];
    // The reset disables the apertures, so these stores into the two windows count as dropped and send nothing.
    for (int p = 0; p < 2; p++) first_address[p] = address_of(p, base + 41'h40000, p + 1, 8 * p);
    first_seen = seen.size();
    counter_tags.delete();
    ready_mode = hold ? READY_LOW : READY_HIGH;

    // plan
    @(negedge clk);
    start = cycle + 8;
    reset_edge = start + longint'(fall) + 3;
    end_edge = start + longint'(fall + length) + 3;
    end_time = $realtime + period_ns * real'(end_edge - cycle - 1) + period_ns / 2.0;
    // ring_clk rises at 2 + 4k ns. The request goes out one ring cycle ahead of the first rising edge after the
    // reset ends, so that the node takes it at that edge.
    send_time = 4.0 * $ceil((end_time - 2.0) / 4.0) - 3.0;

    fork
      begin
        while (cycle < start) @(negedge clk);
        counter_fill(pages, base);
        while (cycle < start + longint'(fall)) @(negedge clk);
        rst_n = 1'b0;
        while (cycle < reset_edge) @(negedge clk);
        // A port still presenting a fill store keeps it, and that store is the one taken in the first cycle.
        for (int p = 0; p < 2; p++) begin
          port_queue[p].delete();
          gap_left[p] = 0;
          if (presenting[p]) first_tags[p] = current[p].tag;
          else first_tags[p] = put(p, first_address[p], random_data(), p ? 32'h00FF_FF00 : '1);
        end
        while (cycle < start + longint'(fall + length)) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        #(send_time - $realtime);
        id = ring_send(1'b1, REG_PT_ROW, PEER_A);
      end
    join
    ring_wait(id);
    ready_mode = READY_HIGH;
    wait_core_out_of_reset();
    wait_cycles(30);
    if (in_packet) fail("counter reset: a packet started before the reset never ended");

    // first cycle after the reset
    if (core_reset_end_cycle != end_edge)
      fail($sformatf("counter reset: the core left reset at cycle %0d, expected %0d", core_reset_end_cycle, end_edge));
    for (int p = 0; p < 2; p++)
      if (!tag_cycle.exists(first_tags[p]) || tag_cycle[first_tags[p]] != core_reset_end_cycle)
        fail($sformatf("counter reset: the store on port %s was not accepted in the first cycle after the reset",
                       p ? "B" : "A"));
    if (request_time[id] > end_time || request_time[id] + 4.0 < end_time)
      fail("counter reset: the ring request missed the first ring cycle after the reset");
    if (reply_status[id] > 1)
      fail($sformatf("counter reset: request in the first ring cycle after the reset answered status %0d",
                     reply_status[id]));

    // packets that left, contexts closed
    closed = 0;
    foreach (counter_tags[i])
      if (tag_cycle.exists(counter_tags[i]) && tag_cycle[counter_tags[i]] < reset_edge) closed++;
    left = 0;
    for (int i = first_seen; i < seen.size(); i++) begin
      if (seen[i].peer != PEER_A) fail($sformatf("counter reset: packet to peer %0d", seen[i].peer));
      else left++;
    end
    offset = (left > 0) ? int'(reset_edge) - int'(seen[first_seen].first_cycle) : fall + 3 - latency;

    // row read back
    // A request answered 1 was not performed, so PT_ROW is written again.
    if (reply_status[id] != 0) reg_write(REG_PT_ROW, PEER_A);
    reg_check(REG_PT_ROW);
    reg_write(REG_PT_COMMAND, 2);
    reg_keep(REG_PT_LOW);
    reg_keep(REG_PT_HIGH);
    check_counters();
    ring_sync();
    row = {read_values[REG_PT_HIGH], read_values[REG_PT_LOW]};

    // The write-back of every packet that left is counted. Packets granted and not sent may add up to four more,
    // and no more than the contexts that had closed.
    expected = model.peer_table[PEER_A][63:48];
    limit = (closed - left > GRANTED_AT_RESET) ? GRANTED_AT_RESET : (closed > left) ? closed - left : 0;
    if (expected != signal_before + 16'(left))
      fail($sformatf("counter reset: the model's signal %h for %0d packets from %h", expected, left, signal_before));
    if (row[47:0] != model.peer_table[PEER_A][47:0])
      fail($sformatf("counter reset: row %0d base %h, expected %h", PEER_A, row[47:0], model.peer_table[PEER_A][47:0]));
    ahead = row[63:48] - expected;
    if (closed < left || ahead > 16'(limit))
      fail($sformatf("counter reset: %0d page(s), egress %s, reset of %0d cycles from edge %0d after the first sop: %s",
                     pages, egress_state, length, offset,
                     $sformatf("row %0d signal %h, expected %h to %h (packets left %0d, contexts closed %0d)",
                               PEER_A, row[63:48], expected, expected + 16'(limit), left, closed)));
    if (limit == 0) counter_exact++;
    if (ahead != 0 && ahead <= 16'(limit)) counter_ahead++;
    if (ahead <= 16'(limit) && int'(ahead) > counter_most_ahead) counter_most_ahead = ahead;
    if (reply_status[id] == 1) counter_refused++;
    counter_outcomes = {counter_outcomes, $sformatf(" %0d:%0d/%0d", offset, left, ahead)};

    // signal of the next packet
    restore_after_core_reset();
    if (model.peer_table[PEER_B] != other_row)
      fail($sformatf("counter reset: row %0d reads %h, held %h before the reset", PEER_B, model.peer_table[PEER_B],
                     other_row));
    first_seen = seen.size();
    void'(fill_page(0, 0, base + 41'h40040));
    wait_packets(packets_seen + 1, 400, "counter reset");
    if (seen.size() > first_seen && seen[first_seen].signal != row[63:48] + 16'd1)
      fail($sformatf("counter reset: first packet after the reset carries signal %h, the row read %h",
                     seen[first_seen].signal, row[63:48]));
    drain("counter reset");
  endtask

  task automatic run_counter_reset();
    int latency;
    int falls[7] = '{8, 14, 20, 30, 45, 70, 100};
    setup_standard();

    // one packet, then two back to back
    // The first reset edge runs from the fill to ten cycles past the last eop, with egress ready.
    for (int pages = 1; pages <= 2; pages++) begin
      counter_latency(pages, 41'hD8000 + 41'(pages * 64), latency);
      counter_outcomes = "";
      for (int fall = 0; fall <= latency + 4 * pages + 6; fall++)
        counter_reset_case(pages, fall, 3 + fall % 4, 0, latency);
      $display("NOTE %0d four-beat packet(s), reset edge from the first sop: packets left / row ahead of them:%s",
               pages, counter_outcomes);
    end

    // six packets behind a stalled egress
    counter_latency(6, 41'hD8200, latency);
    counter_outcomes = "";
    foreach (falls[i]) counter_reset_case(6, falls[i], 3 + i % 4, 1, latency);
    $display("NOTE six packets, egress stalled, reset edge from the first sop: packets left / row ahead of them:%s",
             counter_outcomes);

    $display("NOTE signal counter after %0d core resets: %0d fixed exactly, %0d ahead of the packets that left %s",
             counter_case, counter_exact, counter_ahead, $sformatf("(most %0d)", counter_most_ahead));
    $display("NOTE ring requests in the first ring cycle after those resets: %0d performed, %0d answered 1",
             counter_case - counter_refused, counter_refused);
    check_counters();
    ring_sync();
  endtask

  // RING RESET
  task automatic run_ring_reset();
    int id;
    int first_after;
    int status;
    bit [31:0] value;
    setup_standard();
    for (int round = 0; round < 16; round++) begin
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      reg_write(REG_TIMEOUT, 5 + round);
      ring_sync();
      traffic(120, 32, 41'hC0000 + 41'(round * 128), 2, 5, 5);
      wait_cycles(60);
      ring_background = 30;
      apply_writes = 0;
      id = ring_send(1'b1, REG_PRESCALE, 32'h10 + 32'(round));
      wait_ring_cycles(round % 8);
      fork
        ring_reset_pulse(round < 8 ? 3 + round % 3 : 20);
        begin
          while (ring_sync2) @(posedge ring_clk);
          ring_background = 0;
          first_after = ring_send(1'b0, REG_TIMEOUT, 0);
        end
      join
      ring_wait(id);
      ring_wait(first_after);
      apply_writes = 1;
      if (reply_status[id] != STATUS_LOST && reply_status[id] != 0)
        fail($sformatf("access cut by a ring reset answered status %0d", reply_status[id]));
      if (reply_status[first_after] != 0 || reply_data[first_after] != 5 + round)
        fail($sformatf("access in the first ring cycle after a ring reset: status %0d TIMEOUT %h",
                       reply_status[first_after], reply_data[first_after]));
      if (request_ring_cycle[first_after] > ring_reset_end + 1)
        fail("the access after a ring reset was not sent in the first cycle");
      ring_access(1'b0, REG_PRESCALE, 0, status, value);
      if (value != 15 && value != 32'h10 + 32'(round))
        fail($sformatf("PRESCALE %h after a ring reset cut its write", value));
      model.prescale = value;
      reg_check(REG_CONFIG);
      for (int address = 8'h40; address < 8'h47; address++) reg_check(8'(address));
      ring_sync();
      wait_ports();
      drain("ring reset");
      check_counters();
      reg_write(REG_PRESCALE, 15);
      ring_sync();
    end
    run_ring_reset_reads();
    run_ring_reset_table();
  endtask

  // Reads of ID, CONFIG and TIMEOUT cut by a ring reset alone, which falls 0 to 6 ring cycles after the node took the
  // request, at several points inside a ring cycle, and lasts 3 to 5 ring cycles. A cut read either gets no reply or
  // gets status 0 with the register's value. A read taken in the first ring cycle after the reset must be answered in
  // full.
  localparam int CUT_DETAILS = 6;

  task automatic run_ring_reset_reads();
    bit [7:0] addresses[3] = '{REG_ID, REG_CONFIG, REG_TIMEOUT};
    real phases[5] = '{0.1, 0.7, 2.0, 3.3, 3.9};
    bit [7:0] address;
    bit [7:0] next_address;
    bit [31:0] mask;
    int id;
    int after;
    int length;
    int performed = 0;
    int lost = 0;
    int wrong = 0;
    string wrong_cases;
    ring_background = 0;
    ring_sync();
    foreach (addresses[a])
      for (int delay = 0; delay <= 6; delay++)
        foreach (phases[p]) begin
          address = addresses[a];
          next_address = addresses[(a + 1 + delay) % 3];
          length = 3 + (delay + p) % 3;
          id = ring_send(1'b0, address, 0);
          while (!request_time.exists(id)) @(negedge ring_clk);

          // The node takes the request at the ring edge after the one that drives it.
          #(request_time[id] + 4.0 * (1 + delay) + phases[p] - $realtime);
          ring_rst_n = 1'b0;
          #(4.0 * length);
          ring_rst_n = 1'b1;
          after = ring_send(1'b0, next_address, 0);
          ring_wait(id);
          ring_wait(after);

          mask = model.field_mask(address);
          if (reply_status[id] == STATUS_LOST) lost++;
          else if (reply_status[id] == 0 && (reply_data[id] & mask) == (model.read_value(address) & mask)) performed++;
          else begin
            wrong++;
            wrong_cases = {wrong_cases, $sformatf(" %h/%0d/%0.1f", address, delay, phases[p])};
            if (wrong <= CUT_DETAILS)
              fail($sformatf("read of %h cut by a ring reset %0d ring cycles after it was taken, %0.1f ns %s", address,
                             delay, phases[p], $sformatf("after the edge: status %0d data %h, register holds %h",
                                                         reply_status[id], reply_data[id],
                                                         model.read_value(address))));
          end
          mask = model.field_mask(next_address);
          if (reply_status[after] != 0
              || (reply_data[after] & mask) != (model.read_value(next_address) & mask))
            fail($sformatf("read of %h right after a ring reset: status %0d data %h, register holds %h", next_address,
                           reply_status[after], reply_data[after], model.read_value(next_address)));
          if (request_ring_cycle[after] > ring_reset_end + 1)
            fail("the read after a ring reset was not taken in the first ring cycle");
          wait_ring_cycles(1 + delay % 2);
        end
    $display("NOTE reads cut by a ring reset: %0d answered with the register's value, %0d lost, %0d wrong", performed,
             lost, wrong);
    if (wrong > CUT_DETAILS)
      fail($sformatf("%0d reads cut by a ring reset answered wrongly (address/ring cycles/ns):%s", wrong, wrong_cases));
  endtask

  // RING RESET DURING A PEER TABLE COMMAND
  // Port A fills the even pages and port B the odd ones of one window, four full beats each, so that closed contexts
  // always wait for egress. Meanwhile a read or write of a row that no packet uses is cut by a ring reset alone of
  // 1 us. The node takes the command at ring edge R, and ring_rst_n falls 0 to 1.5 ns after edge R + 1.
  localparam int        CUT_ROW = 77;
  localparam int        CUT_OFFSETS = 30;
  localparam int        CUT_RING_CYCLES = 250;
  localparam bit [40:0] STREAM_BASE = 41'hD0000;
  localparam int        STREAM_PAGES = 1024;      // reused, since a page comes round long after its packet has left

  // Four-beat packets back to back leave with no idle cycle. The limit allows for a peer table command placed between
  // two packets, after which the next packet reaches the port within the 10-cycle full-flush latency.
  localparam int        EGRESS_GAP_LIMIT = 10;

  bit              stream_on = 0;
  bit              gap_watch = 0;
  bit [40:0]       stream_next [2];
  longint unsigned stream_stores [2];
  longint unsigned stream_packets = 0;
  int              gap_run = 0;
  int              gap_worst = 0;

  always @(posedge clk) begin
    bit waiting;
    if (stream_on)
      for (int p = 0; p < 2; p++)
        while (port_queue[p].size() < 8) begin
          void'(fill_page(p, 0, STREAM_BASE + stream_next[p]));
          stream_next[p] = (stream_next[p] + 41'd2) % STREAM_PAGES;
        end

    // closed pages whose packet has not ended
    if (ports_defined && sa_valid && sa_ready) stream_stores[0]++;
    if (ports_defined && sb_valid && sb_ready) stream_stores[1]++;
    if (eg_valid && eg_ready && eg_eop) stream_packets++;
    waiting = stream_stores[0] / 4 + stream_stores[1] / 4 > stream_packets;

    if (gap_watch && waiting && !(eg_valid && eg_ready)) gap_run++;
    else gap_run = 0;
    if (gap_run > gap_worst) gap_worst = gap_run;
  end

  task automatic run_ring_reset_table();
    bit write;
    string command_name;
    bit [63:0] old_row;
    bit [63:0] new_row;
    bit [63:0] staged;
    bit [63:0] registers;
    bit [63:0] row;
    bit done;
    real offset;
    int id;
    int worst = -1;
    string worst_case;
    string name;
    int over = 0;
    string over_cases;
    int performed [2] = '{0, 0};
    int not_performed [2] = '{0, 0};
    int replies = 0;

    setup_standard();
    setup_peer(CUT_ROW, 48'h0C07_0000_0000, 16'h0700);
    reg_write(REG_TIMEOUT, 0);
    ring_sync();
    ready_mode = READY_HIGH;
    ring_background = 0;
    wait_cycles(80);

    // STREAM
    stream_next = '{41'd0, 41'd1};
    stream_stores = '{0, 0};
    stream_packets = 0;
    stream_on = 1;
    wait_cycles(300);
    gap_watch = 1;

    for (int index = 0; index < CUT_OFFSETS; index++)
      for (int command = 0; command < 2; command++) begin
        write = command[0];
        command_name = write ? "write" : "read";
        offset = 0.02 + 0.05 * index;
        name = $sformatf("PT_COMMAND %s cut %0.2f ns after ring edge R + 1", command_name, offset);
        old_row = model.peer_table[CUT_ROW];
        new_row = {16'h0800 + 16'(2 * index + command), 16'h0C07, 32'(index + 1) << 12};
        staged = write ? new_row : ~old_row;
        reg_write(REG_PT_ROW, CUT_ROW);
        reg_write(REG_PT_LOW, staged[31:0]);
        reg_write(REG_PT_HIGH, staged[63:32]);
        ring_sync();

        // CUT COMMAND
        gap_worst = 0;
        apply_writes = 0;
        id = ring_send(1'b1, REG_PT_COMMAND, write ? 32'd1 : 32'd2);
        while (!request_time.exists(id)) @(negedge ring_clk);
        #(request_time[id] + 8.0 + offset - $realtime);
        ring_rst_n = 1'b0;
        #(4.0 * CUT_RING_CYCLES);
        ring_rst_n = 1'b1;
        ring_wait(id);

        // STAGING REGISTERS, THEN THE ROW
        reg_check(REG_PT_ROW);
        reg_keep(REG_PT_LOW);
        reg_keep(REG_PT_HIGH);
        ring_sync();
        registers = {read_values[REG_PT_HIGH], read_values[REG_PT_LOW]};
        reg_write(REG_PT_COMMAND, 2);
        reg_keep(REG_PT_LOW);
        reg_keep(REG_PT_HIGH);
        ring_sync();
        row = {read_values[REG_PT_HIGH], read_values[REG_PT_LOW]};
        apply_writes = 1;
        wait_cycles(20);

        // OUTCOME
        if (write) begin
          done = row == new_row;
          if (registers != staged)
            fail($sformatf("%s: PT_HIGH, PT_LOW changed from %h to %h", name, staged, registers));
          if (row != old_row && row != new_row)
            fail($sformatf("%s: row %0d holds %h, neither the old %h nor the new %h", name, CUT_ROW, row, old_row,
                           new_row));
        end else begin
          done = registers == old_row;
          if (registers != staged && registers != old_row)
            fail($sformatf("%s: PT_HIGH, PT_LOW hold %h, neither the staged %h nor row %0d, %h", name, registers,
                           staged, CUT_ROW, old_row));
          if (row != old_row) fail($sformatf("%s: row %0d changed from %h to %h", name, CUT_ROW, old_row, row));
        end
        if (done) performed[command]++;
        else not_performed[command]++;
        if (reply_status[id] != STATUS_LOST) begin
          replies++;
          if (reply_status[id] != 0 || reply_data[id] != 0)
            fail($sformatf("%s: answered status %0d data %h", name, reply_status[id], reply_data[id]));
          else if (!done) fail($sformatf("%s: answered status 0 but not performed", name));
        end
        model.peer_table[CUT_ROW] = row;
        model.pt_low = row[31:0];
        model.pt_high = row[63:32];
        model.pt_high_signal_known = 1;

        // EGRESS GAP
        if (gap_worst > worst) begin
          worst = gap_worst;
          worst_case = name;
        end
        if (gap_worst > EGRESS_GAP_LIMIT) begin
          over++;
          over_cases = {over_cases, $sformatf(" %s/%0.2f/%0d", command_name, offset, gap_worst)};
          if (over <= CUT_DETAILS)
            fail($sformatf("%s: egress took no beat for %0d cycles while closed contexts waited, limit %0d", name,
                           gap_worst, EGRESS_GAP_LIMIT));
        end
      end

    gap_watch = 0;
    stream_on = 0;
    $display("NOTE egress gap through ring resets: worst %0d cycles at %s, %0d of %0d resets over %0d", worst,
             worst_case, over, 2 * CUT_OFFSETS, EGRESS_GAP_LIMIT);
    $display("NOTE PT_COMMAND cut by a ring reset: reads %0d performed and %0d not, writes %0d and %0d, %0d replies",
             performed[0], not_performed[0], performed[1], not_performed[1], replies);
    if (over > CUT_DETAILS)
      fail($sformatf("%0d ring resets stopped egress for more than %0d cycles (command/ns/cycles):%s", over,
                     EGRESS_GAP_LIMIT, over_cases));
    wait_ports();
    drain("ring reset table");
    check_counters();
    ring_sync();
  endtask

  // AFTER A SCAN TEST
  // Only the routed netlist has chains, so this test runs there, four-state, with the length of chain N given as
  // +scan_length_N=FLOPS. The RTL ties scan_out low.
  localparam int  SCAN_CHAINS = 17;
  localparam int  RING_SCAN_CHAIN = 16;
  localparam int  SCAN_EXTRA_CYCLES = 64;
  localparam int  SCAN_UNKNOWN_LIST = 1000;
  localparam real SCAN_HALF_PERIOD_NS = 5.0;

  int scan_length [SCAN_CHAINS];
  bit scan_sent [SCAN_CHAINS][$];
  int scan_compared [SCAN_CHAINS];
  int scan_captured [SCAN_CHAINS];
  int scan_mismatches [SCAN_CHAINS];
  int scan_unknown [SCAN_CHAINS];
  int scan_unknown_listed = 0;
  bit unknown_watch = 0;
  bit scan_reads_unknown = 0;

  // UNKNOWN OUTPUTS
  // The monitors keep what they see in two-state variables, where an unknown reads as 0, so a four-state run looks at
  // the outputs here, half a cycle after each edge.
  always @(negedge clk) begin
    if (unknown_watch && ports_defined) begin
      if ($isunknown({sa_ready, sb_ready, eg_valid}))
        fail($sformatf("unknown control output: sa_ready %b sb_ready %b eg_valid %b", sa_ready, sb_ready, eg_valid));
      else if (eg_valid && $isunknown({eg_sop, eg_eop, eg_hdr, eg_data, eg_be}))
        fail($sformatf("unknown bits in an egress beat: sop %b eop %b be %h hdr %h", eg_sop, eg_eop, eg_be, eg_hdr));
    end
  end

  always @(negedge ring_clk) begin
    if (unknown_watch && ring_started && ring_sync2) begin
      if ($isunknown(ring_out_valid)) fail("unknown ring_out_valid");
      else if (ring_out_valid && $isunknown(ring_out_data))
        fail($sformatf("unknown bits in ring_out_data: %h", ring_out_data));
    end
  end

  // SCAN CLOCKS
  // The free-running clocks are stopped low by a force, so that scan_en and the inputs change only while no clock runs.
  task automatic scan_clocks_stop();
    @(negedge ring_clk);
    force ring_clk = 1'b0;
    @(negedge clk);
    force clk = 1'b0;
  endtask

  task automatic scan_pulse(bit core, bit ring);
    #(SCAN_HALF_PERIOD_NS);
    if (core) force clk = 1'b1;
    if (ring) force ring_clk = 1'b1;
    #(SCAN_HALF_PERIOD_NS);
    force clk = 1'b0;
    force ring_clk = 1'b0;
  endtask

  // SHIFT
  // Before shift edge k, a chain of L flops shows flop L - 1 - k of the state in place, counted from its scan input, or
  // for k >= L the bit shifted in at edge k - L, inverted when L is odd. The first load has no pattern to unload
  // (pattern -1). Unknown bits of a pattern are listed by position, for the judge to name the flops.
  task automatic scan_shift(int pattern, int edges);
    bit [SCAN_CHAINS-1:0] bits;
    foreach (scan_sent[chain]) scan_sent[chain].delete();
    for (int k = 0; k < edges; k++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        if (k < scan_length[chain]) begin
          if (pattern >= 0) begin
            scan_captured[chain]++;
            if ($isunknown(scan_out[chain])) begin
              scan_unknown[chain]++;
              scan_unknown_listed++;
              if (scan_unknown_listed <= SCAN_UNKNOWN_LIST)
                $display("SCAN unknown pattern %0d chain %0d flop %0d", pattern, chain, scan_length[chain] - 1 - k);
            end
          end
        end else begin
          scan_compared[chain]++;
          if (scan_out[chain] !== (scan_sent[chain][k - scan_length[chain]] ^ scan_length[chain][0])) begin
            scan_mismatches[chain]++;
            if ($isunknown(scan_out[chain])) scan_unknown[chain]++;
          end
        end
      end
      bits = SCAN_CHAINS'($urandom);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) scan_sent[chain].push_back(bits[chain]);
      scan_in = bits;
      scan_pulse(1'b1, 1'b1);
    end
  endtask

  // CAPTURE
  // Every functional input takes a random value. The core domain captures first and the ring domain one period later,
  // so that no path between the two races in the zero-delay netlist. Both resets are asserted again for the shift,
  // as scan_mode may only fall while they are.
  // A tester knows no macro's contents, so scan_reads_unknown asks the scan checks to force every macro's read data
  // unknown over both capture edges.
  task automatic scan_capture();
    bit [3:0] node;
    node = ring_id;
    scan_en = 1'b0;
    rst_n = 1'($urandom);
    ring_rst_n = 1'($urandom);
    sa_valid = 1'($urandom);
    sa_addr = {$urandom, $urandom};
    sa_data = random_data();
    sa_be = $urandom;
    sa_fence = 1'($urandom);
    sb_valid = 1'($urandom);
    sb_addr = {$urandom, $urandom};
    sb_data = random_data();
    sb_be = $urandom;
    sb_fence = 1'($urandom);
    eg_ready = 1'($urandom);
    ring_in_valid = 1'($urandom);
    ring_in_data = {$urandom, 16'($urandom)};
    ring_id = 4'($urandom);
    $display("SCAN capture: rst_n %b ring_rst_n %b sa_valid %b sb_valid %b eg_ready %b ring_in_valid %b ring_id %0d",
             rst_n, ring_rst_n, sa_valid, sb_valid, eg_ready, ring_in_valid, ring_id);
    scan_reads_unknown = 1'b1;
    scan_pulse(1'b1, 1'b0);
    scan_pulse(1'b0, 1'b1);
    scan_reads_unknown = 1'b0;
    scan_en = 1'b1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_id = node;
  endtask

  // Patterns as a tester applies them: random state shifted in, one capture, and the unload shifting in the next
  // pattern. The block then starts as at power-up. Random state seldom sets the peer table's write enable, so one
  // pattern writes only part of the table, and sixteen are applied. +keep_peer_table leaves out the rewrite of the peer
  // table that must follow a scan test. scan_mode rises after both resets and falls before their release, or with
  // +scan_mode_late once they have been released.
  task automatic run_after_scan();
    int edges;
    int patterns;
    int stores;
    int failing;
    int early_store;
    bit late;
    longint unsigned register_file_edges;
    longint unsigned peer_table_edges;
    edges = 0;
    foreach (scan_length[chain]) begin
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), scan_length[chain]) || scan_length[chain] < 1) begin
        fail($sformatf("no length for scan chain %0d (+scan_length_%0d)", chain, chain));
        return;
      end
      if (scan_length[chain] > edges) edges = scan_length[chain];
    end
    edges += SCAN_EXTRA_CYCLES;
    if (!$value$plusargs("scan_patterns=%d", patterns)) patterns = 16;
    if (!$value$plusargs("stores=%d", stores)) stores = 1000;
    late = $test$plusargs("scan_mode_late");
    unknown_watch = 1;

    // The model keeps these rows through the resets, as the block keeps its table through a core reset, while the scan
    // test overwrites the block's.
    setup_peer(PEER_A, 48'hABCD_1234_5678, 16'hFFF0);
    setup_peer(PEER_B, 48'hFFFF_FFFF_F000, 16'h0100);
    ring_sync();

    // SCAN TEST
    // The ports hold scan state until both resets have acted, so the bench stops judging them. The resets stay
    // asserted through the shifts, while the design's reset flops hold scan data, so ports_defined is held low and
    // the bench's copies of those flops start again as at power-up once the clocks run.
    started = 0;
    ring_started = 0;
    force ports_defined = 1'b0;
    scan_clocks_stop();
    register_file_edges = fakeregfile_64x64_check::bitmap_write_edges + fakeregfile_64x64_check::payload_write_edges
                          + fakeregfile_64x64_check::read_edges;
    peer_table_edges = fakeram7_128x64_check::edges;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(SCAN_HALF_PERIOD_NS);
    scan_mode = 1'b1;
    #(SCAN_HALF_PERIOD_NS);
    scan_en = 1'b1;
    scan_shift(-1, edges);
    for (int pattern = 0; pattern < patterns; pattern++) begin
      scan_capture();
      scan_shift(pattern, edges);
    end
    scan_en = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    if (!late) begin
      #(SCAN_HALF_PERIOD_NS);
      scan_mode = 1'b0;
    end
    {core_sync1, core_sync2, ring_core_sync1, ring_core_sync2} = '1;
    both_edges = 0;
    release ports_defined;
    release clk;
    release ring_clk;

    failing = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      string clock_name;
      clock_name = chain == RING_SCAN_CHAIN ? "ring_clk" : "clk";
      $display("SCAN chain %0d clock %s length %0d compared %0d captured %0d mismatches %0d unknown %0d", chain,
               clock_name, scan_length[chain], scan_compared[chain], scan_captured[chain], scan_mismatches[chain],
               scan_unknown[chain]);
      if (scan_mismatches[chain] > 0 || scan_unknown[chain] > 0) failing++;
    end
    register_file_edges = fakeregfile_64x64_check::bitmap_write_edges + fakeregfile_64x64_check::payload_write_edges
                          + fakeregfile_64x64_check::read_edges - register_file_edges;
    peer_table_edges = fakeram7_128x64_check::edges - peer_table_edges;
    $display("SCAN %0d patterns of %0d shift edges", patterns, edges);
    $display("SCAN macro clock edges in the test: %0d at register file pins, %0d at the peer table",
             register_file_edges, peer_table_edges);
    if (failing > 0) fail($sformatf("scan test: %0d chains with mismatches or unknown bits", failing));

    // RECOVERY
    // A store waits at port A through the resets and is taken in the first cycle after them. No aperture is enabled
    // before the set-up, so the model drops and counts it.
    $display("NOTE scan_mode falls %s the resets' release", late ? "after" : "before");
    early_store = put(0, 64'h0000_0100_0000_0000, random_data(), '1);
    power_up();
    if (!tag_cycle.exists(early_store)) fail("the store presented through the resets was not taken");
    if (late) begin
      @(negedge clk);
      scan_mode = 1'b0;
    end
    if ($test$plusargs("keep_peer_table")) begin
      setup_aperture(0, 64'h0000_0100_0000_0000, WINDOW_MASK, 48'h0, PEER_A, 1);
      setup_aperture(1, 64'h0000_0200_0000_0000, WINDOW_MASK, 48'h1200_0000_0000, PEER_B, 1);
      ring_sync();
      wait_cycles(80);
    end else setup_standard();

    // WORKLOAD
    traffic(stores, 16, 41'hE0000, 2, 5, 5);
    for (int i = 0; i < 4; i++) void'(fill_page(i % 2, i % 2, 41'hE1000 + 41'(i)));
    wait_ports();
    drain("after scan test");
    check_counters();
    ring_sync();
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "ring";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    ring_id = 4'(5 + seed);
    $display("pag_tb: test %s seed %0d period %0.3f ns node %0d", test_name, seed, period_ns, ring_id);
    power_up();
    case (test_name)
      "workload":          run_workload();
      "latency":           run_latency();
      "banks":             run_banks();
      "timeout":           run_timeout();
      "fence":             run_fence();
      "egress":            run_egress();
      "random":            run_random();
      "ring":              run_ring();
      "peer_table":        run_peer_table();
      "core_reset":        run_core_reset();
      "counter_reset":     run_counter_reset();
      "reset_ring_access": run_reset_ring_access();
      "ring_reset":        run_ring_reset();
      "ring_reset_table":  run_ring_reset_table();
      "after_scan":        run_after_scan();
      default:             fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    if (in_packet) fail("run ended inside a packet");
    $display("NOTE %0d packets (%0d cut by a reset, %0d dropped by both resets), %0d stores on A, %0d on B",
             packets_seen, packets_cut, packets_dropped, accepted_total[0], accepted_total[1]);
    $display("NOTE ring: %0d messages passed, %0d busy replies, %0d replies in a request's slot, %0d requests lost",
             passed_messages, busy_replies, shared_slot_replies, lost_requests);
    $display("FIGURE cycles %0d", cycle);
    if (gate_violations() > 0) fail($sformatf("%0d macro clock edges without an access", gate_violations()));
    if (errors == 0 && model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d bench and %0d model errors", errors, model.errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    longint unsigned limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) limit_us = 400;
    #(limit_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0d us in test %s", limit_us, test_name);
    $finish;
  end

endmodule
