// ---------------------------------------------------------------------------
// cones_patched.v : patched netlist of the cone matcher's self-test
// ---------------------------------------------------------------------------
// The changed register takes a AND b where the base has a OR b, from a
// gate with the same inputs and pins, so only the cell function tells
// them apart. The kept register's cone is the base's and must be cut.
module tgen (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire n_and;
  wire n_or;
  wire n_mix;
  wire q_kept;
  wire q_changed;
  AND2x2_ASAP7_75t_R g_and (.A(a), .B(b), .Y(n_and));
  OR2x2_ASAP7_75t_R g_or (.A(a), .B(b), .Y(n_or));
  AND2x2_ASAP7_75t_R g_mix (.A(n_or), .B(c), .Y(n_mix));
  DFFHQNx1_ASAP7_75t_L \kept$_DFF_P_  (.CLK(clk), .D(n_mix), .QN(q_kept));
  DFFHQNx1_ASAP7_75t_L \changed$_DFF_P_  (.CLK(clk), .D(n_and), .QN(q_changed));
  NAND2x1_ASAP7_75t_R g_out (.A(q_kept), .B(q_changed), .Y(y));
endmodule
