module top(clock, in_a, out_c);
  input clock;
  input in_a;
  output out_c;
  wire a_q;
  wire c_d;
  DFFHQNx1_ASAP7_75t_R \a_reg  (.CLK(clock), .D(in_a), .QN(a_q));
  INVx1_ASAP7_75t_R _1_ (.A(a_q), .Y(c_d));
  DFFHQNx1_ASAP7_75t_R \c_reg  (.CLK(clock), .D(c_d), .QN(out_c));
endmodule
