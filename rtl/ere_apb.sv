// APB side of the register block, on apb_clk. ID, CONFIG and every error
// answer in the first access cycle. A core-side register is reached through
// a four-phase handshake: address, data and direction are held in flops,
// a request is raised, and the access ends when the synchronized acknowledge
// arrives with the core's held read data. A synchronized copy of the core
// reset ends an access with pslverr instead, so nothing hangs on a core reset.
module ere_apb #(
  parameter int BANKS = 8,
  parameter int EGRESS_CREDITS = 16
) (
  input  logic              clk,
  input  logic              rst_n,

  // Port
  input  logic              psel,
  input  logic              penable,
  input  logic              pwrite,
  input  logic [11:0]       paddr,
  input  logic [31:0]       pwdata,
  output logic [31:0]       prdata,
  output logic              pready,
  output logic              pslverr,
  output logic              irq,

  // Handshake with the core side
  input  logic              core_rst_n,
  output logic              request,
  output logic [9:0]        hold_addr,
  output logic [31:0]       hold_wdata,
  output logic              hold_write,
  input  logic              acknowledge,
  input  logic [31:0]       core_rdata,
  input  logic              core_error,
  input  logic              irq_level
);

  localparam logic [31:0] ID_VALUE = 32'h4552_4501;
  localparam logic [31:0] CONFIG_VALUE = {19'b0, 5'(EGRESS_CREDITS), 4'b0, 4'(BANKS)};

  // Cycles for which a stale acknowledge must stay low before a request
  localparam logic [2:0] GUARD = 3'd4;

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    WAIT,
    RESPOND
  } state_t;

  state_t         state_q;
  logic           ready_q;
  logic           error_q;
  logic [31:0]    rdata_q;
  logic [2:0]     guard_q;

  logic           core_up;
  logic           acknowledge_sync;

  logic [9:0]     word;
  logic           is_id;
  logic           is_config;
  logic           is_core;
  logic           is_read_only;
  logic           bad_access;
  logic           can_request;

  // Synchronizers
  ere_sync u_core_reset_sync (
    .clk(clk),
    .d(core_rst_n),
    .q(core_up)
  );

  ere_sync u_acknowledge_sync (
    .clk(clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  ere_sync u_irq_sync (
    .clk(clk),
    .d(irq_level),
    .q(irq)
  );

  // Address decode
  assign word = paddr[11:2];
  assign is_id = word == 10'h000;
  assign is_config = word == 10'h001;
  assign is_core = (word >= 10'h002 && word <= 10'h00D) || word[9:6] == 4'b0001;
  assign is_read_only = word == 10'h003 || word == 10'h005 || word == 10'h00D;
  assign bad_access = !(is_id || is_config || is_core) || (pwrite && (is_id || is_config || is_read_only));

  assign can_request = !acknowledge_sync && guard_q == 3'd0;

  // Transfer sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      ready_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= '0;
      request <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (psel) begin
            if (bad_access || !is_core) begin
              state_q <= RESPOND;
              ready_q <= 1'b1;
              error_q <= bad_access;
              rdata_q <= !bad_access && !pwrite ? (is_id ? ID_VALUE : CONFIG_VALUE) : 32'd0;
            end else if (!core_up) begin
              state_q <= RESPOND;
              ready_q <= 1'b1;
              error_q <= 1'b1;
              rdata_q <= '0;
            end else if (can_request) begin
              state_q <= WAIT;
              request <= 1'b1;
            end else begin
              state_q <= PENDING;
            end
          end
        end
        PENDING: begin
          if (!core_up) begin
            state_q <= RESPOND;
            ready_q <= 1'b1;
            error_q <= 1'b1;
            rdata_q <= '0;
          end else if (can_request) begin
            state_q <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (!core_up) begin
            state_q <= RESPOND;
            ready_q <= 1'b1;
            error_q <= 1'b1;
            rdata_q <= '0;
            request <= 1'b0;
          end else if (acknowledge_sync) begin
            state_q <= RESPOND;
            ready_q <= 1'b1;
            error_q <= core_error;
            rdata_q <= hold_write || core_error ? 32'd0 : core_rdata;
            request <= 1'b0;
          end
        end
        default: begin
          if (psel && penable) begin
            state_q <= IDLE;
            ready_q <= 1'b0;
            error_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // Held request data. It changes only while no request is raised, and the
  // core samples it only after the request has passed its synchronizer.
  always_ff @(posedge clk) begin
    if (rst_n && state_q == IDLE && psel) begin
      hold_addr <= word;
      hold_wdata <= pwdata;
      hold_write <= pwrite;
    end
  end

  // After an abandoned handshake, or the APB reset, an acknowledge for the
  // old request can still arrive, so a new request waits until the
  // acknowledge has stayed low for a few cycles with the core running.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard_q <= GUARD;
    end else if (state_q == WAIT && !core_up) begin
      guard_q <= GUARD;
    end else if (acknowledge_sync && state_q != WAIT && guard_q != 3'd0) begin
      guard_q <= GUARD;
    end else if (guard_q != 3'd0 && !acknowledge_sync && core_up) begin
      guard_q <= guard_q - 3'd1;
    end
  end

  // Reset gating of the port
  assign pready = ready_q & rst_n;
  assign pslverr = error_q & rst_n;
  assign prdata = rdata_q & {32{rst_n}};

endmodule
