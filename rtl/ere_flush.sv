// Flush sequencer. Ingress is closed for the whole sequence. We wait until
// every accepted update has reached its bank and been written, pulse
// ctl_flush into every active bank, wait for all of them to finish the sweep,
// then wait until the last row has left the egress port before reporting done.
module ere_flush #(
  parameter int BANKS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  start,
  input  logic                  updates_drained,
  input  logic [BANKS-1:0]      bank_active,
  input  logic [BANKS-1:0]      bank_idle,
  input  logic [BANKS-1:0]      bank_flush_done,
  input  logic                  egress_empty,

  output logic                  busy,
  output logic [BANKS-1:0]      bank_flush,
  output logic                  done
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    SWEEP,
    EGRESS
  } state_t;

  state_t                       state_q;
  logic [1:0]                   hold_q;
  logic                         banks_idle;
  logic                         banks_done;

  assign banks_idle = (bank_idle | ~bank_active) == '1;
  assign banks_done = (bank_flush_done | ~bank_active) == '1;

  // A bank lowers ctl_flush_done by the second edge after the pulse, so
  // the sweep state ignores it for three cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      hold_q <= '0;
      bank_flush <= '0;
    end else begin
      bank_flush <= '0;
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (updates_drained && banks_idle) begin
            state_q <= SWEEP;
            hold_q <= 2'd3;
            bank_flush <= bank_active;
          end
        end
        SWEEP: begin
          if (hold_q != 2'd0) begin
            hold_q <= hold_q - 2'd1;
          end else if (banks_done) begin
            state_q <= EGRESS;
          end
        end
        default: begin
          if (egress_empty) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  assign busy = state_q != IDLE;
  assign done = state_q == EGRESS && egress_empty;

endmodule
