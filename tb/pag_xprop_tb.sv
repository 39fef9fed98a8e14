`timescale 1ns/1ps

module pag_xprop_tb;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.357 clk = ~clk;
  always #2.0 ring_clk = ~ring_clk;

  // DESIGN
  logic          rst_n = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic          sa_valid = 1'b0;
  logic [63:0]   sa_addr = '0;
  logic [255:0]  sa_data = '0;
  logic [31:0]   sa_be = '0;
  logic          sa_fence = 1'b0;
  logic          sb_valid = 1'b0;
  logic [63:0]   sb_addr = '0;
  logic [255:0]  sb_data = '0;
  logic [31:0]   sb_be = '0;
  logic          sb_fence = 1'b0;
  logic          eg_ready = 1'b1;
  logic          ring_in_valid = 1'b0;
  logic [47:0]   ring_in_data = '0;
  wire           sa_ready;
  wire           sb_ready;
  wire           eg_valid;
  wire           eg_sop;
  wire           eg_eop;
  wire [127:0]   eg_hdr;
  wire [255:0]   eg_data;
  wire [31:0]    eg_be;
  wire           ring_out_valid;
  wire [47:0]    ring_out_data;
  wire [16:0]    scan_out;

  pag dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .sa_valid       (sa_valid),
    .sa_ready       (sa_ready),
    .sa_addr        (sa_addr),
    .sa_data        (sa_data),
    .sa_be          (sa_be),
    .sa_fence       (sa_fence),
    .sb_valid       (sb_valid),
    .sb_ready       (sb_ready),
    .sb_addr        (sb_addr),
    .sb_data        (sb_data),
    .sb_be          (sb_be),
    .sb_fence       (sb_fence),
    .eg_valid       (eg_valid),
    .eg_ready       (eg_ready),
    .eg_sop         (eg_sop),
    .eg_eop         (eg_eop),
    .eg_hdr         (eg_hdr),
    .eg_data        (eg_data),
    .eg_be          (eg_be),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_id        (4'd5),
    .scan_en        (1'b0),
    .scan_in        (17'h0),
    .scan_out       (scan_out)
  );

  // RESET TRACKING
  // Outputs are judged from the first edge at which neither synchronized reset acts.
  logic core_sync1 = 1'b0;
  logic core_sync2 = 1'b0;
  logic ring_sync1 = 1'b0;
  logic ring_sync2 = 1'b0;
  bit   core_checking = 0;
  bit   ring_checking = 0;
  int   unknown_count = 0;
  int   core_checks = 0;
  int   ring_checks = 0;

  always @(posedge clk) begin
    if (core_checking) begin
      core_checks++;
      if ($isunknown({sa_ready, sb_ready, eg_valid, eg_sop, eg_eop, scan_out})) begin
        unknown_count++;
        $error("unknown control output after reset: sa_ready %b sb_ready %b eg_valid %b eg_sop %b eg_eop %b",
               sa_ready, sb_ready, eg_valid, eg_sop, eg_eop);
      end
    end
    if (core_sync2) core_checking <= 1'b1;
    core_sync2 <= core_sync1;
    core_sync1 <= rst_n;
  end

  always @(posedge ring_clk) begin
    if (ring_checking) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) begin
        unknown_count++;
        $error("unknown ring_out_valid after reset");
      end
    end
    if (ring_sync2) ring_checking <= 1'b1;
    ring_sync2 <= ring_sync1;
    ring_sync1 <= ring_rst_n;
  end

  // SEQUENCE
  initial begin
    repeat (6) @(posedge ring_clk);
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (60) @(posedge clk);

    // stores that match no aperture, then idle ports
    for (int i = 0; i < 8; i++) begin
      @(posedge clk);
      sa_valid <= 1'b1;
      sa_addr <= 64'h0000_0100_0000_0000 + 64'(32 * i);
      sa_be <= 32'hFFFF_FFFF;
      sa_fence <= (i == 7);
      sb_valid <= 1'b1;
      sb_addr <= 64'h0000_0200_0000_0000 + 64'(32 * i);
      sb_be <= 32'h0000_00FF;
      for (int waited = 0; waited < 50 && !(sa_ready === 1'b1 && sb_ready === 1'b1); waited++) @(posedge clk);
    end
    @(posedge clk);
    sa_valid <= 1'b0;
    sb_valid <= 1'b0;

    // a register read for this node and a message for another
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {1'b0, 1'b0, 2'd0, 4'd5, 8'h00, 32'h0};
    @(posedge ring_clk);
    ring_in_data <= {1'b0, 1'b1, 2'd0, 4'd9, 8'h12, 32'h1234_5678};
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    repeat (40) @(posedge ring_clk);

    if (core_checks < 100 || ring_checks < 30) $error("too few cycles checked: %0d core, %0d ring", core_checks, ring_checks);
    if (unknown_count == 0) $display("XPROP PASS: %0d core and %0d ring cycles with known control outputs",
                                     core_checks, ring_checks);
    else $display("XPROP FAIL: %0d unknown samples", unknown_count);
    $finish;
  end

  // WATCHDOG
  initial begin
    #20000;
    $error("xprop run did not finish");
    $finish;
  end

endmodule
