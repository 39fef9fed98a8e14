// Put aggregator of one scale-up port: two store ports in, put-with-signal packets out.
module pag
  import pag_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,

  // STORE PORT A
  input  logic                  sa_valid,
  output logic                  sa_ready,
  input  logic [ADDR_W-1:0]     sa_addr,
  input  logic [DATA_W-1:0]     sa_data,
  input  logic [BE_W-1:0]       sa_be,
  input  logic                  sa_fence,

  // STORE PORT B
  input  logic                  sb_valid,
  output logic                  sb_ready,
  input  logic [ADDR_W-1:0]     sb_addr,
  input  logic [DATA_W-1:0]     sb_data,
  input  logic [BE_W-1:0]       sb_be,
  input  logic                  sb_fence,

  // EGRESS
  output logic                  eg_valid,
  input  logic                  eg_ready,
  output logic                  eg_sop,
  output logic                  eg_eop,
  output logic [HDR_W-1:0]      eg_hdr,
  output logic [DATA_W-1:0]     eg_data,
  output logic [BE_W-1:0]       eg_be,

  // REGISTER RING
  input  logic                  ring_in_valid,
  input  logic [RING_W-1:0]     ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_W-1:0]     ring_out_data,
  input  logic [RING_ID_W-1:0]  ring_id,

  // SCAN
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);

  // RESETS
  logic core_reset;
  logic ring_reset;
  logic ring_reset_core;

  pag_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_out  (core_reset)
  );

  pag_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .reset_out  (ring_reset)
  );

  pag_reset_sync u_ring_reset_core_sync (
    .clk        (clk),
    .reset_n_in (ring_rst_n),
    .reset_out  (ring_reset_core)
  );

  // CONFIGURATION FROM THE REGISTERS
  aperture_t [NUM_APERTURES-1:0] apertures;
  logic [AGE_W-1:0]              timeout;
  logic [15:0]                   prescale;

  // INGRESS
  logic         fire_a;
  logic         fire_b;
  logic         pair_push;
  logic         advance;
  logic         leave_a;
  logic         hold_b;
  logic         c1_valid_a;
  logic         c1_valid_b;
  steer_store_t c1_store_a;
  steer_store_t c1_store_b;

  assign pair_push = fire_a | fire_b;

  pag_ingress #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ingress_a (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .port_valid (sa_valid),
    .port_ready (sa_ready),
    .port_addr  (sa_addr),
    .port_data  (sa_data),
    .port_be    (sa_be),
    .port_fence (sa_fence),
    .hold       (1'b0),
    .fire       (fire_a),
    .pair_push  (pair_push),
    .advance    (advance),
    .leave      (leave_a),
    .apertures  (apertures),
    .c1_valid   (c1_valid_a),
    .c1_store   (c1_store_a)
  );

  pag_ingress #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ingress_b (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .port_valid (sb_valid),
    .port_ready (sb_ready),
    .port_addr  (sb_addr),
    .port_data  (sb_data),
    .port_be    (sb_be),
    .port_fence (sb_fence),
    .hold       (hold_b),
    .fire       (fire_b),
    .pair_push  (pair_push),
    .advance    (advance),
    .leave      (1'b0),
    .apertures  (apertures),
    .c1_valid   (c1_valid_b),
    .c1_store   (c1_store_b)
  );

  // STEER
  logic                 lane_a_valid;
  logic [2:0]           lane_a_bank;
  bank_store_t          lane_a_store;
  logic                 lane_b_valid;
  logic [2:0]           lane_b_bank;
  bank_store_t          lane_b_store;
  logic [NUM_BANKS-1:0] credit_return;
  logic                 credits_full;
  logic                 fence_issued;
  logic                 fence_hold;
  logic [1:0]           drop_count;

  pag_steer #(
    .NUM_BANKS (NUM_BANKS)
  ) u_steer (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .a_valid       (c1_valid_a),
    .a_store       (c1_store_a),
    .b_valid       (c1_valid_b),
    .b_store       (c1_store_b),
    .advance       (advance),
    .a_leave       (leave_a),
    .hold_b        (hold_b),
    .lane_a_valid  (lane_a_valid),
    .lane_a_bank   (lane_a_bank),
    .lane_a_store  (lane_a_store),
    .lane_b_valid  (lane_b_valid),
    .lane_b_bank   (lane_b_bank),
    .lane_b_store  (lane_b_store),
    .credit_return (credit_return),
    .credits_full  (credits_full),
    .fence_issued  (fence_issued),
    .fence_hold    (fence_hold),
    .drop_count    (drop_count)
  );

  // CROSSBAR
  logic [NUM_BANKS-1:0] bank_write_a;
  logic [NUM_BANKS-1:0] bank_write_b;
  bank_store_t          bank_store_a;
  bank_store_t          bank_store_b;

  pag_crossbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_crossbar (
    .lane_a_valid (lane_a_valid),
    .lane_a_bank  (lane_a_bank),
    .lane_a_store (lane_a_store),
    .lane_b_valid (lane_b_valid),
    .lane_b_bank  (lane_b_bank),
    .lane_b_store (lane_b_store),
    .bank_write_a (bank_write_a),
    .bank_write_b (bank_write_b),
    .bank_store_a (bank_store_a),
    .bank_store_b (bank_store_b)
  );

  // FLUSH CONTROL
  logic                 age_tick;
  logic                 fence_flush;
  logic [NUM_BANKS-1:0] bank_empty;
  logic                 egress_idle;

  pag_flush_control #(
    .NUM_BANKS (NUM_BANKS)
  ) u_flush_control (
    .clk          (clk),
    .core_reset   (core_reset),
    .prescale     (prescale),
    .age_tick     (age_tick),
    .fence_issued (fence_issued),
    .credits_full (credits_full),
    .bank_empty   (bank_empty),
    .egress_idle  (egress_idle),
    .fence_flush  (fence_flush),
    .fence_hold   (fence_hold)
  );

  // BANKS
  logic [NUM_BANKS-1:0]             flush_valid;
  flush_req_t [NUM_BANKS-1:0]       flush_req;
  logic [NUM_BANKS-1:0]             grant;
  logic [NUM_BANKS-1:0][DATA_W-1:0] read_data;
  logic [NUM_BANKS-1:0][BE_W-1:0]   read_be;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    pag_bank u_bank (
      .clk           (clk),
      .core_reset    (core_reset),
      .scan_en       (scan_en),
      .scan_mode     (scan_mode),
      .write_a       (bank_write_a[bank]),
      .store_a       (bank_store_a),
      .write_b       (bank_write_b[bank]),
      .store_b       (bank_store_b),
      .credit_return (credit_return[bank]),
      .age_tick      (age_tick),
      .timeout       (timeout),
      .fence_flush   (fence_flush),
      .empty         (bank_empty[bank]),
      .flush_valid   (flush_valid[bank]),
      .flush_req     (flush_req[bank]),
      .grant         (grant[bank]),
      .read_data     (read_data[bank]),
      .read_be       (read_be[bank])
    );
  end

  // EGRESS
  logic                  pt_request;
  logic                  pt_write;
  logic [PT_ROW_W-1:0]   pt_row;
  logic [63:0]           pt_write_data;
  logic                  pt_done;
  logic [63:0]           pt_read_data;
  logic                  packet_sent;
  cause_t                packet_cause;

  pag_egress #(
    .NUM_BANKS (NUM_BANKS)
  ) u_egress (
    .clk             (clk),
    .core_reset      (core_reset),
    .ring_reset_core (ring_reset_core),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .flush_valid     (flush_valid),
    .flush_req       (flush_req),
    .grant           (grant),
    .read_data       (read_data),
    .read_be         (read_be),
    .eg_valid        (eg_valid),
    .eg_ready        (eg_ready),
    .eg_sop          (eg_sop),
    .eg_eop          (eg_eop),
    .eg_hdr          (eg_hdr),
    .eg_data         (eg_data),
    .eg_be           (eg_be),
    .pt_request      (pt_request),
    .pt_write        (pt_write),
    .pt_row          (pt_row),
    .pt_write_data   (pt_write_data),
    .pt_done         (pt_done),
    .pt_read_data    (pt_read_data),
    .idle            (egress_idle),
    .packet_sent     (packet_sent),
    .packet_cause    (packet_cause)
  );

  // RING
  pag_ring #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ring (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .clk             (clk),
    .core_reset      (core_reset),
    .ring_reset_core (ring_reset_core),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_id         (ring_id),
    .apertures       (apertures),
    .timeout         (timeout),
    .prescale        (prescale),
    .pt_request      (pt_request),
    .pt_write        (pt_write),
    .pt_row          (pt_row),
    .pt_write_data   (pt_write_data),
    .pt_done         (pt_done),
    .pt_read_data    (pt_read_data),
    .accepted_a      (fire_a),
    .accepted_b      (fire_b),
    .drop_count      (drop_count),
    .packet_sent     (packet_sent),
    .packet_cause    (packet_cause)
  );

  // SCAN
  // Chains are stitched after placement; until then the outputs are tied low.
  assign scan_out = '0;

endmodule
