// ECO diff case: the second register removed, which the ECO cannot patch
module dpam_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  DFFHQNx1_ASAP7_75t_L \first_reg (.CLK(clk), .D(d), .QN(n1));
  INVx1_ASAP7_75t_L output_inverter (.A(n1), .Y(q));
endmodule
