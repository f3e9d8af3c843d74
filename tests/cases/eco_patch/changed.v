module small (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire qa;
  wire qb;
  wire qc;
  wire either;
  wire three;
  DFFHQNx1_ASAP7_75t_L ra (.CLK(clk), .D(a), .QN(qa));
  DFFHQNx1_ASAP7_75t_L rb (.CLK(clk), .D(b), .QN(qb));
  DFFHQNx1_ASAP7_75t_L rc (.CLK(clk), .D(c), .QN(qc));
  NAND2xp5_ASAP7_75t_L h1 (.A(qa), .B(qb), .Y(either));
  NAND2xp5_ASAP7_75t_L h2 (.A(either), .B(qc), .Y(three));
  DFFHQNx1_ASAP7_75t_L ry (.CLK(clk), .D(three), .QN(y));
  DFFHQNx1_ASAP7_75t_L rn (.CLK(clk), .D(qc), .QN(unused));
endmodule
