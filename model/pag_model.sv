package pag_model_pkg;

  // RECORDS
  typedef struct {
    longint unsigned seq;
    longint unsigned cycle;
    bit              port;                     // 0 for A, 1 for B
    bit [1:0]        beat;
    bit [31:0]       be;
    bit [255:0]      data;
    int              count;
  } store_t;

  typedef struct packed {
    bit        enable;
    bit [6:0]  peer;
    bit [63:0] base;
    bit [63:0] mask;
    bit [47:0] remote;
  } aperture_t;

  typedef struct {
    bit        matched;
    int        aperture;
    bit [6:0]  peer;
    bit [47:0] offset;
    bit [40:0] page;
    bit [1:0]  beat;
  } mapping_t;

  // Counter indices, in register order from 0x10.
  localparam int COUNT_A = 0;
  localparam int COUNT_B = 1;
  localparam int COUNT_DROPPED = 2;
  localparam int COUNT_PACKETS = 3;
  localparam int COUNT_FULL = 4;

  // Packets that a core reset can find granted inside egress; their signal increments stay.
  localparam int GRANTED_AT_RESET = 4;

  function automatic int count_ones(bit [31:0] value);
    int total = 0;
    for (int i = 0; i < 32; i++) total += value[i];
    return total;
  endfunction

  function automatic bit [255:0] byte_mask(bit [31:0] be);
    bit [255:0] mask = '0;
    for (int i = 0; i < 32; i++) if (be[i]) mask[8*i +: 8] = 8'hFF;
    return mask;
  endfunction

  // STORES OF ONE (PEER, PAGE)
  class page_track;
    bit [6:0]  peer;
    bit [40:0] page;
    store_t    stores[$];
    int        sent[$];                        // possible counts of stores already sent

    function new(bit [6:0] peer, bit [40:0] page);
      this.peer = peer;
      this.page = page;
      sent.push_back(0);
    endfunction

    function int most_sent();
      int best = 0;
      foreach (sent[i]) if (sent[i] > best) best = sent[i];
      return best;
    endfunction

    function bit done();
      return most_sent() == stores.size();
    endfunction
  endclass

  // ONE PACKET ON EGRESS
  class packet_t;
    bit [127:0]      header;
    bit [6:0]        peer;
    bit [40:0]       page;
    int              beats;
    int              cause;
    bit [15:0]       signal;
    bit [255:0]      data[4];
    bit [31:0]       be[4];
    int              received;
    bit              reset_hit;
    int              first_zero_beat;          // beats from here on were presented in reset
    longint unsigned first_cycle;
    page_track       track;
  endclass

  // REFERENCE MODEL
  class pag_model;

    // registers seen from the ring
    bit [31:0]  timeout;
    bit [31:0]  prescale;
    bit [31:0]  pt_row;
    bit [31:0]  pt_low;
    bit [31:0]  pt_high;
    bit         pt_high_signal_known;
    aperture_t  apertures[8];
    longint unsigned counters[8];

    // peer table, {signal, remote base}
    bit [63:0]  peer_table[128];
    bit         peer_known[128];
    bit         signal_slack[128];             // a core reset may have used up some increments

    // pending ring write of a peer table row
    bit              pending_active;
    bit              pending_done;
    bit [6:0]        pending_row;
    bit [63:0]       pending_value;
    longint unsigned pending_done_cycle;
    longint unsigned pending_stall;

    // stores and packets
    longint unsigned  next_seq;
    longint unsigned  fences[$];
    page_track        tracks[bit [47:0]];
    bit [7:0]         expected_image[bit [55:0]];
    bit [7:0]         actual_image[bit [55:0]];

    int               errors;
    string            last_error;
    int               packets_before_row_write;  // packets that met a pending row write, by the order taken
    int               packets_after_row_write;

    function new();
      for (int i = 0; i < 128; i++) begin
        peer_known[i] = 0;
        signal_slack[i] = 0;
      end
      errors = 0;
      packets_before_row_write = 0;
      packets_after_row_write = 0;
      next_seq = 0;
      pending_active = 0;
      core_reset();
    endfunction

    function void fail(string text);
      errors++;
      last_error = text;
      $display("BENCH ERROR model: %s", text);
      if (errors > 40) begin
        $display("BENCH FAIL: too many errors");
        $finish;
      end
    endfunction

    // RESETS
    function void core_reset();
      timeout = 64;
      prescale = 15;
      pt_row = 0;
      pt_low = 0;
      pt_high = 0;
      pt_high_signal_known = 1;
      foreach (apertures[i]) apertures[i] = '0;
      foreach (counters[i]) counters[i] = 0;
      tracks.delete();
      fences.delete();
      expected_image.delete();
      actual_image.delete();
      for (int i = 0; i < 128; i++) signal_slack[i] = 1;
    endfunction

    // REGISTER MAP
    function bit mapped(bit [7:0] address);
      if (address <= 8'h07) return 1;
      if (address >= 8'h10 && address <= 8'h17) return 1;
      if (address >= 8'h40 && address <= 8'h7F && address[2:0] != 3'd7) return 1;
      return 0;
    endfunction

    function bit [31:0] field_mask(bit [7:0] address);
      if (address == 8'h02) return 32'h0000_00FF;
      if (address == 8'h03) return 32'h0000_FFFF;
      if (address == 8'h04) return 32'h0000_007F;
      if (address >= 8'h40 && address <= 8'h7F) begin
        case (address[2:0])
          3'd5: return 32'h0000_FFFF;
          3'd6: return 32'h0000_7F01;
          default: return 32'hFFFF_FFFF;
        endcase
      end
      return 32'hFFFF_FFFF;
    endfunction

    function bit [31:0] read_value(bit [7:0] address);
      int index;
      if (address == 8'h00) return 32'h5041_4701;
      if (address == 8'h01) return 32'h0000_0408;
      if (address == 8'h02) return timeout;
      if (address == 8'h03) return prescale;
      if (address == 8'h04) return pt_row;
      if (address == 8'h05) return pt_low;
      if (address == 8'h06) return pt_high;
      if (address == 8'h07) return 0;
      if (address >= 8'h10 && address <= 8'h17) return counters[address - 8'h10][31:0];
      index = (address - 8'h40) / 8;
      case (address[2:0])
        3'd0: return apertures[index].base[31:0];
        3'd1: return apertures[index].base[63:32];
        3'd2: return apertures[index].mask[31:0];
        3'd3: return apertures[index].mask[63:32];
        3'd4: return apertures[index].remote[31:0];
        3'd5: return {16'h0, apertures[index].remote[47:32]};
        3'd6: return {17'h0, apertures[index].peer, 7'h0, apertures[index].enable};
        default: return 0;
      endcase
    endfunction

    // A write that the ring answered with status 0.
    function void write_done(bit [7:0] address, bit [31:0] value, longint unsigned cycle);
      int index;
      bit [31:0] masked;
      masked = value & field_mask(address);
      if (address == 8'h02) timeout = masked;
      if (address == 8'h03) prescale = masked;
      if (address == 8'h04) pt_row = masked;
      if (address == 8'h05) pt_low = value;
      if (address == 8'h06) begin
        pt_high = value;
        pt_high_signal_known = 1;
      end
      if (address == 8'h07 && value == 2) row_to_registers(pt_row[6:0]);
      if (address >= 8'h40 && address <= 8'h7F) begin
        index = (address - 8'h40) / 8;
        case (address[2:0])
          3'd0: apertures[index].base[31:0] = value;
          3'd1: apertures[index].base[63:32] = value;
          3'd2: apertures[index].mask[31:0] = value;
          3'd3: apertures[index].mask[63:32] = value;
          3'd4: apertures[index].remote[31:0] = value;
          3'd5: apertures[index].remote[47:32] = value[15:0];
          3'd6: begin
            apertures[index].enable = value[0];
            apertures[index].peer = value[14:8];
          end
          default: ;
        endcase
      end
    endfunction

    // PEER TABLE
    function void row_to_registers(bit [6:0] row);
      bit [63:0] value;
      value = peer_table[row];
      if (pending_active && pending_row == row) value = pending_value;
      pt_low = value[31:0];
      pt_high = value[63:32];
      pt_high_signal_known = peer_known[row] && !signal_slack[row];
    endfunction

    // The ring has sent a command that writes a row, and its reply is still to come.
    function void row_write_issued(longint unsigned cycle);
      if (pending_active) settle_row_write();
      pending_active = 1;
      pending_done = 0;
      pending_row = pt_row[6:0];
      pending_value = {pt_high, pt_low};
      pending_stall = 0;
    endfunction

    function void row_write_answered(int status, longint unsigned cycle);
      if (!pending_active) return;
      if (status != 0) begin
        pending_active = 0;
        return;
      end
      pending_done = 1;
      pending_done_cycle = cycle;
    endfunction

    function void settle_row_write();
      if (!pending_active) return;
      peer_table[pending_row] = pending_value;
      peer_known[pending_row] = 1;
      signal_slack[pending_row] = 0;
      pending_active = 0;
    endfunction

    // A packet may still carry the old row for a while after the reply, because the packet builder
    // reads the row some cycles before the header reaches the port.
    function void tick(longint unsigned cycle, bit egress_stalled);
      if (pending_active && pending_done) begin
        if (egress_stalled) pending_stall++;
        if (cycle > pending_done_cycle + 64 + pending_stall) settle_row_write();
      end
    endfunction

    // A row read back over the ring after a core reset.
    function void resync_row(bit [6:0] row, bit [63:0] value);
      bit [15:0] gap;
      if (!peer_known[row]) begin
        peer_table[row] = value;
        peer_known[row] = 1;
        signal_slack[row] = 0;
        return;
      end
      if (value[47:0] != peer_table[row][47:0])
        fail($sformatf("peer table row %0d base %h, expected %h", row, value[47:0], peer_table[row][47:0]));
      gap = value[63:48] - peer_table[row][63:48];
      if (gap > (signal_slack[row] ? 16'(GRANTED_AT_RESET) : 16'd0))
        fail($sformatf("peer table row %0d signal %h, expected %h", row, value[63:48], peer_table[row][63:48]));
      peer_table[row] = value;
      signal_slack[row] = 0;
    endfunction

    // APERTURES
    function mapping_t map(bit [63:0] address);
      mapping_t result;
      result.matched = 0;
      result.aperture = -1;
      for (int i = 0; i < 8; i++) begin
        if (apertures[i].enable && ((address ^ apertures[i].base) & apertures[i].mask) == 0) begin
          result.matched = 1;
          result.aperture = i;
          result.peer = apertures[i].peer;
          result.offset = (apertures[i].remote & apertures[i].mask[47:0]) | (address[47:0] & ~apertures[i].mask[47:0]);
          result.page = result.offset[47:7];
          result.beat = result.offset[6:5];
          break;
        end
      end
      return result;
    endfunction

    // An address in aperture index. The offset bits under the mask come from the aperture.
    function bit [63:0] address_for(int index, bit [47:0] offset);
      bit [63:0] mask;
      mask = apertures[index].mask;
      return (apertures[index].base & mask) | ({16'h0, offset} & ~mask);
    endfunction

    // STORES
    function mapping_t accept(bit port, bit [63:0] address, bit [255:0] data, bit [31:0] be, bit fence,
                              longint unsigned cycle);
      mapping_t where;
      store_t store;
      bit [47:0] key;
      longint unsigned seq;

      seq = next_seq++;
      counters[port ? COUNT_B : COUNT_A]++;
      where = map(address);
      if (!where.matched) counters[COUNT_DROPPED]++;
      if (fence) fences.push_back(seq);

      if (where.matched && be != 0) begin
        store.seq = seq;
        store.cycle = cycle;
        store.port = port;
        store.beat = where.beat;
        store.be = be;
        store.data = data & byte_mask(be);
        store.count = count_ones(be);
        key = {where.peer, where.page};
        if (!tracks.exists(key)) tracks[key] = new(where.peer, where.page);
        tracks[key].stores.push_back(store);
        for (int i = 0; i < 32; i++)
          if (be[i]) expected_image[{where.peer, where.offset[47:5], 5'(i)}] = data[8*i +: 8];
      end
      return where;
    endfunction

    function bit fence_between(longint unsigned first, longint unsigned last);
      foreach (fences[i]) if (fences[i] >= first && fences[i] < last) return 1;
      return 0;
    endfunction

    // PACKETS
    // First presentation of a packet's first beat.
    function packet_t packet_begin(bit [127:0] header, longint unsigned cycle);
      packet_t packet;
      bit [47:0] base;
      bit [47:0] distance;
      bit [63:0] row;
      bit [15:0] signal;
      bit use_new;

      packet = new();
      packet.header = header;
      packet.peer = header[119:113];
      packet.beats = header[112:110];
      packet.cause = header[109:108];
      packet.signal = header[79:64];
      packet.received = 0;
      packet.reset_hit = 0;
      packet.first_zero_beat = 4;
      packet.first_cycle = cycle;
      packet.track = null;

      if (header[127:120] != 8'h21) fail($sformatf("header opcode %h", header[127:120]));
      if (header[107:80] != 0 || header[63:48] != 0) fail($sformatf("header reserved bits set: %h", header));
      if (packet.beats < 1 || packet.beats > 4) fail($sformatf("header beats %0d", packet.beats));

      // remote base and signal, one serial order with any ring write of the row
      row = peer_table[packet.peer];
      use_new = 0;
      if (pending_active && pending_row == packet.peer) begin
        base = pending_value[47:0];
        distance = header[47:0] - base;
        if (distance[6:0] == 0 && header[79:64] == pending_value[63:48] + 16'd1) use_new = 1;
      end
      if (use_new) begin
        settle_row_write();
        row = peer_table[packet.peer];
        packets_after_row_write++;
      end else if (pending_active && pending_row == packet.peer) begin
        packets_before_row_write++;
      end

      if (!peer_known[packet.peer]) begin
        fail($sformatf("packet to peer %0d whose peer table row was never written", packet.peer));
        return packet;
      end
      base = row[47:0];
      signal = row[63:48] + 16'd1;
      if (signal_slack[packet.peer] && packet.signal != signal) begin
        // a core reset may have taken up to four increments for packets it discarded
        if (16'(packet.signal - signal) <= 16'(GRANTED_AT_RESET)) signal = packet.signal;
      end
      if (packet.signal != signal)
        fail($sformatf("peer %0d signal %h, expected %h", packet.peer, packet.signal, signal));
      peer_table[packet.peer][63:48] = packet.signal;
      signal_slack[packet.peer] = 0;

      distance = header[47:0] - base;
      if (distance[6:0] != 0) begin
        fail($sformatf("peer %0d remote address %h is not base %h plus a page", packet.peer, header[47:0], base));
        return packet;
      end
      packet.page = distance[47:7];
      if (!tracks.exists({packet.peer, packet.page})) begin
        fail($sformatf("packet to peer %0d page %h (address %h) holds no accepted store", packet.peer,
                       packet.page, header[47:0]));
        return packet;
      end
      packet.track = tracks[{packet.peer, packet.page}];
      return packet;
    endfunction

    // First beat accepted by egress.
    function void packet_counted(packet_t packet);
      counters[COUNT_PACKETS]++;
      counters[COUNT_FULL + packet.cause]++;
    endfunction

    function bit beats_match(packet_t packet, bit [255:0] data[4], bit [31:0] be[4]);
      int highest = -1;
      for (int b = 0; b < 4; b++) if (be[b] != 0) highest = b;
      if (highest + 1 != packet.beats) return 0;
      for (int b = 0; b < packet.beats && b < packet.first_zero_beat; b++) begin
        if (packet.be[b] != be[b]) return 0;
        if (packet.data[b] != data[b]) return 0;
      end
      return 1;
    endfunction

    // Once every beat is in, the runs of stores that the packet can hold are found.
    function void packet_end(packet_t packet, longint unsigned cycle);
      page_track track;
      int next_sent[$];
      bit [255:0] data[4];
      bit [31:0] be[4];
      int fill;
      int start_best;
      longint unsigned last_seq;
      longint unsigned next_seq_of_page;
      bit cause_ok;

      track = packet.track;
      if (track == null) return;
      start_best = -1;

      foreach (track.sent[c]) begin
        int start;
        start = track.sent[c];
        foreach (data[b]) begin
          data[b] = '0;
          be[b] = '0;
        end
        fill = 0;
        for (int j = start; j < track.stores.size(); j++) begin
          if (fill >= 128) break;
          if (j > start && fence_between(track.stores[j-1].seq, track.stores[j].seq)) break;
          data[track.stores[j].beat] = (data[track.stores[j].beat] & ~byte_mask(track.stores[j].be))
                                       | track.stores[j].data;
          be[track.stores[j].beat] |= track.stores[j].be;
          fill += track.stores[j].count;
          last_seq = track.stores[j].seq;
          next_seq_of_page = (j + 1 < track.stores.size()) ? track.stores[j+1].seq : next_seq;
          if (packet.reset_hit) cause_ok = 1;
          else if (packet.cause == 0) cause_ok = fill >= 128;
          else if (packet.cause == 3) cause_ok = fill < 128 && fence_between(last_seq, next_seq_of_page);
          else cause_ok = fill < 128;
          if (cause_ok && beats_match(packet, data, be)) begin
            next_sent.push_back(j + 1);
            if (start > start_best) start_best = start;
          end
        end
      end

      if (next_sent.size() == 0) begin
        fail($sformatf("packet peer %0d page %h cause %0d beats %0d matches no run of its page's stores",
                       packet.peer, packet.page, packet.cause, packet.beats));
        for (int b = 0; b < packet.beats; b++)
          $display("  beat %0d be %h data %h", b, packet.be[b], packet.data[b]);
        foreach (track.stores[j])
          $display("  store %0d seq %0d port %0d beat %0d be %h data %h", j, track.stores[j].seq,
                   track.stores[j].port, track.stores[j].beat, track.stores[j].be, track.stores[j].data);
        foreach (track.sent[c]) $display("  already sent %0d", track.sent[c]);
        return;
      end
      if (packet.reset_hit) return;

      check_fence_order(track, track.stores[start_best].seq);

      // remote memory
      for (int b = 0; b < packet.beats; b++)
        for (int i = 0; i < 32; i++)
          if (packet.be[b][i])
            actual_image[{packet.peer, packet.page, 2'(b), 5'(i)}] = packet.data[b][8*i +: 8];

      track.sent = next_sent;
      if (track.sent.size() == 1 && track.sent[0] == track.stores.size()) begin
        track.stores.delete();
        track.sent[0] = 0;
      end
    endfunction

    // A packet that holds a store after a fence leaves only when every store up to the fence has left.
    function void check_fence_order(page_track current, longint unsigned first_seq);
      longint unsigned fence;
      bit found;
      found = 0;
      foreach (fences[i]) if (fences[i] < first_seq) begin
        fence = fences[i];
        found = 1;
      end
      if (!found) return;
      foreach (tracks[key]) begin
        page_track track;
        int sent;
        track = tracks[key];
        if (track == current) continue;
        sent = track.most_sent();
        if (sent < track.stores.size() && track.stores[sent].seq <= fence)
          fail($sformatf("packet with store %0d left before peer %0d page %h store %0d, across fence %0d",
                         first_seq, track.peer, track.page, track.stores[sent].seq, fence));
      end
    endfunction

    // DRAIN
    function void check_drained(string where);
      int missing = 0;
      foreach (tracks[key]) begin
        if (!tracks[key].done()) begin
          missing++;
          if (missing <= 4)
            $display("  peer %0d page %h: %0d stores, at most %0d sent", tracks[key].peer, tracks[key].page,
                     tracks[key].stores.size(), tracks[key].most_sent());
        end
      end
      if (missing != 0) fail($sformatf("%s: %0d pages hold stores that never left", where, missing));

      foreach (expected_image[key]) begin
        if (!actual_image.exists(key)) begin
          fail($sformatf("%s: remote byte peer %0d offset %h never written", where, key[54:48], key[47:0]));
          break;
        end
        if (actual_image[key] != expected_image[key]) begin
          fail($sformatf("%s: remote byte peer %0d offset %h is %h, expected %h", where, key[54:48], key[47:0],
                         actual_image[key], expected_image[key]));
          break;
        end
      end
      if (actual_image.num() != expected_image.num())
        fail($sformatf("%s: %0d remote bytes written, %0d expected", where, actual_image.num(),
                       expected_image.num()));
      expected_image.delete();
      actual_image.delete();
      tracks.delete();
    endfunction

    function void show_pending(int limit);
      int shown = 0;
      foreach (tracks[key]) begin
        if (!tracks[key].done() && shown < limit) begin
          shown++;
          $display("  waiting: peer %0d page %h, %0d stores, at most %0d sent, oldest store seq %0d cycle %0d",
                   tracks[key].peer, tracks[key].page, tracks[key].stores.size(), tracks[key].most_sent(),
                   tracks[key].stores[tracks[key].most_sent()].seq, tracks[key].stores[tracks[key].most_sent()].cycle);
        end
      end
    endfunction

    function bit idle();
      foreach (tracks[key]) if (!tracks[key].done()) return 0;
      return 1;
    endfunction

  endclass

endpackage
