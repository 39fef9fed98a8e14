// Configuration registers, apertures, event counters and the peer table access of the ring.
module pag_registers
  import pag_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          ring_reset_core,
  input  logic                          scan_en,

  // ACCESS
  input  logic                          access_valid,
  input  logic                          access_write,
  input  logic [REG_ADDR_W-1:0]         access_address,
  input  logic [31:0]                   access_data,
  output logic [31:0]                   read_data,
  output logic                          bad_address,
  output logic                          table_command,
  output logic                          table_busy,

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

  localparam logic [31:0] CONFIG_VALUE = {20'd0, 4'(QUEUE_DEPTH), 4'd0, 4'(NUM_BANKS)};
  localparam int FIELDS = 7;
  localparam int FIELD_BASE_LOW = 0;
  localparam int FIELD_BASE_HIGH = 1;
  localparam int FIELD_MASK_LOW = 2;
  localparam int FIELD_MASK_HIGH = 3;
  localparam int FIELD_REMOTE_LOW = 4;
  localparam int FIELD_REMOTE_HIGH = 5;
  localparam int FIELD_CONTROL = 6;
  localparam int COUNT_DROPPED = 2;
  localparam int COUNT_FULL = 4;
  localparam logic [31:0] COMMAND_WRITE = 32'd1;
  localparam logic [31:0] COMMAND_READ = 32'd2;

  // ADDRESS DECODE
  logic write_strobe;
  logic counter_select;
  logic aperture_select;
  logic command_value;
  logic aperture_write;

  assign write_strobe = access_valid & access_write;
  assign counter_select = access_address[7:3] == REG_COUNT_BASE[7:3];
  assign aperture_select = access_address[7:6] == REG_APERTURE[7:6];
  assign aperture_write = write_strobe & aperture_select;
  assign command_value = (access_data == COMMAND_WRITE) | (access_data == COMMAND_READ);
  assign table_command = access_write & (access_address == REG_PT_COMMAND) & command_value;

  // TIMEOUT AND PRESCALE
  logic prescale_clock;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      timeout <= TIMEOUT_RESET;
    end else if (write_strobe & (access_address == REG_TIMEOUT)) begin
      timeout <= access_data[AGE_W-1:0];
    end
  end

  pag_clock_gate u_prescale_gate (
    .clk       (clk),
    .enable    (write_strobe & (access_address == REG_PRESCALE)),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (prescale_clock)
  );

  always_ff @(posedge prescale_clock) begin
    if (core_reset) begin
      prescale <= PRESCALE_RESET;
    end else begin
      prescale <= access_data[15:0];
    end
  end

  // PEER TABLE STAGING
  logic [PT_ROW_W-1:0] table_row;
  logic [31:0]         table_low;
  logic [31:0]         table_high;
  logic                table_read_done;
  logic                write_low;
  logic                write_high;
  logic                low_clock;
  logic                high_clock;

  assign table_read_done = pt_done & ~pt_write;
  assign write_low = write_strobe & (access_address == REG_PT_LOW);
  assign write_high = write_strobe & (access_address == REG_PT_HIGH);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      table_row <= '0;
    end else if (write_strobe & (access_address == REG_PT_ROW)) begin
      table_row <= access_data[PT_ROW_W-1:0];
    end
  end

  pag_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (write_low | table_read_done),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (low_clock)
  );

  pag_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (write_high | table_read_done),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (high_clock)
  );

  // A ring write takes priority over a table read result.
  always_ff @(posedge low_clock) begin
    if (core_reset) begin
      table_low <= '0;
    end else if (write_low) begin
      table_low <= access_data;
    end else begin
      table_low <= pt_read_data[31:0];
    end
  end

  always_ff @(posedge high_clock) begin
    if (core_reset) begin
      table_high <= '0;
    end else if (write_high) begin
      table_high <= access_data;
    end else begin
      table_high <= pt_read_data[63:32];
    end
  end

  // PEER TABLE COMMAND
  // The request is cleared by the ring reset, which returns the packet builder's side of the handshake to idle at the
  // same edge, so an access aborted by a ring reset holds off no packet. The core reset alone does not clear it, so an
  // access that has started completes its handshake with egress through a core reset.
  logic power_reset;
  logic launch;
  logic command_clock;

  assign power_reset = core_reset & ring_reset_core;
  assign launch = access_valid & table_command;
  assign table_busy = pt_request;

  always_ff @(posedge clk) begin
    if (ring_reset_core) begin
      pt_request <= 1'b0;
    end else if (launch) begin
      pt_request <= 1'b1;
    end else if (pt_done) begin
      pt_request <= 1'b0;
    end
  end

  pag_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (launch),
    .reset     (power_reset),
    .scan_en   (scan_en),
    .gated_clk (command_clock)
  );

  always_ff @(posedge command_clock) begin
    if (power_reset) begin
      pt_write <= 1'b0;
      pt_row <= '0;
      pt_write_data <= '0;
    end else begin
      pt_write <= access_data == COMMAND_WRITE;
      pt_row <= table_row;
      pt_write_data <= {table_high, table_low};
    end
  end

  // APERTURES
  for (genvar index = 0; index < NUM_APERTURES; index++) begin : g_aperture
    logic [FIELDS-1:0]  field_clock;
    logic [31:0]        base_low;
    logic [31:0]        base_high;
    logic [31:0]        mask_low;
    logic [31:0]        mask_high;
    logic [31:0]        remote_low;
    logic [15:0]        remote_high;
    logic               enable;
    logic [PEER_W-1:0]  peer;

    for (genvar field = 0; field < FIELDS; field++) begin : g_field
      logic field_write;

      assign field_write = aperture_write & (access_address[5:3] == index) & (access_address[2:0] == field);

      pag_clock_gate u_gate (
        .clk       (clk),
        .enable    (field_write),
        .reset     (core_reset),
        .scan_en   (scan_en),
        .gated_clk (field_clock[field])
      );
    end

    always_ff @(posedge field_clock[FIELD_BASE_LOW]) begin
      if (core_reset) begin
        base_low <= '0;
      end else begin
        base_low <= access_data;
      end
    end

    always_ff @(posedge field_clock[FIELD_BASE_HIGH]) begin
      if (core_reset) begin
        base_high <= '0;
      end else begin
        base_high <= access_data;
      end
    end

    always_ff @(posedge field_clock[FIELD_MASK_LOW]) begin
      if (core_reset) begin
        mask_low <= '0;
      end else begin
        mask_low <= access_data;
      end
    end

    always_ff @(posedge field_clock[FIELD_MASK_HIGH]) begin
      if (core_reset) begin
        mask_high <= '0;
      end else begin
        mask_high <= access_data;
      end
    end

    always_ff @(posedge field_clock[FIELD_REMOTE_LOW]) begin
      if (core_reset) begin
        remote_low <= '0;
      end else begin
        remote_low <= access_data;
      end
    end

    always_ff @(posedge field_clock[FIELD_REMOTE_HIGH]) begin
      if (core_reset) begin
        remote_high <= '0;
      end else begin
        remote_high <= access_data[15:0];
      end
    end

    always_ff @(posedge field_clock[FIELD_CONTROL]) begin
      if (core_reset) begin
        enable <= 1'b0;
        peer <= '0;
      end else begin
        enable <= access_data[0];
        peer <= access_data[14:8];
      end
    end

    assign apertures[index].enable = enable;
    assign apertures[index].peer = peer;
    assign apertures[index].base = {base_high, base_low};
    assign apertures[index].mask = {mask_high, mask_low};
    assign apertures[index].remote_base = {remote_high, remote_low};
  end

  // EVENT COUNTERS
  // Events are registered first, so the late port handshakes and the far egress do not reach the adders.
  logic                               event_a;
  logic                               event_b;
  logic [1:0]                         event_drop;
  logic                               event_sent;
  cause_t                             event_cause;
  logic [NUM_COUNTERS-1:0]            counter_event;
  logic [NUM_COUNTERS-1:0][31:0]      counters;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_a <= 1'b0;
      event_b <= 1'b0;
      event_drop <= '0;
      event_sent <= 1'b0;
      event_cause <= CAUSE_FULL;
    end else begin
      event_a <= accepted_a;
      event_b <= accepted_b;
      event_drop <= drop_count;
      event_sent <= packet_sent;
      event_cause <= packet_cause;
    end
  end

  assign counter_event[0] = event_a;
  assign counter_event[1] = event_b;
  assign counter_event[COUNT_DROPPED] = event_drop != 2'd0;
  assign counter_event[3] = event_sent;

  for (genvar cause = 0; cause < 4; cause++) begin : g_cause
    assign counter_event[COUNT_FULL + cause] = event_sent & (event_cause == cause);
  end

  // The gate opens only on an event, so every counter but the drop count adds a constant one.
  for (genvar index = 0; index < NUM_COUNTERS; index++) begin : g_counter
    logic        counter_clock;
    logic [31:0] count;
    logic [1:0]  step;

    assign step = (index == COUNT_DROPPED) ? event_drop : 2'd1;

    pag_clock_gate u_gate (
      .clk       (clk),
      .enable    (counter_event[index]),
      .reset     (core_reset),
      .scan_en   (scan_en),
      .gated_clk (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (core_reset) begin
        count <= '0;
      end else begin
        count <= count + 32'(step);
      end
    end

    assign counters[index] = count;
  end

  // READ
  aperture_t selected;

  assign selected = apertures[access_address[5:3]];

  always_comb begin
    read_data = '0;
    bad_address = 1'b0;
    if (counter_select) begin
      read_data = counters[access_address[2:0]];
    end else if (aperture_select) begin
      case (access_address[2:0])
        3'(FIELD_BASE_LOW):    read_data = selected.base[31:0];
        3'(FIELD_BASE_HIGH):   read_data = selected.base[63:32];
        3'(FIELD_MASK_LOW):    read_data = selected.mask[31:0];
        3'(FIELD_MASK_HIGH):   read_data = selected.mask[63:32];
        3'(FIELD_REMOTE_LOW):  read_data = selected.remote_base[31:0];
        3'(FIELD_REMOTE_HIGH): read_data = {16'd0, selected.remote_base[47:32]};
        3'(FIELD_CONTROL):     read_data = {17'd0, selected.peer, 7'd0, selected.enable};
        default:               bad_address = 1'b1;
      endcase
    end else begin
      case (access_address)
        REG_ID:         read_data = ID_VALUE;
        REG_CONFIG:     read_data = CONFIG_VALUE;
        REG_TIMEOUT:    read_data = {24'd0, timeout};
        REG_PRESCALE:   read_data = {16'd0, prescale};
        REG_PT_ROW:     read_data = {25'd0, table_row};
        REG_PT_LOW:     read_data = table_low;
        REG_PT_HIGH:    read_data = table_high;
        REG_PT_COMMAND: read_data = '0;
        default:        bad_address = 1'b1;
      endcase
    end
  end

endmodule
