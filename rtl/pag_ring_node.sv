// Register ring node: forwards the ring, takes requests for this node and inserts their replies.
module pag_ring_node
  import pag_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_reset,
  input  logic                  scan_en,

  // RING
  input  logic                  ring_in_valid,
  input  logic [RING_W-1:0]     ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_W-1:0]     ring_out_data,
  input  logic [RING_ID_W-1:0]  ring_id,

  // CROSSING
  output logic                  request,
  output logic                  request_write,
  output logic [REG_ADDR_W-1:0] request_address,
  output logic [31:0]           request_data,
  input  logic                  acknowledge_sync,
  input  status_t               reply_status,
  input  logic [31:0]           reply_data
);

  // SLOT DECODE
  ring_msg_t incoming;
  logic      addressed;
  logic      waiting;
  logic      in_flight;
  logic      take;
  logic      refuse;
  logic      raise;
  logic      slot_open;
  logic      insert;
  logic      reply_taken;
  logic      reply_pending;

  assign incoming = ring_in_data;
  assign addressed = ring_in_valid & ~incoming.reply & (incoming.node == ring_id);

  // A request is refused only while another is in flight, from the slot that took it until its reply is captured.
  // One taken while the acknowledge of the previous handshake is still high waits for it to fall before the request
  // is raised.
  assign in_flight = waiting | request;
  assign take = addressed & ~in_flight & ~ring_reset;
  assign refuse = addressed & in_flight;
  assign raise = (take | waiting) & ~acknowledge_sync;
  assign slot_open = ~ring_in_valid | take;
  assign insert = reply_pending & slot_open;
  assign reply_taken = request & acknowledge_sync;

  // REQUEST BUNDLE
  // No reset, and the reset does not open the gate, so the bundle never moves under a responder that may be
  // capturing it. It loads only in a slot that takes a request, while the request is low.
  logic request_clock;

  pag_clock_gate u_request_gate (
    .clk       (ring_clk),
    .enable    (take),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write <= incoming.write;
    request_address <= incoming.address;
    request_data <= incoming.data;
  end

  // HANDSHAKE
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      waiting <= 1'b0;
    end else begin
      waiting <= (take | waiting) & acknowledge_sync;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request <= 1'b0;
    end else if (raise) begin
      request <= 1'b1;
    end else if (reply_taken) begin
      request <= 1'b0;
    end
  end

  // REPLY BUNDLE
  logic        reply_clock;
  status_t     held_status;
  logic [31:0] held_data;

  pag_clock_gate u_reply_gate (
    .clk       (ring_clk),
    .enable    (reply_taken),
    .reset     (ring_reset),
    .scan_en   (scan_en),
    .gated_clk (reply_clock)
  );

  always_ff @(posedge reply_clock) begin
    if (ring_reset) begin
      held_status <= STATUS_OK;
      held_data <= '0;
    end else begin
      held_status <= reply_status;
      held_data <= reply_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      reply_pending <= 1'b0;
    end else if (reply_taken) begin
      reply_pending <= 1'b1;
    end else if (insert) begin
      reply_pending <= 1'b0;
    end
  end

  // OUTGOING SLOT
  ring_msg_t reply_message;
  ring_msg_t busy_message;
  ring_msg_t outgoing;

  assign reply_message = '{
    reply:   1'b1,
    write:   request_write,
    status:  held_status,
    node:    ring_id,
    address: request_address,
    data:    held_data
  };

  assign busy_message = '{
    reply:   1'b1,
    write:   incoming.write,
    status:  STATUS_BUSY,
    node:    incoming.node,
    address: incoming.address,
    data:    32'd0
  };

  always_comb begin
    if (insert) begin
      outgoing = reply_message;
    end else if (refuse) begin
      outgoing = busy_message;
    end else begin
      outgoing = incoming;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= (ring_in_valid & ~take) | insert;
      ring_out_data <= outgoing;
    end
  end

endmodule
