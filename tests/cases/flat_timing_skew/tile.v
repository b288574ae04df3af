// ----------------------------------------------------------------------------
// tile.v : partition whose clock runs three buffers late
// ----------------------------------------------------------------------------

module flat_tile (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_late;
  wire clk_later;
  wire clk_latest;
  wire clk_leaf;
  wire clk_macro;
  wire n0;
  wire n1;
  wire n2;
  wire n0_held;
  wire d_held;

  BUFx2_ASAP7_75t_R late_0 (.A(clk), .Y(clk_late));
  BUFx2_ASAP7_75t_R late_1 (.A(clk_late), .Y(clk_later));
  BUFx2_ASAP7_75t_R late_2 (.A(clk_later), .Y(clk_latest));
  BUFx4_ASAP7_75t_R clock_buffer (.A(clk_latest), .Y(clk_leaf));
  BUFx4_ASAP7_75t_R macro_buffer (.A(clk), .Y(clk_macro));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk_leaf), .D(d_held), .QN(n0));
  HB4xp67_ASAP7_75t_R input_hold (.A(d), .Y(d_held));
  INVx1_ASAP7_75t_R stage (.A(n0), .Y(n1));
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk_leaf), .D(n1), .QN(n2));
  INVx1_ASAP7_75t_R output_buffer (.A(n2), .Y(q));
  HB4xp67_ASAP7_75t_R hold_buffer (.A(n0), .Y(n0_held));
  fakeram_256x64 memory (.clk(clk_macro), .ce_in(n0_held), .we_in(n0_held));
endmodule
