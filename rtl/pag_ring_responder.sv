// Core side of the ring crossing: takes one request at a time, performs or refuses it and acknowledges.
module pag_ring_responder
  import pag_pkg::*;
(
  input  logic                  clk,
  input  logic                  ring_reset_core,
  input  logic                  core_reset,
  input  logic                  scan_en,

  // CROSSING
  input  logic                  request_sync,
  input  logic                  request_write,
  input  logic [REG_ADDR_W-1:0] request_address,
  input  logic [31:0]           request_data,
  output logic                  acknowledge,
  output status_t               reply_status,
  output logic [31:0]           reply_data,

  // REGISTER ACCESS
  output logic                  access_valid,
  output logic                  access_write,
  output logic [REG_ADDR_W-1:0] access_address,
  output logic [31:0]           access_data,
  input  logic [31:0]           read_data,
  input  logic                  bad_address,
  input  logic                  table_command,
  input  logic                  table_busy,
  input  logic                  table_write,
  input  logic                  table_done
);

  // STATE
  logic       deciding;
  logic       table_wait;
  logic [2:0] reset_tail;     // clk cycles left before a request is taken after a ring reset
  logic       idle;
  logic       start;

  assign idle = ~deciding & ~table_wait & ~acknowledge & (reset_tail == '0);
  assign start = idle & request_sync;

  // The node drops its request only when its own reset starts, which for the shortest ring reset is about when
  // this side leaves reset. The request is therefore ignored for seven clk cycles after the reset, so that an
  // aborted access is never started again. A new request is only delayed by it.
  always_ff @(posedge clk) begin
    if (ring_reset_core) begin
      reset_tail <= '1;
    end else if (reset_tail != '0) begin
      reset_tail <= reset_tail - 3'd1;
    end
  end

  // REQUEST CAPTURE
  logic capture_clock;

  pag_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (start),
    .reset     (ring_reset_core),
    .scan_en   (scan_en),
    .gated_clk (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    if (ring_reset_core) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
    end else begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  // DECISION
  logic table_blocked;
  logic perform;
  logic reply_now;
  logic table_reply;
  logic reply_load;

  // A table command waits while the table still holds an earlier command's access.
  assign table_blocked = table_command & table_busy;
  assign perform = deciding & ~core_reset & ~table_blocked;
  assign reply_now = deciding & (core_reset | (perform & ~table_command));
  assign table_reply = table_wait & table_done;
  assign reply_load = reply_now | table_reply;
  assign access_valid = perform;

  always_ff @(posedge clk) begin
    if (ring_reset_core) begin
      deciding <= 1'b0;
    end else if (start) begin
      deciding <= 1'b1;
    end else if (reply_now | perform) begin
      deciding <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_reset_core) begin
      table_wait <= 1'b0;
    end else if (perform & table_command) begin
      table_wait <= 1'b1;
    end else if (table_done) begin
      table_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_reset_core) begin
      acknowledge <= 1'b0;
    end else if (reply_load) begin
      acknowledge <= 1'b1;
    end else if (~request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // REPLY BUNDLE
  status_t     next_status;
  logic [31:0] next_data;

  // A table read that ends in a core reset is answered with the reset status, because the staging
  // registers are cleared instead of loaded.
  always_comb begin
    next_status = STATUS_OK;
    next_data = '0;
    if (table_wait) begin
      if (core_reset & ~table_write) begin
        next_status = STATUS_RESET;
      end
    end else if (core_reset) begin
      next_status = STATUS_RESET;
    end else if (bad_address) begin
      next_status = STATUS_BAD_ADDRESS;
    end else if (~access_write) begin
      next_data = read_data;
    end
  end

  // No reset, and the reset does not open the gate, so the bundle changes only when a reply is loaded. The ring
  // reset reaches this side before the node, which can still be capturing the bundle.
  logic reply_clock;

  pag_clock_gate u_reply_gate (
    .clk       (clk),
    .enable    (reply_load),
    .reset     (1'b0),
    .scan_en   (scan_en),
    .gated_clk (reply_clock)
  );

  always_ff @(posedge reply_clock) begin
    reply_status <= next_status;
    reply_data <= next_data;
  end

endmodule
