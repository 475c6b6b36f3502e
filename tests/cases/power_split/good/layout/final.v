module power_case (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire clk_root;
 wire clk_gated;
 wire enable;
 wire tie;
 wire next;
 wire stored;
 wire held;

 BUFx12_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clk_root));
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk_root),
    .ENA(enable),
    .SE(tie),
    .GCLK(clk_gated));
 DFFHQNx1_ASAP7_75t_R \stored_reg[0]  (.CLK(clk_gated),
    .D(next),
    .QN(stored));
 DFFHQNx1_ASAP7_75t_SL enable_reg (.CLK(clk_root),
    .D(d),
    .QN(enable));
 HB1xp67_ASAP7_75t_R hold1 (.A(stored),
    .Y(held));
 INVx1_ASAP7_75t_L _01_ (.A(held),
    .Y(q));
 TIELOx1_ASAP7_75t_R _02_ (.L(tie));
 NAND2xp5_ASAP7_75t_R _03_ (.A(enable),
    .B(d),
    .Y(next));
 fakeram_256x64 u_sram (.clk(clk_root),
    .ce_in(enable));
endmodule
