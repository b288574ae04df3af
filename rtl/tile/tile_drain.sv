// ---------------------------------------------------------------------------
// tile_drain.sv : reads two banks per beat and clears them
// ---------------------------------------------------------------------------

module tile_drain (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [2:0]           tile,
  input  logic                 pull,

  // bank access
  output logic [3:0]           rd_en,
  output logic [7:0]           rd_pixel,
  input  logic [3:0][63:0]     depth_word,
  input  logic [3:0][63:0]     attr_word,

  // band state
  output logic                 last_read,
  output logic                 active,

  // beat output
  output logic                 drain_valid,
  output logic [255:0]         drain_data
);

  // A pull reaches the port register one cycle after drain_pull, and the
  // memories answer two cycles after that register. The pull waits here for
  // the rest of the fixed six-cycle latency, which costs three flops where
  // padding the beat would cost three 218-bit stages.
  localparam int PAD = 3;

  logic [PAD:1]      pull_delay;
  logic [8:0]        beat;
  logic              issue;
  logic              out_pending;
  logic [4:0]        out_row;
  logic [3:0]        out_pair;
  logic [1:0][127:0] pixel_word;

  // -------------------------------------------------------------------------
  // Read issue
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      pull_delay  <= '0;
      beat        <= 9'd0;
      out_pending <= 1'b0;
    end
    else begin
      pull_delay  <= {pull_delay[PAD-1:1], pull};
      out_pending <= issue;
      if (issue) begin
        beat <= beat + 9'd1;
      end
    end
  end

  assign issue     = pull_delay[PAD];
  assign rd_pixel  = {beat[8:5], beat[3:0]};
  assign rd_en     = {{2{issue & beat[4]}}, {2{issue & ~beat[4]}}};
  assign last_read = issue & (&beat);
  assign active    = (|pull_delay) | out_pending;

  always_ff @(posedge clk) begin
    if (issue) begin
      out_row  <= beat[8:4];
      out_pair <= beat[3:0];
    end
  end

  // -------------------------------------------------------------------------
  // Pixel words
  // -------------------------------------------------------------------------

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [31:0] half;
      logic [63:0] attr;
      logic [63:0] depth;
      depth = depth_word[{out_row[0], i[0]}];
      half  = out_pair[0] ? depth[63:32] : depth[31:0];
      attr  = half[24] ? attr_word[{out_row[0], i[0]}] : 64'd0;
      pixel_word[i] = {19'd0, out_row, tile, out_pair, i[0], attr, half};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
      drain_data  <= '0;
    end
    else begin
      drain_valid <= out_pending;
      if (out_pending) begin
        drain_data <= pixel_word;
      end
    end
  end

endmodule
