// Faulty copy of the same-cone reference: g1 is a NOR gate, and the cell
// outside the cone is resized, which the check must not count.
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
  NOR2xp33_ASAP7_75t_R g1 (.A(q1), .B(q2), .Y(n1));
  INVx1_ASAP7_75t_R g2 (.A(n1), .Y(n2));
  INVx2_ASAP7_75t_R g3 (.A(b), .Y(n3));
endmodule
