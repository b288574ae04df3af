// ---------------------------------------------------------------------------
// crux_ssr.sv : surfel splat renderer top level
// ---------------------------------------------------------------------------

module crux_ssr #(
  parameter int MULTIPLIERS = 6
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // surfel link
  input  logic         surfel_valid,
  input  logic [127:0] surfel_data,
  output logic         surfel_ready,

  // pixel link
  output logic         pixel_valid,
  output logic [255:0] pixel_data,
  input  logic         pixel_ready,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  // Chains 0 to 3 are stitched by the flow and have no use in RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [67:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [67:0]  scan_out
);

  // resets
  // Also the asynchronous clear of its copy in the register clock domain
  /* verilator lint_off SYNCASYNCNET */
  logic               core_rst_sync_n;
  /* verilator lint_on SYNCASYNCNET */
  logic               reg_rst_sync_n;
  logic               reg_rst_core_n;
  logic               core_rst_reg_n;
  logic               rst_pipe_q;
  logic [7:0]         tile_rst_n;

  // register access
  logic               access;
  logic               access_write;
  logic [7:0]         access_addr;
  logic [31:0]        access_wdata;
  logic [31:0]        access_rdata;

  // ingress and gate
  logic               sweep_done;
  logic               head_valid;
  logic               head_pop;
  logic [15:0]        head_px;
  logic [15:0]        head_py;
  logic [15:0]        head_pz;
  logic [15:0]        head_r;
  logic [15:0]        head_nx;
  logic [15:0]        head_ny;
  logic [15:0]        head_nz;
  logic [63:0]        head_attr;
  logic               head_skip;
  logic               head_band_end;
  logic               band_waiting;
  logic [255:0]       params;
  logic [11:0]        band_x;
  logic [11:0]        band_y;

  // setup and cull
  logic               setup_clk;
  logic               setup_clock_on;
  logic               setup_in_valid;
  logic               setup_in_ready;
  logic               setup_busy;
  logic               setup_out_valid;
  logic               cull_in_ready;
  logic [15:0]        setup_sx;
  logic [15:0]        setup_sy;
  logic [15:0]        setup_zc;
  logic [15:0]        setup_kx;
  logic [15:0]        setup_ky;
  logic [15:0]        setup_ikx;
  logic [15:0]        setup_iky;
  logic [15:0]        setup_u11;
  logic [15:0]        setup_u12;
  logic [15:0]        setup_u22;
  logic [15:0]        setup_det;
  logic [15:0]        setup_hx;
  logic [15:0]        setup_hy;
  logic [15:0]        setup_q;
  logic [15:0]        setup_zx;
  logic [15:0]        setup_zy;
  logic [3:0]         setup_ekx;
  logic [3:0]         setup_eky;
  logic [63:0]        setup_attr;
  logic               setup_skip;
  logic               setup_band_end;
  logic               cull_valid;
  logic               cull_ready;
  logic [7:0]         cull_mask;
  logic [276:0]       cull_record;
  logic               cull_busy;

  // tiles
  logic [7:0]         tile_clk;
  logic [7:0]         splat_valid;
  logic [3:0][276:0]  splat_data;
  logic [7:0]         splat_credit;
  logic [7:0]         tile_busy;
  logic [7:0]         tile_busy_q;
  logic [7:0]         tile_done;
  logic [7:0]         drain_pull;
  logic [7:0]         drain_valid;
  logic [7:0][255:0]  drain_data;
  logic [7:0]         credit_out;
  logic [7:0]         drain_active;
  logic               merge_valid;
  logic [1:0][108:0]  merge_data;
  logic [7:0]         bands_drained;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  reset_sync u_core_rst_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_rst_sync_n)
  );

  reset_sync u_reg_rst_sync (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .sync_rst_n  (reg_rst_sync_n)
  );

  // Each synchronized reset also enters the other domain. There it drops the
  // register port's outputs at once (reg_clk) or holds its accesses off
  // through the port's own synchronizer (core_clk).
  reset_sync u_reg_rst_core_sync (
    .clk         (core_clk),
    .async_rst_n (reg_rst_sync_n),
    .sync_rst_n  (reg_rst_core_n)
  );

  reset_sync u_core_rst_reg_sync (
    .clk         (reg_clk),
    .async_rst_n (core_rst_sync_n),
    .sync_rst_n  (core_rst_reg_n)
  );

  // Tile reset pipeline
  always_ff @(posedge core_clk) begin
    rst_pipe_q <= core_rst_sync_n;
    tile_rst_n <= {8{rst_pipe_q}};
  end

  // ---------------------------------------------------------------------------
  // Register port and parameters
  // ---------------------------------------------------------------------------

  reg_port u_reg_port (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_sync_n & core_rst_reg_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n & reg_rst_core_n),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  param_regs #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_param_regs (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .access         (access),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .sweep_done     (sweep_done),
    .bands_drained  (bands_drained),
    .head_valid     (head_valid),
    .head_band_end  (head_band_end),
    .head_pop       (head_pop),
    .setup_clock_on (setup_clock_on),
    .setup_in_ready (setup_in_ready),
    .setup_busy     (setup_busy),
    .cull_busy      (cull_busy),
    .setup_in_valid (setup_in_valid),
    .band_waiting   (band_waiting),
    .params         (params),
    .band_x         (band_x),
    .band_y         (band_y)
  );

  // ---------------------------------------------------------------------------
  // Surfel ingress
  // ---------------------------------------------------------------------------

  surfel_ingress u_ingress (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .surfel_valid  (surfel_valid),
    .surfel_data   (surfel_data),
    .surfel_ready  (surfel_ready),
    .tile_busy     (tile_busy_q),
    .sweep_done    (sweep_done),
    .head_valid    (head_valid),
    .head_pop      (head_pop),
    .head_px       (head_px),
    .head_py       (head_py),
    .head_pz       (head_pz),
    .head_r        (head_r),
    .head_nx       (head_nx),
    .head_ny       (head_ny),
    .head_nz       (head_nz),
    .head_attr     (head_attr),
    .head_skip     (head_skip),
    .head_band_end (head_band_end)
  );

  // ---------------------------------------------------------------------------
  // Setup and cull
  // ---------------------------------------------------------------------------

  setup_engine #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_setup (
    .clk          (setup_clk),
    .rst_n        (core_rst_sync_n),
    .in_valid     (setup_in_valid),
    .in_ready     (setup_in_ready),
    .in_px        (head_px),
    .in_py        (head_py),
    .in_pz        (head_pz),
    .in_r         (head_r),
    .in_nx        (head_nx),
    .in_ny        (head_ny),
    .in_nz        (head_nz),
    .in_attr      (head_attr),
    .in_skip      (head_skip),
    .in_band_end  (head_band_end),
    .params       (params),
    .out_valid    (setup_out_valid),
    .out_ready    (cull_in_ready),
    .out_sx       (setup_sx),
    .out_sy       (setup_sy),
    .out_zc       (setup_zc),
    .out_kx       (setup_kx),
    .out_ky       (setup_ky),
    .out_ikx      (setup_ikx),
    .out_iky      (setup_iky),
    .out_u11      (setup_u11),
    .out_u12      (setup_u12),
    .out_u22      (setup_u22),
    .out_det      (setup_det),
    .out_hx       (setup_hx),
    .out_hy       (setup_hy),
    .out_q        (setup_q),
    .out_zx       (setup_zx),
    .out_zy       (setup_zy),
    .out_ekx      (setup_ekx),
    .out_eky      (setup_eky),
    .out_attr     (setup_attr),
    .out_skip     (setup_skip),
    .out_band_end (setup_band_end),
    .busy         (setup_busy)
  );

  splat_cull u_cull (
    .clk         (setup_clk),
    .rst_n       (core_rst_sync_n),
    .in_valid    (setup_out_valid),
    .in_ready    (cull_in_ready),
    .in_sx       (setup_sx),
    .in_sy       (setup_sy),
    .in_zc       (setup_zc),
    .in_kx       (setup_kx),
    .in_ky       (setup_ky),
    .in_ikx      (setup_ikx),
    .in_iky      (setup_iky),
    .in_u11      (setup_u11),
    .in_u12      (setup_u12),
    .in_u22      (setup_u22),
    .in_det      (setup_det),
    .in_hx       (setup_hx),
    .in_hy       (setup_hy),
    .in_q        (setup_q),
    .in_zx       (setup_zx),
    .in_zy       (setup_zy),
    .in_ekx      (setup_ekx),
    .in_eky      (setup_eky),
    .in_attr     (setup_attr),
    .in_skip     (setup_skip),
    .in_band_end (setup_band_end),
    .band_x      (band_x),
    .band_y      (band_y),
    .out_valid   (cull_valid),
    .out_ready   (cull_ready),
    .out_mask    (cull_mask),
    .out_record  (cull_record),
    .busy        (cull_busy)
  );

  // ---------------------------------------------------------------------------
  // Broadcast and drain
  // ---------------------------------------------------------------------------

  splat_broadcast u_broadcast (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .in_valid     (cull_valid),
    .in_ready     (cull_ready),
    .in_mask      (cull_mask),
    .in_record    (cull_record),
    .splat_valid  (splat_valid),
    .splat_data   (splat_data),
    .splat_credit (splat_credit),
    .credit_out   (credit_out)
  );

  drain_merge u_drain_merge (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .drain_valid (drain_valid),
    .drain_data  (drain_data),
    .merge_valid (merge_valid),
    .merge_data  (merge_data)
  );

  drain_seq u_drain_seq (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .tile_done     (tile_done),
    .drain_pull    (drain_pull),
    .merge_valid   (merge_valid),
    .merge_data    (merge_data),
    .pixel_valid   (pixel_valid),
    .pixel_data    (pixel_data),
    .pixel_ready   (pixel_ready),
    .bands_drained (bands_drained),
    .drain_active  (drain_active)
  );

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  clock_ctrl u_clock_ctrl (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .test_mode      (test_mode),
    .tile_busy      (tile_busy),
    .credit_out     (credit_out),
    .drain_active   (drain_active),
    .busy_q         (tile_busy_q),
    .setup_need     ((head_valid & ~band_waiting) | setup_busy | cull_busy),
    .splat_valid    (splat_valid),
    .drain_pull     (drain_pull),
    .tile_clk       (tile_clk),
    .setup_clk      (setup_clk),
    .setup_clock_on (setup_clock_on)
  );

  // ---------------------------------------------------------------------------
  // Tiles
  // ---------------------------------------------------------------------------

  assign scan_out[3:0] = 4'd0;

  crux_tile u_tile_0 (
    .core_clk     (tile_clk[0]),
    .core_rst_n   (tile_rst_n[0]),
    .tile_id      (3'd0),
    .splat_valid  (splat_valid[0]),
    .splat_data   (splat_data[0]),
    .splat_credit (splat_credit[0]),
    .tile_busy    (tile_busy[0]),
    .tile_done    (tile_done[0]),
    .drain_pull   (drain_pull[0]),
    .drain_valid  (drain_valid[0]),
    .drain_data   (drain_data[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4+:8]),
    .scan_out     (scan_out[4+:8])
  );

  crux_tile u_tile_1 (
    .core_clk     (tile_clk[1]),
    .core_rst_n   (tile_rst_n[1]),
    .tile_id      (3'd1),
    .splat_valid  (splat_valid[1]),
    .splat_data   (splat_data[0]),
    .splat_credit (splat_credit[1]),
    .tile_busy    (tile_busy[1]),
    .tile_done    (tile_done[1]),
    .drain_pull   (drain_pull[1]),
    .drain_valid  (drain_valid[1]),
    .drain_data   (drain_data[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[12+:8]),
    .scan_out     (scan_out[12+:8])
  );

  crux_tile u_tile_2 (
    .core_clk     (tile_clk[2]),
    .core_rst_n   (tile_rst_n[2]),
    .tile_id      (3'd2),
    .splat_valid  (splat_valid[2]),
    .splat_data   (splat_data[1]),
    .splat_credit (splat_credit[2]),
    .tile_busy    (tile_busy[2]),
    .tile_done    (tile_done[2]),
    .drain_pull   (drain_pull[2]),
    .drain_valid  (drain_valid[2]),
    .drain_data   (drain_data[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[20+:8]),
    .scan_out     (scan_out[20+:8])
  );

  crux_tile u_tile_3 (
    .core_clk     (tile_clk[3]),
    .core_rst_n   (tile_rst_n[3]),
    .tile_id      (3'd3),
    .splat_valid  (splat_valid[3]),
    .splat_data   (splat_data[1]),
    .splat_credit (splat_credit[3]),
    .tile_busy    (tile_busy[3]),
    .tile_done    (tile_done[3]),
    .drain_pull   (drain_pull[3]),
    .drain_valid  (drain_valid[3]),
    .drain_data   (drain_data[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[28+:8]),
    .scan_out     (scan_out[28+:8])
  );

  crux_tile u_tile_4 (
    .core_clk     (tile_clk[4]),
    .core_rst_n   (tile_rst_n[4]),
    .tile_id      (3'd4),
    .splat_valid  (splat_valid[4]),
    .splat_data   (splat_data[2]),
    .splat_credit (splat_credit[4]),
    .tile_busy    (tile_busy[4]),
    .tile_done    (tile_done[4]),
    .drain_pull   (drain_pull[4]),
    .drain_valid  (drain_valid[4]),
    .drain_data   (drain_data[4]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[36+:8]),
    .scan_out     (scan_out[36+:8])
  );

  crux_tile u_tile_5 (
    .core_clk     (tile_clk[5]),
    .core_rst_n   (tile_rst_n[5]),
    .tile_id      (3'd5),
    .splat_valid  (splat_valid[5]),
    .splat_data   (splat_data[2]),
    .splat_credit (splat_credit[5]),
    .tile_busy    (tile_busy[5]),
    .tile_done    (tile_done[5]),
    .drain_pull   (drain_pull[5]),
    .drain_valid  (drain_valid[5]),
    .drain_data   (drain_data[5]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[44+:8]),
    .scan_out     (scan_out[44+:8])
  );

  crux_tile u_tile_6 (
    .core_clk     (tile_clk[6]),
    .core_rst_n   (tile_rst_n[6]),
    .tile_id      (3'd6),
    .splat_valid  (splat_valid[6]),
    .splat_data   (splat_data[3]),
    .splat_credit (splat_credit[6]),
    .tile_busy    (tile_busy[6]),
    .tile_done    (tile_done[6]),
    .drain_pull   (drain_pull[6]),
    .drain_valid  (drain_valid[6]),
    .drain_data   (drain_data[6]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[52+:8]),
    .scan_out     (scan_out[52+:8])
  );

  crux_tile u_tile_7 (
    .core_clk     (tile_clk[7]),
    .core_rst_n   (tile_rst_n[7]),
    .tile_id      (3'd7),
    .splat_valid  (splat_valid[7]),
    .splat_data   (splat_data[3]),
    .splat_credit (splat_credit[7]),
    .tile_busy    (tile_busy[7]),
    .tile_done    (tile_done[7]),
    .drain_pull   (drain_pull[7]),
    .drain_valid  (drain_valid[7]),
    .drain_data   (drain_data[7]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[60+:8]),
    .scan_out     (scan_out[60+:8])
  );

endmodule
