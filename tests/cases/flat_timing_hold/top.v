// ----------------------------------------------------------------------------
// top.v : two partition copies and two own registers behind clock gates
// ----------------------------------------------------------------------------

module flat_top (core_clk, test_mode, enable, d, q);
  input core_clk;
  input test_mode;
  input enable;
  input d;
  output q;
  wire clk_root;
  wire clk_tiles;
  wire clk_own;
  wire clk_trunk;
  wire clk_leaf;
  wire d_held;
  wire a;
  wire a_n;
  wire q0;
  wire q1;
  wire joined;
  wire q_n;

  BUFx4_ASAP7_75t_R clock_root (.A(core_clk), .Y(clk_root));
  ICGx1_ASAP7_75t_R tile_gate (.CLK(clk_root), .ENA(enable), .SE(test_mode), .GCLK(clk_tiles));
  ICGx1_ASAP7_75t_R own_gate (.CLK(clk_root), .ENA(enable), .SE(test_mode), .GCLK(clk_own));
  BUFx2_ASAP7_75t_R clock_trunk (.A(clk_own), .Y(clk_trunk));
  BUFx4_ASAP7_75t_R clock_leaf (.A(clk_trunk), .Y(clk_leaf));
  HB4xp67_ASAP7_75t_R input_hold (.A(d), .Y(d_held));
  DFFHQNx1_ASAP7_75t_R source (.CLK(clk_leaf), .D(d_held), .QN(a_n));
  INVx1_ASAP7_75t_R source_buffer (.A(a_n), .Y(a));
  flat_tile u_tile_0 (.clk(clk_tiles), .d(a), .q(q0));
  flat_tile u_tile_1 (.clk(clk_tiles), .d(a), .q(q1));
  AND2x2_ASAP7_75t_R join_gate (.A(q0), .B(q1), .Y(joined));
  DFFHQNx1_ASAP7_75t_R sink (.CLK(clk_leaf), .D(joined), .QN(q_n));
  INVx1_ASAP7_75t_R output_buffer (.A(q_n), .Y(q));
endmodule
