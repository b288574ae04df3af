// ---------------------------------------------------------------------------
// quad_eval.sv : offsets, conic value and depth of a quad
// ---------------------------------------------------------------------------

module quad_eval (
  input  logic              clk,
  input  logic              rst,
  input  logic [2:0]        tile_id,

  // quad from the walker
  input  logic              quad_valid,
  input  logic [3:0]        quad_x,
  input  logic [3:0]        quad_y,
  input  logic [4:0]        box_x0,
  input  logic [4:0]        box_x1,
  input  logic [4:0]        box_y0,
  input  logic [4:0]        box_y1,

  // record fields
  input  logic [13:0]       sxb,
  input  logic [11:0]       syb,
  input  logic [15:0]       ikx,
  input  logic [3:0]        ekx,
  input  logic [15:0]       iky,
  input  logic [3:0]        eky,
  input  logic [15:0]       c11,
  input  logic [15:0]       c12,
  input  logic [15:0]       c22,
  input  logic [15:0]       cd,
  input  logic [23:0]       z0,
  input  logic [15:0]       zx,
  input  logic [15:0]       zy,
  input  logic [63:0]       attr,

  // depth test
  output logic [3:0]        rd_en,
  output logic [7:0]        rd_pixel,
  output logic [3:0]        test_act,
  output logic [3:0][23:0]  test_z,
  output logic [2:0]        test_match,
  output logic [7:0]        wr_pixel,
  output logic [63:0]       wr_attr,
  output logic              busy
);

  // Pixel p of a quad is column p[0] and row p[1] of the quad, and its bank
  // number is p as well. Columns are indexed by i and rows by j.

  localparam int LAST  = 9;
  localparam int WIDTH = 36;

  logic [LAST:1]           valid;
  logic                    wr_valid;
  logic [7:0]              older_pixel;

  // carried fields
  logic [7:0]              pixel_s [1:LAST];
  logic [3:0]              mask_s  [1:LAST];
  logic [63:0]             attr_s  [1:LAST];
  logic [15:0]             c11_s   [1:6];
  logic [15:0]             c12_s   [1:6];
  logic [15:0]             c22_s   [1:6];
  logic [15:0]             cd_s    [1:7];
  logic [23:0]             z0_s    [1:5];
  logic [15:0]             zx_s    [1:4];
  logic [15:0]             zy_s    [1:4];
  logic [15:0]             ikx_1;
  logic [15:0]             iky_1;
  logic [3:0]              shx_s   [1:3];
  logic [3:0]              shy_s   [1:3];
  logic                    rndx_s  [1:3];
  logic                    rndy_s  [1:3];

  // stage 1
  logic [7:0]              column;
  logic [4:0]              row;
  logic [3:0]              in_box;
  logic signed [15:0]      dx_1;
  logic signed [15:0]      dy_1;
  logic signed [15:0]      dx_s;
  logic signed [15:0]      dy_s;

  // stages 2 to 4
  logic [2*WIDTH-1:0]      offset_cs [2];
  logic [2*WIDTH-1:0]      far_cs [2];
  logic [31:0]             px_sum_2   [2];
  logic [31:0]             px_carry_2 [2];
  logic [31:0]             py_sum_2   [2];
  logic [31:0]             py_carry_2 [2];
  logic signed [31:0]      px_3 [2];
  logic signed [31:0]      py_3 [2];
  logic signed [15:0]      ex_4 [2];
  logic signed [15:0]      ey_4 [2];

  // stages 5 and 6
  logic [2*WIDTH-1:0]      sqx_cs [2];
  logic [2*WIDTH-1:0]      sqy_cs [2];
  logic [2*WIDTH-1:0]      xy_cs  [4];
  logic [2*WIDTH-1:0]      zex_cs [2];
  logic [2*WIDTH-1:0]      zey_cs [2];
  logic [31:0]             sqx_sum_5   [2];
  logic [31:0]             sqx_carry_5 [2];
  logic [31:0]             sqy_sum_5   [2];
  logic [31:0]             sqy_carry_5 [2];
  logic [31:0]             xy_sum_5    [4];
  logic [31:0]             xy_carry_5  [4];
  logic [34:0]             zex_sum_5   [2];
  logic [34:0]             zex_carry_5 [2];
  logic [34:0]             zey_sum_5   [2];
  logic [34:0]             zey_carry_5 [2];
  logic [31:0]             sqx_total [2];
  logic [31:0]             sqy_total [2];
  logic [31:0]             xy_total  [4];
  logic [2*WIDTH-1:0]      depth_cs  [4];
  logic [17:0]             exx_6 [2];
  logic [17:0]             eyy_6 [2];
  logic [18:0]             exy_6 [4];
  logic [34:0]             z_sum_6   [4];
  logic [34:0]             z_carry_6 [4];

  // stages 7 and 8
  logic [2*WIDTH-1:0]      p11_cs [2];
  logic [2*WIDTH-1:0]      p22_cs [2];
  logic [2*WIDTH-1:0]      p12_cs [4];
  logic [WIDTH-1:0]        p11_sum_7   [2];
  logic [WIDTH-1:0]        p11_carry_7 [2];
  logic [WIDTH-1:0]        p22_sum_7   [2];
  logic [WIDTH-1:0]        p22_carry_7 [2];
  logic [WIDTH-1:0]        p12_sum_7   [4];
  logic [WIDTH-1:0]        p12_carry_7 [4];
  logic [34:0]             z_total [4];
  logic signed [25:0]      z_7 [4];
  logic [2*WIDTH-1:0]      margin_cs [4];
  logic [WIDTH-1:0]        margin_sum_8   [4];
  logic [WIDTH-1:0]        margin_carry_8 [4];
  logic [23:0]             z_8 [4];
  logic [WIDTH-1:0]        margin [4];

  // -------------------------------------------------------------------------
  // Arithmetic helpers
  // -------------------------------------------------------------------------

  function automatic logic [2*WIDTH-1:0] csa(input logic [WIDTH-1:0] x,
                                             input logic [WIDTH-1:0] y,
                                             input logic [WIDTH-1:0] z);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    csa   = {carry, sum};
  endfunction

  // Signed product a x b + bias in carry-save form {carry, sum}, exact
  // modulo 2^WIDTH, for a bias below 2^14. Each radix-4 Booth row keeps a_bits + 1 bits with its sign bit
  // inverted, the sign extensions of all rows fold into one constant row,
  // and the negation bit of each row rides in the unused low bits of the
  // next. Nine rows reduce to two through four levels of 3:2 compressors,
  // so the carry-propagate add is left to the next stage.
  function automatic logic [2*WIDTH-1:0] booth_cs(input logic [18:0] a,
                                                  input logic [15:0] b,
                                                  input int          a_bits,
                                                  input int          bias);
    logic [WIDTH-1:0] rows    [9];
    logic [WIDTH-1:0] level_1 [6];
    logic [WIDTH-1:0] level_2 [4];
    logic [WIDTH-1:0] level_3 [3];
    logic [16:0]      code;
    logic [7:0]       neg;
    logic [WIDTH-1:0] offset;
    code   = {b, 1'b0};
    offset = WIDTH'(bias);
    for (int k = 0; k < 8; k++) begin
      logic             one;
      logic             two;
      logic [19:0]      magnitude;
      logic [WIDTH-1:0] bits;
      neg[k] = code[2*k+2];
      one    = code[2*k+1] ^ code[2*k];
      two    = (code[2*k+2] & ~code[2*k+1] & ~code[2*k])
             | (~code[2*k+2] & code[2*k+1] & code[2*k]);
      magnitude = '0;
      bits      = '0;
      for (int i = 0; i <= a_bits; i++) begin
        logic here;
        logic below;
        here         = (i < a_bits) ? a[i] : a[a_bits-1];
        below        = (i == 0) ? 1'b0 : a[i-1];
        magnitude[i] = (one & here) | (two & below);
        bits[i]      = (i == a_bits) ? ~(magnitude[i] ^ neg[k]) : (magnitude[i] ^ neg[k]);
      end
      rows[k] = bits << (2 * k);
      if (k > 0) begin
        rows[k][2*k-2] = neg[k-1];
      end
      offset = offset - (WIDTH'(1) << (a_bits + 2 * k));
    end
    rows[8]     = offset;
    rows[8][14] = neg[7];
    {level_1[1], level_1[0]} = csa(rows[0], rows[1], rows[2]);
    {level_1[3], level_1[2]} = csa(rows[3], rows[4], rows[5]);
    {level_1[5], level_1[4]} = csa(rows[6], rows[7], rows[8]);
    {level_2[1], level_2[0]} = csa(level_1[0], level_1[1], level_1[2]);
    {level_2[3], level_2[2]} = csa(level_1[3], level_1[4], level_1[5]);
    {level_3[1], level_3[0]} = csa(level_2[0], level_2[1], level_2[2]);
    level_3[2]               = level_2[3];
    booth_cs                 = csa(level_3[0], level_3[1], level_3[2]);
  endfunction

  // round_shift(v, s) for s >= 1 is ((v >>> (s - 1)) + 1) >>> 1. The value
  // is doubled and shifted by max(s, 0), and the add of one is skipped for
  // s <= 0, where round_shift passes v unchanged.
  function automatic logic signed [15:0] scale_sat16(input logic signed [31:0] value,
                                                     input logic [3:0]         shift,
                                                     input logic               round);
    logic signed [32:0] doubled;
    logic signed [32:0] shifted;
    logic               above;
    logic               below;
    doubled = {value, 1'b0};
    shifted = doubled >>> shift;
    above   = round ? (shifted >= 33'sd65535) : (shifted >= 33'sd65536);
    below   = round ? (shifted < -33'sd65537) : (shifted < -33'sd65536);
    if (above) begin
      scale_sat16 = 16'sh7FFF;
    end
    else if (below) begin
      scale_sat16 = -16'sh8000;
    end
    else begin
      scale_sat16 = shifted[16:1] + {15'd0, shifted[0] & round};
    end
  endfunction

  // -------------------------------------------------------------------------
  // Valid and carried fields
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      valid    <= '0;
      wr_valid <= 1'b0;
    end
    else begin
      valid    <= {valid[LAST-1:1], quad_valid};
      wr_valid <= valid[LAST];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 2; k <= LAST; k++) begin
      if (valid[k-1]) begin
        pixel_s[k] <= pixel_s[k-1];
        mask_s[k]  <= mask_s[k-1];
        attr_s[k]  <= attr_s[k-1];
      end
    end
    for (int k = 2; k <= 6; k++) begin
      if (valid[k-1]) begin
        c11_s[k] <= c11_s[k-1];
        c12_s[k] <= c12_s[k-1];
        c22_s[k] <= c22_s[k-1];
      end
    end
    for (int k = 2; k <= 7; k++) begin
      if (valid[k-1]) begin
        cd_s[k] <= cd_s[k-1];
      end
    end
    for (int k = 2; k <= 5; k++) begin
      if (valid[k-1]) begin
        z0_s[k] <= z0_s[k-1];
      end
    end
    for (int k = 2; k <= 4; k++) begin
      if (valid[k-1]) begin
        zx_s[k] <= zx_s[k-1];
        zy_s[k] <= zy_s[k-1];
      end
    end
    for (int k = 2; k <= 3; k++) begin
      if (valid[k-1]) begin
        shx_s[k]  <= shx_s[k-1];
        shy_s[k]  <= shy_s[k-1];
        rndx_s[k] <= rndx_s[k-1];
        rndy_s[k] <= rndy_s[k-1];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Stage 1: pixel offsets and box test
  // -------------------------------------------------------------------------

  assign column = {tile_id, quad_x, 1'b0};
  assign row    = {quad_y, 1'b0};
  assign dx_1   = $signed({4'd0, column, 4'd8}) - 16'(signed'(sxb));
  assign dy_1   = $signed({7'd0, row, 4'd8}) - 16'(signed'(syb));

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      in_box[p] = ({quad_x, p[0]} >= box_x0) && ({quad_x, p[0]} <= box_x1)
               && ({quad_y, p[1]} >= box_y0) && ({quad_y, p[1]} <= box_y1);
    end
  end

  always_ff @(posedge clk) begin
    if (quad_valid) begin
      pixel_s[1] <= {quad_y, quad_x};
      mask_s[1]  <= in_box;
      attr_s[1]  <= attr;
      c11_s[1]   <= c11;
      c12_s[1]   <= c12;
      c22_s[1]   <= c22;
      cd_s[1]    <= cd;
      z0_s[1]    <= z0;
      zx_s[1]    <= zx;
      zy_s[1]    <= zy;
      ikx_1      <= ikx;
      iky_1      <= iky;
      shx_s[1]   <= (ekx < 4'd11) ? 4'd11 - ekx : 4'd0;
      shy_s[1]   <= (eky < 4'd11) ? 4'd11 - eky : 4'd0;
      rndx_s[1]  <= ekx < 4'd11;
      rndy_s[1]  <= eky < 4'd11;
      dx_s       <= dx_1;
      dy_s       <= dy_1;
    end
  end

  // -------------------------------------------------------------------------
  // Stages 2 to 4: normalized offsets ex and ey
  // -------------------------------------------------------------------------

  // Products of 16-bit operands keep 32 bits of their carry-save pair.
  // The right-hand column and the lower row add 16 x ikx and 16 x iky to
  // the pair instead of taking multipliers of their own. The three blocks
  // that call booth_cs are always @*: Icarus never leaves time 0 on them
  // as always_comb, and the four-state reset check runs in Icarus.
  always @* begin
    offset_cs[0] = booth_cs(19'(dx_s), ikx_1, 16, 0);
    offset_cs[1] = booth_cs(19'(dy_s), iky_1, 16, 0);
    far_cs[0]    = csa(offset_cs[0][WIDTH-1:0], offset_cs[0][2*WIDTH-1:WIDTH],
                       WIDTH'(signed'(ikx_1)) << 4);
    far_cs[1]    = csa(offset_cs[1][WIDTH-1:0], offset_cs[1][2*WIDTH-1:WIDTH],
                       WIDTH'(signed'(iky_1)) << 4);
  end

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      px_sum_2[0]   <= offset_cs[0][31:0];
      px_carry_2[0] <= offset_cs[0][WIDTH+31:WIDTH];
      px_sum_2[1]   <= far_cs[0][31:0];
      px_carry_2[1] <= far_cs[0][WIDTH+31:WIDTH];
      py_sum_2[0]   <= offset_cs[1][31:0];
      py_carry_2[0] <= offset_cs[1][WIDTH+31:WIDTH];
      py_sum_2[1]   <= far_cs[1][31:0];
      py_carry_2[1] <= far_cs[1][WIDTH+31:WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      for (int i = 0; i < 2; i++) begin
        px_3[i] <= px_sum_2[i] + px_carry_2[i];
        py_3[i] <= py_sum_2[i] + py_carry_2[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      for (int i = 0; i < 2; i++) begin
        ex_4[i] <= scale_sat16(px_3[i], shx_s[3], rndx_s[3]);
        ey_4[i] <= scale_sat16(py_3[i], shy_s[3], rndy_s[3]);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Stages 5 and 6: squares, cross terms and depth
  // -------------------------------------------------------------------------

  // Squares and cross terms carry the 4096 of round_shift(v, 13) as bias
  always @* begin
    for (int i = 0; i < 2; i++) begin
      sqx_cs[i] = booth_cs(19'(ex_4[i]), ex_4[i], 16, 4096);
      sqy_cs[i] = booth_cs(19'(ey_4[i]), ey_4[i], 16, 4096);
      zex_cs[i] = booth_cs(19'(ex_4[i]), zx_s[4], 16, 0);
      zey_cs[i] = booth_cs(19'(ey_4[i]), zy_s[4], 16, 0);
    end
    for (int p = 0; p < 4; p++) begin
      xy_cs[p] = booth_cs(19'(ex_4[p%2]), ey_4[p/2], 16, 4096);
    end
  end

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      for (int i = 0; i < 2; i++) begin
        sqx_sum_5[i]   <= sqx_cs[i][31:0];
        sqx_carry_5[i] <= sqx_cs[i][WIDTH+31:WIDTH];
        sqy_sum_5[i]   <= sqy_cs[i][31:0];
        sqy_carry_5[i] <= sqy_cs[i][WIDTH+31:WIDTH];
        zex_sum_5[i]   <= zex_cs[i][34:0];
        zex_carry_5[i] <= zex_cs[i][WIDTH+34:WIDTH];
        zey_sum_5[i]   <= zey_cs[i][34:0];
        zey_carry_5[i] <= zey_cs[i][WIDTH+34:WIDTH];
      end
      for (int p = 0; p < 4; p++) begin
        xy_sum_5[p]   <= xy_cs[p][31:0];
        xy_carry_5[p] <= xy_cs[p][WIDTH+31:WIDTH];
      end
    end
  end

  // The depth of a pixel is (z0 x 2^9 + zx ex + zy ey + 256) >> 9, which
  // equals z0 + round_shift(zx ex + zy ey, 9). Modulo 2^35 holds every sum.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      sqx_total[i] = sqx_sum_5[i] + sqx_carry_5[i];
      sqy_total[i] = sqy_sum_5[i] + sqy_carry_5[i];
    end
    for (int p = 0; p < 4; p++) begin
      logic [WIDTH-1:0] base;
      logic [WIDTH-1:0] first_sum;
      logic [WIDTH-1:0] first_carry;
      logic [WIDTH-1:0] second_sum;
      logic [WIDTH-1:0] second_carry;
      xy_total[p] = xy_sum_5[p] + xy_carry_5[p];
      base        = {3'd0, z0_s[5], 9'd256};
      {first_carry, first_sum}   = csa(base, 36'(zex_sum_5[p%2]), 36'(zex_carry_5[p%2]));
      {second_carry, second_sum} = csa(first_sum, first_carry, 36'(zey_sum_5[p/2]));
      depth_cs[p]                = csa(second_sum, second_carry, 36'(zey_carry_5[p/2]));
    end
  end

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      for (int i = 0; i < 2; i++) begin
        exx_6[i] <= sqx_total[i][30:13];
        eyy_6[i] <= sqy_total[i][30:13];
      end
      for (int p = 0; p < 4; p++) begin
        exy_6[p]     <= xy_total[p][31:13];
        z_sum_6[p]   <= depth_cs[p][34:0];
        z_carry_6[p] <= depth_cs[p][WIDTH+34:WIDTH];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Stages 7 to 9: conic value and coverage
  // -------------------------------------------------------------------------

  always @* begin
    for (int i = 0; i < 2; i++) begin
      p11_cs[i] = booth_cs({1'b0, exx_6[i]}, c11_s[6], 19, 0);
      p22_cs[i] = booth_cs({1'b0, eyy_6[i]}, c22_s[6], 19, 0);
    end
    for (int p = 0; p < 4; p++) begin
      p12_cs[p]  = booth_cs(exy_6[p], c12_s[6], 19, 0);
      z_total[p] = z_sum_6[p] + z_carry_6[p];
    end
  end

  always_ff @(posedge clk) begin
    if (valid[6]) begin
      for (int i = 0; i < 2; i++) begin
        {p11_carry_7[i], p11_sum_7[i]} <= p11_cs[i];
        {p22_carry_7[i], p22_sum_7[i]} <= p22_cs[i];
      end
      for (int p = 0; p < 4; p++) begin
        {p12_carry_7[p], p12_sum_7[p]} <= p12_cs[p];
        z_7[p]                         <= z_total[p][34:9];
      end
    end
  end

  // The pixel is covered when cd x 2^15 - E >= 0. The four negated terms
  // each need a +1, and the 4 sits in the empty low bits of cd x 2^15.
  // |E| < 2^35, so the sign of the sum modulo 2^36 decides.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [WIDTH-1:0] level_1 [4];
      logic [WIDTH-1:0] level_2 [3];
      logic [WIDTH-1:0] limit;
      logic [WIDTH-1:0] partial_sum;
      logic [WIDTH-1:0] partial_carry;
      limit = (WIDTH'(signed'(cd_s[7])) << 15) | WIDTH'(4);
      {level_1[1], level_1[0]} = csa(limit, p12_sum_7[p] << 1, p12_carry_7[p] << 1);
      {level_1[3], level_1[2]} = csa(~p11_sum_7[p%2], ~p11_carry_7[p%2], ~p22_sum_7[p/2]);
      {level_2[1], level_2[0]} = csa(level_1[0], level_1[1], level_1[2]);
      level_2[2]               = ~p22_carry_7[p/2];
      {partial_carry, partial_sum} = csa(level_2[0], level_2[1], level_2[2]);
      margin_cs[p] = csa(partial_sum, partial_carry, level_1[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (valid[7]) begin
      for (int p = 0; p < 4; p++) begin
        {margin_carry_8[p], margin_sum_8[p]} <= margin_cs[p];
        z_8[p] <= (z_7[p] < 0)                ? 24'd0
                : (z_7[p] > 26'sh0FF_FFFE)    ? 24'hFF_FFFE
                :                               z_7[p][23:0];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      margin[p] = margin_sum_8[p] + margin_carry_8[p];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      test_act <= '0;
    end
    else begin
      for (int p = 0; p < 4; p++) begin
        test_act[p] <= valid[8] & mask_s[8][p] & ~margin[p][WIDTH-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid[8]) begin
      for (int p = 0; p < 4; p++) begin
        test_z[p] <= z_8[p];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Depth test addressing
  // -------------------------------------------------------------------------

  // The match bits are formed one cycle ahead against the pixels of the
  // three tests in front, which sit in the last stage, the write stage and
  // the stage after it when the compare runs.
  always_ff @(posedge clk) begin
    if (wr_valid) begin
      older_pixel <= wr_pixel;
    end
  end

  always_ff @(posedge clk) begin
    if (valid[LAST-1]) begin
      test_match <= {pixel_s[LAST-1] == older_pixel,
                     pixel_s[LAST-1] == wr_pixel,
                     pixel_s[LAST-1] == pixel_s[LAST]};
    end
  end

  always_ff @(posedge clk) begin
    if (valid[LAST]) begin
      wr_pixel <= pixel_s[LAST];
      wr_attr  <= attr_s[LAST];
    end
  end

  assign rd_en    = mask_s[LAST-2] & {4{valid[LAST-2]}};
  assign rd_pixel = pixel_s[LAST-2];
  assign busy     = (|valid) | wr_valid;

endmodule
