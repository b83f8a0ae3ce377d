// Reference netlist of the same-cone check's test: r1 takes NAND(r1, r2)
// through an inverter, and g3 lies outside every cone.
module same_cone (clk, a, b);
  input clk;
  input a;
  input b;
  wire n1;
  wire n2;
  wire n3;
  wire q1;
  wire q2;
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(n2), .QN(q1));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(a), .QN(q2));
  NAND2xp5_ASAP7_75t_R g1 (.A(q1), .B(q2), .Y(n1));
  INVx1_ASAP7_75t_R g2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_R g3 (.A(b), .Y(n3));
endmodule
