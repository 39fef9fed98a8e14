// Egress beat queue, header queue and port register, with the completion of a started packet during a core reset.
module pag_egress_buffer
  import pag_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  power_reset,
  input  logic                  scan_en,

  // GATHERED BEAT
  input  logic                  gather_valid,
  input  logic                  gather_sop,
  input  logic                  gather_eop,
  input  logic [DATA_W-1:0]     gather_data,
  input  logic [BE_W-1:0]       gather_be,

  // HEADER OF THE GATHERED FIRST BEAT
  input  logic [PEER_W-1:0]     header_peer,
  input  logic [2:0]            header_beats,
  input  cause_t                header_cause,
  input  logic [15:0]           header_signal,
  input  logic [OFFSET_W-1:0]   header_address,

  // PORT
  output logic                  eg_valid,
  input  logic                  eg_ready,
  output logic                  eg_sop,
  output logic                  eg_eop,
  output logic [HDR_W-1:0]      eg_hdr,
  output logic [DATA_W-1:0]     eg_data,
  output logic [BE_W-1:0]       eg_be,

  // STATUS
  output logic                  stop,              // core reset or completion of a started packet
  output logic                  sop_loaded,
  output logic                  queue_empty,
  output logic [2:0]            remaining          // beats of the started packet still to leave the port
);

  localparam int DEPTH = 7;                        // with the port register, two full packets
  localparam int HEADER_DEPTH = 4;                 // the grant limit on packets in egress

  typedef struct packed {
    logic              sop;
    logic              eop;
    logic [BE_W-1:0]   be;
    logic [DATA_W-1:0] data;
  } beat_t;

  typedef struct packed {
    logic [PEER_W-1:0]   peer;
    logic [2:0]          beats;
    cause_t              cause;
    logic [15:0]         signal;
    logic [OFFSET_W-1:0] address;
  } header_t;

  // BYTE MASK
  logic [DATA_W-1:0] byte_mask;
  beat_t             arriving;
  header_t           arriving_header;

  for (genvar byte_index = 0; byte_index < BE_W; byte_index++) begin : g_mask
    assign byte_mask[8*byte_index +: 8] = {8{gather_be[byte_index]}};
  end

  assign arriving = '{
    sop:  gather_sop,
    eop:  gather_eop,
    be:   gather_be,
    data: gather_data & byte_mask
  };

  assign arriving_header = '{
    peer:    header_peer,
    beats:   header_beats,
    cause:   header_cause,
    signal:  header_signal,
    address: header_address
  };

  // CONTROL
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] count;
  logic [1:0] header_write_pointer;
  logic [1:0] header_read_pointer;
  logic [1:0] beats_left;                          // beats of the started packet not yet in the port register
  logic       draining;
  logic       take;
  logic       from_queue;
  logic       load_normal;
  logic       load_tail;
  logic       load;
  logic       push;
  logic       pop;
  beat_t      head;
  header_t    head_header;
  beat_t      next_beat;
  header_t    next_header;

  assign stop = core_reset || draining;
  assign take = !eg_valid || eg_ready;
  assign from_queue = (count != '0);
  assign load_normal = take && !stop && (from_queue || gather_valid);
  assign load_tail = take && stop && (beats_left != '0);
  assign load = load_normal || load_tail;
  assign pop = load_normal && from_queue;
  assign push = gather_valid && !(load_normal && !from_queue);

  // BEAT QUEUE
  beat_t stored_beats [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_beat
    logic  entry_clk;
    beat_t entry_beat;

    pag_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_pointer == 3'(entry))),
      .reset     (core_reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_beat <= arriving;
    end

    assign stored_beats[entry] = entry_beat;
  end

  // AND-OR select, since the 3-bit pointer could name an eighth entry that does not exist.
  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer == 3'(entry)) begin
        head = head | stored_beats[entry];
      end
    end
  end

  // HEADER QUEUE
  header_t stored_headers [HEADER_DEPTH];

  for (genvar entry = 0; entry < HEADER_DEPTH; entry++) begin : g_header
    logic    entry_clk;
    header_t entry_header;

    pag_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && gather_sop && (header_write_pointer == 2'(entry))),
      .reset     (core_reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_header <= arriving_header;
    end

    assign stored_headers[entry] = entry_header;
  end

  assign head_header = stored_headers[header_read_pointer];

  // POINTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      header_write_pointer <= '0;
      header_read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? '0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? '0 : read_pointer + 3'd1;
      end
      count <= count + {2'b0, push} - {2'b0, pop};
      if (push && gather_sop) begin
        header_write_pointer <= header_write_pointer + 2'd1;
      end
      if (pop && head.sop) begin
        header_read_pointer <= header_read_pointer + 2'd1;
      end
    end
  end

  // NEXT PORT BEAT
  // During a reset the rest of a started packet leaves as empty beats, whatever is queued for it.
  always_comb begin
    if (load_tail) begin
      next_beat = '{sop: 1'b0, eop: (beats_left == 2'd1), be: '0, data: '0};
      next_header = '0;
    end else if (from_queue) begin
      next_beat = head;
      next_header = head_header;
    end else begin
      next_beat = arriving;
      next_header = arriving_header;
    end
  end

  assign sop_loaded = load_normal && next_beat.sop;

  // PORT REGISTER
  // Only the power-up reset clears it. A core reset alone keeps the presented beat until it is taken.
  // It runs on the free clock with a hold multiplexer rather than behind a clock gate, because eg_ready decides the
  // load late in the cycle: as a clock gate's enable it missed setup by 61 ps after the clock tree (runs/r05),
  // where a register's data input has the clock tree's latency to spare.
  header_t port_header;

  always_ff @(posedge clk) begin
    if (power_reset) begin
      eg_sop <= 1'b0;
      eg_eop <= 1'b0;
      eg_be <= '0;
      eg_data <= '0;
      port_header <= '0;
    end else if (load) begin
      eg_sop <= next_beat.sop;
      eg_eop <= next_beat.eop;
      eg_be <= next_beat.be;
      eg_data <= next_beat.data;
      port_header <= next_beat.sop ? next_header : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (power_reset) begin
      eg_valid <= 1'b0;
      beats_left <= '0;
    end else begin
      eg_valid <= load || !take;
      if (load_tail) begin
        beats_left <= beats_left - 2'd1;
      end else if (load_normal && next_beat.sop) begin
        beats_left <= 2'(next_header.beats - 3'd1);
      end else if (load_normal) begin
        beats_left <= beats_left - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    draining <= core_reset || (draining && (beats_left != '0));
  end

  // The opcode bits follow eg_sop and the other header bits are zero on later beats.
  assign eg_hdr = make_header(port_header.peer, port_header.beats, port_header.cause, port_header.signal,
                              port_header.address) & {{8{eg_sop}}, {(HDR_W - 8){1'b1}}};

  // STATUS
  assign queue_empty = !from_queue;
  assign remaining = {1'b0, beats_left} + {2'b0, eg_valid};

endmodule
