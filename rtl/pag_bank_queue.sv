// Input queue of one bank, written by both crossbar lanes and read at a one-hot head.
module pag_bank_queue
  import pag_pkg::*;
(
  input  logic               clk,
  input  logic               core_reset,
  input  logic               scan_en,

  // WRITE
  input  logic               write_a,
  input  bank_store_t        store_a,
  input  logic               write_b,
  input  bank_store_t        store_b,

  // HEAD
  input  logic               pop,
  output logic               head_valid,
  output logic [SETS-1:0]    head_set,       // one-hot
  output logic [PEER_W-1:0]  head_peer,
  output logic [PAGE_W-1:0]  head_page,
  output logic [1:0]         head_beat,
  output logic [COUNT_W-1:0] head_count,
  output logic [BE_W-1:0]    head_be,
  output logic [DATA_W-1:0]  head_data
);

  // LOOKUP FIELDS
  typedef struct packed {
    logic [2:0]         set;
    logic [PEER_W-1:0]  peer;
    logic [PAGE_W-1:0]  page;
    logic [1:0]         beat;
    logic [COUNT_W-1:0] count;
  } lookup_t;

  typedef struct packed {
    lookup_t            lookup;
    logic [BE_W-1:0]    be;
    logic [DATA_W-1:0]  data;
  } entry_t;

  // POINTERS
  logic [QUEUE_DEPTH-1:0] head;              // one-hot
  logic [QUEUE_DEPTH-1:0] head_next;
  logic [QUEUE_DEPTH-1:0] tail;              // one-hot
  logic [QUEUE_DEPTH-1:0] tail_next;
  logic [QUEUE_DEPTH-1:0] tail_after_next;
  logic [QUEUE_DEPTH-1:0] valid;
  logic [QUEUE_DEPTH-1:0] slot_a;
  logic [QUEUE_DEPTH-1:0] slot_b;

  assign head_next = {head[QUEUE_DEPTH-2:0], head[QUEUE_DEPTH-1]};
  assign tail_next = {tail[QUEUE_DEPTH-2:0], tail[QUEUE_DEPTH-1]};
  assign tail_after_next = {tail_next[QUEUE_DEPTH-2:0], tail_next[QUEUE_DEPTH-1]};

  // Lane A takes the tail slot, lane B the one after it when both write.
  assign slot_a = write_a ? tail : '0;
  assign slot_b = !write_b ? '0 : (write_a ? tail_next : tail);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head <= QUEUE_DEPTH'(1);
      tail <= QUEUE_DEPTH'(1);
      valid <= '0;
    end else begin
      if (pop) begin
        head <= head_next;
      end
      if (write_a && write_b) begin
        tail <= tail_after_next;
      end else if (write_a || write_b) begin
        tail <= tail_next;
      end
      valid <= (valid & ~(pop ? head : '0)) | slot_a | slot_b;
    end
  end

  // ENTRIES
  entry_t entry_a;
  entry_t entry_b;
  entry_t entries [QUEUE_DEPTH];

  assign entry_a = '{
    lookup: '{set: store_a.set, peer: store_a.peer, page: store_a.page, beat: store_a.beat, count: store_a.count},
    be:     store_a.be,
    data:   store_a.data
  };

  assign entry_b = '{
    lookup: '{set: store_b.set, peer: store_b.peer, page: store_b.page, beat: store_b.beat, count: store_b.count},
    be:     store_b.be,
    data:   store_b.data
  };

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    logic   entry_clk;
    entry_t entry;

    pag_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_a[index] | slot_b[index]),
      .reset     (core_reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= slot_a[index] ? entry_a : entry_b;
    end

    assign entries[index] = entry;
  end

  // HEAD SELECT
  // Only the byte enables and data are selected at the head pointer. The lookup fields, which start
  // the C4 tag compare and fill add, come from their own head register.
  always_comb begin
    head_be = '0;
    head_data = '0;
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      head_be = head_be | (entries[index].be & {BE_W{head[index]}});
      head_data = head_data | (entries[index].data & {DATA_W{head[index]}});
    end
  end

  assign head_valid = |(head & valid);

  // LOOKUP HEAD REGISTER
  // Holds the lookup fields of the entry at the head, with the set decoded one-hot. It loads the next
  // stored entry on a pop, or a store arriving into an empty head slot, and holds otherwise. The load
  // follows the late pop decision, so it is a plain enable mux rather than a clock gate.
  logic                   next_stored;
  lookup_t                next_lookup;
  lookup_t                stored_lookup;
  lookup_t                arriving_lookup;

  assign next_stored = |(head_next & valid);
  assign arriving_lookup = write_a ? entry_a.lookup : entry_b.lookup;

  always_comb begin
    stored_lookup = '0;
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      stored_lookup = stored_lookup | (entries[index].lookup & {$bits(lookup_t){head_next[index]}});
    end
  end

  assign next_lookup = (pop && next_stored) ? stored_lookup : arriving_lookup;

  always_ff @(posedge clk) begin
    if (pop || !head_valid) begin
      head_set <= SETS'(1) << next_lookup.set;
      head_peer <= next_lookup.peer;
      head_page <= next_lookup.page;
      head_beat <= next_lookup.beat;
      head_count <= next_lookup.count;
    end
  end

endmodule
