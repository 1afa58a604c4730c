`timescale 1ns/1ps
// Bench arithmetic, hash and bank selection, written from the documents
package ere_tb_pkg;

  // Every function here is marked no_inline_task: Verilator would otherwise
  // copy it into each caller of the runs, and the bench would take minutes to build.

  localparam int LANES = 8;
  localparam int BUCKETS = 256;
  localparam int MAX_BANKS = 8;
  localparam logic [31:0] QNAN = 32'h7FC0_0000;

  localparam logic [31:0] HASH_MASK [24] = '{
    32'hF60D0366, 32'hC50F00F6, 32'hE1A99611, 32'h5AD23E48,
    32'h1B565069, 32'h5044D9DC, 32'hB61DF80D, 32'hF019E077,
    32'h3A896338, 32'hA4271DE8, 32'h0EA9BA7C, 32'h09EA91FA,
    32'hDB65580A, 32'h074DC9B3, 32'h336CB23F, 32'hD6D65209,
    32'h50336AF3, 32'hF10117F0, 32'h4FAA210E, 32'h55F81D0C,
    32'h0ADD3E1E, 32'h5FA939C0, 32'hF414C01F, 32'h1E2D229D
  };

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_BANK_ENABLE = 12'h010;
  localparam logic [11:0] REG_BANK_ACTIVE = 12'h014;
  localparam logic [11:0] REG_OWNER_SHIFT = 12'h018;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h01C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h020;
  localparam logic [11:0] REG_ERR_CORRECTED = 12'h024;
  localparam logic [11:0] REG_ERR_LOST = 12'h028;
  localparam logic [11:0] REG_ERR_LOG = 12'h02C;
  localparam logic [11:0] REG_INJECT = 12'h030;
  localparam logic [11:0] REG_CREDITS = 12'h034;
  localparam logic [11:0] REG_OWNER_MAP = 12'h100;

  // Lane sum: binary32 with round to nearest even. Subnormal operands read
  // as zero of their sign. The smaller operand is aligned to the larger one
  // exactly in 64 bits, which holds any distance that can change the result.
  function automatic logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
    /*verilator no_inline_task*/
    logic [31:0] larger;
    logic [31:0] smaller;
    logic [63:0] larger_mantissa;
    logic [63:0] smaller_mantissa;
    logic [63:0] magnitude;
    logic [63:0] kept;
    logic [63:0] rest;
    logic [63:0] half;
    int distance;
    int width;
    int shift;
    int exponent;

    if (is_nan(a) || is_nan(b)) begin
      return QNAN;
    end
    if (is_infinity(a) && is_infinity(b)) begin
      return a[31] == b[31] ? a : QNAN;
    end
    if (is_infinity(a)) begin
      return a;
    end
    if (is_infinity(b)) begin
      return b;
    end
    if (a[30:23] == 0 && b[30:23] == 0) begin
      return (a[31] && b[31]) ? 32'h8000_0000 : 32'h0;
    end
    if (b[30:23] == 0) begin
      return a;
    end
    if (a[30:23] == 0) begin
      return b;
    end

    if (a[30:0] >= b[30:0]) begin
      larger = a;
      smaller = b;
    end else begin
      larger = b;
      smaller = a;
    end
    distance = int'(larger[30:23]) - int'(smaller[30:23]);
    if (distance > 40) begin
      return larger;
    end

    // both mantissas in units of the smaller operand's last place
    larger_mantissa = {40'd0, 1'b1, larger[22:0]} << distance;
    smaller_mantissa = {40'd0, 1'b1, smaller[22:0]};
    if (larger[31] == smaller[31]) begin
      magnitude = larger_mantissa + smaller_mantissa;
    end else begin
      magnitude = larger_mantissa - smaller_mantissa;
    end
    if (magnitude == 0) begin
      return 32'h0;
    end

    width = 64;
    while (!magnitude[width-1]) begin
      width--;
    end
    shift = width - 24;
    if (shift > 0) begin
      kept = magnitude >> shift;
      rest = magnitude - (kept << shift);
      half = 64'd1 << (shift - 1);
      if (rest > half || (rest == half && kept[0])) begin
        kept++;
      end
      if (kept == 64'h100_0000) begin
        kept = kept >> 1;
        shift++;
      end
    end else begin
      kept = magnitude << -shift;
    end
    exponent = int'(smaller[30:23]) + shift;
    if (exponent <= 0) begin
      return {larger[31], 31'd0};
    end
    if (exponent >= 255) begin
      return {larger[31], 8'hFF, 23'd0};
    end
    return {larger[31], 8'(exponent), kept[22:0]};
  endfunction

  function automatic logic is_nan(input logic [31:0] value);
    /*verilator no_inline_task*/
    return value[30:23] == 8'hFF && value[22:0] != 0;
  endfunction

  function automatic logic is_infinity(input logic [31:0] value);
    /*verilator no_inline_task*/
    return value[30:23] == 8'hFF && value[22:0] == 0;
  endfunction

  function automatic logic [31:0] lane_add(input logic [31:0] sum, input logic [15:0] grad);
    /*verilator no_inline_task*/
    return fp32_add(sum, {grad, 16'd0});
  endfunction

  function automatic logic [255:0] row_add(input logic [255:0] sums, input logic [127:0] grads);
    /*verilator no_inline_task*/
    logic [255:0] result;
    for (int lane = 0; lane < LANES; lane++) begin
      result[32*lane +: 32] = lane_add(sums[32*lane +: 32], grads[16*lane +: 16]);
    end
    return result;
  endfunction

  // Hash and placement
  function automatic logic [23:0] key_hash(input logic [31:0] key);
    /*verilator no_inline_task*/
    logic [23:0] result;
    for (int i = 0; i < 24; i++) begin
      result[i] = ^(key & HASH_MASK[i]);
    end
    return result;
  endfunction

  function automatic int bucket_of(input logic [31:0] key);
    /*verilator no_inline_task*/
    return int'(key_hash(key)[23:16]);
  endfunction

  function automatic int count_banks(input logic [7:0] active);
    /*verilator no_inline_task*/
    int count;
    count = 0;
    for (int b = 0; b < MAX_BANKS; b++) begin
      count += int'(active[b]);
    end
    return count;
  endfunction

  // The k-th active bank, k = (h * n) >> 16
  function automatic int bank_of(input logic [31:0] key, input logic [7:0] active);
    /*verilator no_inline_task*/
    int k;
    int seen;
    k = int'((32'(key_hash(key)[15:0]) * 32'(count_banks(active))) >> 16);
    seen = 0;
    for (int b = 0; b < MAX_BANKS; b++) begin
      if (active[b]) begin
        if (seen == k) begin
          return b;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  // Gradients with one value in every lane
  function automatic logic [127:0] splat(input logic [15:0] value);
    /*verilator no_inline_task*/
    return {LANES{value}};
  endfunction

  // A random key that lands in one bucket of one bank, or zero if none is found
  function automatic logic [31:0] key_in(input int bank, input int bucket, input logic [7:0] active);
    /*verilator no_inline_task*/
    logic [31:0] key;
    for (int tries = 0; tries < (1 << 22); tries++) begin
      key = $urandom;
      if (bucket_of(key) == bucket && bank_of(key, active) == bank) begin
        return key;
      end
    end
    return 32'd0;
  endfunction

  function automatic logic [127:0] random_grad();
    /*verilator no_inline_task*/
    logic [127:0] grad;
    for (int lane = 0; lane < LANES; lane++) begin
      grad[16*lane +: 16] = {1'($urandom), 8'($urandom_range(140, 110)), 7'($urandom)};
    end
    return grad;
  endfunction

  // 1.0, +2^24 and -2^24, where the order of additions shows in the sum
  function automatic logic [127:0] order_grad();
    /*verilator no_inline_task*/
    logic [127:0] grad;
    for (int lane = 0; lane < LANES; lane++) begin
      case ($urandom_range(2))
        0: grad[16*lane +: 16] = 16'h3F80;
        1: grad[16*lane +: 16] = 16'h4B80;
        default: grad[16*lane +: 16] = 16'hCB80;
      endcase
    end
    return grad;
  endfunction

  // BF16 from sign, exponent field and fraction
  function automatic logic [15:0] bf16(input logic sign, input int exponent, input logic [6:0] fraction);
    /*verilator no_inline_task*/
    return {sign, 8'(exponent), fraction};
  endfunction

  // One 8-bit slice of a significand as BF16, scaled by 2^(exponent - 127),
  // or +0 when the slice is zero
  function automatic logic [15:0] slice_bf16(input logic sign, input int exponent, input logic [7:0] slice);
    /*verilator no_inline_task*/
    int top;
    if (slice == 8'd0) begin
      return 16'h0000;
    end
    top = 7;
    while (!slice[top]) begin
      top--;
    end
    return bf16(sign, exponent + top, 7'(slice << (7 - top)));
  endfunction

  // Three BF16 gradients whose sum from +0 is exactly the given FP32 value,
  // in steps 2:0 of the result: the top eight significand bits, then the
  // next eight, then the last eight. The value must be normal with an
  // exponent field of 24 or more, so every slice is a normal BF16; each
  // partial sum fits 24 bits, so no step rounds.
  function automatic logic [47:0] value_pieces(input logic [31:0] value);
    /*verilator no_inline_task*/
    int exponent;
    exponent = int'(value[30:23]);
    return {slice_bf16(value[31], exponent - 23, value[7:0]),
            slice_bf16(value[31], exponent - 15, value[15:8]),
            value[31:16]};
  endfunction

  // A random normal FP32 value with its exponent field in a range
  function automatic logic [31:0] random_value(input int low, input int high);
    /*verilator no_inline_task*/
    return {1'($urandom), 8'($urandom_range(high, low)), 23'($urandom)};
  endfunction

  // Four gradients for one lane of one row, applied in order from step 0 in
  // bits 15:0. Each family aims at one part of the lane: cancellation and
  // the leading-zero count, alignment and sticky bits in either direction,
  // zeros and subnormals, infinities and NaNs, and ties and overflow.
  localparam int VALUE_FAMILIES = 7;

  localparam logic [63:0] ZERO_STEPS [12] = '{
    64'h8000_0080_80C0_8000,
    64'h8000_8000_0000_0000,
    64'h807F_8000_0080_80C0,
    64'h8000_0000_0080_80C0,
    64'h8000_8100_0080_0080,
    64'h8000_8000_8080_00C0,
    64'h8080_0040_807F_0001,
    64'h8000_8000_C049_4049,
    64'h0000_8000_4049_C049,
    64'h8000_8000_0080_8080,
    64'h8000_8000_0080_8100,
    64'h8000_8000_0000_8080
  };

  localparam logic [63:0] SPECIAL_STEPS [16] = '{
    64'hC000_3F80_7F80_3F80,
    64'h0000_7F7F_FF80_0000,
    64'h3F80_FF80_7F80_3F80,
    64'h8000_3F80_7FC1_0000,
    64'h0000_0000_0000_FF81,
    64'h8000_0000_7F80_7F80,
    64'hFF80_8000_FF80_FF80,
    64'h0000_0000_7F7F_7F7F,
    64'h3F80_FF7F_FF7F_FF7F,
    64'h0000_0000_FF7F_7F7F,
    64'h3F80_7FFF_3F80_7F80,
    64'h8080_0080_7F80_0000,
    64'h8000_0000_7F00_7F7F,
    64'h0000_FF7F_7F7F_7F7F,
    64'hFF80_0000_0000_7F80,
    64'h0000_7F80_FF80_0000
  };

  function automatic logic [63:0] value_steps(input int family);
    /*verilator no_inline_task*/
    logic [31:0] value;
    logic [47:0] pieces;
    logic [63:0] steps;
    logic [15:0] last;
    int exponent;
    int distance;
    case (family)
      // the top slice taken off again: what is left has from 0 to 16 leading zeros
      0: begin
        value = random_value(40, 200);
        value[15:0] = value[15:0] >> $urandom_range(16);
        pieces = value_pieces(value);
        last = {~value[31], value[30:16]};
        if ($urandom_range(3) == 0 && last[6:0] != 7'h7F) begin
          last = last + 16'd1;
        end
        return {last, pieces};
      end
      // a sum with one low bit, then a gradient 2^24 or so times larger:
      // the sum is shifted right across the field and ends in the sticky bit
      1: begin
        exponent = $urandom_range(60, 150);
        distance = ($urandom_range(1) == 0) ? 24 : $urandom_range(1, 30);
        return {bf16(1'($urandom), exponent + distance, 7'($urandom_range(1) == 0 ? 0 : $urandom)),
                bf16(1'($urandom), exponent - $urandom_range(1, 23), 7'd0),
                bf16(1'b0, exponent, 7'd0), 16'h0000};
      end
      // a full-width sum, then a gradient from 0 to 30 binades smaller
      2: begin
        value = random_value(60, 200);
        return {bf16(1'($urandom), int'(value[30:23]) - $urandom_range(30), 7'($urandom)),
                value_pieces(value)};
      end
      3: begin
        if ($urandom_range(3) == 0) begin
          for (int step = 0; step < 4; step++) begin
            case ($urandom_range(5))
              0: last = 16'h0000;
              1: last = 16'h8000;
              2: last = {1'($urandom), 8'd0, 7'($urandom_range(127, 1))};
              3: last = {1'($urandom), 8'd1, 7'($urandom)};
              4: last = {1'($urandom), 8'd2, 7'd0};
              default: last = {1'($urandom), 8'($urandom_range(8, 1)), 7'($urandom)};
            endcase
            steps[16*step +: 16] = last;
          end
          return steps;
        end
        return ZERO_STEPS[$urandom_range(11)];
      end
      4: begin
        return SPECIAL_STEPS[$urandom_range(15)];
      end
      // exact ties to even and to odd, sums around 2^24, and overflow
      5: begin
        case ($urandom_range(2))
          0: begin
            value = random_value(40, 200);
            return {bf16(1'($urandom), int'(value[30:23]) - $urandom_range(25, 23), 7'd0),
                    value_pieces(value)};
          end
          1: begin
            return {1'($urandom), 15'h4000, 1'($urandom), 15'h3F80, 1'($urandom), 15'h3F80, 16'h4B80};
          end
          default: begin
            value = random_value(250, 254);
            return {bf16(value[31] ^ 1'($urandom_range(3) == 0), 254, 7'($urandom)), value_pieces(value)};
          end
        endcase
      end
      // tiny normal gradients onto a zero of either sign
      default: begin
        last = bf16(1'($urandom), $urandom_range(8, 1), 7'($urandom));
        if ($urandom_range(1) == 0) begin
          return {last, 48'h0000_0000_0000};
        end
        return {last, 48'h8000_0080_80C0};
      end
    endcase
  endfunction

endpackage
