// Context bank: input queue, context update, payload and bitmap macros, flush queue and read sequencer.
module pag_bank
  import pag_pkg::*;
(
  input  logic              clk,
  input  logic              core_reset,
  input  logic              scan_en,
  input  logic              scan_mode,

  // CROSSBAR
  input  logic              write_a,
  input  bank_store_t       store_a,
  input  logic              write_b,
  input  bank_store_t       store_b,
  output logic              credit_return,

  // FLUSH CONTROL
  input  logic              age_tick,
  input  logic [AGE_W-1:0]  timeout,
  input  logic              fence_flush,
  output logic              empty,

  // EGRESS
  output logic              flush_valid,
  output flush_req_t        flush_req,
  input  logic              grant,
  output logic [DATA_W-1:0] read_data,
  output logic [BE_W-1:0]   read_be
);

  // INPUT QUEUE
  logic               head_valid;
  logic [SETS-1:0]    head_set;
  logic [PEER_W-1:0]  head_peer;
  logic [PAGE_W-1:0]  head_page;
  logic [1:0]         head_beat;
  logic [COUNT_W-1:0] head_count;
  logic [BE_W-1:0]    head_be;
  logic [DATA_W-1:0]  head_data;
  logic               store_write;

  pag_bank_queue u_queue (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .write_a    (write_a),
    .store_a    (store_a),
    .write_b    (write_b),
    .store_b    (store_b),
    .pop        (store_write),
    .head_valid (head_valid),
    .head_set   (head_set),
    .head_peer  (head_peer),
    .head_page  (head_page),
    .head_beat  (head_beat),
    .head_count (head_count),
    .head_be    (head_be),
    .head_data  (head_data)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= store_write;
    end
  end

  // CONTEXT TABLE
  logic             write_first;
  logic [3:0]       write_context;
  logic             push;
  logic [3:0]       push_context;
  cause_t           push_cause;
  logic [BEATS-1:0] push_written;
  logic [3:0]       flush_context;
  logic [BEATS-1:0] flush_written;
  logic [3:0]       lookup_context;
  logic [BEATS-1:0] lookup_written;
  logic             free_valid;
  logic [3:0]       free_context;
  logic             all_free;

  pag_context_table u_contexts (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_set       (head_set),
    .head_peer      (head_peer),
    .head_page      (head_page),
    .head_beat      (head_beat),
    .head_count     (head_count),
    .store_write    (store_write),
    .write_context  (write_context),
    .write_first    (write_first),
    .push           (push),
    .push_context   (push_context),
    .push_cause     (push_cause),
    .push_written   (push_written),
    .age_tick       (age_tick),
    .timeout        (timeout),
    .fence_flush    (fence_flush),
    .flush_context  (flush_context),
    .flush_peer     (flush_req.peer),
    .flush_page     (flush_req.page),
    .lookup_context (lookup_context),
    .lookup_written (lookup_written),
    .free_valid     (free_valid),
    .free_context   (free_context),
    .all_free       (all_free)
  );

  // A queued flush or a packet being read always holds a closed context, so all_free also
  // covers the flush queue and the sequencer.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      empty <= 1'b0;
    end else begin
      empty <= !head_valid & all_free;
    end
  end

  // MACRO WRITE REGISTERS
  logic              macro_write;
  logic              write_clk;
  logic [5:0]        write_row;
  logic [DATA_W-1:0] write_data;
  logic [BE_W-1:0]   write_be;
  logic [31:0]       bitmap_data;
  logic [31:0]       bitmap_mask;
  logic              bitmap_first;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      macro_write <= 1'b0;
    end else begin
      macro_write <= store_write;
    end
  end

  // Loaded for every head store, written or not, so the late hit decision stays off the gate enable.
  pag_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (head_valid),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row <= {write_context, head_beat};
    write_data <= head_data;
    write_be <= head_be;
    bitmap_data <= write_first ? head_be : '1;
    bitmap_mask <= write_first ? '1 : head_be;
    bitmap_first <= write_first;
  end

  // PAYLOAD AND BITMAP MACROS
  // A payload macro's clock runs only for a write with one of its eight bytes enabled, decoded from the write
  // registers so that the late hit decision gains no load.
  logic [DATA_W-1:0] payload_mask;
  logic [3:0]        payload_write;
  logic [63:0]       payload_read_0;
  logic [63:0]       payload_read_1;
  logic [63:0]       payload_read_2;
  logic [63:0]       payload_read_3;
  logic [63:0]       bitmap_read;
  logic              read_enable;
  logic [5:0]        read_address;

  always_comb begin
    for (int index = 0; index < BE_W; index++) begin
      payload_mask[index*8 +: 8] = {8{write_be[index]}};
    end
    for (int macro = 0; macro < 4; macro++) begin
      payload_write[macro] = macro_write & (|write_be[macro*8 +: 8]);
    end
  end

  pag_regfile u_payload_0 (
    .clk                (clk),
    .scan_en            (scan_en),
    .write_clock_enable (payload_write[0]),
    .write_enable       (macro_write),
    .write_address      (write_row),
    .write_data         (write_data[63:0]),
    .write_mask         (payload_mask[63:0]),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (payload_read_0)
  );

  pag_regfile u_payload_1 (
    .clk                (clk),
    .scan_en            (scan_en),
    .write_clock_enable (payload_write[1]),
    .write_enable       (macro_write),
    .write_address      (write_row),
    .write_data         (write_data[127:64]),
    .write_mask         (payload_mask[127:64]),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (payload_read_1)
  );

  pag_regfile u_payload_2 (
    .clk                (clk),
    .scan_en            (scan_en),
    .write_clock_enable (payload_write[2]),
    .write_enable       (macro_write),
    .write_address      (write_row),
    .write_data         (write_data[191:128]),
    .write_mask         (payload_mask[191:128]),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (payload_read_2)
  );

  pag_regfile u_payload_3 (
    .clk                (clk),
    .scan_en            (scan_en),
    .write_clock_enable (payload_write[3]),
    .write_enable       (macro_write),
    .write_address      (write_row),
    .write_data         (write_data[255:192]),
    .write_mask         (payload_mask[255:192]),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (payload_read_3)
  );

  // Bits 63:32 are unused and cleared by the full-mask first write of each beat.
  pag_regfile u_bitmap (
    .clk                (clk),
    .scan_en            (scan_en),
    .write_clock_enable (macro_write),
    .write_enable       (macro_write),
    .write_address      (write_row),
    .write_data         ({32'd0, bitmap_data}),
    .write_mask         ({{32{bitmap_first}}, bitmap_mask}),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (bitmap_read)
  );

  // FLUSH QUEUE
  cause_t flush_cause;

  pag_flush_fifo u_flush_fifo (
    .clk            (clk),
    .core_reset     (core_reset),
    .push           (push),
    .push_context   (push_context),
    .push_cause     (push_cause),
    .push_written   (push_written),
    .lookup_context (lookup_context),
    .lookup_written (lookup_written),
    .pop            (grant),
    .head_valid     (flush_valid),
    .head_context   (flush_context),
    .head_cause     (flush_cause),
    .head_written   (flush_written)
  );

  // Highest written beat plus one.
  always_comb begin
    flush_req.beats = 3'd1;
    for (int index = 1; index < BEATS; index++) begin
      if (flush_written[index]) begin
        flush_req.beats = 3'(index + 1);
      end
    end
  end

  assign flush_req.cause = flush_cause;

  // READ SEQUENCER
  logic reading;
  logic beat_written;

  pag_read_sequencer u_read_sequencer (
    .clk          (clk),
    .core_reset   (core_reset),
    .grant        (grant),
    .head_context (flush_context),
    .head_written (flush_written),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .reading      (reading),
    .beat_written (beat_written),
    .free_valid   (free_valid),
    .free_context (free_context)
  );

  // READ DATA
  // Registered at the bank's foot, because a gather straight from the macros of the end banks does not fit one
  // cycle. An idle bank drives zero, so the gather is an OR. In scan mode the registers load zero whenever they are
  // clocked, so no scan capture depends on the macros' contents (plan, Scan mode).
  logic read_loaded;
  logic read_clk;
  logic read_select;

  assign read_select = reading & ~scan_mode;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_loaded <= 1'b0;
    end else begin
      read_loaded <= reading;
    end
  end

  pag_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (reading | read_loaded),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= {payload_read_3, payload_read_2, payload_read_1, payload_read_0} & {DATA_W{read_select}};
    read_be <= bitmap_read[31:0] & {BE_W{beat_written & read_select}};
  end

endmodule
