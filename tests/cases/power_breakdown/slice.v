module qlb_slice (clk,
    a,
    y);
  input clk;
  input a;
  output y;

  wire clknet;
  wire n1;
  wire q;
  wire d;
  wire r0;
  wire r1;

  BUFx12f_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet));
  INVx1_ASAP7_75t_R _000001_ (.A(q),
    .Y(n1));
  SDFHx1_ASAP7_75t_L \u_intake.flag$_DFFE_PP_  (.CLK(clknet),
    .D(n1),
    .QN(q),
    .SE(a),
    .SI(a));
  BUFx2_ASAP7_75t_R output1 (.A(q),
    .Y(y));
  fakeram_256x64 \g_sram[0].u_wrap.u_ram  (.rd_out({r1,
    r0}),
    .addr_in({a,
    a}),
    .we_in(a),
    .wd_in({a,
    a}),
    .clk(clknet),
    .ce_in(n1));
  qlb_engine \g_engine[0].u_engine  (.clk(clknet),
    .start(n1),
    .done(d));
  TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
