// A small block for the ECO trunk hold: a three-buffer clock trunk feeding
// four registers, with output buffers around it (tests/cases/eco_trunk_route/run.tcl)
module trunk_route (clk, d0, d1, d2, d3, q0, q1, q2, q3);
  input clk, d0, d1, d2, d3;
  output q0, q1, q2, q3;
  wire clock_trunk_a, clock_trunk_b, ck;
  wire n0, n1, n2, n3;
  BUFx4_ASAP7_75t_R trunk_0 (.A(clk), .Y(clock_trunk_a));
  BUFx4_ASAP7_75t_R trunk_1 (.A(clock_trunk_a), .Y(clock_trunk_b));
  BUFx4_ASAP7_75t_R trunk_2 (.A(clock_trunk_b), .Y(ck));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(ck), .D(d0), .QN(n0));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(ck), .D(d1), .QN(n1));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(ck), .D(d2), .QN(n2));
  DFFHQNx1_ASAP7_75t_R r3 (.CLK(ck), .D(d3), .QN(n3));
  BUFx2_ASAP7_75t_R o0 (.A(n0), .Y(q0));
  BUFx2_ASAP7_75t_R o1 (.A(n1), .Y(q1));
  BUFx2_ASAP7_75t_R o2 (.A(n2), .Y(q2));
  BUFx2_ASAP7_75t_R o3 (.A(n3), .Y(q3));
endmodule
