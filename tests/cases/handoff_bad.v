// =============================================================================
// handoff_bad.v : netlist of the hand-off read-back's bad case
// =============================================================================

module handoff_bad (clk, d, q);
 input clk;
 input [1:0] d;
 output [1:0] q;

 INVx1_ASAP7_75t_L u_invert_0 (.A(d[0]), .Y(q[0]));
 INVx1_ASAP7_75t_L u_invert_1 (.A(d[1]), .Y(q[1]));
endmodule
