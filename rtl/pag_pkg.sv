// Types, field layouts and register addresses shared by the put aggregator units.
package pag_pkg;

  // WIDTHS
  localparam int ADDR_W = 64;
  localparam int DATA_W = 256;
  localparam int BE_W = 32;
  localparam int PEER_W = 7;
  localparam int PAGE_W = 41;                  // remote offset bits 47:7
  localparam int TAG_W = PEER_W + PAGE_W;
  localparam int OFFSET_W = 48;
  localparam int HDR_W = 128;
  localparam int COUNT_W = 6;                  // bytes of one store, 0 to 32
  localparam int FILL_W = 8;                   // bytes of one context, 0 to 128
  localparam int AGE_W = 8;

  // SIZES
  localparam int NUM_APERTURES = 8;
  localparam int CONTEXTS = 16;
  localparam int SETS = 8;
  localparam int WAYS = 2;
  localparam int BEATS = 4;
  localparam int QUEUE_DEPTH = 4;              // covers the four-cycle credit round trip
  localparam int SKID_DEPTH = 2;
  localparam int CORE_CHAINS = 16;
  localparam int SCAN_CHAINS = CORE_CHAINS + 1;

  // RING
  localparam int RING_W = 48;
  localparam int RING_ID_W = 4;
  localparam int REG_ADDR_W = 8;

  // STORES
  typedef struct packed {
    logic                fence;
    logic                matched;              // some aperture matched
    logic [PEER_W-1:0]   peer;
    logic [PAGE_W-1:0]   page;
    logic [1:0]          beat;                 // address bits 6:5
    logic [COUNT_W-1:0]  count;
    logic [BE_W-1:0]     be;
    logic [DATA_W-1:0]   data;
  } store_t;

  typedef struct packed {
    logic [2:0]          set;
    logic [PEER_W-1:0]   peer;
    logic [PAGE_W-1:0]   page;
    logic [1:0]          beat;
    logic [COUNT_W-1:0]  count;
    logic [BE_W-1:0]     be;
    logic [DATA_W-1:0]   data;
  } bank_store_t;

  typedef struct packed {
    logic                fence;
    logic                unmatched;
    logic                drop;                 // unmatched or no byte enabled
    logic [2:0]          bank;
    logic [7:0]          bank_select;          // one-hot copy of bank
    bank_store_t         store;
  } steer_store_t;

  // FLUSHES
  typedef enum logic [1:0] {
    CAUSE_FULL    = 2'd0,
    CAUSE_TIMEOUT = 2'd1,
    CAUSE_EVICT   = 2'd2,
    CAUSE_FENCE   = 2'd3
  } cause_t;

  typedef struct packed {
    logic [PEER_W-1:0]   peer;
    logic [PAGE_W-1:0]   page;
    logic [2:0]          beats;                // 1 to 4
    cause_t              cause;
  } flush_req_t;

  // APERTURES
  typedef struct packed {
    logic                enable;
    logic [PEER_W-1:0]   peer;
    logic [ADDR_W-1:0]   base;
    logic [ADDR_W-1:0]   mask;
    logic [OFFSET_W-1:0] remote_base;
  } aperture_t;

  // PACKET HEADER
  localparam logic [7:0] OPCODE_PUT_SIGNAL = 8'h21;

  function automatic logic [HDR_W-1:0] make_header(
    input logic [PEER_W-1:0]   peer,
    input logic [2:0]          beats,
    input cause_t              cause,
    input logic [15:0]         signal,
    input logic [OFFSET_W-1:0] address
  );
    logic [HDR_W-1:0] header;
    header = '0;
    header[127:120] = OPCODE_PUT_SIGNAL;
    header[119:113] = peer;
    header[112:110] = beats;
    header[109:108] = cause;
    header[79:64] = signal;
    header[47:0] = address;
    return header;
  endfunction

  // PEER TABLE ROW
  localparam int PT_ROWS = 128;
  localparam int PT_ROW_W = 7;

  typedef struct packed {
    logic [15:0]         signal;
    logic [OFFSET_W-1:0] remote_base;
  } peer_row_t;

  // RING MESSAGE
  typedef enum logic [1:0] {
    STATUS_OK          = 2'd0,
    STATUS_RESET       = 2'd1,
    STATUS_BUSY        = 2'd2,
    STATUS_BAD_ADDRESS = 2'd3
  } status_t;

  typedef struct packed {
    logic                  reply;
    logic                  write;
    status_t               status;
    logic [RING_ID_W-1:0]  node;
    logic [REG_ADDR_W-1:0] address;
    logic [31:0]           data;
  } ring_msg_t;

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CONFIG      = 8'h01;
  localparam logic [7:0] REG_TIMEOUT     = 8'h02;
  localparam logic [7:0] REG_PRESCALE    = 8'h03;
  localparam logic [7:0] REG_PT_ROW      = 8'h04;
  localparam logic [7:0] REG_PT_LOW      = 8'h05;
  localparam logic [7:0] REG_PT_HIGH     = 8'h06;
  localparam logic [7:0] REG_PT_COMMAND  = 8'h07;
  localparam logic [7:0] REG_COUNT_BASE  = 8'h10;
  localparam logic [7:0] REG_APERTURE    = 8'h40;

  localparam int NUM_COUNTERS = 8;
  localparam logic [31:0] ID_VALUE = 32'h5041_4701;
  localparam logic [7:0] TIMEOUT_RESET = 8'd64;
  localparam logic [15:0] PRESCALE_RESET = 16'd15;

  // HASH
  function automatic logic [2:0] bank_of(
    input logic [PEER_W-1:0] peer,
    input logic [PAGE_W-1:0] page,
    input int                bank_bits
  );
    logic [2:0] sum;
    sum = page[2:0] + peer[2:0];
    return sum & 3'((1 << bank_bits) - 1);
  endfunction

  function automatic logic [2:0] set_of(
    input logic [PEER_W-1:0] peer,
    input logic [PAGE_W-1:0] page,
    input int                bank_bits
  );
    logic [PAGE_W-1:0] shifted;
    shifted = page >> bank_bits;
    return shifted[2:0] ^ shifted[5:3] ^ peer[6:4];
  endfunction

endpackage
