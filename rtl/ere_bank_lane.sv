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
  output logic [31:0] a1_old_sum,
  output logic [31:0] a3_sum,
  output logic        a3_valid,
  output logic [31:0] w_sum
);

  localparam logic [1:0] SEL_SRAM = 2'd0;
  localparam logic [1:0] SEL_RESULT = 2'd1;
  localparam logic [1:0] SEL_WRITE = 2'd2;
  localparam logic [31:0] QUIET_NAN = 32'h7FC00000;

  // Shift a 27-bit field (24 bits, guard, round, sticky) right, folding every
  // bit that reaches or passes bit 0 into the sticky bit. The sticky bit comes
  // from a mask on the unshifted field, so it does not wait for the shifter.
  function automatic logic [26:0] align(input logic [26:0] field, input logic [7:0] amount);
    logic [26:0] shifted;
    logic sticky;
    shifted = field >> amount[4:0];
    sticky = 1'b0;
    for (int i = 0; i < 27; i++) begin
      sticky = sticky | (field[i] & (5'(i) <= amount[4:0]));
    end
    return (amount[7:5] != 3'd0) ? {26'd0, |field} : {shifted[26:1], sticky};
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
  logic [8:0]  grad_minus_sum;
  logic        exponents_equal;
  logic        sum_larger;

  assign sum_minus_grad = {1'b0, sum_exponent} - {1'b0, grad_exponent};
  assign grad_minus_sum = {1'b0, grad_exponent} - {1'b0, sum_exponent};
  assign exponents_equal = (sum_exponent == grad_exponent);
  assign sum_larger = exponents_equal ? (sum_mantissa >= {grad_mantissa, 16'd0}) : !sum_minus_grad[8];

  // A1: align both ways, then pick. Each shifter takes the raw difference in
  // its own direction, which keeps the swap mux off the shift path.
  logic [26:0] grad_aligned;
  logic [26:0] sum_aligned;

  assign grad_aligned = align({grad_mantissa, 19'd0}, sum_minus_grad[7:0]);
  assign sum_aligned = align({sum_mantissa, 3'd0}, grad_minus_sum[7:0]);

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
      a1_old_sum <= operand;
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

  // A2: magnitude add. The larger operand comes first, so a difference is
  // never negative.
  logic [27:0] magnitude;

  assign magnitude = a1_subtract ? ({1'b0, a1_large_mantissa, 3'd0} - {1'b0, a1_small_field}) : ({1'b0, a1_large_mantissa, 3'd0} + {1'b0, a1_small_field});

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

  // A3: normalize so the leading one sits at bit 27
  logic [27:0] normalized;
  logic [23:0] mantissa;
  logic        round_bit;
  logic        sticky_bit;
  logic        round_up;
  logic [24:0] rounded;

  assign normalized = a2_magnitude << a2_shift;
  assign mantissa = normalized[27:4];
  assign round_bit = normalized[3];
  assign sticky_bit = (normalized[2:0] != 3'd0);
  assign round_up = round_bit && (sticky_bit || mantissa[0]);
  assign rounded = {1'b0, mantissa} + {24'd0, round_up};

  // A3: exponent. Both candidates are formed from the shift count alone, and
  // the rounding carry only picks one.
  logic signed [9:0] exponent_normalized;
  logic signed [9:0] exponent_carried;
  logic signed [9:0] exponent_final;
  logic              tiny;
  logic              overflow;

  assign exponent_normalized = 10'sd1 + signed'({2'd0, a2_exponent}) - signed'({5'd0, a2_shift});
  assign exponent_carried = exponent_normalized + 10'sd1;
  assign exponent_final = rounded[24] ? exponent_carried : exponent_normalized;
  assign tiny = (exponent_normalized <= 10'sd0);
  assign overflow = (exponent_final >= 10'sd255);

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
      result = {a2_sign, exponent_final[7:0], rounded[22:0]};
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
