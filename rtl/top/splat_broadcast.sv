// ---------------------------------------------------------------------------
// splat_broadcast.sv : splat record legs and tile credits
// ---------------------------------------------------------------------------

module splat_broadcast (
  input  logic               clk,
  input  logic               rst_n,

  // record from cull
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [7:0]         in_mask,
  input  logic [276:0]       in_record,

  // tile ports, one record register per column
  output logic [7:0]         splat_valid,
  output logic [3:0][276:0]  splat_data,
  input  logic [7:0]         splat_credit,

  // clock control
  output logic [7:0]         credit_out
);

  // Columns 1 and 2 sit at the centre and load at issue; columns 0 and 3,
  // at the ends of the legs, load one cycle later.
  localparam int HOPS = 2;

  logic [7:0]            need;
  logic [7:0]            has_credit;
  logic                  spaced;
  logic                  issue;
  logic                  issue_q;
  logic [7:0][HOPS-1:0]  valid_pipe;
  logic [3:0]            load;
  logic [7:0]            credit_q;
  logic [7:0][2:0]       credits;

  // -------------------------------------------------------------------------
  // Issue
  // -------------------------------------------------------------------------

  // A column holds its record until its tiles sample it HOPS cycles after
  // issue, so records leave at most once every HOPS cycles.
  assign need     = in_record[0] ? 8'hFF : in_mask;
  assign spaced   = ~issue_q;
  assign in_ready = spaced & (&(has_credit | ~need));
  assign issue    = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q <= 1'b0;
    end
    else begin
      issue_q <= issue;
    end
  end

  // -------------------------------------------------------------------------
  // Legs
  // -------------------------------------------------------------------------

  for (genvar t = 0; t < 8; t++) begin : g_valid_pipe
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_pipe[t] <= '0;
      end
      else begin
        valid_pipe[t] <= {valid_pipe[t][HOPS-2:0], issue & need[t]};
      end
    end
  end

  // A column loads only when a tile in it or beyond it on its leg takes the
  // record. Column c feeds tile 2c (north) and tile 2c+1 (south).
  assign load[1] = issue & (|need[3:0]);
  assign load[0] = valid_pipe[0][0] | valid_pipe[1][0];
  assign load[2] = issue & (|need[7:4]);
  assign load[3] = valid_pipe[6][0] | valid_pipe[7][0];

  // West leg
  always_ff @(posedge clk) begin
    if (load[1]) begin
      splat_data[1] <= in_record;
    end
    if (load[0]) begin
      splat_data[0] <= splat_data[1];
    end
  end

  // East leg
  always_ff @(posedge clk) begin
    if (load[2]) begin
      splat_data[2] <= in_record;
    end
    if (load[3]) begin
      splat_data[3] <= splat_data[2];
    end
  end

  for (genvar t = 0; t < 8; t++) begin : g_valid
    assign splat_valid[t] = valid_pipe[t][HOPS-1];
  end

  // -------------------------------------------------------------------------
  // Credits
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
      credits  <= {8{3'd4}};
    end
    else begin
      credit_q <= splat_credit;
      for (int t = 0; t < 8; t++) begin
        credits[t] <= credits[t] - 3'(issue & need[t]) + 3'(credit_q[t]);
      end
    end
  end

  for (genvar t = 0; t < 8; t++) begin : g_credit
    assign has_credit[t] = credits[t] != 3'd0;
    assign credit_out[t] = credits[t] != 3'd4;

    assert property (@(posedge clk) disable iff (!rst_n) !credit_q[t] || credits[t] != 3'd4);
  end

endmodule
