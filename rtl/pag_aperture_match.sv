// Aperture match of one store address: lowest enabled aperture that matches gives the peer and remote offset.
module pag_aperture_match
  import pag_pkg::*;
(
  input  logic [ADDR_W-1:5]             addr,
  input  aperture_t [NUM_APERTURES-1:0] apertures,
  output logic                          matched,
  output logic [PEER_W-1:0]             peer,
  output logic [OFFSET_W-1:5]           offset
);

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

endmodule
