// Age tick prescaler and fence drain sequence.
module pag_flush_control
  import pag_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic [15:0]          prescale,
  output logic                 age_tick,
  input  logic                 fence_issued,
  input  logic                 credits_full,
  input  logic [NUM_BANKS-1:0] bank_empty,
  input  logic                 egress_idle,
  output logic                 fence_flush,
  output logic                 fence_hold
);

  typedef enum logic [1:0] {
    FENCE_IDLE,
    FENCE_WAIT_WRITTEN,
    FENCE_WAIT_EMPTY
  } fence_state_t;

  // PRESCALER
  logic [15:0] tick_count;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tick_count <= '0;
      age_tick <= 1'b0;
    end else begin
      age_tick <= (tick_count == '0);
      if (tick_count == '0) begin
        tick_count <= prescale;
      end else begin
        tick_count <= tick_count - 16'd1;
      end
    end
  end

  // FENCE DRAIN
  fence_state_t fence_state;
  logic [1:0]   empty_wait;                // cycles spent in FENCE_WAIT_EMPTY, saturating at 3

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fence_state <= FENCE_IDLE;
      fence_flush <= 1'b0;
      empty_wait <= '0;
    end else begin
      fence_flush <= (fence_state == FENCE_WAIT_WRITTEN) && credits_full;
      case (fence_state)
        FENCE_IDLE: begin
          if (fence_issued) begin
            fence_state <= FENCE_WAIT_WRITTEN;
          end
        end
        FENCE_WAIT_WRITTEN: begin
          if (credits_full) begin
            fence_state <= FENCE_WAIT_EMPTY;
            empty_wait <= '0;
          end
        end
        FENCE_WAIT_EMPTY: begin
          if (empty_wait != 2'd3) begin
            empty_wait <= empty_wait + 2'd1;
          end else if ((&bank_empty) && egress_idle) begin
            fence_state <= FENCE_IDLE;
          end
        end
        default: begin
          fence_state <= FENCE_IDLE;
        end
      endcase
    end
  end

  assign fence_hold = (fence_state != FENCE_IDLE);

endmodule
