// ----------------------------------------------------------------------------
// block.v : hardened block with two stitched chains
// ----------------------------------------------------------------------------

module scan_block (clk, scan_en, test_mode, d, q, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input d;
  output q;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire gated_clk;
  wire clk_buffered;
  wire [2:0] f;
  wire [1:0] g;

  // Chain 0: three flops on the clock, inverter at the end
  BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_buffered));
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk_buffered), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(f[0]));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk_buffered), .D(g[1]), .SE(scan_en), .SI(f[0]), .QN(f[1]));
  SDFHx1_ASAP7_75t_L f2 (.CLK(clk_buffered), .D(f[0]), .SE(scan_en), .SI(f[1]), .QN(f[2]));
  INVx1_ASAP7_75t_R scan_out_end_0 (.A(f[2]), .Y(scan_out[0]));

  // Chain 1: two flops behind a clock gate, buffer at the end
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(f[2]), .SE(test_mode), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R g0 (.CLK(gated_clk), .D(f[2]), .SE(scan_en), .SI(scan_in[1]), .QN(g[0]));
  SDFHx1_ASAP7_75t_R g1 (.CLK(gated_clk), .D(f[1]), .SE(scan_en), .SI(g[0]), .QN(g[1]));
  BUFx2_ASAP7_75t_R scan_out_end_1 (.A(g[1]), .Y(scan_out[1]));
  AND2x2_ASAP7_75t_R output_gate (.A(g[1]), .B(f[0]), .Y(q));
endmodule
