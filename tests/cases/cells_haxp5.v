// Half adder on the stock adder map's HAxp5, which the approved cell list leaves out
module cells_haxp5 (a, b, sum, carry);
  input a;
  input b;
  output sum;
  output carry;
  wire sum_n;
  wire carry_n;

  HAxp5_ASAP7_75t_R u_half (
    .A(a),
    .B(b),
    .CON(carry_n),
    .SN(sum_n)
  );
  INVx1_ASAP7_75t_R u_sum (
    .A(sum_n),
    .Y(sum)
  );
  INVx1_ASAP7_75t_R u_carry (
    .A(carry_n),
    .Y(carry)
  );
endmodule
