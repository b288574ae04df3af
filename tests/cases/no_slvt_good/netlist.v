// ----------------------------------------------------------------------------
// netlist.v : RVT and LVT cells only
// ----------------------------------------------------------------------------

module slvt_case (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;

  INVx1_ASAP7_75t_R \bank[0].inv (.A(d), .Y(n1));
  BUFx2_ASAP7_75t_L buffer_0 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L flop_0 (.CLK(clk), .D(n2), .QN(q));
endmodule
