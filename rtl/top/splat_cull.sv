// ---------------------------------------------------------------------------
// splat_cull.sv : bounding box, band clip, tile mask, record packing
// ---------------------------------------------------------------------------

module splat_cull (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [15:0]  in_sx,
  input  logic [15:0]  in_sy,
  input  logic [15:0]  in_zc,
  input  logic [15:0]  in_kx,
  input  logic [15:0]  in_ky,
  input  logic [15:0]  in_ikx,
  input  logic [15:0]  in_iky,
  input  logic [15:0]  in_u11,
  input  logic [15:0]  in_u12,
  input  logic [15:0]  in_u22,
  input  logic [15:0]  in_det,
  input  logic [15:0]  in_hx,
  input  logic [15:0]  in_hy,
  input  logic [15:0]  in_q,
  input  logic [15:0]  in_zx,
  input  logic [15:0]  in_zy,
  input  logic [3:0]   in_ekx,
  input  logic [3:0]   in_eky,
  input  logic [63:0]  in_attr,
  input  logic         in_skip,
  input  logic         in_band_end,
  input  logic [11:0]  band_x,
  input  logic [11:0]  band_y,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [7:0]   out_mask,
  output logic [276:0] out_record,
  output logic         busy
);

  // Record fields that pass from the input to the packer unchanged
  typedef struct packed {
    logic [63:0] attr;
    logic [15:0] zy;
    logic [15:0] zx;
    logic [15:0] zc;
    logic [15:0] det;
    logic [15:0] u11;
    logic [15:0] u12;
    logic [15:0] u22;
    logic [3:0]  eky;
    logic [15:0] iky;
    logic [3:0]  ekx;
    logic [15:0] ikx;
  } carry_t;

  // ---------------------------------------------------------------------------
  // Flow control
  // ---------------------------------------------------------------------------
  // A drawn surfel with band_end holds the output for one more transfer, in
  // which the band-end token goes out.
  logic center_valid;
  logic box_valid;
  logic token_pending;
  logic out_free;
  logic box_free;
  logic center_free;
  logic take;
  logic center_move;
  logic box_move;

  assign out_free    = !out_valid || (out_ready && !token_pending);
  assign box_move    = box_valid && out_free;
  assign box_free    = !box_valid || out_free;
  assign center_move = center_valid && box_free;
  assign center_free = !center_valid || box_free;
  assign in_ready    = center_free;
  assign take        = in_valid && in_ready;
  assign busy        = center_valid || box_valid || out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      center_valid <= 1'b0;
      box_valid    <= 1'b0;
    end else begin
      if (center_free) begin
        center_valid <= in_valid;
      end
      if (box_free) begin
        box_valid <= center_valid;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: band-relative centre, half extents, early drop
  // ---------------------------------------------------------------------------
  // The half extents come out with the -8 of the box formula folded in:
  // ((h + 15) >> 4) + 8 = (h + 143) >> 4 and ((h + 15) >> 4) - 8 = (h - 113) >> 4.
  logic signed [16:0] center_x_next;
  logic signed [16:0] center_y_next;
  logic signed [12:0] reach_x_low_next;
  logic signed [12:0] reach_x_high_next;
  logic signed [12:0] reach_y_low_next;
  logic signed [12:0] reach_y_high_next;
  logic               drop_next;

  assign center_x_next     = 17'(signed'(in_sx)) - 17'(signed'({band_x, 4'd0}));
  assign center_y_next     = 17'(signed'(in_sy)) - 17'(signed'({band_y, 4'd0}));
  assign reach_x_low_next  = 13'((17'(signed'(in_hx)) + 17'sd143) >>> 4);
  assign reach_x_high_next = 13'((17'(signed'(in_hx)) - 17'sd113) >>> 4);
  assign reach_y_low_next  = 13'((17'(signed'(in_hy)) + 17'sd143) >>> 4);
  assign reach_y_high_next = 13'((17'(signed'(in_hy)) - 17'sd113) >>> 4);

  assign drop_next = in_skip
                  || (signed'(in_zc) < 16'sd128)
                  || (signed'(in_kx) < 16'sd16) || (signed'(in_kx) >= 16'sd16384)
                  || (signed'(in_ky) < 16'sd16) || (signed'(in_ky) >= 16'sd16384)
                  || (signed'(in_hx) >= 16'sd16384)
                  || (signed'(in_hy) >= 16'sd16384)
                  || (signed'(in_det) <= 16'sd0)
                  || ((signed'(in_q) > -16'sd1024) && (signed'(in_q) < 16'sd1024));

  logic signed [16:0] center_x;
  logic signed [16:0] center_y;
  logic signed [12:0] reach_x_low;
  logic signed [12:0] reach_x_high;
  logic signed [12:0] reach_y_low;
  logic signed [12:0] reach_y_high;
  logic               center_drop;
  logic               center_band_end;
  carry_t             center_carry;

  always_ff @(posedge clk) begin
    if (take) begin
      center_x        <= center_x_next;
      center_y        <= center_y_next;
      reach_x_low     <= reach_x_low_next;
      reach_x_high    <= reach_x_high_next;
      reach_y_low     <= reach_y_low_next;
      reach_y_high    <= reach_y_high_next;
      center_drop     <= drop_next;
      center_band_end <= in_band_end;
      center_carry.attr <= in_attr;
      center_carry.zy   <= in_zy;
      center_carry.zx   <= in_zx;
      center_carry.zc   <= in_zc;
      center_carry.det  <= in_det;
      center_carry.u11  <= in_u11;
      center_carry.u12  <= in_u12;
      center_carry.u22  <= in_u22;
      center_carry.eky  <= in_eky;
      center_carry.iky  <= in_iky;
      center_carry.ekx  <= in_ekx;
      center_carry.ikx  <= in_ikx;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: bounding box
  // ---------------------------------------------------------------------------
  logic signed [17:0] x_low_sum;
  logic signed [17:0] x_high_sum;
  logic signed [17:0] y_low_sum;
  logic signed [17:0] y_high_sum;

  assign x_low_sum  = 18'(center_x) - 18'(reach_x_low);
  assign x_high_sum = 18'(center_x) + 18'(reach_x_high);
  assign y_low_sum  = 18'(center_y) - 18'(reach_y_low);
  assign y_high_sum = 18'(center_y) + 18'(reach_y_high);

  logic signed [13:0] x_low;
  logic signed [13:0] x_high;
  logic signed [13:0] y_low;
  logic signed [13:0] y_high;
  logic [13:0]        box_center_x;
  logic [11:0]        box_center_y;
  logic               box_drop;
  logic               box_band_end;
  carry_t             box_carry;

  always_ff @(posedge clk) begin
    if (center_move) begin
      x_low        <= 14'(x_low_sum >>> 4);
      x_high       <= 14'(x_high_sum >>> 4);
      y_low        <= 14'(y_low_sum >>> 4);
      y_high       <= 14'(y_high_sum >>> 4);
      box_center_x <= center_x[13:0];
      box_center_y <= center_y[11:0];
      box_drop     <= center_drop;
      box_band_end <= center_band_end;
      box_carry    <= center_carry;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: tile mask, clip and record
  // ---------------------------------------------------------------------------
  // Tile t spans columns 32t to 32t + 31, so its overlap test reduces to the
  // box ends divided by 32.
  logic signed [8:0] x_low_tile;
  logic signed [8:0] x_high_tile;
  logic              rows_hit;
  logic [7:0]        mask;
  logic              draw;

  assign x_low_tile  = x_low[13:5];
  assign x_high_tile = x_high[13:5];
  assign rows_hit    = (y_low <= 14'sd31) && (y_high >= 14'sd0);

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      mask[t] = rows_hit && (x_low_tile <= 9'(t)) && (x_high_tile >= 9'(t));
    end
  end

  assign draw = !box_drop && (mask != 8'd0);

  function automatic logic [7:0] clip_column(input logic signed [13:0] column);
    if (column < 14'sd0) begin
      return 8'd0;
    end else if (column > 14'sd255) begin
      return 8'd255;
    end
    return column[7:0];
  endfunction

  function automatic logic [4:0] clip_row(input logic signed [13:0] row);
    if (row < 14'sd0) begin
      return 5'd0;
    end else if (row > 14'sd31) begin
      return 5'd31;
    end
    return row[4:0];
  endfunction

  logic [276:0] splat_record;

  assign splat_record = {
    box_carry.attr,
    clip_row(y_high),
    clip_row(y_low),
    clip_column(x_high),
    clip_column(x_low),
    box_carry.zy,
    box_carry.zx,
    {2'b00, box_carry.zc, 6'd0},
    box_carry.det,
    box_carry.u11,
    box_carry.u12,
    box_carry.u22,
    box_carry.eky,
    box_carry.iky,
    box_carry.ekx,
    box_carry.ikx,
    box_center_y,
    box_center_x,
    1'b0
  };

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  localparam logic [276:0] TOKEN_RECORD = 277'd1;

  logic load_token;
  logic load_splat;

  assign load_token = (out_valid && out_ready && token_pending) || (box_move && !draw && box_band_end);
  assign load_splat = box_move && draw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      token_pending <= 1'b0;
    end else begin
      if (load_splat || load_token || out_free) begin
        out_valid <= load_splat || load_token;
      end
      if (load_splat || load_token) begin
        token_pending <= load_splat && box_band_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_splat) begin
      out_mask   <= mask;
      out_record <= splat_record;
    end else if (load_token) begin
      out_mask   <= 8'hff;
      out_record <= TOKEN_RECORD;
    end
  end

endmodule
