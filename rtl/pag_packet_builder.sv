// Peer table lookup, signal counter update and header fields of each packet, and the ring's table access.
module pag_packet_builder
  import pag_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  power_reset,
  input  logic                  ring_reset_core,
  input  logic                  scan_en,
  input  logic                  scan_mode,

  // PACKETS
  input  logic                  read_start,        // grant cycle of a packet
  input  flush_req_t            request,
  output logic [PEER_W-1:0]     header_peer,
  output logic [2:0]            header_beats,
  output cause_t                header_cause,
  output logic [15:0]           header_signal,
  output logic [OFFSET_W-1:0]   header_address,

  // PEER TABLE MACRO
  output logic                  table_enable,
  output logic                  table_write,
  output logic [PT_ROW_W-1:0]   table_address,
  output logic [63:0]           table_write_data,
  input  logic [63:0]           table_read_data,

  // RING ACCESS
  input  logic                  pt_request,
  input  logic                  pt_write,
  input  logic [PT_ROW_W-1:0]   pt_row,
  input  logic [63:0]           pt_write_data,
  output logic                  pt_done,
  output logic [63:0]           pt_read_data,
  output logic                  ring_waiting
);

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_ACCESS,
    RING_CAPTURE,
    RING_RELEASE
  } ring_state_t;

  ring_state_t ring_state;
  logic        ring_access;

  // LOOKUP
  logic lookup_valid;                  // table data of the packet granted last cycle is at the macro output

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= read_start;
    end
  end

  // WRITE-BACK AND BYPASS
  // The write-back register is also the bypass. It always holds the newest value of its row, because every packet
  // update and every ring write of that row passes through it.
  logic                writeback_pending;
  logic                bypass_valid;
  logic [PT_ROW_W-1:0] writeback_row;
  logic [15:0]         writeback_signal;
  logic [OFFSET_W-1:0] writeback_base;
  logic                bypass_hit;
  peer_row_t           current_row;
  logic                update;
  logic                ring_bypass;
  logic                writeback_fire;
  logic                writeback_clk;

  assign bypass_hit = bypass_valid && (writeback_row == request.peer);
  // In scan mode the write-back registers load from themselves, never from the table (plan, Scan mode).
  assign current_row = (bypass_hit | scan_mode) ? {writeback_signal, writeback_base} : table_read_data;
  assign update = lookup_valid;
  assign ring_bypass = ring_access && pt_write && bypass_valid && (writeback_row == pt_row);

  assign writeback_fire = writeback_pending && !read_start;

  pag_clock_gate u_writeback_gate (
    .clk       (clk),
    .enable    (update | ring_bypass),
    .reset     (power_reset),
    .scan_en   (scan_en),
    .gated_clk (writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    if (update) begin
      writeback_row <= request.peer;
      writeback_signal <= current_row.signal + 16'd1;
      writeback_base <= current_row.remote_base;
    end else begin
      writeback_row <= pt_row;
      writeback_signal <= pt_write_data[63:48];
      writeback_base <= pt_write_data[47:0];
    end
  end

  always_ff @(posedge clk) begin
    if (power_reset) begin
      writeback_pending <= 1'b0;
      bypass_valid <= 1'b0;
    end else if (update) begin
      writeback_pending <= 1'b1;
      bypass_valid <= 1'b1;
    end else if (writeback_fire) begin
      writeback_pending <= 1'b0;
    end
  end

  // HEADER FIELDS
  logic [PAGE_W-1:0] build_page;
  logic [2:0]        build_beats;
  cause_t            build_cause;
  logic              build_clk;

  pag_clock_gate u_build_gate (
    .clk       (clk),
    .enable    (update),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (build_clk)
  );

  always_ff @(posedge build_clk) begin
    build_page <= request.page;
    build_beats <= request.beats;
    build_cause <= request.cause;
  end

  assign header_peer = writeback_row;
  assign header_beats = build_beats;
  assign header_cause = build_cause;
  assign header_signal = writeback_signal;
  assign header_address = {writeback_base[OFFSET_W-1:7] + build_page, writeback_base[6:0]};

  // RING ACCESS
  // A waiting ring access stops new grants, and starts once no packet reads, updates or writes back the table.
  logic table_quiet;
  logic capture_clk;

  assign table_quiet = !read_start && !lookup_valid && !writeback_pending;
  assign ring_access = (ring_state == RING_ACCESS);
  assign ring_waiting = pt_request && (ring_state != RING_RELEASE);

  always_ff @(posedge clk) begin
    if (ring_reset_core) begin
      ring_state <= RING_IDLE;
      pt_done <= 1'b0;
    end else begin
      pt_done <= (ring_access && pt_write) || (ring_state == RING_CAPTURE);
      case (ring_state)
        RING_IDLE: begin
          if (pt_request && table_quiet) begin
            ring_state <= RING_ACCESS;
          end
        end
        RING_ACCESS: begin
          if (pt_write) begin
            ring_state <= RING_RELEASE;
          end else begin
            ring_state <= RING_CAPTURE;
          end
        end
        RING_CAPTURE: begin
          ring_state <= RING_RELEASE;
        end
        RING_RELEASE: begin
          if (!pt_request) begin
            ring_state <= RING_IDLE;
          end
        end
        default: begin
          ring_state <= RING_IDLE;
        end
      endcase
    end
  end

  // In scan mode the gate stays shut, its reset term included, so pt_read_data keeps its shifted value in capture.
  pag_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    ((ring_state == RING_CAPTURE) & ~scan_mode),
    .reset     (ring_reset_core & ~scan_mode),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    pt_read_data <= table_read_data;
  end

  // TABLE PORT
  // The packet read comes first, then a ring access, then the write-back. A ring access never meets a write-back.
  assign table_enable = read_start || ring_access || writeback_fire;
  assign table_write = !read_start && (!ring_access || pt_write);
  assign table_address = read_start ? request.peer : (ring_access ? pt_row : writeback_row);
  assign table_write_data = ring_access ? pt_write_data : {writeback_signal, writeback_base};

endmodule
