// Round-robin choice among the banks that request a flush.
module pag_bank_arbiter
  import pag_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic [NUM_BANKS-1:0] request,
  input  logic                 allow,
  output logic [NUM_BANKS-1:0] select
);

  localparam logic [NUM_BANKS-1:0] ONE = NUM_BANKS'(1);

  logic [NUM_BANKS-1:0] priority_mask;   // banks after the last winner
  logic [NUM_BANKS-1:0] masked;
  logic [NUM_BANKS-1:0] candidates;

  // LOWEST CANDIDATE
  // Egress forms allow from the size of the selected packet, so select depends only on the requests and the pointer.
  assign masked = request & priority_mask;
  assign candidates = (|masked) ? masked : request;
  assign select = candidates & (~candidates + ONE);

  // POINTER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      priority_mask <= '1;
    end else if (allow && (|request)) begin
      priority_mask <= ~((select << 1) - ONE);
    end
  end

endmodule
