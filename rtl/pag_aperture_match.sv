// Aperture match of one store address: lowest enabled aperture that matches gives the peer, remote offset and bank.
module pag_aperture_match
  import pag_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic [ADDR_W-1:5]             addr,
  input  aperture_t [NUM_APERTURES-1:0] apertures,
  output logic                          matched,
  output logic [PEER_W-1:0]             peer,
  output logic [OFFSET_W-1:5]           offset,
  output logic [2:0]                    bank,
  output logic [7:0]                    bank_select,     // one-hot copy of bank
  output logic [2:0]                    set
);

  localparam int BANK_BITS = $clog2(NUM_BANKS);

  // MATCH
  // Address bits 4:0 never reach the unit, so base and mask bits 4:0 take no part in the compare.
  logic [NUM_APERTURES-1:0] hit;
  logic [NUM_APERTURES-1:0] select;

  always_comb begin
    for (int i = 0; i < NUM_APERTURES; i++) begin
      hit[i] = apertures[i].enable & (((addr ^ apertures[i].base[ADDR_W-1:5]) & apertures[i].mask[ADDR_W-1:5]) == '0);
    end
  end

  // LOWEST APERTURE WINS
  always_comb begin
    logic earlier;
    earlier = 1'b0;
    for (int i = 0; i < NUM_APERTURES; i++) begin
      select[i] = hit[i] & ~earlier;
      earlier = earlier | hit[i];
    end
  end

  assign matched = |hit;

  // REMOTE OFFSET
  logic [OFFSET_W-1:5] selected_mask;
  logic [OFFSET_W-1:5] selected_remote;

  always_comb begin
    peer = '0;
    selected_mask = '0;
    selected_remote = '0;
    for (int i = 0; i < NUM_APERTURES; i++) begin
      peer = peer | ({PEER_W{select[i]}} & apertures[i].peer);
      selected_mask = selected_mask | ({(OFFSET_W-5){select[i]}} & apertures[i].mask[OFFSET_W-1:5]);
      selected_remote = selected_remote | ({(OFFSET_W-5){select[i]}} & apertures[i].remote_base[OFFSET_W-1:5]);
    end
  end

  assign offset = (selected_remote & selected_mask) | (addr[OFFSET_W-1:5] & ~selected_mask);

  // BANK HASH
  // Each aperture's bank and set are hashed from its own remote page beside the compare, and the match only selects
  // one, so the add and the decode stay off the path from the skid head. With no match the three are zero.
  always_comb begin
    bank = '0;
    bank_select = '0;
    set = '0;
    for (int i = 0; i < NUM_APERTURES; i++) begin
      logic [OFFSET_W-1:5] candidate_offset;
      logic [PAGE_W-1:0]   candidate_page;
      logic [2:0]          candidate_bank;
      logic [7:0]          candidate_select;
      candidate_offset = (apertures[i].remote_base[OFFSET_W-1:5] & apertures[i].mask[OFFSET_W-1:5]) |
                         (addr[OFFSET_W-1:5] & ~apertures[i].mask[OFFSET_W-1:5]);
      candidate_page = candidate_offset[OFFSET_W-1:7];
      candidate_bank = bank_of(apertures[i].peer, candidate_page, BANK_BITS);
      candidate_select = '0;
      candidate_select[candidate_bank] = 1'b1;
      bank = bank | ({3{select[i]}} & candidate_bank);
      bank_select = bank_select | ({8{select[i]}} & candidate_select);
      set = set | ({3{select[i]}} & set_of(apertures[i].peer, candidate_page, BANK_BITS));
    end
  end

endmodule
