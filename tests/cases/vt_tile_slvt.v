// small tile netlist in which three of five cells are SLVT
module pec_tile (clk, a, y);
  input clk;
  input a;
  output y;
  wire b;
  wire c;
  wire d;
  wire e;

  INVx1_ASAP7_75t_SL first (.A(a), .Y(b));
  INVx1_ASAP7_75t_SL second (.A(b), .Y(c));
  NAND2xp5_ASAP7_75t_SL third (.A(b), .B(c), .Y(d));
  BUFx2_ASAP7_75t_R fourth (.A(d), .Y(e));
  DFFHQNx1_ASAP7_75t_L held (.CLK(clk), .D(e), .QN(y));
endmodule
