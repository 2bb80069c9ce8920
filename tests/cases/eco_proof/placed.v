// Placed side of the ECO proof case: abc is a AND b AND c in two gates, nab is NOT (a AND b).
module top (clk, a, b, c, y, z);
  input clk;
  input a;
  input b;
  input c;
  output y;
  output z;
  wire ra;
  wire rb;
  wire rc;
  wire ab;
  wire abc;
  wire nab;
  DFFHQNx1_ASAP7_75t_R ra_reg (.CLK(clk), .D(a), .QN(ra));
  DFFHQNx1_ASAP7_75t_R rb_reg (.CLK(clk), .D(b), .QN(rb));
  DFFHQNx1_ASAP7_75t_R rc_reg (.CLK(clk), .D(c), .QN(rc));
  AND2x2_ASAP7_75t_R g_ab (.A(ra), .B(rb), .Y(ab));
  AND2x2_ASAP7_75t_R g_abc (.A(ab), .B(rc), .Y(abc));
  NAND2xp5_ASAP7_75t_R g_nab (.A(ra), .B(rb), .Y(nab));
  assign y = abc;
  assign z = nab;
endmodule
