// Context table of one bank and its single-cycle update for the head store.
module pag_context_table
  import pag_pkg::*;
(
  input  logic               clk,
  input  logic               core_reset,
  input  logic               scan_en,

  // HEAD STORE
  input  logic               head_valid,
  input  logic [SETS-1:0]    head_set,       // one-hot
  input  logic [PEER_W-1:0]  head_peer,
  input  logic [PAGE_W-1:0]  head_page,
  input  logic [1:0]         head_beat,
  input  logic [COUNT_W-1:0] head_count,

  // UPDATE
  output logic               store_write,    // head store written, queue pops
  output logic [3:0]         write_context,
  output logic               write_first,    // first write of this beat since allocation
  output logic               push,
  output logic [3:0]         push_context,
  output cause_t             push_cause,
  output logic [BEATS-1:0]   push_written,

  // FLUSH REQUESTS
  input  logic               age_tick,
  input  logic [AGE_W-1:0]   timeout,
  input  logic               fence_flush,

  // FLUSH AND READ
  input  logic [3:0]         flush_context,
  output logic [PEER_W-1:0]  flush_peer,
  output logic [PAGE_W-1:0]  flush_page,
  input  logic [3:0]         lookup_context,
  output logic [BEATS-1:0]   lookup_written,
  input  logic               free_valid,
  input  logic [3:0]         free_context,
  output logic               all_free
);

  localparam logic [FILL_W-1:0] FILL_FULL = FILL_W'(128);

  typedef enum logic [1:0] {
    CONTEXT_FREE   = 2'd0,
    CONTEXT_OPEN   = 2'd1,
    CONTEXT_CLOSED = 2'd2
  } context_state_t;

  // CONTEXT STATE
  // A freed context returns to zero fill, age, written flags and request, so an allocation
  // adds to its fill and flags exactly like a hit and needs no separate clear.
  context_state_t [CONTEXTS-1:0]             state;
  logic [CONTEXTS-1:0][PEER_W-1:0]           tag_peer;
  logic [CONTEXTS-1:0][PAGE_W-1:0]           tag_page;
  logic [CONTEXTS-1:0][FILL_W-1:0]           fill;
  logic [CONTEXTS-1:0][AGE_W-1:0]            age;
  logic [CONTEXTS-1:0][BEATS-1:0]            written;
  logic [CONTEXTS-1:0]                       request;
  logic [CONTEXTS-1:0]                       request_fence;   // request cause fence, else timeout

  logic [CONTEXTS-1:0] open;
  logic [CONTEXTS-1:0] free;
  logic [CONTEXTS-1:0] tag_match;

  always_comb begin
    for (int index = 0; index < CONTEXTS; index++) begin
      open[index] = state[index] == CONTEXT_OPEN;
      free[index] = state[index] == CONTEXT_FREE;
      tag_match[index] = {tag_peer[index], tag_page[index]} == {head_peer, head_page};
    end
  end

  // WAYS OF THE HEAD SET
  logic [WAYS-1:0]              way_open;
  logic [WAYS-1:0]              way_free;
  logic [WAYS-1:0]              way_hit;
  logic [WAYS-1:0]              way_request;
  logic [WAYS-1:0]              way_request_fence;
  logic [WAYS-1:0][FILL_W-1:0]  way_fill;
  logic [WAYS-1:0][BEATS-1:0]   way_written;
  logic [2:0]                   set_index;

  always_comb begin
    way_open = '0;
    way_free = '0;
    way_hit = '0;
    way_request = '0;
    way_request_fence = '0;
    way_fill = '0;
    way_written = '0;
    set_index = '0;
    for (int set = 0; set < SETS; set++) begin
      if (head_set[set]) begin
        set_index = set_index | 3'(set);
      end
      for (int way = 0; way < WAYS; way++) begin
        if (head_set[set]) begin
          way_open[way] = way_open[way] | open[set*WAYS+way];
          way_free[way] = way_free[way] | free[set*WAYS+way];
          way_hit[way] = way_hit[way] | (open[set*WAYS+way] & tag_match[set*WAYS+way]);
          way_request[way] = way_request[way] | request[set*WAYS+way];
          way_request_fence[way] = way_request_fence[way] | request_fence[set*WAYS+way];
          way_fill[way] = way_fill[way] | fill[set*WAYS+way];
          way_written[way] = way_written[way] | written[set*WAYS+way];
        end
      end
    end
  end

  // FILL ADD
  logic [BEATS-1:0]             beat_bit;
  logic [WAYS-1:0][FILL_W-1:0]  way_sum;
  logic [WAYS-1:0][FILL_W-1:0]  way_new_fill;
  logic [WAYS-1:0][BEATS-1:0]   way_new_written;
  logic [WAYS-1:0]              way_full;
  logic [WAYS-1:0]              way_close;
  logic [WAYS-1:0]              way_first;

  assign beat_bit = BEATS'(1) << head_beat;

  // An open context holds at most 127 bytes and a store at most 32, so the sum never wraps.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_sum[way] = way_fill[way] + FILL_W'(head_count);
      way_full[way] = way_sum[way] >= FILL_FULL;
      way_new_fill[way] = way_full[way] ? FILL_FULL : way_sum[way];
      way_new_written[way] = way_written[way] | beat_bit;
      way_close[way] = way_full[way] | way_request[way];
      way_first[way] = !way_written[way][head_beat];
    end
  end

  // HIT, ALLOCATE OR EVICT
  logic hit;
  logic target_way;
  logic evict;
  logic close_on_write;
  logic store_close;
  cause_t store_cause;

  assign hit = |way_hit;

  // The hit way, else the lowest free way, else the lowest open way as the eviction victim.
  assign target_way = hit ? way_hit[1] : (!way_free[0] & (way_free[1] | !way_open[0]));

  // A waiting store evicts one context only. Evicting again on each waiting cycle would close the set's other open
  // context too.
  logic head_evicted;

  assign store_write = head_valid & (hit | (|way_free));
  assign evict = head_valid & !hit & !(|way_free) & (|way_open) & !head_evicted;

  always_ff @(posedge clk) begin
    if (core_reset || store_write) begin
      head_evicted <= 1'b0;
    end else if (evict) begin
      head_evicted <= 1'b1;
    end
  end
  assign close_on_write = target_way ? way_close[1] : way_close[0];
  assign store_close = (store_write & close_on_write) | evict;

  always_comb begin
    if (!store_write) begin
      store_cause = CAUSE_EVICT;
    end else if (way_full[target_way]) begin
      store_cause = CAUSE_FULL;
    end else if (way_request_fence[target_way]) begin
      store_cause = CAUSE_FENCE;
    end else begin
      store_cause = CAUSE_TIMEOUT;
    end
  end

  assign write_context = {set_index, target_way};
  assign write_first = way_first[target_way];

  // REQUESTED CLOSE
  // Applied only in a cycle in which the head store pushes nothing.
  logic [CONTEXTS-1:0] pending;
  logic [CONTEXTS-1:0] pending_first;
  logic [3:0]          pending_context;
  logic                request_close;

  assign pending = open & request;
  assign pending_first = pending & (~pending + CONTEXTS'(1));
  assign request_close = !store_close & (|pending);

  always_comb begin
    pending_context = '0;
    for (int index = 0; index < CONTEXTS; index++) begin
      if (pending_first[index]) begin
        pending_context = pending_context | 4'(index);
      end
    end
  end

  // FLUSH PUSH
  assign push = store_close | (|pending);
  assign push_context = store_close ? write_context : pending_context;
  assign push_cause = store_close ? store_cause : (|(pending_first & request_fence) ? CAUSE_FENCE : CAUSE_TIMEOUT);

  // Written flags as they stand after this cycle's update.
  logic [BEATS-1:0] store_written;
  logic [BEATS-1:0] pending_written;

  assign store_written = store_write ? way_new_written[target_way] : way_written[target_way];

  always_comb begin
    pending_written = '0;
    for (int index = 0; index < CONTEXTS; index++) begin
      pending_written = pending_written | (written[index] & {BEATS{pending_first[index]}});
    end
  end

  assign push_written = store_close ? store_written : pending_written;

  // CONTEXT UPDATE
  logic [CONTEXTS-1:0] selected;
  logic [CONTEXTS-1:0] write_here;
  logic [CONTEXTS-1:0] close_here;
  logic [CONTEXTS-1:0] free_here;
  logic [CONTEXTS-1:0] timed_out;

  always_comb begin
    for (int index = 0; index < CONTEXTS; index++) begin
      selected[index] = head_set[index/WAYS] & (target_way == 1'(index % WAYS));
      write_here[index] = store_write & selected[index];
      close_here[index] = (store_close & selected[index]) | (request_close & pending_first[index]);
      free_here[index] = free_valid & (free_context == 4'(index));
      timed_out[index] = (timeout != '0) & (age[index] >= timeout);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state <= {CONTEXTS{CONTEXT_FREE}};
      fill <= '0;
      age <= '0;
      written <= '0;
      request <= '0;
      request_fence <= '0;
    end else begin
      for (int index = 0; index < CONTEXTS; index++) begin
        if (free_here[index]) begin
          state[index] <= CONTEXT_FREE;
          fill[index] <= '0;
          age[index] <= '0;
          written[index] <= '0;
          request[index] <= 1'b0;
          request_fence[index] <= 1'b0;
        end else begin
          if (close_here[index]) begin
            state[index] <= CONTEXT_CLOSED;
          end else if (write_here[index]) begin
            state[index] <= CONTEXT_OPEN;
          end

          if (write_here[index]) begin
            fill[index] <= way_new_fill[index % WAYS];
            written[index] <= way_new_written[index % WAYS];
          end

          if (age_tick && open[index] && age[index] != '1) begin
            age[index] <= age[index] + AGE_W'(1);
          end

          // Fence wins over timeout, also over a timeout request already pending.
          if (open[index] && fence_flush) begin
            request[index] <= 1'b1;
            request_fence[index] <= 1'b1;
          end else if (open[index] && timed_out[index]) begin
            request[index] <= 1'b1;
          end
        end
      end
    end
  end

  // TAGS
  // A free way of the head set takes the head tag whether or not it is allocated, which keeps
  // the late hit decision out of the clock gate enable. Only open and closed tags are ever used.
  for (genvar index = 0; index < CONTEXTS; index++) begin : g_tag
    logic tag_clk;

    pag_clock_gate u_gate (
      .clk       (clk),
      .enable    (head_valid & head_set[index/WAYS] & free[index]),
      .reset     (core_reset),
      .scan_en   (scan_en),
      .gated_clk (tag_clk)
    );

    logic [PEER_W-1:0] peer;
    logic [PAGE_W-1:0] page;

    always_ff @(posedge tag_clk) begin
      peer <= head_peer;
      page <= head_page;
    end

    assign tag_peer[index] = peer;
    assign tag_page[index] = page;
  end

  // FLUSH AND READ SIDE
  assign flush_peer = tag_peer[flush_context];
  assign flush_page = tag_page[flush_context];
  assign lookup_written = written[lookup_context];
  assign all_free = &free;

endmodule
