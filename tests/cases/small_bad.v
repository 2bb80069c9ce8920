module frs (core_clk, scan_en, d, q);
 input core_clk;
 input scan_en;
 input d;
 output [1:0] q;

 wire gated_clk;
 wire enable;

 TIEHIx1_ASAP7_75t_SL tie (.H(enable));
 ICGx1_ASAP7_75t_R gate (.CLK(core_clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_SL behind_gate (.CLK(gated_clk),
    .D(d),
    .SE(scan_en),
    .SI(d),
    .QN(q[0]));
 SDFHx1_ASAP7_75t_R on_port_clock (.CLK(core_clk),
    .D(d),
    .SE(scan_en),
    .SI(q[0]),
    .QN(q[1]));
endmodule
