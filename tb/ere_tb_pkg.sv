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

endpackage
