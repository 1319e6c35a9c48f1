module tiny (clk,
    d,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input d;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire n0;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire \tied[0] ;

 TIELOx1_ASAP7_75t_R tie (.L(\tied[0] ));
 BUFx2_ASAP7_75t_R in_buffer (.A(scan_in[0]),
    .Y(n0));
 SDFHx1_ASAP7_75t_R \head[0]$_DFF_P_  (.CLK(clk),
    .D(d),
    .QN(n1),
    .SE(scan_en),
    .SI(n0));
 INVx1_ASAP7_75t_R inverter (.A(n1),
    .Y(n2));
 SDFHx1_ASAP7_75t_L \second[1]$_DFF_P_  (.CLK(clk),
    .D(\tied[0] ),
    .QN(n3),
    .SE(scan_en),
    .SI(n2));
 SDFHx2_ASAP7_75t_SL third (.CLK(clk),
    .D(n1),
    .QN(n4),
    .SE(scan_en),
    .SI(n3));
 SDFHx1_ASAP7_75t_R tail (.CLK(clk),
    .QN(n5),
    .D(n4),
    .SE(scan_en),
    .SI(n4));
 AND2x2_ASAP7_75t_R gate (.A(n5),
    .B(d),
    .Y(n6));
 SDFHx1_ASAP7_75t_R other (.CLK(clk),
    .D(n6),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(scan_in[1]));
 TAPCELL_ASAP7_75t_R tap ();
 assign scan_out[0] = n5;
endmodule
