module top(clock, in_a, out_c);
  input clock;
  input in_a;
  output out_c;
  wire a_q;
  wire b_q;
  wire c_d;
  wire d_d;
  wire e0_d;
  DFFHQNx1_ASAP7_75t_R \a_reg  (.CLK(clock), .D(in_a), .QN(a_q));
  DFFHQNx1_ASAP7_75t_R \b_reg  (.CLK(clock), .D(a_q), .QN(b_q));
  NAND2xp5_ASAP7_75t_R _1_ (.A(a_q), .B(b_q), .Y(c_d));
  DFFHQNx1_ASAP7_75t_R \c_reg  (.CLK(clock), .D(c_d), .QN(out_c));
  INVx1_ASAP7_75t_R _2_ (.A(a_q), .Y(d_d));
  DFFHQNx1_ASAP7_75t_R \d_reg  (.CLK(clock), .D(d_d), .QN(e0_d));
  DFFHQNx1_ASAP7_75t_R \e_reg[0]  (.CLK(clock), .D(e0_d), .QN());
endmodule
