// Issue stage of the bank. It initializes the SRAMs after reset, then issues
// at most one operation a cycle into the issue register: a recovery read, a
// sweep step or the FIFO head. An update or sweep reads its bucket in the
// next cycle and writes it five edges after issue, so it waits while the op
// issued five cycles before is about to write, while the same bucket was
// issued one or two cycles before, and while eviction claims are short. The
// operand select for forwarding is chosen here and carried as a register.
module ere_bank_issue
  import ere_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // FIFO head
  input  logic                   head_valid,
  input  logic [FIFO_INDEX_BITS-1:0] head_index,
  input  logic [BUCKET_BITS-1:0] head_bucket,
  output logic                   issue_update,

  // Sweep
  input  logic                   flush,
  output logic                   sweep_active,
  output logic                   sweep_finished,

  // Recovery reads
  input  logic                   recovery_active,
  input  logic                   recovery_read,
  input  logic [BUCKET_BITS-1:0] recovery_bucket,

  // Operations in flight
  input  logic                   r_update,
  input  logic                   r_sweep,
  input  logic [BUCKET_BITS-1:0] r_bucket,
  input  logic                   c_update,
  input  logic                   c_sweep,
  input  logic [BUCKET_BITS-1:0] c_bucket,
  input  logic                   c_evict,
  input  logic                   c_sweep_commit,
  input  logic                   squash,
  input  logic                   a1_update,
  input  logic                   a1_sweep,
  input  logic [BUCKET_BITS-1:0] a1_bucket,
  input  logic                   a2_write,
  input  logic [2:0]             evict_count,

  // Initialization writes
  output logic                   init_write,
  output logic [BUCKET_BITS-1:0] init_bucket,
  output logic                   init_done,

  // SRAM read at this edge
  output logic                   issue_read,
  output logic [BUCKET_BITS-1:0] issue_bucket,

  // Issue register
  output logic                   i_update,
  output logic                   i_sweep,
  output logic                   i_read,
  output logic [BUCKET_BITS-1:0] i_bucket,
  output logic [FIFO_INDEX_BITS-1:0] i_index,
  output logic [1:0]             i_forward
);

  localparam logic [1:0] FORWARD_NONE = 2'd0;
  localparam logic [1:0] FORWARD_RESULT = 2'd1;
  localparam logic [1:0] FORWARD_WRITE = 2'd2;

  // Initialization
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_bucket <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_bucket <= init_bucket + 1'b1;
      if (init_bucket == 8'(BUCKETS - 1)) begin
        init_done <= 1'b1;
      end
    end
  end

  assign init_write = !init_done;

  // Sweep counters. The issue count restarts from the commit count after a
  // squash, so a sweep step that failed its parity check is issued again.
  logic [8:0] sweep_issued;
  logic [8:0] sweep_committed;
  logic       issue_sweep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_finished <= 1'b0;
      sweep_issued <= '0;
      sweep_committed <= '0;
    end else if (flush & !sweep_active) begin
      sweep_active <= 1'b1;
      sweep_finished <= 1'b0;
      sweep_issued <= '0;
      sweep_committed <= '0;
    end else begin
      if (squash) begin
        sweep_issued <= sweep_committed;
      end else if (issue_sweep) begin
        sweep_issued <= sweep_issued + 9'd1;
      end
      if (c_sweep_commit) begin
        sweep_committed <= sweep_committed + 9'd1;
        if (sweep_committed == 9'(BUCKETS - 1)) begin
          sweep_active <= 1'b0;
          sweep_finished <= 1'b1;
        end
      end
    end
  end

  // Candidate. Updates wait until no sweep step is left that they could
  // forward from, because a sweep does not write the lane words.
  logic                   sweep_busy;
  logic                   want_sweep;
  logic                   want_update;
  logic [BUCKET_BITS-1:0] candidate;

  assign sweep_busy = sweep_active | i_sweep | r_sweep | c_sweep | a1_sweep;
  assign want_sweep = sweep_active & !sweep_issued[8] & !i_sweep;
  assign want_update = !sweep_busy & head_valid;
  assign candidate = sweep_active ? sweep_issued[7:0] : head_bucket;

  // Hazard, slot and claim checks
  logic       i_op;
  logic       r_op;
  logic       c_op;
  logic       a1_op;
  logic       hazard;
  logic [3:0] claims;
  logic       open;

  assign i_op = i_update | i_sweep;
  assign r_op = r_update | r_sweep;
  assign c_op = c_update | c_sweep;
  assign a1_op = a1_update | a1_sweep;
  assign hazard = (i_op & (i_bucket == candidate)) | (r_op & (r_bucket == candidate));
  assign claims = {1'b0, evict_count} + {3'd0, i_op} + {3'd0, r_op} + {3'd0, c_evict};
  assign open = init_done & !recovery_active & !squash & !a2_write & !hazard & (claims < 4'(EVICT_DEPTH));

  assign issue_sweep = open & want_sweep;
  assign issue_update = open & want_update;

  // Forwarding from the youngest op on the same bucket
  logic [1:0] forward;

  always_comb begin
    if (c_op & (c_bucket == candidate)) begin
      forward = FORWARD_RESULT;
    end else if (a1_op & (a1_bucket == candidate)) begin
      forward = FORWARD_WRITE;
    end else begin
      forward = FORWARD_NONE;
    end
  end

  assign issue_read = issue_sweep | issue_update | recovery_read;
  assign issue_bucket = recovery_read ? recovery_bucket : candidate;

  // Issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i_update <= 1'b0;
      i_sweep <= 1'b0;
      i_read <= 1'b0;
    end else begin
      i_update <= issue_update;
      i_sweep <= issue_sweep;
      i_read <= recovery_read;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      i_bucket <= issue_bucket;
      i_index <= head_index;
      i_forward <= recovery_read ? FORWARD_NONE : forward;
    end
  end

  // Checks, in simulation only, while the bank enables them
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n & ere_bank.checks_on) begin
      read_collision: assert (!(recovery_read & (issue_sweep | issue_update)));
    end
  end
`endif

endmodule
