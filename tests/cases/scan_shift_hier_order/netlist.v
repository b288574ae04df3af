// ----------------------------------------------------------------------------
// netlist.v : block copies on each other's chains
// ----------------------------------------------------------------------------

module scan_case (clk, rst_n, enable, d, q, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input enable;
  input d;
  output q;
  input test_mode;
  input scan_en;
  input [4:0] scan_in;
  output [4:0] scan_out;
  wire block_clk;
  wire [1:0] h;
  wire [1:0] q_block;
  wire si_buffered;
  wire so_unbuffered;

  // Chain 0: two flops of this level, buffer at the end
  SDFHx1_ASAP7_75t_R h0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(h[0]));
  SDFHx1_ASAP7_75t_R h1 (.CLK(clk), .D(q_block[1]), .SE(scan_en), .SI(h[0]), .QN(h[1]));
  BUFx2_ASAP7_75t_R scan_out_end_0 (.A(h[1]), .Y(scan_out[0]));

  // Chains 1 to 4: two block copies behind a clock gate
  ICGx1_ASAP7_75t_R block_gate (.CLK(clk), .ENA(enable), .SE(test_mode), .GCLK(block_clk));
  BUFx2_ASAP7_75t_R input_buffer (.A(scan_in[4]), .Y(si_buffered));
  BUFx2_ASAP7_75t_R output_buffer (.A(so_unbuffered), .Y(scan_out[4]));
  scan_block u_block_0 (.clk(block_clk), .scan_en(scan_en), .test_mode(test_mode), .d(h[1]),
    .q(q_block[0]), .scan_in({si_buffered, scan_in[3]}), .scan_out({so_unbuffered, scan_out[3]}));
  scan_block u_block_1 (.clk(block_clk), .scan_en(scan_en), .test_mode(test_mode), .d(q_block[0]),
    .q(q_block[1]), .scan_in(scan_in[2:1]), .scan_out(scan_out[2:1]));
  AND2x2_ASAP7_75t_R output_gate (.A(q_block[1]), .B(rst_n), .Y(q));
endmodule
