// Netlist with one flop of three behind a clock gate
module ungated_flops (clk, enable, d, q);
  input clk, enable;
  input [2:0] d;
  output [2:0] q;
  wire gated_clk, q0_n, q1_n, q2_n;
  ICGx1_ASAP7_75t_R u_gate (
    .CLK(clk),
    .ENA(enable),
    .SE(1'b0),
    .GCLK(gated_clk)
  );
  DFFHQNx1_ASAP7_75t_R q0_reg (
    .CLK(gated_clk),
    .D(d[0]),
    .QN(q0_n)
  );
  DFFHQNx1_ASAP7_75t_R q1_reg (
    .CLK(clk),
    .D(d[1]),
    .QN(q1_n)
  );
  DFFHQNx1_ASAP7_75t_R q2_reg (
    .CLK(clk),
    .D(d[2]),
    .QN(q2_n)
  );
  INVx1_ASAP7_75t_R u_inv0 (
    .A(q0_n),
    .Y(q[0])
  );
  INVx1_ASAP7_75t_R u_inv1 (
    .A(q1_n),
    .Y(q[1])
  );
  INVx1_ASAP7_75t_R u_inv2 (
    .A(q2_n),
    .Y(q[2])
  );
endmodule
