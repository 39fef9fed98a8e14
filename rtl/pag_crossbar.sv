// Crossbar from the two steer lanes to the bank input queues.
module pag_crossbar
  import pag_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                 lane_a_valid,
  input  logic [2:0]           lane_a_bank,
  input  bank_store_t          lane_a_store,
  input  logic                 lane_b_valid,
  input  logic [2:0]           lane_b_bank,
  input  bank_store_t          lane_b_store,
  output logic [NUM_BANKS-1:0] bank_write_a,
  output logic [NUM_BANKS-1:0] bank_write_b,
  output bank_store_t          bank_store_a,
  output bank_store_t          bank_store_b
);

  // WRITE STROBES
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    assign bank_write_a[bank] = lane_a_valid & (lane_a_bank == 3'(bank));
    assign bank_write_b[bank] = lane_b_valid & (lane_b_bank == 3'(bank));
  end

  // STORE FAN-OUT
  assign bank_store_a = lane_a_store;
  assign bank_store_b = lane_b_store;

endmodule
