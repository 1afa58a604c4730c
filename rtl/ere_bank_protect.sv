// Word protection of the bank. Each SRAM keeps six shared Hamming check bits
// per block of 32 buckets, updated at stage W by the check bits of the
// replaced word and of the new one. After a squash the recovery sequencer
// drains the pipeline, reads the failing block, corrects a single bad word of
// an SRAM from the syndrome, and empties every row that holds a bad word in an
// SRAM with more than one, then rebuilds the block's check bits from a second
// read. Error injection is applied here to the write data as well.
module ere_bank_protect
  import ere_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Injection register
  input  logic                             ctl_inject_arm,
  input  logic                             ctl_inject_select,
  input  logic [3:0]                       ctl_inject_sram,
  input  logic [5:0]                       ctl_inject_bit,
  output logic                             ctl_inject_done,

  // Write of the op leaving A2, loaded at the next edge
  input  logic                             a2_update,
  input  logic                             a2_sweep,
  output logic [WORD_BITS-1:0]             inject_key_mask,
  output logic [LANES-1:0]                 inject_lanes,
  output logic [5:0]                       inject_bit,

  // Check-bit update for the op in A3
  input  logic                             a3_update,
  input  logic                             a3_sweep,
  input  logic [BLOCK_BITS-1:0]            a3_block,
  input  logic [32:0]                      a3_keyword,
  input  logic [SRAMS*CHECK_BITS-1:0]      a3_old_check,
  input  logic [SUM_BITS-1:0]              a3_sum,

  // Squash and drain
  input  logic                             squash,
  input  logic [BLOCK_BITS-1:0]            squash_block,
  input  logic                             pipeline_busy,

  // Recovery reads at stage C
  input  logic                             c_read,
  input  logic [BUCKET_BITS-1:0]           c_bucket,
  input  logic [32:0]                      c_key_data,
  input  logic [SUM_BITS-1:0]              c_sum,
  input  logic [SRAMS-1:0]                 c_parity_error,
  input  logic [SRAMS*CHECK_BITS-1:0]      c_check,

  // Recovery requests
  output logic                             recovery_active,
  output logic                             recovery_read,
  output logic [BUCKET_BITS-1:0]           recovery_read_bucket,
  output logic                             recovery_write,
  output logic [SRAMS-1:0]                 recovery_write_enable,
  output logic [BUCKET_BITS-1:0]           recovery_write_bucket,
  output logic [WORD_BITS-1:0]             recovery_write_word,

  // Error events
  output logic                             ctl_err_valid,
  output logic                             ctl_err_lost,
  output logic [3:0]                       ctl_err_sram,
  output logic [BUCKET_BITS-1:0]           ctl_err_bucket
);

  localparam int BLOCKS = 1 << BLOCK_BITS;

  typedef enum logic [3:0] {
    REC_IDLE,
    REC_DRAIN,
    REC_SCAN,
    REC_DECIDE,
    REC_CORRECT_READ,
    REC_CORRECT_WAIT,
    REC_LOSS_START,
    REC_LOSS,
    REC_REBUILD
  } recovery_state_t;

  recovery_state_t state;

  logic [BLOCK_BITS-1:0]      block;
  logic [5:0]                 row;
  logic                       loss_wait;
  logic [CHECK_BITS-1:0]      accumulated [SRAMS];
  logic [1:0]                 bad_count   [SRAMS];
  logic [4:0]                 bad_row     [SRAMS];
  logic [SRAMS-1:0]           correct_pending;
  logic                       lossy;
  logic [SRAMS*CHECK_BITS-1:0] block_check [BLOCKS];

  // Injection state
  logic       armed;
  logic [3:0] armed_sram;
  logic [5:0] armed_bit;
  logic [WORD_BITS-1:0] armed_mask;
  logic       inject_key;
  logic       inject_correction;
  logic       inject_used;

  assign armed_mask = WORD_BITS'(1) << armed_bit;
  assign inject_key = armed & (armed_sram == 4'd0) & (a2_update | a2_sweep);
  assign inject_key_mask = inject_key ? armed_mask : '0;
  assign inject_bit = armed_bit;

  for (genvar i = 0; i < LANES; i++) begin : gen_inject_lane
    assign inject_lanes[i] = armed & (armed_sram == 4'(i + 1)) & a2_update;
  end

  assign inject_used = inject_key | (|inject_lanes) | inject_correction;

  // A new arm replaces one that is still pending, and a write of INJECT
  // for another bank drops the select level and with it the injection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      armed_sram <= '0;
      armed_bit <= '0;
      ctl_inject_done <= 1'b0;
    end else begin
      if (ctl_inject_arm) begin
        armed <= 1'b1;
        armed_sram <= ctl_inject_sram;
        armed_bit <= ctl_inject_bit;
      end else if (inject_used || !ctl_inject_select) begin
        armed <= 1'b0;
      end
      ctl_inject_done <= inject_used;
    end
  end

  // Check bits of the new words at stage W
  logic [SRAMS*CHECK_BITS-1:0] new_check;
  logic [SRAMS*CHECK_BITS-1:0] write_delta;

  assign new_check[CHECK_BITS-1:0] = check_bits(a3_keyword);

  for (genvar i = 0; i < LANES; i++) begin : gen_new_check
    assign new_check[(i+1)*CHECK_BITS +: CHECK_BITS] = check_bits({1'b0, a3_sum[32*i +: 32]});
  end

  // A sweep writes only the key word
  assign write_delta[CHECK_BITS-1:0] = a3_old_check[CHECK_BITS-1:0] ^ new_check[CHECK_BITS-1:0];
  assign write_delta[SRAMS*CHECK_BITS-1:CHECK_BITS] = a3_update ? (a3_old_check[SRAMS*CHECK_BITS-1:CHECK_BITS] ^ new_check[SRAMS*CHECK_BITS-1:CHECK_BITS]) : '0;

  // Rebuilt check bits of the recovered block
  logic [SRAMS*CHECK_BITS-1:0] rebuilt_check;

  for (genvar s = 0; s < SRAMS; s++) begin : gen_rebuilt
    assign rebuilt_check[s*CHECK_BITS +: CHECK_BITS] = accumulated[s];
  end

  // Check-bit blocks
  for (genvar b = 0; b < BLOCKS; b++) begin : gen_block
    logic write_here;
    logic rebuild_here;

    assign write_here = (a3_update | a3_sweep) & (a3_block == 3'(b));
    assign rebuild_here = (state == REC_REBUILD) & (block == 3'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        block_check[b] <= '0;
      end else if (write_here | rebuild_here) begin
        block_check[b] <= rebuild_here ? rebuilt_check : block_check[b] ^ write_delta;
      end
    end
  end

  // Syndromes of the scanned block
  logic [SRAMS*CHECK_BITS-1:0] stored_check;
  logic [CHECK_BITS-1:0]       syndrome       [SRAMS];
  logic [SRAMS-1:0]            syndrome_found;
  logic [5:0]                  syndrome_index [SRAMS];
  logic [SRAMS-1:0]            correctable;
  logic [SRAMS-1:0]            uncorrectable;

  assign stored_check = block_check[block];

  for (genvar s = 0; s < SRAMS; s++) begin : gen_syndrome
    // A lane word has 32 data bits, so position 39 names nothing in it
    logic data_position;

    assign syndrome[s] = stored_check[s*CHECK_BITS +: CHECK_BITS] ^ accumulated[s];
    assign {syndrome_found[s], syndrome_index[s]} = syndrome_bit(syndrome[s]);
    assign data_position = syndrome_found[s] & ((s == 0) | (syndrome_index[s] != 6'd32));
    assign correctable[s] = (bad_count[s] == 2'd1) & ((syndrome[s] == '0) | data_position);
    assign uncorrectable[s] = (bad_count[s] != 2'd0) & !correctable[s];
  end

  // Next correction, lowest SRAM first
  logic [3:0] correct_sram;

  always_comb begin
    correct_sram = '0;
    for (int s = SRAMS - 1; s >= 0; s--) begin
      if (correct_pending[s]) begin
        correct_sram = 4'(s);
      end
    end
  end

  // Corrected word. A parity flip leaves the data as read, and the parity is
  // recomputed either way.
  logic [32:0]          correct_data;
  logic [32:0]          correct_flip;
  logic [32:0]          fixed_data;
  logic [WORD_BITS-1:0] fixed_word;

  always_comb begin
    correct_data = c_key_data;
    for (int i = 0; i < LANES; i++) begin
      if (correct_sram == 4'(i + 1)) begin
        correct_data = {1'b0, c_sum[32*i +: 32]};
      end
    end
  end

  assign correct_flip = syndrome_found[correct_sram] ? (33'd1 << syndrome_index[correct_sram]) : '0;
  assign fixed_data = correct_data ^ correct_flip;
  assign fixed_word = (correct_sram == 4'd0) ? key_word(fixed_data[31:0], fixed_data[32]) : lane_word(fixed_data[31:0]);

  // Injection into a correction write is held back when the block is going
  // to be rebuilt, because the rebuild would take the flipped bit into the
  // check bits and turn the error into a silent one.
  logic correcting;
  logic losing;

  assign correcting = (state == REC_CORRECT_WAIT) & c_read;
  assign losing = (state == REC_LOSS) & c_read & (|c_parity_error);
  assign inject_correction = correcting & armed & (armed_sram == correct_sram) & !lossy;

  // Lowest SRAM with a bad word in the row being emptied
  logic [3:0] lost_sram;

  always_comb begin
    lost_sram = '0;
    for (int s = SRAMS - 1; s >= 0; s--) begin
      if (c_parity_error[s]) begin
        lost_sram = 4'(s);
      end
    end
  end

  // Recovery sequencer
  logic last_row;

  assign last_row = c_read & (c_bucket[4:0] == 5'd31);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= REC_IDLE;
      block <= '0;
      row <= '0;
      loss_wait <= 1'b0;
      correct_pending <= '0;
      lossy <= 1'b0;
    end else begin
      case (state)
        REC_IDLE: begin
          if (squash) begin
            state <= REC_DRAIN;
            block <= squash_block;
          end
        end
        REC_DRAIN: begin
          row <= '0;
          if (!pipeline_busy) begin
            state <= REC_SCAN;
          end
        end
        REC_SCAN: begin
          if (!row[5]) begin
            row <= row + 6'd1;
          end
          if (last_row) begin
            state <= REC_DECIDE;
          end
        end
        REC_DECIDE: begin
          correct_pending <= correctable;
          lossy <= |uncorrectable;
          if (|correctable) begin
            state <= REC_CORRECT_READ;
          end else if (|uncorrectable) begin
            state <= REC_LOSS_START;
          end else begin
            state <= REC_IDLE;
          end
        end
        REC_CORRECT_READ: begin
          state <= REC_CORRECT_WAIT;
        end
        REC_CORRECT_WAIT: begin
          if (c_read) begin
            correct_pending[correct_sram] <= 1'b0;
            if ((correct_pending & ~(SRAMS'(1) << correct_sram)) != '0) begin
              state <= REC_CORRECT_READ;
            end else if (lossy) begin
              state <= REC_LOSS_START;
            end else begin
              state <= REC_IDLE;
            end
          end
        end
        REC_LOSS_START: begin
          row <= '0;
          loss_wait <= 1'b0;
          state <= REC_LOSS;
        end
        REC_LOSS: begin
          if (!row[5]) begin
            loss_wait <= !loss_wait;
            if (loss_wait) begin
              row <= row + 6'd1;
            end
          end
          if (last_row) begin
            state <= REC_REBUILD;
          end
        end
        default: begin
          state <= REC_IDLE;
        end
      endcase
    end
  end

  // Scan and rebuild accumulators
  logic clear_scan;
  logic clear_loss;
  logic scanning;

  assign clear_scan = (state == REC_DRAIN);
  assign clear_loss = (state == REC_LOSS_START);
  assign scanning = (state == REC_SCAN) & c_read;

  for (genvar s = 0; s < SRAMS; s++) begin : gen_accumulate
    logic [CHECK_BITS-1:0] word_check;

    assign word_check = c_check[s*CHECK_BITS +: CHECK_BITS];

    always_ff @(posedge clk) begin
      if (clear_scan | clear_loss) begin
        accumulated[s] <= '0;
      end else if (scanning | ((state == REC_LOSS) & c_read & !(|c_parity_error))) begin
        accumulated[s] <= accumulated[s] ^ word_check;
      end
    end

    always_ff @(posedge clk) begin
      if (clear_scan) begin
        bad_count[s] <= '0;
      end else if (scanning & c_parity_error[s]) begin
        bad_count[s] <= (bad_count[s] == 2'd0) ? 2'd1 : 2'd2;
        bad_row[s] <= c_bucket[4:0];
      end
    end
  end

  // Requests
  assign recovery_active = (state != REC_IDLE);
  assign recovery_read = ((state == REC_SCAN) & !row[5]) | (state == REC_CORRECT_READ) | ((state == REC_LOSS) & !row[5] & !loss_wait);
  assign recovery_read_bucket = (state == REC_CORRECT_READ) ? {block, bad_row[correct_sram]} : {block, row[4:0]};

  assign recovery_write = correcting | losing;
  assign recovery_write_enable = correcting ? (SRAMS'(1) << correct_sram) : '1;
  assign recovery_write_bucket = c_bucket;
  assign recovery_write_word = correcting ? (fixed_word ^ (inject_correction ? armed_mask : '0)) : '0;

  // Error events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_err_valid <= 1'b0;
      ctl_err_lost <= 1'b0;
      ctl_err_sram <= '0;
      ctl_err_bucket <= '0;
    end else begin
      ctl_err_valid <= correcting | losing;
      if (correcting | losing) begin
        ctl_err_lost <= losing;
        ctl_err_sram <= correcting ? correct_sram : lost_sram;
        ctl_err_bucket <= c_bucket;
      end
    end
  end

endmodule
