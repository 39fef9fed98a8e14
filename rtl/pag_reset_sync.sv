// Reset synchronizer: active-low pin in, active-high synchronous reset out.
module pag_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic reset_n_sync;

  pag_sync u_sync (
    .clk      (clk),
    .async_in (reset_n_in),
    .sync_out (reset_n_sync)
  );

  assign reset_out = ~reset_n_sync;

endmodule
