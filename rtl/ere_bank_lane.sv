// FP32 accumulate lane of a bank. A widened BF16 gradient is added to an FP32
// sum in three stages: A1 selects the sum, flushes subnormals and aligns the
// smaller operand, A2 adds the magnitudes and counts leading zeros, and A3
// normalizes and rounds to nearest even. The operand mux takes the SRAM sum,
// the A3 result or its write-stage copy, so the accumulate loop is exactly
// the three stage registers.
module ere_bank_lane (
  input  logic        clk,
  input  logic        c_valid,
  input  logic [1:0]  c_operand_sel,
  input  logic [31:0] c_sram_sum,
  input  logic [15:0] c_grad,
  output logic [31:0] a3_sum,
  output logic        a3_valid,
  output logic [31:0] w_sum
);

  localparam logic [1:0] SEL_SRAM = 2'd0;
  localparam logic [1:0] SEL_RESULT = 2'd1;
  localparam logic [1:0] SEL_WRITE = 2'd2;
  localparam logic [31:0] QUIET_NAN = 32'h7FC00000;

  // Right shift into the 27-bit field, sticky from a mask beside the shifter
  function automatic logic [26:0] align(input logic [26:0] field, input logic [7:0] amount);
    logic [25:0] shifted;
    logic sticky;
    shifted = field[26:1] >> amount[4:0];
    sticky = 1'b0;
    for (int i = 0; i < 27; i++) begin
      sticky = sticky | (field[i] & (5'(i) <= amount[4:0]));
    end
    return (amount[7:5] != 3'd0) ? {26'd0, |field} : {shifted, sticky};
  endfunction

  // Kogge-Stone adder for every add in the lane. We write the carry tree out
  // because the default ABC script maps plain operators to ripple chains here.
  // Narrow operands are zero-extended, and the carry out of a w-bit add lands
  // in bit w of the result.
  function automatic logic [32:0] add(input logic [31:0] a, input logic [31:0] b, input logic carry_in);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] generate_next;
    logic [31:0] propagate_next;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int distance = 1; distance < 32; distance = distance * 2) begin
      generate_next = generate_bits;
      propagate_next = propagate_bits;
      for (int i = distance; i < 32; i++) begin
        generate_next[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
        propagate_next[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
      generate_bits = generate_next;
      propagate_bits = propagate_next;
    end
    return {generate_bits[31], (a ^ b) ^ {generate_bits[30:0], carry_in}};
  endfunction

  function automatic logic [4:0] leading_zeros(input logic [27:0] value);
    logic [4:0] count;
    count = 5'd28;
    for (int i = 0; i < 28; i++) begin
      if (value[i]) begin
        count = 5'(27 - i);
      end
    end
    return count;
  endfunction

  // Stage valids
  logic a1_valid;
  logic a2_valid;

  always_ff @(posedge clk) begin
    a1_valid <= c_valid;
    a2_valid <= a1_valid;
    a3_valid <= a2_valid;
  end

  // A1: operand mux
  logic [31:0] operand;

  always_comb begin
    case (c_operand_sel)
      SEL_SRAM: operand = c_sram_sum;
      SEL_RESULT: operand = a3_sum;
      SEL_WRITE: operand = w_sum;
      default: operand = 32'd0;
    endcase
  end

  // A1: unpack and flush subnormals
  logic       sum_sign;
  logic [7:0] sum_exponent;
  logic       sum_zero;
  logic       sum_special;
  logic [23:0] sum_mantissa;
  logic       grad_sign;
  logic [7:0] grad_exponent;
  logic       grad_zero;
  logic       grad_special;
  logic [7:0] grad_mantissa;

  assign sum_sign = operand[31];
  assign sum_exponent = operand[30:23];
  assign sum_zero = (sum_exponent == 8'd0);
  assign sum_special = (sum_exponent == 8'hFF);
  assign sum_mantissa = sum_zero ? 24'd0 : {1'b1, operand[22:0]};

  assign grad_sign = c_grad[15];
  assign grad_exponent = c_grad[14:7];
  assign grad_zero = (grad_exponent == 8'd0);
  assign grad_special = (grad_exponent == 8'hFF);
  assign grad_mantissa = grad_zero ? 8'd0 : {1'b1, c_grad[6:0]};

  // A1: order by magnitude
  logic [8:0]  sum_minus_grad;
  logic [7:0]  grad_minus_sum;
  logic        exponents_equal;
  logic        sum_larger;

  assign sum_minus_grad = 9'(add({24'd0, sum_exponent}, {24'd0, ~grad_exponent}, 1'b1));
  assign grad_minus_sum = 8'(add({24'd0, grad_exponent}, {24'd0, ~sum_exponent}, 1'b1));
  assign exponents_equal = (sum_exponent == grad_exponent);
  assign sum_larger = exponents_equal ? (sum_mantissa[23:16] >= grad_mantissa) : sum_minus_grad[8];

  // A1: align both ways, then pick. Each shifter takes the raw difference in
  // its own direction, so the swap mux stays off the shift path.
  logic [26:0] grad_aligned;
  logic [26:0] sum_aligned;

  assign grad_aligned = align({grad_mantissa, 19'd0}, sum_minus_grad[7:0]);
  assign sum_aligned = align({sum_mantissa, 3'd0}, grad_minus_sum);

  // A1: special operands
  logic sum_nan;
  logic grad_nan;
  logic sum_infinity;
  logic grad_infinity;
  logic result_nan;
  logic result_infinity;

  assign sum_nan = sum_special && (operand[22:0] != 23'd0);
  assign grad_nan = grad_special && (c_grad[6:0] != 7'd0);
  assign sum_infinity = sum_special && (operand[22:0] == 23'd0);
  assign grad_infinity = grad_special && (c_grad[6:0] == 7'd0);
  assign result_nan = sum_nan || grad_nan || (sum_infinity && grad_infinity && (sum_sign != grad_sign));
  assign result_infinity = sum_infinity || grad_infinity;

  // A1 registers
  logic [23:0] a1_large_mantissa;
  logic [26:0] a1_small_field;
  logic [7:0]  a1_exponent;
  logic        a1_sign;
  logic        a1_zero_sign;
  logic        a1_subtract;
  logic        a1_nan;
  logic        a1_infinity;

  always_ff @(posedge clk) begin
    if (c_valid) begin
      a1_large_mantissa <= sum_larger ? sum_mantissa : {grad_mantissa, 16'd0};
      a1_small_field <= sum_larger ? grad_aligned : sum_aligned;
      a1_exponent <= sum_larger ? sum_exponent : grad_exponent;
      a1_sign <= sum_larger ? sum_sign : grad_sign;
      a1_zero_sign <= sum_sign && grad_sign;
      a1_subtract <= sum_sign ^ grad_sign;
      a1_nan <= result_nan;
      a1_infinity <= result_infinity;
    end
  end

  // A2: magnitude add, larger operand first
  logic [27:0] addend;
  logic [27:0] magnitude;

  assign addend = {1'b0, a1_small_field} ^ {28{a1_subtract}};
  assign magnitude = 28'(add({5'd0, a1_large_mantissa, 3'd0}, {4'd0, addend}, a1_subtract));

  // A2 registers
  logic [27:0] a2_magnitude;
  logic [4:0]  a2_shift;
  logic        a2_zero;
  logic [7:0]  a2_exponent;
  logic        a2_sign;
  logic        a2_zero_sign;
  logic        a2_nan;
  logic        a2_infinity;

  always_ff @(posedge clk) begin
    if (a1_valid) begin
      a2_magnitude <= magnitude;
      a2_shift <= leading_zeros(magnitude);
      a2_zero <= (magnitude == 28'd0);
      a2_exponent <= a1_exponent;
      a2_sign <= a1_sign;
      a2_zero_sign <= a1_zero_sign;
      a2_nan <= a1_nan;
      a2_infinity <= a1_infinity;
    end
  end

  // A3: rounding path. Rounding is only needed when the leading one is at
  // bit 27, 26 or 25, so we round from three fixed alignments and run the full
  // normalizing shift beside it.
  logic        rounding;
  logic [22:0] near_fraction;
  logic        round_bit;
  logic        sticky_bit;
  logic        round_up;
  logic        round_carry;
  logic [22:0] fraction_incremented;
  logic [22:0] rounded_fraction;

  assign rounding = (a2_magnitude[27:25] != 3'd0);

  always_comb begin
    if (a2_magnitude[27]) begin
      near_fraction = a2_magnitude[26:4];
      round_bit = a2_magnitude[3];
      sticky_bit = (a2_magnitude[2:0] != 3'd0);
    end else if (a2_magnitude[26]) begin
      near_fraction = a2_magnitude[25:3];
      round_bit = a2_magnitude[2];
      sticky_bit = (a2_magnitude[1:0] != 2'd0);
    end else begin
      near_fraction = a2_magnitude[24:2];
      round_bit = a2_magnitude[1];
      sticky_bit = a2_magnitude[0];
    end
  end

  assign round_up = rounding && round_bit && (sticky_bit || near_fraction[0]);
  assign round_carry = round_up && (near_fraction == 23'h7FFFFF);
  assign fraction_incremented = 23'(add({9'd0, near_fraction}, 32'd0, 1'b1));
  assign rounded_fraction = round_up ? fraction_incremented : near_fraction;

  // A3: exact path. A leading one at bit 24 or below means the operands were
  // at most one binade apart, so every bit of the difference fits.
  logic [22:0] exact_fraction;
  logic [22:0] fraction;

  assign exact_fraction = 23'((a2_magnitude << a2_shift) >> 4);
  assign fraction = rounding ? rounded_fraction : exact_fraction;

  // A3: exponent
  logic signed [9:0] exponent_normalized;
  logic [7:0]        exponent_carried;
  logic [7:0]        exponent_field;
  logic              tiny;
  logic              overflow;

  assign exponent_normalized = 10'sd1 + signed'({2'd0, a2_exponent}) - signed'({5'd0, a2_shift});
  assign exponent_carried = exponent_normalized[7:0] + 8'd1;
  assign exponent_field = round_carry ? exponent_carried : exponent_normalized[7:0];
  assign tiny = (exponent_normalized <= 10'sd0);
  assign overflow = (exponent_normalized >= 10'sd255) || (round_carry && (exponent_normalized == 10'sd254));

  // A3: result
  logic [31:0] result;

  always_comb begin
    if (a2_nan) begin
      result = QUIET_NAN;
    end else if (a2_infinity) begin
      result = {a2_sign, 8'hFF, 23'd0};
    end else if (a2_zero) begin
      result = {a2_zero_sign, 31'd0};
    end else if (tiny) begin
      result = {a2_sign, 31'd0};
    end else if (overflow) begin
      result = {a2_sign, 8'hFF, 23'd0};
    end else begin
      result = {a2_sign, exponent_field, fraction};
    end
  end

  // A3 and write-stage registers
  always_ff @(posedge clk) begin
    if (a2_valid) begin
      a3_sum <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (a3_valid) begin
      w_sum <= a3_sum;
    end
  end

endmodule
