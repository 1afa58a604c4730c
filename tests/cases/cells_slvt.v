// Registered XOR in two copies: every cell approved, but half of the standard cells are SLVT
module cells_slvt_pair (clk, a, b, q);
  input clk;
  input a;
  input b;
  output q;
  wire d;
  wire q_n;

  XOR2x1_ASAP7_75t_SL u_xor (
    .A(a),
    .B(b),
    .Y(d)
  );
  DFFHQNx1_ASAP7_75t_L u_flop (
    .CLK(clk),
    .D(d),
    .QN(q_n)
  );
  INVx2_ASAP7_75t_SL u_out (
    .A(q_n),
    .Y(q)
  );
endmodule

module cells_slvt (clk, a, b, q);
  input clk;
  input [1:0] a;
  input [1:0] b;
  output [1:0] q;
  wire clk_buffered;

  BUFx4_ASAP7_75t_L u_clock (
    .A(clk),
    .Y(clk_buffered)
  );
  cells_slvt_pair u_pair_0 (
    .clk(clk_buffered),
    .a(a[0]),
    .b(b[0]),
    .q(q[0])
  );
  cells_slvt_pair u_pair_1 (
    .clk(clk_buffered),
    .a(a[1]),
    .b(b[1]),
    .q(q[1])
  );
  TIELOx1_ASAP7_75t_R u_tie ();
  TAPCELL_ASAP7_75t_R u_tap ();
  fakeram7_256x34 u_ram ();
endmodule
