// Store port ingress: skid buffer at the port, then aperture match and bank hash into the C1 store register.
module pag_ingress
  import pag_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          scan_en,

  // STORE PORT
  input  logic                          port_valid,
  output logic                          port_ready,
  input  logic [ADDR_W-1:0]             port_addr,
  input  logic [DATA_W-1:0]             port_data,
  input  logic [BE_W-1:0]               port_be,
  input  logic                          port_fence,

  // PAIR CONTROL
  input  logic                          hold,
  output logic                          fire,
  input  logic                          pair_push,
  input  logic                          advance,
  input  logic                          leave,       // the C1 store leaves without its partner

  // C1
  input  aperture_t [NUM_APERTURES-1:0] apertures,
  output logic                          c1_valid,
  output steer_store_t                  c1_store
);

  typedef struct packed {
    logic              fence;
    logic [ADDR_W-1:5] addr;
    logic [BE_W-1:0]   be;
    logic [DATA_W-1:0] data;
  } skid_entry_t;

  // SKID OCCUPANCY
  // Both ingress units run this same occupancy from pair_push and advance, so their slots stay paired.
  logic skid_used;
  logic skid_full;
  logic skid_write;                            // slot of the next push
  logic skid_read;                             // head slot
  logic skid_pop;

  assign skid_pop = advance & skid_used;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      skid_used <= 1'b0;
      skid_full <= 1'b0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
    end else begin
      skid_used <= pair_push | (skid_pop ? skid_full : skid_used);
      skid_full <= ~skid_pop & (skid_full | (pair_push & skid_used));
      skid_write <= skid_write ^ pair_push;
      skid_read <= skid_read ^ skid_pop;
    end
  end

  // PORT HANDSHAKE
  assign port_ready = ~skid_full & ~core_reset & ~hold;
  assign fire = port_valid & port_ready;

  // SKID SLOTS
  // The port inputs arrive late in the cycle, so they go straight to the slot flops, and the slot's clock enable is
  // formed from registers alone: the free slot loads whenever the port is ready, and skid_fired says whether it fired.
  skid_entry_t slot_entry [SKID_DEPTH];
  logic        skid_fired [SKID_DEPTH];        // this port took part in the pair of the slot

  for (genvar slot = 0; slot < SKID_DEPTH; slot++) begin : g_slot
    logic        slot_push;
    logic        slot_load;
    logic        slot_clk;
    skid_entry_t skid_entry;

    assign slot_push = pair_push & (skid_write == 1'(slot));
    assign slot_load = port_ready & (skid_write == 1'(slot));

    always_ff @(posedge clk) begin
      if (slot_push) begin
        skid_fired[slot] <= fire;
      end
    end

    pag_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_load),
      .reset     (core_reset),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      skid_entry.fence <= port_fence;
      skid_entry.addr <= port_addr[ADDR_W-1:5];
      skid_entry.be <= port_be;
      skid_entry.data <= port_data;
    end

    assign slot_entry[slot] = skid_entry;
  end

  // SKID HEAD
  skid_entry_t head;
  logic        head_valid;

  assign head = slot_entry[skid_read];
  assign head_valid = skid_used & skid_fired[skid_read];

  // APERTURE MATCH
  logic                matched;
  logic [PEER_W-1:0]   peer;
  logic [OFFSET_W-1:5] offset;
  logic [2:0]          bank;
  logic [7:0]          bank_select;
  logic [2:0]          set;

  pag_aperture_match #(
    .NUM_BANKS (NUM_BANKS)
  ) u_aperture_match (
    .addr        (head.addr),
    .apertures   (apertures),
    .matched     (matched),
    .peer        (peer),
    .offset      (offset),
    .bank        (bank),
    .bank_select (bank_select),
    .set         (set)
  );

  // BYTE COUNT
  logic [1:0] count_pair [16];
  logic [2:0] count_quad [8];
  logic [3:0] count_oct [4];
  logic [4:0] count_half [2];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      count_pair[i] = {1'b0, head.be[2*i]} + {1'b0, head.be[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      count_quad[i] = {1'b0, count_pair[2*i]} + {1'b0, count_pair[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      count_oct[i] = {1'b0, count_quad[2*i]} + {1'b0, count_quad[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      count_half[i] = {1'b0, count_oct[2*i]} + {1'b0, count_oct[2*i+1]};
    end
  end

  // MATCHED STORE
  store_t head_store;

  always_comb begin
    head_store.fence = head.fence;
    head_store.matched = matched;
    head_store.peer = peer;
    head_store.page = offset[OFFSET_W-1:7];
    head_store.beat = offset[6:5];
    head_store.count = {1'b0, count_half[0]} + {1'b0, count_half[1]};
    head_store.be = head.be;
    head_store.data = head.data;
  end

  // BANK HASH
  // Bank, set and drop go into the C1 register, so steer's issue decision starts from flops. The drop term tests
  // the byte enables, which settle long before the byte count.
  steer_store_t head_steer;

  always_comb begin
    head_steer.fence = head_store.fence;
    head_steer.unmatched = ~head_store.matched;
    head_steer.drop = ~head_store.matched | (head.be == '0);
    head_steer.bank = bank;
    head_steer.bank_select = bank_select;
    head_steer.store.set = set;
    head_steer.store.peer = head_store.peer;
    head_steer.store.page = head_store.page;
    head_steer.store.beat = head_store.beat;
    head_steer.store.count = head_store.count;
    head_steer.store.be = head_store.be;
    head_steer.store.data = head_store.data;
  end

  // C1 REGISTER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      c1_valid <= 1'b0;
    end else if (advance) begin
      c1_valid <= head_valid;
    end else if (leave) begin
      c1_valid <= 1'b0;
    end
  end

  logic c1_clk;

  pag_clock_gate u_c1_gate (
    .clk       (clk),
    .enable    (advance),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .gated_clk (c1_clk)
  );

  always_ff @(posedge c1_clk) begin
    c1_store <= head_steer;
  end

endmodule
