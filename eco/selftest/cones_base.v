// ---------------------------------------------------------------------------
// cones_base.v : base netlist of the cone matcher's self-test
// ---------------------------------------------------------------------------
module tgen (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire n_or;
  wire n_mix;
  wire q_kept;
  wire q_changed;
  OR2x2_ASAP7_75t_R g_or (.A(a), .B(b), .Y(n_or));
  AND2x2_ASAP7_75t_R g_mix (.A(n_or), .B(c), .Y(n_mix));
  DFFHQNx1_ASAP7_75t_L \kept$_DFF_P_  (.CLK(clk), .D(n_mix), .QN(q_kept));
  DFFHQNx1_ASAP7_75t_L \changed$_DFF_P_  (.CLK(clk), .D(n_or), .QN(q_changed));
  NAND2x1_ASAP7_75t_R g_out (.A(q_kept), .B(q_changed), .Y(y));
endmodule
