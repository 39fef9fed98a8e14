// Clock gate wrapper around the kit's integrated clock gate cell.
module pag_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,       // synchronous reset of the gated flops' domain
  input  logic scan_en,
  output logic gated_clk
);

  // The reset opens the gate, because gated flops with a synchronous reset need an edge to clear.
  logic open;

  assign open = enable | reset;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
