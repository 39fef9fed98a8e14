// Store steering: bank hash, in-order issue of the C2 pair against the bank queue credits, fence and clash holds.
module pag_steer
  import pag_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 scan_en,

  // C1 PAIR
  input  logic                 a_valid,
  input  store_t               a_store,
  input  logic                 b_valid,
  input  store_t               b_store,
  output logic                 advance,
  output logic                 hold_b,

  // CROSSBAR LANES
  output logic                 lane_a_valid,
  output logic [2:0]           lane_a_bank,
  output bank_store_t          lane_a_store,
  output logic                 lane_b_valid,
  output logic [2:0]           lane_b_bank,
  output bank_store_t          lane_b_store,

  // CREDITS AND FENCE
  input  logic [NUM_BANKS-1:0] credit_return,
  output logic                 credits_full,
  output logic                 fence_issued,
  input  logic                 fence_hold,
  output logic [1:0]           drop_count
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);
  localparam int CLASH_LIMIT = 16;

  typedef struct packed {
    logic                 fence;
    logic                 unmatched;
    logic                 drop;                // unmatched or no byte enabled
    logic [2:0]           bank;
    logic [NUM_BANKS-1:0] bank_select;         // one-hot copy of bank
    bank_store_t          store;
  } slot_t;

  function automatic slot_t make_slot(input store_t store);
    slot_t slot;
    slot.fence = store.fence;
    slot.unmatched = ~store.matched;
    slot.drop = ~store.matched | (store.count == '0);
    slot.bank = bank_of(store.peer, store.page, BANK_BITS);
    slot.bank_select = '0;
    slot.bank_select[slot.bank[BANK_BITS-1:0]] = 1'b1;
    slot.store.set = set_of(store.peer, store.page, BANK_BITS);
    slot.store.peer = store.peer;
    slot.store.page = store.page;
    slot.store.beat = store.beat;
    slot.store.count = store.count;
    slot.store.be = store.be;
    slot.store.data = store.data;
    return slot;
  endfunction

  // C2 PAIR REGISTER
  logic  c2_a_valid;
  logic  c2_b_valid;
  slot_t c2_a;
  slot_t c2_b;
  logic  c2_clk;

  pag_clock_gate u_c2_gate (
    .clk       (clk),
    .enable    (advance),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (c2_clk)
  );

  always_ff @(posedge c2_clk) begin
    c2_a <= make_slot(a_store);
    c2_b <= make_slot(b_store);
  end

  // CREDITS
  // Each bank's count is a thermometer: credit[bank][k] is set while more than k credits are home.
  logic [QUEUE_DEPTH-1:0] credit [NUM_BANKS];
  logic [NUM_BANKS-1:0]   credit_one;
  logic [NUM_BANKS-1:0]   credit_two;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      credit_one[bank] = credit[bank][0];
      credit_two[bank] = credit[bank][1];
    end
  end

  // ISSUE DECISION
  // A store leaves C2 when it issues or is dropped. B never leaves ahead of A, and a fence leaves only without its partner.
  // The per-bank take terms come straight from the one-hot bank, so the credit update needs no bank multiplexer.
  logic                 a_ready;
  logic                 a_leave;
  logic                 a_issue;
  logic [NUM_BANKS-1:0] a_take;
  logic                 b_after_a;
  logic                 b_ready;
  logic [NUM_BANKS-1:0] b_room;
  logic [NUM_BANKS-1:0] b_want;                // B would take this bank's credit if A lets it go
  logic                 b_leave;
  logic                 b_issue;
  logic [NUM_BANKS-1:0] b_take;

  assign a_ready = c2_a_valid & ~fence_hold & (~c2_a.fence | credits_full);
  assign a_take = {NUM_BANKS{a_ready & ~c2_a.drop}} & c2_a.bank_select & credit_one;
  assign a_issue = |a_take;
  assign a_leave = a_ready & (c2_a.drop | (|(c2_a.bank_select & credit_one)));

  assign b_after_a = ~c2_a_valid | (a_leave & ~c2_a.fence & ~c2_b.fence);
  assign b_ready = c2_b_valid & ~fence_hold & (~c2_b.fence | credits_full);
  assign b_room = (a_take & credit_two) | (~a_take & credit_one);
  assign b_want = {NUM_BANKS{b_ready & ~c2_b.drop}} & c2_b.bank_select & b_room;
  assign b_take = {NUM_BANKS{b_after_a}} & b_want;
  assign b_issue = |b_take;
  assign b_leave = b_ready & b_after_a & (c2_b.drop | (|(c2_b.bank_select & b_room)));

  assign advance = (~c2_a_valid | a_leave) & (~c2_b_valid | b_leave);

  assign fence_issued = (a_leave & c2_a.fence) | (b_leave & c2_b.fence);
  assign drop_count = {1'b0, a_leave & c2_a.unmatched} + {1'b0, b_leave & c2_b.unmatched};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      c2_a_valid <= 1'b0;
      c2_b_valid <= 1'b0;
    end else if (advance) begin
      c2_a_valid <= a_valid;
      c2_b_valid <= b_valid;
    end else begin
      c2_a_valid <= c2_a_valid & ~a_leave;
    end
  end

  // CREDIT COUNTS
  // Both outcomes of B are formed ahead, and b_after_a, the latest signal, only selects between them.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_credit
    logic [QUEUE_DEPTH-1:0] credit_up;
    logic [QUEUE_DEPTH-1:0] credit_down;
    logic [QUEUE_DEPTH-1:0] credit_down_two;
    logic [QUEUE_DEPTH-1:0] credit_after_a;
    logic [QUEUE_DEPTH-1:0] credit_after_both;

    assign credit_up = {credit[bank][QUEUE_DEPTH-2:0], 1'b1};
    assign credit_down = {1'b0, credit[bank][QUEUE_DEPTH-1:1]};
    assign credit_down_two = {2'b00, credit[bank][QUEUE_DEPTH-1:2]};

    always_comb begin
      case ({credit_return[bank], a_take[bank]})
        2'b10:   credit_after_a = credit_up;
        2'b01:   credit_after_a = credit_down;
        default: credit_after_a = credit[bank];
      endcase
      case ({credit_return[bank], a_take[bank], b_want[bank]})
        3'b100:  credit_after_both = credit_up;
        3'b010:  credit_after_both = credit_down;
        3'b001:  credit_after_both = credit_down;
        3'b111:  credit_after_both = credit_down;
        3'b011:  credit_after_both = credit_down_two;
        default: credit_after_both = credit[bank];
      endcase
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        credit[bank] <= '1;
      end else if (b_after_a) begin
        credit[bank] <= credit_after_both;
      end else begin
        credit[bank] <= credit_after_a;
      end
    end
  end

  // CREDITS FULL
  // Registered from the next counts, so it is exact in the cycle after an issue or a return.
  logic [NUM_BANKS-1:0] credit_home;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      credit_home[bank] = credit[bank][QUEUE_DEPTH-1] | (credit[bank][QUEUE_DEPTH-2] & credit_return[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credits_full <= 1'b1;
    end else begin
      credits_full <= ~a_issue & ~b_issue & (&credit_home);
    end
  end

  // CLASH HOLD
  // When lane A issues to the bank that the B store in C2 needs too, port B stops until lane A leaves that bank, so two
  // streams that meet settle one bank apart. The hold is set on the meeting, not on a double issue, and a B store left
  // alone in C2 does not end it, because one credit return per cycle would otherwise keep the streams locked together.
  // A meeting during a hold does not restart it, so sb_ready is never low for more than CLASH_LIMIT cycles in a row.
  logic                           clash;
  logic                           clash_release;
  logic [2:0]                     clash_bank;
  logic [$clog2(CLASH_LIMIT)-1:0] clash_cycles;

  assign clash = |(a_take & c2_b.bank_select) & c2_b_valid & ~c2_b.drop;
  assign clash_release = (a_issue & (c2_a.bank != clash_bank)) | (~c2_a_valid & ~c2_b_valid) | (clash_cycles == '1);

  // After a hold ends at the limit, port B gets the same number of cycles without one, so a bank slowed by evictions
  // cannot shut port B out.
  logic                           clash_rest;
  logic [$clog2(CLASH_LIMIT)-1:0] rest_cycles;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      hold_b <= 1'b0;
    end else begin
      hold_b <= hold_b ? ~clash_release : clash & ~clash_rest;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_b) begin
      clash_cycles <= clash_cycles + 1'b1;
    end else begin
      clash_bank <= c2_a.bank;
      clash_cycles <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      clash_rest <= 1'b0;
    end else if (hold_b && clash_cycles == '1) begin
      clash_rest <= 1'b1;
    end else if (rest_cycles == '1) begin
      clash_rest <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clash_rest) begin
      rest_cycles <= rest_cycles + 1'b1;
    end else begin
      rest_cycles <= '0;
    end
  end

  // LANE REGISTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      lane_a_valid <= 1'b0;
      lane_b_valid <= 1'b0;
    end else begin
      lane_a_valid <= a_issue;
      lane_b_valid <= b_issue;
    end
  end

  logic lane_a_clk;
  logic lane_b_clk;

  pag_clock_gate u_lane_a_gate (
    .clk       (clk),
    .enable    (a_issue),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (lane_a_clk)
  );

  pag_clock_gate u_lane_b_gate (
    .clk       (clk),
    .enable    (b_issue),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (lane_b_clk)
  );

  always_ff @(posedge lane_a_clk) begin
    lane_a_bank <= c2_a.bank;
    lane_a_store <= c2_a.store;
  end

  always_ff @(posedge lane_b_clk) begin
    lane_b_bank <= c2_b.bank;
    lane_b_store <= c2_b.store;
  end

endmodule
