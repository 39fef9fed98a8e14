// Register ring: the node on the ring clock, the request and acknowledge crossing, and the core-side registers.
module pag_ring
  import pag_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                          ring_clk,
  input  logic                          ring_reset,
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          ring_reset_core,
  input  logic                          scan_en,

  // RING
  input  logic                          ring_in_valid,
  input  logic [RING_W-1:0]             ring_in_data,
  output logic                          ring_out_valid,
  output logic [RING_W-1:0]             ring_out_data,
  input  logic [RING_ID_W-1:0]          ring_id,

  // CONFIGURATION
  output aperture_t [NUM_APERTURES-1:0] apertures,
  output logic [AGE_W-1:0]              timeout,
  output logic [15:0]                   prescale,

  // PEER TABLE
  output logic                          pt_request,
  output logic                          pt_write,
  output logic [PT_ROW_W-1:0]           pt_row,
  output logic [63:0]                   pt_write_data,
  input  logic                          pt_done,
  input  logic [63:0]                   pt_read_data,

  // EVENTS
  input  logic                          accepted_a,
  input  logic                          accepted_b,
  input  logic [1:0]                    drop_count,
  input  logic                          packet_sent,
  input  cause_t                        packet_cause
);

  // RING NODE
  logic                  request;
  logic                  request_write;
  logic [REG_ADDR_W-1:0] request_address;
  logic [31:0]           request_data;
  logic                  acknowledge;
  logic                  acknowledge_sync;
  status_t               reply_status;
  logic [31:0]           reply_data;

  pag_ring_node u_node (
    .ring_clk         (ring_clk),
    .ring_reset       (ring_reset),
    .scan_en          (scan_en),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .ring_id          (ring_id),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge_sync (acknowledge_sync),
    .reply_status     (reply_status),
    .reply_data       (reply_data)
  );

  // CROSSING
  logic request_sync;

  pag_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  pag_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // RESPONDER
  logic                  access_valid;
  logic                  access_write;
  logic [REG_ADDR_W-1:0] access_address;
  logic [31:0]           access_data;
  logic [31:0]           read_data;
  logic                  bad_address;
  logic                  table_command;
  logic                  table_busy;

  pag_ring_responder u_responder (
    .clk             (clk),
    .ring_reset_core (ring_reset_core),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .request_sync    (request_sync),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .reply_status    (reply_status),
    .reply_data      (reply_data),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .read_data       (read_data),
    .bad_address     (bad_address),
    .table_command   (table_command),
    .table_busy      (table_busy),
    .table_write     (pt_write),
    .table_done      (pt_done)
  );

  // REGISTERS
  pag_registers #(
    .NUM_BANKS (NUM_BANKS)
  ) u_registers (
    .clk             (clk),
    .core_reset      (core_reset),
    .ring_reset_core (ring_reset_core),
    .scan_en         (scan_en),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .read_data       (read_data),
    .bad_address     (bad_address),
    .table_command   (table_command),
    .table_busy      (table_busy),
    .apertures       (apertures),
    .timeout         (timeout),
    .prescale        (prescale),
    .pt_request      (pt_request),
    .pt_write        (pt_write),
    .pt_row          (pt_row),
    .pt_write_data   (pt_write_data),
    .pt_done         (pt_done),
    .pt_read_data    (pt_read_data),
    .accepted_a      (accepted_a),
    .accepted_b      (accepted_b),
    .drop_count      (drop_count),
    .packet_sent     (packet_sent),
    .packet_cause    (packet_cause)
  );

endmodule
