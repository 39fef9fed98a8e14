// First-in first-out queue of closed contexts waiting for flush, with a registered head.
module pag_flush_fifo
  import pag_pkg::*;
(
  input  logic             clk,
  input  logic             core_reset,

  // PUSH
  input  logic             push,
  input  logic [3:0]       push_context,
  input  cause_t           push_cause,
  input  logic [BEATS-1:0] push_written,

  // WRITTEN FLAGS OF THE NEXT STORED CONTEXT
  output logic [3:0]       lookup_context,
  input  logic [BEATS-1:0] lookup_written,

  // HEAD
  input  logic             pop,
  output logic             head_valid,
  output logic [3:0]       head_context,
  output cause_t           head_cause,
  output logic [BEATS-1:0] head_written
);

  // Every queued context is closed and a context is queued once, so CONTEXTS entries never overflow.
  // The written flags of a closed context no longer change, so the stored entries leave them in the
  // context table and only the registered head carries them.
  typedef struct packed {
    logic [3:0] context_id;
    cause_t     cause;
  } entry_t;

  // STORAGE
  entry_t     entries [CONTEXTS];
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic       stored;
  logic       load_head;
  logic       take_stored;
  logic       store_push;

  assign stored = write_pointer != read_pointer;
  assign lookup_context = entries[read_pointer[3:0]].context_id;
  assign load_head = !head_valid | pop;
  assign take_stored = load_head & stored;
  assign store_push = push & !(load_head & !stored);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (store_push) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (take_stored) begin
        read_pointer <= read_pointer + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_push) begin
      entries[write_pointer[3:0]] <= '{context_id: push_context, cause: push_cause};
    end
  end

  // HEAD REGISTER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_valid <= 1'b0;
      head_context <= '0;
      head_cause <= CAUSE_FULL;
      head_written <= '0;
    end else if (load_head) begin
      if (stored) begin
        head_valid <= 1'b1;
        head_context <= lookup_context;
        head_cause <= entries[read_pointer[3:0]].cause;
        head_written <= lookup_written;
      end else begin
        head_valid <= push;
        head_context <= push_context;
        head_cause <= push_cause;
        head_written <= push_written;
      end
    end
  end

endmodule
