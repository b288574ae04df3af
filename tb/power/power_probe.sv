// ---------------------------------------------------------------------------
// power_probe.sv : traffic windows and activity snapshots for power
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module power_probe (
  input logic core_clk,
  input logic core_rst_n,
  input logic reg_rst_n,
  input logic surfel_valid,
  input logic surfel_ready,
  input logic pixel_valid,
  input logic pixel_ready,
  input logic reg_req
);

  // ===========================================================================
  // Snapshot
  // ===========================================================================

  // Activity is counted from time 0 and the run stops at the snapshot time, so
  // that two snapshots subtract to one window without any start-up count.
  string   saif_path;
  realtime until_ns;

  initial begin
    if ($value$plusargs("power_saif=%s", saif_path)) begin
      $dumpfile(saif_path);
      $dumpvars(0);
    end
    if ($value$plusargs("power_until_ns=%f", until_ns)) begin
      #(until_ns);
      $display("POWER snapshot %0.3f", $realtime);
      $finish;
    end
  end

  // ===========================================================================
  // Windows
  // ===========================================================================

  realtime first_surfel  = -1.0;
  realtime last_pixel    = -1.0;
  realtime last_traffic  = -1.0;
  realtime first_request = -1.0;
  realtime period        = 0.0;
  realtime last_rise     = 0.0;
  longint  surfel_beats  = 0;
  longint  pixel_beats   = 0;

  always @(posedge core_clk) begin
    if (last_rise > 0.0) period = $realtime - last_rise;
    last_rise = $realtime;
    if (core_rst_n && reg_rst_n) begin
      if (surfel_valid && surfel_ready) begin
        surfel_beats++;
        if (first_surfel < 0.0) first_surfel = $realtime;
      end
      if (pixel_valid && pixel_ready) begin
        pixel_beats++;
        last_pixel = $realtime;
      end
      if (surfel_valid || pixel_valid) begin
        last_traffic  = $realtime;
        first_request = -1.0;
      end
    end
  end

  always @(posedge reg_req) begin
    if (last_traffic >= 0.0 && first_request < 0.0) first_request = $realtime;
  end

  final begin
    $display("POWER period %0.3f", period);
    $display("POWER beats %0d %0d", surfel_beats, pixel_beats);
    $display("POWER burst %0.3f %0.3f", first_surfel, last_pixel);
    $display("POWER quiet %0.3f %0.3f", last_traffic, first_request < 0.0 ? $realtime : first_request);
  end

endmodule

bind crux_ssr_tb power_probe u_power_probe (
  .core_clk     (core_clk),
  .core_rst_n   (core_rst_n),
  .reg_rst_n    (reg_rst_n),
  .surfel_valid (surfel_valid),
  .surfel_ready (surfel_ready),
  .pixel_valid  (pixel_valid),
  .pixel_ready  (pixel_ready),
  .reg_req      (reg_req)
);
