// Behavioural model of the 64x64 two-port register file: masked write, read before write on one row.
package fakeregfile_64x64_check;
  bit              checking = 0;            // set by a bench while it holds scan_en low
  int              violations = 0;
  longint unsigned bitmap_write_edges = 0;
  longint unsigned payload_write_edges = 0;
  longint unsigned read_edges = 0;

  function automatic bit contains(string text, string word);
    for (int i = 0; i + word.len() <= text.len(); i++) begin
      if (text.substr(i, i + word.len() - 1) == word) return 1;
    end
    return 0;
  endfunction

  function automatic void violation(string text);
    violations++;
    if (violations <= 10) $display("BENCH ERROR at %0t: macro clock edge without an access, %s", $realtime, text);
  endfunction
endpackage

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] rows [64];

  // A read and a write of one row on the same edge return the old contents.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= rows[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      rows[waddr_in] <= (rows[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // CLOCK EDGE CHECK
  // With scan_en low the clock gates must pass an edge only for the macro's own access: a write with some mask bit
  // set, or a read. The bitmap macros are told from the payload macros by their instance names.
  bit bitmap;

  initial bitmap = fakeregfile_64x64_check::contains($sformatf("%m"), "bitmap");

  always @(posedge wclk) begin
    if (bitmap) fakeregfile_64x64_check::bitmap_write_edges++;
    else fakeregfile_64x64_check::payload_write_edges++;
    if (fakeregfile_64x64_check::checking && !(wen_in === 1'b1 && (|wmask_in) === 1'b1)) begin
      fakeregfile_64x64_check::violation($sformatf("%m wclk with wen_in %b wmask_in %h", wen_in, wmask_in));
    end
  end

  always @(posedge rclk) begin
    fakeregfile_64x64_check::read_edges++;
    if (fakeregfile_64x64_check::checking && ren_in !== 1'b1) begin
      fakeregfile_64x64_check::violation($sformatf("%m rclk with ren_in %b", ren_in));
    end
  end

endmodule
