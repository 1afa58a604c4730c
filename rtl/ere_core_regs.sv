// Core side of the register block, on core_clk. It answers the APB side's
// four-phase handshake, holds every core-side register, counts and logs the
// banks' error events, raises the interrupt level, and arms injections.
// A request that is already high when the core leaves reset is answered with
// an error and no access, because it belongs to an access from before the
// reset.
module ere_core_regs #(
  parameter int BANKS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // Handshake with the APB side
  input  logic                      request,
  input  logic [9:0]                hold_addr,
  input  logic [31:0]               hold_wdata,
  input  logic                      hold_write,
  output logic                      acknowledge,
  output logic [31:0]               read_data,
  output logic                      read_error,

  // Banks
  input  logic                      bank_live,
  input  logic [BANKS-1:0]          bank_init_done,
  input  logic [BANKS-1:0]          err_valid,
  input  logic [BANKS-1:0]          err_lost,
  input  logic [BANKS-1:0][3:0]     err_sram,
  input  logic [BANKS-1:0][7:0]     err_bucket,
  input  logic [BANKS-1:0]          inject_done,
  output logic [BANKS-1:0]          inject_arm,
  output logic [BANKS-1:0]          inject_select,
  output logic [3:0]                inject_sram,
  output logic [5:0]                inject_bit,
  output logic [BANKS-1:0]          bank_active,
  output logic [3:0]                active_count,
  output logic [7:0][2:0]           rank_bank,
  output logic                      init_done,

  // Flush
  output logic                      flush_start,
  input  logic                      flush_busy,
  input  logic                      flush_done,

  // Egress
  output logic [4:0]                owner_shift,
  output logic [63:0][2:0]          owner_map,
  input  logic [5:0]                credit_count,

  output logic                      irq_level
);

  // Word addresses
  localparam logic [9:0] CONTROL       = 10'h002;
  localparam logic [9:0] STATUS        = 10'h003;
  localparam logic [9:0] BANK_ENABLE   = 10'h004;
  localparam logic [9:0] BANK_ACTIVE   = 10'h005;
  localparam logic [9:0] OWNER_SHIFT   = 10'h006;
  localparam logic [9:0] IRQ_STATUS    = 10'h007;
  localparam logic [9:0] IRQ_ENABLE    = 10'h008;
  localparam logic [9:0] ERR_CORRECTED = 10'h009;
  localparam logic [9:0] ERR_LOST      = 10'h00A;
  localparam logic [9:0] ERR_LOG       = 10'h00B;
  localparam logic [9:0] INJECT        = 10'h00C;
  localparam logic [9:0] CREDITS       = 10'h00D;

  // Handshake
  logic                      request_sync;
  logic                      armed_q;
  logic                      execute_q;
  logic                      start;
  logic                      stale;
  logic [9:0]                addr_q;
  logic [31:0]               wdata_q;
  logic                      write_q;
  logic                      write_strobe;
  logic [31:0]               read_value;

  // Registers
  logic [BANKS-1:0]          bank_enable_q;
  logic                      flush_done_q;
  logic [2:0]                irq_status_q;
  logic [2:0]                irq_enable_q;
  logic [15:0]               corrected_q;
  logic [15:0]               lost_q;
  logic [31:0]               log_q;
  logic                      inject_armed_q;
  logic [2:0]                inject_bank_q;
  logic [BANKS-1:0]          inject_pulse_q;
  logic [63:0][2:0]          owner_map_q;

  // Error events, registered at the spine
  logic [BANKS-1:0]          event_valid_q;
  logic [BANKS-1:0]          event_lost_q;
  logic [BANKS-1:0][3:0]     event_sram_q;
  logic [BANKS-1:0][7:0]     event_bucket_q;
  logic [3:0]                corrected_events;
  logic [3:0]                lost_events;
  logic                      log_event;
  logic [31:0]               log_entry;
  logic [7:0]                inject_done_padded;

  // Handshake
  ere_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  assign start = request_sync && armed_q && !acknowledge && !execute_q;
  assign stale = request_sync && !armed_q && !acknowledge && !execute_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      execute_q <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      execute_q <= start;
      if (start) begin
        armed_q <= 1'b0;
      end else if (!request_sync) begin
        armed_q <= 1'b1;
      end
      if (execute_q || stale) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      addr_q <= hold_addr;
      wdata_q <= hold_wdata;
      write_q <= hold_write;
    end
  end

  // The answer has no reset and changes only while the core is out of
  // reset. The APB side may still take it during the first cycles of a core
  // reset, and the error that replaces it comes at the release.
  always_ff @(posedge clk) begin
    if (rst_n && (execute_q || stale)) begin
      read_data <= execute_q && !write_q ? read_value : 32'd0;
      read_error <= stale;
    end
  end

  assign write_strobe = execute_q && write_q;

  // Read mux
  always_comb begin
    read_value = '0;
    case (addr_q)
      STATUS:        read_value[2:0] = {flush_done_q, flush_busy, init_done};
      BANK_ENABLE:   read_value[BANKS-1:0] = bank_enable_q;
      BANK_ACTIVE:   read_value[BANKS-1:0] = bank_active;
      OWNER_SHIFT:   read_value[4:0] = owner_shift;
      IRQ_STATUS:    read_value[2:0] = irq_status_q;
      IRQ_ENABLE:    read_value[2:0] = irq_enable_q;
      ERR_CORRECTED: read_value[15:0] = corrected_q;
      ERR_LOST:      read_value[15:0] = lost_q;
      ERR_LOG:       read_value = log_q;
      INJECT:        read_value = {inject_armed_q, 4'b0, inject_bank_q, 4'b0, inject_sram, 10'b0, inject_bit};
      CREDITS:       read_value[5:0] = credit_count;
      default: begin
        if (addr_q[9:6] == 4'b0001) begin
          read_value[2:0] = owner_map_q[addr_q[5:0]];
        end
      end
    endcase
  end

  // Control
  assign flush_start = write_strobe && addr_q == CONTROL && wdata_q[0] && !flush_busy;

  // Bank enables. A new set takes effect at the end of a flush, unless it
  // is empty.
  function automatic logic [7:0][2:0] rank_table(input logic [BANKS-1:0] active);
    logic [7:0][2:0] table_out;
    logic [3:0] rank;
    table_out = '0;
    rank = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (active[b]) begin
        table_out[rank[2:0]] = 3'(b);
        rank = rank + 4'd1;
      end
    end
    return table_out;
  endfunction

  function automatic logic [3:0] bank_count(input logic [BANKS-1:0] active);
    logic [3:0] count;
    count = '0;
    for (int b = 0; b < BANKS; b++) begin
      count = count + {3'b0, active[b]};
    end
    return count;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable_q <= '1;
    end else if (write_strobe && addr_q == BANK_ENABLE) begin
      bank_enable_q <= wdata_q[BANKS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_active <= '1;
      active_count <= 4'(BANKS);
      rank_bank <= rank_table('1);
    end else if (flush_done && bank_enable_q != '0) begin
      bank_active <= bank_enable_q;
      active_count <= bank_count(bank_enable_q);
      rank_bank <= rank_table(bank_enable_q);
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
      flush_done_q <= 1'b0;
    end else begin
      init_done <= bank_live && (bank_init_done | ~bank_active) == '1;
      if (flush_done) begin
        flush_done_q <= 1'b1;
      end
    end
  end

  // Owner map
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_shift <= '0;
    end else if (write_strobe && addr_q == OWNER_SHIFT) begin
      owner_shift <= wdata_q[4:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (!rst_n) begin
        owner_map_q[i] <= 3'(i);
      end else if (write_strobe && addr_q == {4'b0001, 6'(i)}) begin
        owner_map_q[i] <= wdata_q[2:0];
      end
    end
  end

  assign owner_map = owner_map_q;

  // Error events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid_q <= '0;
      event_lost_q <= '0;
    end else begin
      event_valid_q <= err_valid;
      event_lost_q <= err_lost & err_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (err_valid[b]) begin
        event_sram_q[b] <= err_sram[b];
        event_bucket_q[b] <= err_bucket[b];
      end
    end
  end

  always_comb begin
    corrected_events = '0;
    lost_events = '0;
    log_event = 1'b0;
    log_entry = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (event_valid_q[b]) begin
        if (event_lost_q[b]) begin
          lost_events = lost_events + 4'd1;
        end else begin
          corrected_events = corrected_events + 4'd1;
        end
        log_event = 1'b1;
        log_entry = {1'b1, event_lost_q[b], 3'b0, 3'(b), 4'b0, event_sram_q[b], 8'b0, event_bucket_q[b]};
      end
    end
  end

  // Counters saturate at 0xFFFF. Events in the cycle of a clearing write
  // are counted after the clear.
  function automatic logic [15:0] count_events(input logic [15:0] count, input logic [3:0] events);
    logic [16:0] sum;
    sum = {1'b0, count} + {13'b0, events};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_q <= '0;
    end else if (write_strobe && addr_q == ERR_CORRECTED) begin
      corrected_q <= {12'b0, corrected_events};
    end else if (corrected_events != 4'd0) begin
      corrected_q <= count_events(corrected_q, corrected_events);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_q <= '0;
    end else if (write_strobe && addr_q == ERR_LOST) begin
      lost_q <= {12'b0, lost_events};
    end else if (lost_events != 4'd0) begin
      lost_q <= count_events(lost_q, lost_events);
    end
  end

  // The log keeps the first event since the last clear. Among banks that
  // report in one cycle, the lowest bank wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_q <= '0;
    end else if (write_strobe && addr_q == ERR_LOG) begin
      log_q <= log_entry;
    end else if (log_event && !log_q[31]) begin
      log_q <= log_entry;
    end
  end

  // Interrupt status and level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status_q <= '0;
    end else if ((write_strobe && addr_q == IRQ_STATUS) || corrected_events != 4'd0 || lost_events != 4'd0 || flush_done) begin
      irq_status_q <= (irq_status_q & ~(write_strobe && addr_q == IRQ_STATUS ? wdata_q[2:0] : 3'b0))
                      | {flush_done, lost_events != 4'd0, corrected_events != 4'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable_q <= '0;
    end else if (write_strobe && addr_q == IRQ_ENABLE) begin
      irq_enable_q <= wdata_q[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= (irq_status_q & irq_enable_q) != 3'b0;
    end
  end

  // Injection. The arm pulse goes to the addressed bank only, and ARM
  // clears when that bank reports the injected write.
  always_comb begin
    inject_done_padded = '0;
    inject_done_padded[BANKS-1:0] = inject_done;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed_q <= 1'b0;
      inject_bank_q <= '0;
      inject_sram <= '0;
      inject_bit <= '0;
    end else if (write_strobe && addr_q == INJECT) begin
      inject_armed_q <= wdata_q[31];
      inject_bank_q <= wdata_q[26:24];
      inject_sram <= wdata_q[19:16];
      inject_bit <= wdata_q[5:0];
    end else if (inject_armed_q && inject_done_padded[inject_bank_q]) begin
      inject_armed_q <= 1'b0;
    end
  end

  // An inactive bank's clock is stopped, so its arm pulse waits until the
  // bank is active again; a pulse sent to a stopped bank would be lost.
  logic       inject_sent_q;
  logic [7:0] active_padded;
  logic       inject_send;

  always_comb begin
    active_padded = '0;
    active_padded[BANKS-1:0] = bank_active;
  end

  assign inject_send = inject_armed_q && !inject_sent_q && active_padded[inject_bank_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_sent_q <= 1'b0;
    end else if (write_strobe && addr_q == INJECT) begin
      inject_sent_q <= 1'b0;
    end else if (inject_send) begin
      inject_sent_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_pulse_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        inject_pulse_q[b] <= inject_send && !(write_strobe && addr_q == INJECT) && inject_bank_q == 3'(b);
      end
    end
  end

  assign inject_arm = inject_pulse_q;

  // Bank named by the last write with ARM set. Its select level stays high,
  // and every other bank drops an injection that it still holds, even while
  // its clock is stopped, so a second write for another bank replaces the
  // first.
  logic       target_valid_q;
  logic [2:0] target_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_valid_q <= 1'b0;
      target_bank_q <= '0;
    end else if (write_strobe && addr_q == INJECT && wdata_q[31]) begin
      target_valid_q <= 1'b1;
      target_bank_q <= wdata_q[26:24];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_select <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        inject_select[b] <= target_valid_q && target_bank_q == 3'(b);
      end
    end
  end

endmodule
