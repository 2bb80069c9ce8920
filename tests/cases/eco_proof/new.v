// New side of the ECO proof case: w_eq is a AND b AND c in one gate, w_ne is a AND (b OR c),
// w_inv is a AND b, the complement of the placed nab, and w_ac is a AND c.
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
  wire w_eq;
  wire w_ne;
  wire boc;
  wire w_inv;
  wire w_ac;
  DFFHQNx1_ASAP7_75t_R ra_reg (.CLK(clk), .D(a), .QN(ra));
  DFFHQNx1_ASAP7_75t_R rb_reg (.CLK(clk), .D(b), .QN(rb));
  DFFHQNx1_ASAP7_75t_R rc_reg (.CLK(clk), .D(c), .QN(rc));
  AND3x1_ASAP7_75t_R g_eq (.A(ra), .B(rb), .C(rc), .Y(w_eq));
  OR2x2_ASAP7_75t_R g_boc (.A(rb), .B(rc), .Y(boc));
  AND2x2_ASAP7_75t_R g_ne (.A(ra), .B(boc), .Y(w_ne));
  AND2x2_ASAP7_75t_R g_inv (.A(ra), .B(rb), .Y(w_inv));
  AND2x2_ASAP7_75t_R g_ac (.A(ra), .B(rc), .Y(w_ac));
  assign y = w_eq;
  assign z = w_ne;
endmodule
