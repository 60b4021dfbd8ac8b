// ECO diff case: two registers and an inverter between them
module dpam_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  wire n3;
  DFFHQNx1_ASAP7_75t_L \first_reg (.CLK(clk), .D(d), .QN(n1));
  INVx1_ASAP7_75t_L inverter (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L \second_reg (.CLK(clk), .D(n2), .QN(n3));
  INVx1_ASAP7_75t_L output_inverter (.A(n3), .Y(q));
endmodule
