// ----------------------------------------------------------------------------
// netlist.v : a gated two-bit counter with one register file
// ----------------------------------------------------------------------------

module crux_tile (core_clk, splat_valid, tile_busy);
  input core_clk;
  input splat_valid;
  output tile_busy;
  wire gated_clk;
  wire q0;
  wire q1;
  wire d0;
  wire d1;

  ICGx1_ASAP7_75t_R u_gate (.CLK(core_clk), .ENA(splat_valid), .SE(1'b0), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L \u_eval.sum[0]$_DFF_P_  (.CLK(gated_clk), .D(q0), .SE(1'b0), .SI(1'b0), .QN(q0));
  SDFHx1_ASAP7_75t_L \u_eval.sum[1]$_DFF_P_  (.CLK(gated_clk), .D(d1), .SE(1'b0), .SI(1'b0), .QN(q1));
  XNOR2x2_ASAP7_75t_R u_next (.A(q0), .B(q1), .Y(d1));
  BUFx2_ASAP7_75t_R u_out (.A(q1), .Y(tile_busy));
  fakeregfile_128x64 \g_bank[0].u_macro  (.wclk(gated_clk), .rclk(gated_clk), .wen_in(splat_valid), .ren_in(splat_valid));
endmodule
