// ---------------------------------------------------------------------------
// reg_port.sv : register port handshake across both clocks
// ---------------------------------------------------------------------------

module reg_port (
  // register clock side
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core clock side
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic        request_q;
  logic        ack_q;
  logic        start;
  logic        finish;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic [31:0] rdata_q;
  logic        done_sync;

  logic        request_sync;
  logic        run_sync;
  logic        done_q;
  logic [31:0] core_rdata_q;

  // The handshake registers of both sides have no reset. Each returns to
  // idle while reg_req is low, so a request keeps its record through either
  // reset: an access made before a reset is not made again, and one held
  // off by a reset is made once after it.

  // -------------------------------------------------------------------------
  // Register clock side
  // -------------------------------------------------------------------------

  // A new request starts only after the core side has dropped its done of
  // the previous one, so every access is carried out exactly once.
  assign start  = reg_req & ~request_q & ~ack_q & ~done_sync;
  assign finish = request_q & done_sync;

  always_ff @(posedge reg_clk) begin
    request_q <= reg_req & (start | (request_q & ~done_sync));
    ack_q     <= reg_req & (ack_q | finish);
    if (!reg_req) begin
      rdata_q <= 32'd0;
    end
    else if (finish) begin
      rdata_q <= core_rdata_q;
    end
  end

  // Held from start until done returns, so the core samples settled values
  always_ff @(posedge reg_clk) begin
    if (start) begin
      write_q <= reg_write;
      addr_q  <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  sync_bit u_done_sync (
    .clk      (reg_clk),
    .async_in (done_q),
    .sync_out (done_sync)
  );

  // Both outputs drop at once with either synchronized reset, and return
  // after it while the request is still high.
  assign reg_ack   = ack_q & reg_rst_n;
  assign reg_rdata = rdata_q & {32{reg_rst_n}};

  // -------------------------------------------------------------------------
  // Core clock side
  // -------------------------------------------------------------------------

  sync_bit u_request_sync (
    .clk      (core_clk),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  // Either reset holds accesses off through a synchronizer of its own, so
  // that access, the write strobe of registers that the register-port reset
  // does not clear, changes only at core_clk edges.
  sync_bit u_run_sync (
    .clk      (core_clk),
    .async_in (core_rst_n),
    .sync_out (run_sync)
  );

  assign access       = request_sync & ~done_q & run_sync;
  assign access_write = write_q;
  assign access_addr  = addr_q;
  assign access_wdata = wdata_q;

  always_ff @(posedge core_clk) begin
    done_q <= request_sync & (done_q | access);
  end

  always_ff @(posedge core_clk) begin
    if (access) begin
      core_rdata_q <= access_rdata;
    end
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------

  assert property (@(posedge reg_clk) disable iff (!reg_rst_n) !request_q || reg_req);

  // access changes only in the time step of a rising core_clk edge, never
  // with a reset. The check compares times rather than sampling core_clk,
  // since a simulator whose clocks are set from C++ samples the clock after
  // it has risen.
`ifndef SYNTHESIS
  realtime core_rise;

  always @(posedge core_clk) core_rise = $realtime;

  always @(access) assert ($realtime == core_rise);
`endif

endmodule
