// Egress: bank arbitration, read data gather, packet build with the peer table, and the packet port.
module pag_egress
  import pag_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                             clk,
  input  logic                             core_reset,
  input  logic                             ring_reset_core,
  input  logic                             scan_en,
  input  logic                             scan_mode,

  // BANKS
  input  logic [NUM_BANKS-1:0]             flush_valid,
  input  flush_req_t [NUM_BANKS-1:0]       flush_req,
  output logic [NUM_BANKS-1:0]             grant,
  input  logic [NUM_BANKS-1:0][DATA_W-1:0] read_data,
  input  logic [NUM_BANKS-1:0][BE_W-1:0]   read_be,

  // PORT
  output logic                             eg_valid,
  input  logic                             eg_ready,
  output logic                             eg_sop,
  output logic                             eg_eop,
  output logic [HDR_W-1:0]                 eg_hdr,
  output logic [DATA_W-1:0]                eg_data,
  output logic [BE_W-1:0]                  eg_be,

  // RING ACCESS TO THE PEER TABLE
  input  logic                             pt_request,
  input  logic                             pt_write,
  input  logic [PT_ROW_W-1:0]              pt_row,
  input  logic [63:0]                      pt_write_data,
  output logic                             pt_done,
  output logic [63:0]                      pt_read_data,

  // STATUS
  output logic                             idle,
  output logic                             packet_sent,
  output cause_t                           packet_cause
);

  // A packet is granted only when all its beats fit in the beat queue and the port register, together with the beats
  // granted before it and not yet taken by the port. A beat that the port takes in the grant cycle frees its place, and
  // the queue still cannot overflow if eg_ready falls right after.
  localparam logic [3:0] GRANT_ROOM = 4'd8;
  localparam logic [2:0] PACKET_LIMIT = 3'd4;

  // RESETS
  // Power-up overlaps both resets. Only then is the state of a started packet cleared.
  logic power_reset;

  assign power_reset = core_reset && ring_reset_core;

  // ARBITRATION
  logic                 stop;
  logic                 ring_waiting;
  logic [2:0]           read_left;              // beats of the granted packet still to be read
  logic [3:0]           outstanding;            // beats granted and not yet taken by the port
  logic [2:0]           packets_pending;        // packets granted whose first beat is not yet in the port register
  logic                 clear;                  // every grant condition but room
  logic [NUM_BANKS-1:0] fits_held;              // the bank's packet fits if the port takes no beat this cycle
  logic [NUM_BANKS-1:0] fits_taken;             // the bank's packet fits if the port takes a beat this cycle
  logic                 start_held;
  logic                 start_taken;
  logic                 start;
  logic [NUM_BANKS-1:0] select;
  flush_req_t           winner;
  flush_req_t           request;
  logic                 request_clk;
  logic                 accepted;
  logic                 sop_loaded;
  logic [2:0]           remaining;

  // Grants are at least two cycles apart, so each packet's read and write-back both find the single table port.
  assign clear = !stop && !(|grant) && (read_left <= 3'd1) &&
                 (packets_pending < PACKET_LIMIT) && !ring_waiting;
  assign accepted = eg_valid && eg_ready;

  pag_bank_arbiter #(
    .NUM_BANKS (NUM_BANKS)
  ) u_arbiter (
    .clk        (clk),
    .core_reset (core_reset),
    .request    (flush_valid),
    .allow      (start),
    .select     (select)
  );

  // ROOM
  // Both outcomes of the grant are formed from registers, and eg_ready, which arrives late, only picks one.
  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      fits_held[bank] = outstanding + {1'b0, flush_req[bank].beats} <= GRANT_ROOM;
      fits_taken[bank] = outstanding + {1'b0, flush_req[bank].beats} <= GRANT_ROOM + 4'd1;
    end
  end

  assign start_held = clear && (|(select & fits_held));
  assign start_taken = clear && (|(select & fits_taken));
  assign start = accepted ? start_taken : start_held;

  always_comb begin
    winner = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (select[bank]) begin
        winner = winner | flush_req[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      grant <= '0;
    end else begin
      grant <= select & {NUM_BANKS{start}};
    end
  end

  // The request register loads on start_taken, which covers every grant and keeps eg_ready out of the gate enable.
  // A load without a grant comes no earlier than the end of the cycle after a grant cycle, the builder's last use.
  pag_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (start_taken),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request <= winner;
  end

  // BEAT ACCOUNTING
  logic [3:0] outstanding_held;
  logic [3:0] outstanding_taken;

  assign outstanding_held = outstanding + (start_held ? {1'b0, winner.beats} : 4'd0);
  assign outstanding_taken = outstanding + (start_taken ? {1'b0, winner.beats} : 4'd0) - 4'd1;

  always_ff @(posedge clk) begin
    if (power_reset) begin
      outstanding <= '0;
    end else if (stop) begin
      outstanding <= {1'b0, remaining} - {3'b0, accepted};
    end else if (accepted) begin
      outstanding <= outstanding_taken;
    end else begin
      outstanding <= outstanding_held;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      packets_pending <= '0;
    end else begin
      packets_pending <= packets_pending + {2'b0, start} - {2'b0, sop_loaded};
    end
  end

  // READ SEQUENCE
  logic arrive_valid;
  logic arrive_sop;
  logic arrive_eop;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_left <= '0;
    end else if (start) begin
      read_left <= winner.beats;
    end else if (read_left != '0) begin
      read_left <= read_left - 3'd1;
    end
  end

  // The banks register their read data, so a beat reaches the gather two cycles after its read.
  logic read_valid;
  logic read_sop;
  logic read_eop;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      read_valid <= (read_left != '0);
      arrive_valid <= read_valid;
    end
    read_sop <= |grant;
    read_eop <= (read_left == 3'd1);
    arrive_sop <= read_sop;
    arrive_eop <= read_eop;
  end

  // GATHER
  logic [DATA_W-1:0] gather_data_next;
  logic [BE_W-1:0]   gather_be_next;
  logic [DATA_W-1:0] gather_data;
  logic [BE_W-1:0]   gather_be;
  logic              gather_valid;
  logic              gather_sop;
  logic              gather_eop;
  logic              gather_clk;

  always_comb begin
    gather_data_next = '0;
    gather_be_next = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      gather_data_next = gather_data_next | read_data[bank];
      gather_be_next = gather_be_next | read_be[bank];
    end
  end

  pag_clock_gate u_gather_gate (
    .clk       (clk),
    .enable    (arrive_valid),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_data <= gather_data_next;
    gather_be <= gather_be_next;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= arrive_valid;
    end
    gather_sop <= arrive_sop;
    gather_eop <= arrive_eop;
  end

  // PEER TABLE
  logic                table_enable;
  logic                table_write;
  logic [PT_ROW_W-1:0] table_address;
  logic [63:0]         table_write_data;
  logic [63:0]         table_read_data;

  pag_peer_ram u_peer_table (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (table_enable),
    .write_enable (table_write),
    .address      (table_address),
    .write_data   (table_write_data),
    .read_data    (table_read_data)
  );

  // PACKET BUILDER
  logic [PEER_W-1:0]   header_peer;
  logic [2:0]          header_beats;
  cause_t              header_cause;
  logic [15:0]         header_signal;
  logic [OFFSET_W-1:0] header_address;

  pag_packet_builder u_builder (
    .clk              (clk),
    .core_reset       (core_reset),
    .power_reset      (power_reset),
    .ring_reset_core  (ring_reset_core),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .read_start       (|grant),
    .request          (request),
    .header_peer      (header_peer),
    .header_beats     (header_beats),
    .header_cause     (header_cause),
    .header_signal    (header_signal),
    .header_address   (header_address),
    .table_enable     (table_enable),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data),
    .pt_request       (pt_request),
    .pt_write         (pt_write),
    .pt_row           (pt_row),
    .pt_write_data    (pt_write_data),
    .pt_done          (pt_done),
    .pt_read_data     (pt_read_data),
    .ring_waiting     (ring_waiting)
  );

  // OUTPUT QUEUE AND PORT
  logic queue_empty;

  pag_egress_buffer u_buffer (
    .clk            (clk),
    .core_reset     (core_reset),
    .power_reset    (power_reset),
    .scan_en        (scan_en),
    .gather_valid   (gather_valid),
    .gather_sop     (gather_sop),
    .gather_eop     (gather_eop),
    .gather_data    (gather_data),
    .gather_be      (gather_be),
    .header_peer    (header_peer),
    .header_beats   (header_beats),
    .header_cause   (header_cause),
    .header_signal  (header_signal),
    .header_address (header_address),
    .eg_valid       (eg_valid),
    .eg_ready       (eg_ready),
    .eg_sop         (eg_sop),
    .eg_eop         (eg_eop),
    .eg_hdr         (eg_hdr),
    .eg_data        (eg_data),
    .eg_be          (eg_be),
    .stop           (stop),
    .sop_loaded     (sop_loaded),
    .queue_empty    (queue_empty),
    .remaining      (remaining)
  );

  // STATUS
  always_ff @(posedge clk) begin
    idle <= !start && (read_left == '0) && !read_valid && !arrive_valid && !gather_valid && queue_empty && (remaining == '0);
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      packet_sent <= 1'b0;
    end else begin
      packet_sent <= accepted && eg_sop;
    end
    packet_cause <= cause_t'(eg_hdr[109:108]);
  end

endmodule
