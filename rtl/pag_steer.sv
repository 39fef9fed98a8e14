// Store steering: in-order issue of the C1 pair against the bank queue credits, fence and clash holds.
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
  input  steer_store_t         a_store,
  input  logic                 b_valid,
  input  steer_store_t         b_store,
  output logic                 advance,
  output logic                 a_leave,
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

  localparam int CLASH_LIMIT = 16;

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
  // A store leaves C1 when it issues or is dropped. B never leaves ahead of A, and a fence leaves only without its partner.
  // The per-bank take terms come straight from the one-hot bank, so the credit update needs no bank multiplexer.
  logic [NUM_BANKS-1:0] a_select;
  logic [NUM_BANKS-1:0] b_select;
  logic                 a_ready;
  logic                 a_issue;
  logic [NUM_BANKS-1:0] a_take;
  logic                 b_after_a;
  logic                 b_ready;
  logic [NUM_BANKS-1:0] b_room;
  logic [NUM_BANKS-1:0] b_want;                // B would take this bank's credit if A lets it go
  logic                 b_leave;
  logic                 b_issue;
  logic [NUM_BANKS-1:0] b_take;

  assign a_select = a_store.bank_select[NUM_BANKS-1:0];
  assign b_select = b_store.bank_select[NUM_BANKS-1:0];

  assign a_ready = a_valid & ~fence_hold & (~a_store.fence | credits_full);
  assign a_take = {NUM_BANKS{a_ready & ~a_store.drop}} & a_select & credit_one;
  assign a_issue = |a_take;
  assign a_leave = a_ready & (a_store.drop | (|(a_select & credit_one)));

  assign b_after_a = ~a_valid | (a_leave & ~a_store.fence & ~b_store.fence);
  assign b_ready = b_valid & ~fence_hold & (~b_store.fence | credits_full);
  assign b_room = (a_take & credit_two) | (~a_take & credit_one);
  assign b_want = {NUM_BANKS{b_ready & ~b_store.drop}} & b_select & b_room;
  assign b_take = {NUM_BANKS{b_after_a}} & b_want;
  assign b_issue = |b_take;
  assign b_leave = b_ready & b_after_a & (b_store.drop | (|(b_select & b_room)));

  // When A leaves alone, ingress A clears its C1 valid and B waits in place.
  assign advance = (~a_valid | a_leave) & (~b_valid | b_leave);

  assign fence_issued = (a_leave & a_store.fence) | (b_leave & b_store.fence);
  assign drop_count = {1'b0, a_leave & a_store.unmatched} + {1'b0, b_leave & b_store.unmatched};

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
  // When lane A issues to the bank that the B store in C1 needs too, port B stops until lane A leaves that bank, so two
  // streams that meet settle one bank apart. The hold is set on the meeting, not on a double issue, and a B store left
  // alone in C1 does not end it, because one credit return per cycle would otherwise keep the streams locked together.
  // A meeting during a hold does not restart it, so sb_ready is never low for more than CLASH_LIMIT cycles in a row.
  logic                           clash;
  logic                           clash_release;
  logic [2:0]                     clash_bank;
  logic [$clog2(CLASH_LIMIT)-1:0] clash_cycles;

  assign clash = |(a_take & b_select) & b_valid & ~b_store.drop;
  assign clash_release = (a_issue & (a_store.bank != clash_bank)) | (~a_valid & ~b_valid) | (clash_cycles == '1);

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
      clash_bank <= a_store.bank;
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
    lane_a_bank <= a_store.bank;
    lane_a_store <= a_store.store;
  end

  always_ff @(posedge lane_b_clk) begin
    lane_b_bank <= b_store.bank;
    lane_b_store <= b_store.store;
  end

endmodule
