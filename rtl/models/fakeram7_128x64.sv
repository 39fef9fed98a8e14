// Behavioural model of the 128x64 single-port RAM: no write mask, output held during a write.
package fakeram7_128x64_check;
  bit              checking = 0;            // set by a bench while it holds scan_en low
  int              violations = 0;
  longint unsigned edges = 0;
endpackage

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] rows [128];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      rows[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= rows[addr_in];
    end
  end

  // CLOCK EDGE CHECK
  // With scan_en low the clock gate must pass an edge only with ce_in high.
  always @(posedge clk) begin
    fakeram7_128x64_check::edges++;
    if (fakeram7_128x64_check::checking && ce_in !== 1'b1) begin
      fakeram7_128x64_check::violations++;
      if (fakeram7_128x64_check::violations <= 10) begin
        $display("BENCH ERROR at %0t: macro clock edge without an access, %m clk with ce_in %b", $realtime, ce_in);
      end
    end
  end

endmodule
