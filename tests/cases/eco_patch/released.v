module small (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire qa;
  wire qb;
  wire qc;
  wire both;
  DFFHQNx1_ASAP7_75t_L ra (.CLK(clk), .D(a), .QN(qa));
  DFFHQNx1_ASAP7_75t_L rb (.CLK(clk), .D(b), .QN(qb));
  DFFHQNx1_ASAP7_75t_L rc (.CLK(clk), .D(c), .QN(qc));
  NAND2xp5_ASAP7_75t_L g1 (.A(qa), .B(qb), .Y(both));
  BUFx2_ASAP7_75t_L g2 (.A(both), .Y(both_buffered));
  DFFHQNx1_ASAP7_75t_L ry (.CLK(clk), .D(both_buffered), .QN(y));
endmodule
