// Bank partition: 256 buckets in nine 256x34 SRAMs, one key word and eight
// FP32 lane sums per bucket. An update issued at edge t reads its bucket at
// t+1, compares tags and checks parity into stage C at t+2, runs the lanes
// from A1 to A3 and writes the bucket back at t+6, or sends the colliding row
// to the eviction buffer at A1. A repeat on the same bucket takes its old row
// from the A3 result or the write-stage copy of the op ahead of it.
module ere_bank
  import ere_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,

  input  logic                   upd0_valid,
  input  logic [KEY_BITS-1:0]    upd0_key,
  input  logic [BUCKET_BITS-1:0] upd0_bucket,
  input  logic [GRAD_BITS-1:0]   upd0_grad,
  input  logic                   upd1_valid,
  input  logic [KEY_BITS-1:0]    upd1_key,
  input  logic [BUCKET_BITS-1:0] upd1_bucket,
  input  logic [GRAD_BITS-1:0]   upd1_grad,
  input  logic                   upd1_first,
  output logic                   upd_credit,

  output logic                   evt_avail,
  input  logic                   evt_grant,
  output logic [KEY_BITS-1:0]    evt_key,
  output logic [SUM_BITS-1:0]    evt_sum,

  input  logic                   ctl_enable,
  input  logic                   ctl_flush,
  output logic                   ctl_idle,
  output logic                   ctl_init_done,
  output logic                   ctl_flush_done,
  input  logic                   ctl_inject_arm,
  input  logic                   ctl_inject_select,
  input  logic [3:0]             ctl_inject_sram,
  input  logic [5:0]             ctl_inject_bit,
  output logic                   ctl_inject_done,
  output logic                   ctl_err_valid,
  output logic                   ctl_err_lost,
  output logic [3:0]             ctl_err_sram,
  output logic [BUCKET_BITS-1:0] ctl_err_bucket,

  input  logic                   scan_en,
  // Chain inputs reach flops only when the chains are stitched
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]             scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]             scan_out
);

  localparam logic [1:0] FORWARD_RESULT = 2'd1;
  localparam logic [1:0] FORWARD_WRITE = 2'd2;
  localparam logic [1:0] OPERAND_ZERO = 2'd3;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Root clock gate. Reset and enable are taken on the free-running clock,
  // and the gate stays open through reset and initialization.
  logic bank_reset_n;
  logic bank_enable;
  logic init_done;
  logic clk;

  always_ff @(posedge core_clk) begin
    bank_reset_n <= rst_n;
    bank_enable <= ctl_enable;
  end

  ere_clock_gate u_root_gate (
    .clk(core_clk),
    .enable(bank_enable | !bank_reset_n | !init_done),
    .test_enable(scan_en),
    .gated_clk(clk)
  );

  assign ctl_init_done = init_done;

  // Flush pulse
  logic flush;

  always_ff @(posedge clk) begin
    if (!bank_reset_n) begin
      flush <= 1'b0;
    end else begin
      flush <= ctl_flush;
    end
  end

  // Stage signals
  logic                   i_update;
  logic                   i_sweep;
  logic                   i_read;
  logic [BUCKET_BITS-1:0] i_bucket;
  logic [FIFO_INDEX_BITS-1:0] i_index;
  logic [1:0]             i_forward;

  logic                   r_update;
  logic                   r_sweep;
  logic                   r_read;
  logic [BUCKET_BITS-1:0] r_bucket;
  logic [FIFO_INDEX_BITS-1:0] r_index;
  logic [1:0]             r_forward;

  logic                   c_update;
  logic                   c_sweep;
  logic                   c_read;
  logic [BUCKET_BITS-1:0] c_bucket;
  logic [1:0]             c_forward;
  logic [KEY_BITS-1:0]    c_key;
  logic                   c_hit;
  logic                   c_old_valid;
  logic [SRAMS-1:0]       c_parity_error;
  logic [32:0]            c_key_data;
  logic [SUM_BITS-1:0]    c_sum;
  logic [GRAD_BITS-1:0]   c_grad;
  logic [1:0]             c_operand_sel;

  logic                   a1_update;
  logic                   a1_sweep;
  logic [BUCKET_BITS-1:0] a1_bucket;
  logic [KEY_BITS-1:0]    a1_key;
  logic [SRAMS*CHECK_BITS-1:0] a1_old_check;

  logic                   a2_update;
  logic                   a2_sweep;
  logic [BUCKET_BITS-1:0] a2_bucket;
  logic [KEY_BITS-1:0]    a2_key;
  logic [SRAMS*CHECK_BITS-1:0] a2_old_check;

  logic                   a3_update;
  logic                   a3_sweep;
  logic [BLOCK_BITS-1:0]  a3_block;
  logic [32:0]            a3_keyword;
  logic [SRAMS*CHECK_BITS-1:0] a3_old_check;

  logic [32:0]            w_keyword;

  logic [SUM_BITS-1:0]    lane_a3_sum;
  logic [SUM_BITS-1:0]    lane_w_sum;
  logic [WORD_BITS-1:0]   key_rdata;
  logic [WORD_BITS-1:0]   lane_rdata [LANES];

  logic                   squash;
  logic                   c_pass;
  logic                   c_evict;

  // Input FIFO
  logic                   head_valid;
  logic [FIFO_INDEX_BITS-1:0] head_index;
  logic [BUCKET_BITS-1:0] head_bucket;
  logic                   issue_update;
  logic [KEY_BITS-1:0]    fifo_key;
  logic [GRAD_BITS-1:0]   fifo_grad;
  logic                   fifo_empty;
  logic                   free;

  assign free = c_update & c_pass;

  ere_bank_fifo u_fifo (
    .clk(clk),
    .rst_n(bank_reset_n),
    .upd0_valid(upd0_valid),
    .upd0_key(upd0_key),
    .upd0_bucket(upd0_bucket),
    .upd0_grad(upd0_grad),
    .upd1_valid(upd1_valid),
    .upd1_key(upd1_key),
    .upd1_bucket(upd1_bucket),
    .upd1_grad(upd1_grad),
    .upd1_first(upd1_first),
    .issue(issue_update),
    .free(free),
    .rewind(squash),
    .head_valid(head_valid),
    .head_index(head_index),
    .head_bucket(head_bucket),
    .read_index(r_index),
    .read_key(fifo_key),
    .read_grad(fifo_grad),
    .empty(fifo_empty)
  );

  always_ff @(posedge clk) begin
    if (!bank_reset_n) begin
      upd_credit <= 1'b0;
    end else begin
      upd_credit <= free;
    end
  end

  // Issue
  logic                   sweep_active;
  logic                   sweep_finished;
  logic                   recovery_active;
  logic                   recovery_read;
  logic [BUCKET_BITS-1:0] recovery_read_bucket;
  logic [2:0]             evict_count;
  logic                   init_write;
  logic [BUCKET_BITS-1:0] init_bucket;
  logic                   issue_read;
  logic [BUCKET_BITS-1:0] issue_bucket;

  ere_bank_issue u_issue (
    .clk(clk),
    .rst_n(bank_reset_n),
    .head_valid(head_valid),
    .head_index(head_index),
    .head_bucket(head_bucket),
    .issue_update(issue_update),
    .flush(flush),
    .sweep_active(sweep_active),
    .sweep_finished(sweep_finished),
    .recovery_active(recovery_active),
    .recovery_read(recovery_read),
    .recovery_bucket(recovery_read_bucket),
    .r_update(r_update),
    .r_sweep(r_sweep),
    .r_bucket(r_bucket),
    .c_update(c_update),
    .c_sweep(c_sweep),
    .c_bucket(c_bucket),
    .c_evict(c_evict),
    .c_sweep_commit(c_sweep & c_pass),
    .squash(squash),
    .a1_update(a1_update),
    .a1_sweep(a1_sweep),
    .a1_bucket(a1_bucket),
    .a2_write(a2_update | a2_sweep),
    .evict_count(evict_count),
    .init_write(init_write),
    .init_bucket(init_bucket),
    .init_done(init_done),
    .issue_read(issue_read),
    .issue_bucket(issue_bucket),
    .i_update(i_update),
    .i_sweep(i_sweep),
    .i_read(i_read),
    .i_bucket(i_bucket),
    .i_index(i_index),
    .i_forward(i_forward)
  );

  // Stage R: the SRAMs are read at this edge
  always_ff @(posedge clk) begin
    if (!bank_reset_n) begin
      r_update <= 1'b0;
      r_sweep <= 1'b0;
      r_read <= 1'b0;
    end else begin
      r_update <= i_update & !squash;
      r_sweep <= i_sweep & !squash;
      r_read <= i_read;
    end
  end

  always_ff @(posedge clk) begin
    if (i_update | i_sweep | i_read) begin
      r_bucket <= i_bucket;
      r_index <= i_index;
      r_forward <= i_forward;
    end
  end

  // Tag compare and parity check on the SRAM outputs. A forwarded row takes
  // its key from the op ahead, which is in A2 (result select) or A3 (write
  // select) in this cycle.
  logic             sram_read_used;
  logic             forward_valid;
  logic             forward_match;
  logic             r_old_valid;
  logic             r_hit;
  logic [SRAMS-1:0] r_parity_error;

  assign sram_read_used = (r_forward == 2'd0);
  assign forward_valid = (r_forward == FORWARD_RESULT) ? a2_update : a3_keyword[32];
  assign forward_match = (r_forward == FORWARD_RESULT) ? (a2_key == fifo_key) : (a3_keyword[31:0] == fifo_key);
  assign r_old_valid = sram_read_used ? key_rdata[32] : forward_valid;
  assign r_hit = sram_read_used ? (key_rdata[32] & (key_rdata[31:0] == fifo_key)) : (forward_valid & forward_match);

  assign r_parity_error[0] = sram_read_used & key_parity_error(key_rdata);

  for (genvar i = 0; i < LANES; i++) begin : gen_lane_parity
    assign r_parity_error[i + 1] = sram_read_used & lane_parity_error(lane_rdata[i]);
  end

  // Stage C
  logic r_any;

  assign r_any = r_update | r_sweep | r_read;

  always_ff @(posedge clk) begin
    if (!bank_reset_n) begin
      c_update <= 1'b0;
      c_sweep <= 1'b0;
      c_read <= 1'b0;
    end else begin
      c_update <= r_update & !squash;
      c_sweep <= r_sweep & !squash;
      c_read <= r_read;
    end
  end

  always_ff @(posedge clk) begin
    if (r_any) begin
      c_bucket <= r_bucket;
      c_forward <= r_forward;
      c_key <= fifo_key;
      c_hit <= r_hit;
      c_old_valid <= r_old_valid;
      c_parity_error <= r_parity_error;
      c_key_data <= key_rdata[32:0];
      c_grad <= r_update ? fifo_grad : '0;
      c_operand_sel <= (r_sweep | r_hit) ? r_forward : OPERAND_ZERO;
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : gen_c_sum
    always_ff @(posedge clk) begin
      if (r_any) begin
        c_sum[32*i +: 32] <= lane_rdata[i][31:0];
      end
    end
  end

  // Outcome at C. A parity error in an SRAM word squashes this op and every
  // younger one.
  assign squash = (c_update | c_sweep) & (|c_parity_error);
  assign c_pass = !(|c_parity_error);
  assign c_evict = (c_update | c_sweep) & c_pass & c_old_valid & (c_sweep | !c_hit);

  // Row being replaced, as the op ahead left it. A miss adds from +0 in the
  // lanes, so the evicted sums and the old check bits come from this mux
  // rather than from the lane operand register.
  logic [32:0]               old_keyword;
  logic [SUM_BITS-1:0]       old_sum;
  logic [SRAMS*CHECK_BITS-1:0] c_old_check;

  always_comb begin
    case (c_forward)
      FORWARD_RESULT: begin
        old_keyword = a3_keyword;
        old_sum = lane_a3_sum;
      end
      FORWARD_WRITE: begin
        old_keyword = w_keyword;
        old_sum = lane_w_sum;
      end
      default: begin
        old_keyword = c_key_data;
        old_sum = c_sum;
      end
    endcase
  end

  assign c_old_check[CHECK_BITS-1:0] = check_bits(old_keyword);

  for (genvar i = 0; i < LANES; i++) begin : gen_old_check
    assign c_old_check[(i+1)*CHECK_BITS +: CHECK_BITS] = check_bits({1'b0, old_sum[32*i +: 32]});
  end

  // Eviction buffer
  logic evict_drained;

  ere_bank_evict u_evict (
    .clk(clk),
    .rst_n(bank_reset_n),
    .push(c_evict),
    .push_key(old_keyword[31:0]),
    .push_sum(old_sum),
    .evt_grant(evt_grant),
    .evt_avail(evt_avail),
    .evt_key(evt_key),
    .evt_sum(evt_sum),
    .count(evict_count),
    .drained(evict_drained)
  );

  // Stages A1 to W
  always_ff @(posedge clk) begin
    if (!bank_reset_n) begin
      a1_update <= 1'b0;
      a1_sweep <= 1'b0;
      a2_update <= 1'b0;
      a2_sweep <= 1'b0;
      a3_update <= 1'b0;
      a3_sweep <= 1'b0;
    end else begin
      a1_update <= c_update & c_pass;
      a1_sweep <= c_sweep & c_pass;
      a2_update <= a1_update;
      a2_sweep <= a1_sweep;
      a3_update <= a2_update;
      a3_sweep <= a2_sweep;
    end
  end

  always_ff @(posedge clk) begin
    if ((c_update | c_sweep) & c_pass) begin
      a1_bucket <= c_bucket;
      a1_key <= c_key;
      a1_old_check <= c_old_check;
    end
  end

  always_ff @(posedge clk) begin
    if (a1_update | a1_sweep) begin
      a2_bucket <= a1_bucket;
      a2_key <= a1_key;
      a2_old_check <= a1_old_check;
    end
  end

  always_ff @(posedge clk) begin
    if (a2_update | a2_sweep) begin
      a3_block <= a2_bucket[7:5];
      a3_keyword <= a2_update ? {1'b1, a2_key} : '0;
      a3_old_check <= a2_old_check;
    end
  end

  always_ff @(posedge clk) begin
    if (a3_update | a3_sweep) begin
      w_keyword <= a3_keyword;
    end
  end

  // Word protection and recovery
  logic                   pipeline_busy;
  logic [WORD_BITS-1:0]   inject_key_mask;
  logic [LANES-1:0]       inject_lanes;
  logic [5:0]             inject_bit;
  logic                   recovery_write;
  logic [SRAMS-1:0]       recovery_write_enable;
  logic [BUCKET_BITS-1:0] recovery_write_bucket;
  logic [WORD_BITS-1:0]   recovery_write_word;

  assign pipeline_busy = i_update | i_sweep | i_read | r_any | c_update | c_sweep | c_read | a1_update | a1_sweep | a2_update | a2_sweep | a3_update | a3_sweep;

  ere_bank_protect u_protect (
    .clk(clk),
    .rst_n(bank_reset_n),
    .ctl_inject_arm(ctl_inject_arm),
    .ctl_inject_select(ctl_inject_select),
    .ctl_inject_sram(ctl_inject_sram),
    .ctl_inject_bit(ctl_inject_bit),
    .ctl_inject_done(ctl_inject_done),
    .a2_update(a2_update),
    .a2_sweep(a2_sweep),
    .inject_key_mask(inject_key_mask),
    .inject_lanes(inject_lanes),
    .inject_bit(inject_bit),
    .a3_update(a3_update),
    .a3_sweep(a3_sweep),
    .a3_block(a3_block),
    .a3_keyword(a3_keyword),
    .a3_old_check(a3_old_check),
    .a3_sum(lane_a3_sum),
    .squash(squash),
    .squash_block(c_bucket[7:5]),
    .pipeline_busy(pipeline_busy),
    .c_read(c_read),
    .c_bucket(c_bucket),
    .c_key_data(c_key_data),
    .c_sum(c_sum),
    .c_parity_error(c_parity_error),
    .c_check(c_old_check),
    .recovery_active(recovery_active),
    .recovery_read(recovery_read),
    .recovery_read_bucket(recovery_read_bucket),
    .recovery_write(recovery_write),
    .recovery_write_enable(recovery_write_enable),
    .recovery_write_bucket(recovery_write_bucket),
    .recovery_write_word(recovery_write_word),
    .ctl_err_valid(ctl_err_valid),
    .ctl_err_lost(ctl_err_lost),
    .ctl_err_sram(ctl_err_sram),
    .ctl_err_bucket(ctl_err_bucket)
  );

  // SRAM control registers. The op entering A3 writes, which the issue
  // stage leaves free, then recovery, initialization and the issue read.
  logic                   a2_write;
  logic [SRAMS-1:0]       sram_ce;
  logic [SRAMS-1:0]       sram_we;
  logic [BUCKET_BITS-1:0] sram_addr;
  logic [WORD_BITS-1:0]   sram_word;
  logic                   lane_from_result;
  logic [LANES-1:0]       lane_inject;
  logic [5:0]             lane_inject_bit;

  assign a2_write = a2_update | a2_sweep;

  always_ff @(posedge clk) begin
    if (!bank_reset_n) begin
      sram_ce <= '0;
      sram_we <= '0;
      lane_from_result <= 1'b0;
      lane_inject <= '0;
    end else if (a2_write) begin
      sram_ce <= a2_update ? '1 : SRAMS'(1);
      sram_we <= a2_update ? '1 : SRAMS'(1);
      lane_from_result <= a2_update;
      lane_inject <= inject_lanes;
    end else if (recovery_write) begin
      sram_ce <= recovery_write_enable;
      sram_we <= recovery_write_enable;
      lane_from_result <= 1'b0;
      lane_inject <= '0;
    end else if (init_write) begin
      sram_ce <= '1;
      sram_we <= '1;
      lane_from_result <= 1'b0;
      lane_inject <= '0;
    end else if (issue_read) begin
      sram_ce <= '1;
      sram_we <= '0;
    end else begin
      sram_ce <= '0;
      sram_we <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (a2_write) begin
      sram_addr <= a2_bucket;
      sram_word <= (a2_update ? key_word(a2_key, 1'b1) : '0) ^ inject_key_mask;
    end else if (recovery_write) begin
      sram_addr <= recovery_write_bucket;
      sram_word <= recovery_write_word;
    end else if (init_write) begin
      sram_addr <= init_bucket;
      sram_word <= '0;
    end else if (issue_read) begin
      sram_addr <= issue_bucket;
    end
  end

  always_ff @(posedge clk) begin
    if (a2_update) begin
      lane_inject_bit <= inject_bit;
    end
  end

  // Checks, in simulation only. They start after a reset of two cycles or
  // more and stop from a scan shift to the next reset, because a gate-level
  // run starts from random registers and a shift fills the top's registers
  // with chain data. The bank's units take the same flag.
`ifndef SYNTHESIS
  // Both flags start low in every simulation, random starts included
  /* verilator lint_off PROCASSINIT */
  logic reset_held = 1'b0;
  logic checks_on = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    reset_held <= !bank_reset_n;
    if (scan_en) begin
      checks_on <= 1'b0;
    end else if (!bank_reset_n & reset_held) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_reset_n & checks_on) begin
      write_slot: assert (!(a2_write & (recovery_write | init_write | issue_read)));
      recovery_slot: assert (!(recovery_write & (init_write | issue_read)));
    end
  end
`endif

  // SRAMs and lanes
  logic [WORD_BITS-1:0] lane_inject_mask;

  assign lane_inject_mask = WORD_BITS'(1) << lane_inject_bit;

  ere_sram_256x34 u_key_sram (
    .clk(clk),
    .ce(sram_ce[0]),
    .we(sram_we[0]),
    .addr(sram_addr),
    .wdata(sram_word),
    .rdata(key_rdata)
  );

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    // The lane's A3 register is the write data of the lane SRAM, so the word
    // written at t+6 is the result loaded at t+5.
    logic [31:0]          result;
    logic [WORD_BITS-1:0] result_word;
    logic [WORD_BITS-1:0] write_word;
    // verilator lint_off UNUSEDSIGNAL
    logic                 result_valid;
    // verilator lint_on UNUSEDSIGNAL

    assign result_word = lane_word(result) ^ (lane_inject[i] ? lane_inject_mask : '0);
    assign write_word = lane_from_result ? result_word : sram_word;

    ere_sram_256x34 u_lane_sram (
      .clk(clk),
      .ce(sram_ce[i + 1]),
      .we(sram_we[i + 1]),
      .addr(sram_addr),
      .wdata(write_word),
      .rdata(lane_rdata[i])
    );

    ere_bank_lane u_lane (
      .clk(clk),
      .c_valid(c_update | c_sweep),
      .c_operand_sel(c_operand_sel),
      .c_sram_sum(c_sum[32*i +: 32]),
      .c_grad(c_grad[16*i +: 16]),
      .a3_sum(result),
      .a3_valid(result_valid),
      .w_sum(lane_w_sum[32*i +: 32])
    );

    assign lane_a3_sum[32*i +: 32] = result;
  end

  // Status
  always_ff @(posedge clk) begin
    if (!bank_reset_n) begin
      ctl_idle <= 1'b0;
      ctl_flush_done <= 1'b0;
    end else begin
      ctl_idle <= init_done & fifo_empty & !upd0_valid & !upd1_valid & !pipeline_busy & !recovery_active & !sweep_active & !flush;
      ctl_flush_done <= !flush & sweep_finished & !pipeline_busy & !recovery_active & evict_drained;
    end
  end

endmodule
