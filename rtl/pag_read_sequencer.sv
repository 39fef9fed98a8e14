// Read sequencer of one bank: reads the beats of a granted context from the macros.
module pag_read_sequencer
  import pag_pkg::*;
(
  input  logic             clk,
  input  logic             core_reset,

  // GRANTED CONTEXT
  input  logic             grant,
  input  logic [3:0]       head_context,
  input  logic [BEATS-1:0] head_written,

  // MACRO READ
  output logic             read_enable,
  output logic [5:0]       read_address,
  output logic             reading,        // read data valid at the macro outputs
  output logic             beat_written,   // that beat holds bytes of the context

  // RELEASE
  output logic             free_valid,
  output logic [3:0]       free_context
);

  // PACKET STATE
  logic             active;
  logic [3:0]       context_id;
  logic [BEATS-1:0] written;
  logic [1:0]       beat;
  logic [1:0]       last_beat;
  logic [1:0]       head_last_beat;

  always_comb begin
    head_last_beat = '0;
    for (int index = 0; index < BEATS; index++) begin
      if (head_written[index]) begin
        head_last_beat = 2'(index);
      end
    end
  end

  // Beat 0 is read in the grant cycle straight from the flush head, the rest from the registers.
  assign read_enable = grant | active;
  assign read_address = grant ? {head_context, 2'd0} : {context_id, beat};
  assign free_valid = grant ? (head_last_beat == 2'd0) : (active & (beat == last_beat));
  assign free_context = grant ? head_context : context_id;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      active <= 1'b0;
      context_id <= '0;
      written <= '0;
      beat <= '0;
      last_beat <= '0;
    end else if (grant) begin
      active <= head_last_beat != 2'd0;
      context_id <= head_context;
      written <= head_written;
      beat <= 2'd1;
      last_beat <= head_last_beat;
    end else if (active) begin
      active <= beat != last_beat;
      beat <= beat + 2'd1;
    end
  end

  // READ DATA QUALIFIERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      reading <= 1'b0;
      beat_written <= 1'b0;
    end else begin
      reading <= read_enable;
      beat_written <= grant ? head_written[0] : (active & written[beat]);
    end
  end

endmodule
