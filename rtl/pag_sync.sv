// Two-flop synchronizer for a level signal from another clock domain.
module pag_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] sync_stage1;   // first stage, may go metastable

  always_ff @(posedge clk) begin
    sync_stage1 <= async_in;
    sync_out <= sync_stage1;
  end

endmodule
