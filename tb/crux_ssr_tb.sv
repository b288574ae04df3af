// -----------------------------------------------------------------------------
// crux_ssr_tb.sv : self-checking top-level testbench
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module crux_ssr_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int      STIM_DEPTH    = 65536;
  localparam int      EXPECT_DEPTH  = 262144;
  localparam int      MAX_BANDS     = 1024;
  localparam int      BAND_BEATS    = 4096;
  localparam int      ROW_BEATS     = 128;
  localparam int      STAGED_REGS   = 17;

  localparam realtime REG_PERIOD    = 5.0;
  localparam realtime REG_PHASE     = 1.371;
  localparam realtime RESET_NS      = 40.0;
  localparam longint  REG_PERIOD_PS = 5000;
  localparam longint  REG_PHASE_PS  = 1371;
  localparam longint  EDGE_GUARD_PS = 30;

  localparam int      SWEEP_CYCLES  = 128;
  localparam int      SWEEP_LIMIT   = 2000;
  localparam int      ACK_TIMEOUT   = 100;
  localparam int      SYNC_EDGES    = 2;
  localparam int      RESET_EDGES   = 6;
  localparam int      MAX_POLLS     = 1000;
  localparam int      WATCHDOG      = 40000;
  localparam longint  MAX_CYCLES    = 4000000;
  localparam int      MAX_ERRORS    = 50;
  localparam int      MAX_REPORTS   = 20;
  localparam int      STEADY_SKIP   = 6;
  localparam int      STEADY_MIN    = 8;
  localparam real     SURFEL_BUDGET = 12.0;

  localparam int      ACK_TO_RESET    = 4;
  localparam int      LINES_TO_RESET  = 3;
  localparam int      HOLD_AFTER_ACK  = 40;
  localparam realtime PRE_ACK_NS      = 10.0;
  localparam realtime EDGE_OFFSET     = 1.1;
  localparam int      HANDSHAKE_STEPS = 30;
  localparam realtime HANDSHAKE_STEP  = 1.2;
  localparam int      GATE_BANDS      = 5;
  localparam int      GATE_SETTLE     = 32;

  localparam logic [7:0]  OP_END       = 8'h00;
  localparam logic [7:0]  OP_REG_WRITE = 8'h01;
  localparam logic [7:0]  OP_SURFEL    = 8'h02;
  localparam logic [7:0]  OP_WAIT      = 8'h03;
  localparam logic [7:0]  OP_BEAT      = 8'h04;
  localparam logic [7:0]  OP_REG_READ  = 8'h05;
  localparam logic [7:0]  OP_EXPECT    = 8'h06;

  localparam logic [7:0]  ADDR_ROT00   = 8'h00;
  localparam logic [7:0]  ADDR_TRANSZ  = 8'h0B;
  localparam logic [7:0]  ADDR_FX      = 8'h0C;
  localparam logic [7:0]  ADDR_BAND    = 8'h10;
  localparam logic [7:0]  ADDR_COMMIT  = 8'h11;
  localparam logic [7:0]  ADDR_STATUS  = 8'h12;
  localparam logic [7:0]  ADDR_ID      = 8'h13;
  localparam logic [7:0]  ADDR_UNUSED  = 8'h14;

  localparam logic [31:0] ID_VALUE     = 32'h0000_0106;
  localparam logic [31:0] MASK_HALF    = 32'h0000_FFFF;
  localparam logic [31:0] MASK_BAND    = 32'h0FFF_0FFF;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         core_clk;
  logic         core_rst_n;
  logic         reg_clk;
  logic         reg_rst_n;

  logic         surfel_valid;
  logic [127:0] surfel_data;
  wire          surfel_ready;

  wire          pixel_valid;
  wire  [255:0] pixel_data;
  logic         pixel_ready;

  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  logic         test_mode;
  logic         scan_en;
  logic [67:0]  scan_in;
  wire  [67:0]  scan_out;

  crux_ssr dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .surfel_valid (surfel_valid),
    .surfel_data  (surfel_data),
    .surfel_ready (surfel_ready),
    .pixel_valid  (pixel_valid),
    .pixel_data   (pixel_data),
    .pixel_ready  (pixel_ready),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Run state
  // ===========================================================================

  string        test_name;
  string        case_name;
  string        later_cases [$];
  int           seed;
  real          period_ns;
  longint       core_half_ps;
  realtime      core_half;
  realtime      core_rise_time;

  longint       core_cycle;
  int           watchdog_idle;
  int           errors     = 0;
  bit           run_done   = 0;

  logic [31:0]  rng [3];

  // vectors
  logic [263:0] stim_mem        [0:STIM_DEPTH-1];
  logic [159:0] expect_mem      [0:EXPECT_DEPTH-1];
  int           band_first_line [0:MAX_BANDS];
  int           case_bands;
  int           expect_lines;
  int           case_waits;
  int           case_surfel_beats;
  int           first_surfel_pc;

  // case executor
  bit           case_running;
  bit           abort_case;
  bit           sweep_hooks;

  // surfel source
  logic [127:0] beat_q     [$];
  int           beat_tag_q [$];
  bit           driver_hold;
  bit           surfel_junk;
  int           surfel_stall_pct;
  longint       surfel_beats;
  realtime      last_surfel_fire;
  longint       band0_accepts [$];

  // pixel sink
  int           exp_band_q [$];
  bit           draining;
  int           drain_band;
  int           drain_beat;
  int           exp_ptr;
  int           bands_drained;
  int           bands_since_reset;
  int           bands_before_case;
  longint       pixel_beats;
  bit           hold_pending;
  logic [255:0] held_data;
  bit           pixel_valid_seen;
  int           pixel_stall_pct;
  bit           long_stalls;
  bit           long_stall_done;
  int           long_stall_beat;
  int           long_stall_left;

  // resets
  bit           core_armed = 0;
  bit           reg_armed  = 0;
  int           core_reset_edges;
  int           reg_reset_edges;
  int           reg_quiet_edges;
  int           core_reset_count;
  int           reg_reset_count;
  realtime      core_release_time;
  bit           sweep_watch;
  int           sweep_count;
  bit           ready_seen;
  realtime      ready_seen_time;

  // register host
  bit           host_read;
  bit           ack_prev;
  logic [31:0]  rdata_at_ack;
  int           last_transfer_cycles;
  realtime      last_req_time;
  realtime      last_ack_time;
  logic [31:0]  staged_shadow [STAGED_REGS];
  logic [31:0]  set_at_commit [STAGED_REGS];
  bit           commit_since_reset;
  bit           open_write;
  logic [7:0]   open_addr;
  logic [31:0]  open_data;

  // held requests
  bit           held_ack_seen;
  bit           held_pulse_done;
  bit           held_gave_up;

  // reset sweep
  int           sweep_offsets;
  int           sweep_next;
  int           sweep_total;
  int           sweep_per_hook;
  int           pulses_done;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  task automatic finish_run();
    if (run_done) return;
    run_done = 1;
    $display("SUMMARY test=%s case=%s seed=%0d cycles=%0d bands=%0d pixel_beats=%0d surfel_beats=%0d errors=%0d",
             test_name, case_name, seed, core_cycle, bands_drained, pixel_beats, surfel_beats, errors);
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(string what);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR  t=%0t cycle=%0d  %s", $time, core_cycle, what);
    if (errors >= MAX_ERRORS) begin
      $display("ERROR  stopping after %0d errors", errors);
      finish_run();
    end
  endtask

  task automatic note(string what);
    $display("NOTE   t=%0t cycle=%0d  %s", $time, core_cycle, what);
  endtask

  task automatic kick();
    watchdog_idle = 0;
  endtask

  // ===========================================================================
  // Random numbers
  // ===========================================================================

  // Streams are kept apart so that a change in one driver leaves the others'
  // sequences as they were.
  localparam int RNG_MAIN   = 0;
  localparam int RNG_SURFEL = 1;
  localparam int RNG_PIXEL  = 2;

  function automatic logic [31:0] rand32(int stream);
    logic [31:0] s;
    s = rng[stream];
    s ^= s << 13;
    s ^= s >> 17;
    s ^= s << 5;
    rng[stream] = s;
    return s;
  endfunction

  function automatic int rand_range(int stream, int lo, int hi);
    return lo + int'(rand32(stream) % 32'(hi - lo + 1));
  endfunction

  function automatic logic [127:0] rand128(int stream);
    return {rand32(stream), rand32(stream), rand32(stream), rand32(stream)};
  endfunction

  // ===========================================================================
  // Time helpers
  // ===========================================================================

  // Asynchronous events are moved clear of every clock edge so that a
  // zero-delay netlist sees no race between a reset or request and an edge.
  function automatic realtime clear_of_edges(realtime t);
    longint tp;
    longint core_phase;
    longint reg_phase;
    tp = longint'($rtoi(t * 1000.0 + 0.5));
    repeat (4) begin
      core_phase = tp % core_half_ps;
      reg_phase  = (tp + REG_PERIOD_PS - REG_PHASE_PS) % (REG_PERIOD_PS / 2);
      if (core_phase < EDGE_GUARD_PS || core_phase > core_half_ps - EDGE_GUARD_PS ||
          reg_phase  < EDGE_GUARD_PS || reg_phase  > REG_PERIOD_PS / 2 - EDGE_GUARD_PS)
        tp += EDGE_GUARD_PS + 7;
    end
    return real'(tp) / 1000.0;
  endfunction

  task automatic wait_until(realtime t);
    if (t > $realtime) #(t - $realtime);
  endtask

  task automatic core_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  // ===========================================================================
  // Vectors
  // ===========================================================================

  function automatic logic [127:0] blank_pixel(int x, int y);
    return {19'd0, 5'(y), 8'(x), 64'd0, 8'd0, 24'hFF_FFFF};
  endfunction

  function automatic logic [31:0] reg_mask(logic [7:0] addr);
    if (addr < ADDR_BAND)   return MASK_HALF;
    if (addr == ADDR_BAND)  return MASK_BAND;
    if (addr == ADDR_COMMIT) return 32'h1;
    return 32'h0;
  endfunction

  task automatic load_vectors();
    string        stim_path;
    string        expect_path;
    logic [159:0] line;
    longint       key;
    longint       prev_key;
    int           band;
    int           b;
    int           pc;
    logic [7:0]   op;

    stim_path   = {"tb/vectors/", case_name, ".stim.hex"};
    expect_path = {"tb/vectors/", case_name, ".expect.hex"};

    // command list
    stim_mem[0] = '0;
    $readmemh(stim_path, stim_mem);
    if (stim_mem[0][263:256] !== OP_EXPECT) begin
      fail($sformatf("vector %s: no EXPECT command first", stim_path));
      finish_run();
    end
    case_bands   = int'(stim_mem[0][15:0]);
    expect_lines = int'(stim_mem[0][47:16]);
    if (case_bands > MAX_BANDS || expect_lines >= EXPECT_DEPTH) begin
      fail($sformatf("vector %s: %0d bands, %0d lines is beyond the bench's size", stim_path,
                     case_bands, expect_lines));
      finish_run();
    end

    case_waits        = 0;
    case_surfel_beats = 0;
    first_surfel_pc   = -1;
    for (pc = 1; pc < STIM_DEPTH; pc++) begin
      op = stim_mem[pc][263:256];
      if (op === OP_END) break;
      if (op === OP_WAIT) case_waits++;
      if (op === OP_BEAT) case_surfel_beats += 1;
      if (op === OP_SURFEL) begin
        case_surfel_beats += 2;
        if (first_surfel_pc < 0) first_surfel_pc = pc;
      end
      if (!(op inside {OP_REG_WRITE, OP_SURFEL, OP_WAIT, OP_BEAT, OP_REG_READ})) begin
        fail($sformatf("vector %s: command %0d has opcode %h", stim_path, pc, op));
        finish_run();
      end
    end
    if (pc == STIM_DEPTH) begin
      fail($sformatf("vector %s: no END command", stim_path));
      finish_run();
    end

    // pixel list, with sentinels on its last line and the line after
    if (expect_lines > 0) begin
      expect_mem[expect_lines - 1] = '1;
      expect_mem[expect_lines]     = '1;
      $readmemh(expect_path, expect_mem);
      if (expect_mem[expect_lines - 1] === '1)
        fail($sformatf("vector %s: fewer than %0d lines", expect_path, expect_lines));
      if (expect_mem[expect_lines] !== '1)
        fail($sformatf("vector %s: more than %0d lines", expect_path, expect_lines));
    end

    prev_key = -1;
    b        = 0;
    for (int i = 0; i < expect_lines; i++) begin
      line = expect_mem[i];
      band = int'(line[159:144]);
      key  = longint'(band) * 8192 + longint'(line[140:136]) * 256 + longint'(line[135:128]);
      if (key <= prev_key || band >= case_bands || line[143:141] != 0) begin
        fail($sformatf("vector %s: line %0d out of order or out of range (%h)", expect_path, i,
                       line[159:128]));
        finish_run();
      end
      if (line[103:96] != line[135:128] || line[108:104] != line[140:136] || line[127:109] != 0)
        fail($sformatf("vector %s: line %0d word x/y disagree with its place", expect_path, i));
      while (b <= band) band_first_line[b++] = i;
      prev_key = key;
    end
    while (b <= case_bands) band_first_line[b++] = expect_lines;

    note($sformatf("case %s: %0d bands, %0d written pixels, %0d surfel beats, %0d commit waits",
                   case_name, case_bands, expect_lines, case_surfel_beats, case_waits));
  endtask

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // The clocks run as module processes rather than loops forked from a task,
  // on which Verilator 5.046 stops with an internal error in V3Localize once
  // --trace-saif is on and the top is a gate netlist.
  bit clocks_on = 0;

  always begin
    wait (clocks_on);
    #(core_half);
    core_clk       = 1'b1;
    core_rise_time = $realtime;
    #(core_half);
    core_clk       = 1'b0;
  end

  initial begin
    wait (clocks_on);
    #(REG_PHASE);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2);
    end
  end

  task automatic start_clocks();
    clocks_on = 1;
  endtask

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  always @(posedge core_clk) begin
    core_cycle++;
    watchdog_idle++;
    if (!run_done && (watchdog_idle > WATCHDOG || core_cycle > MAX_CYCLES)) begin
      fail($sformatf("watchdog: %0d cycles without progress, %0d in all", watchdog_idle, core_cycle));
      finish_run();
    end
  end

  // ===========================================================================
  // Reset tracking
  // ===========================================================================

  always @(negedge core_rst_n) begin
    core_reset_count++;
    commit_since_reset = 0;
    open_write         = 0;
    sweep_watch        = 0;
    ready_seen         = 0;
    foreach (staged_shadow[i]) staged_shadow[i] = '0;
  end

  always @(negedge reg_rst_n) reg_reset_count++;

  always @(posedge core_rst_n) begin
    core_release_time = $realtime;
    sweep_watch       = 1;
    sweep_count       = 0;
  end

  // ===========================================================================
  // Surfel link
  // ===========================================================================

  task automatic push_beat(logic [127:0] beat, int tag);
    if (abort_case && case_running) return;
    beat_q.push_back(beat);
    beat_tag_q.push_back(tag);
  endtask

  task automatic flush_beats();
    beat_q.delete();
    beat_tag_q.delete();
  endtask

  // source, driven away from the sampling edge
  always @(negedge core_clk) begin
    if (!driver_hold && beat_q.size() > 0 &&
        (surfel_stall_pct == 0 || rand_range(RNG_SURFEL, 0, 99) >= surfel_stall_pct)) begin
      surfel_valid = 1'b1;
      surfel_data  = beat_q[0];
    end else begin
      surfel_valid = 1'b0;
      if (surfel_junk) surfel_data = rand128(RNG_SURFEL);
    end
  end

  // surfel_ready comes from a register, so it may only move with a rising edge.
  // A fall while core_rst_n is low is allowed: the reset is asserted
  // asynchronously and may clear the output at once.
  always @(surfel_ready) begin
    if (core_armed && !run_done && $realtime != core_rise_time && (surfel_ready || core_rst_n))
      fail("surfel_ready changed away from a core_clk rising edge");
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) core_reset_edges++;
    else             core_reset_edges = 0;
    if (core_reset_edges >= 2) core_armed = 1;

    if (core_armed && !run_done) begin

      // outputs held low by a core reset
      if (core_reset_edges >= 2 && surfel_ready)
        fail("surfel_ready high during core reset");
      if (core_reset_edges >= 2 && pixel_valid)
        fail("pixel_valid high during core reset");

      // clear sweep after a core reset
      if (sweep_watch && core_rst_n) begin
        sweep_count++;
        if (surfel_ready) begin
          if (sweep_count <= SWEEP_CYCLES)
            fail($sformatf("surfel_ready rose %0d cycles after core reset, before the clear sweep could end",
                           sweep_count));
          sweep_watch     = 0;
          ready_seen      = 1;
          ready_seen_time = $realtime;
        end else if (sweep_count > SWEEP_LIMIT) begin
          fail($sformatf("surfel_ready still low %0d cycles after core reset", sweep_count));
          sweep_watch = 0;
        end
      end

      // accepted surfel beat
      if (surfel_valid && surfel_ready) begin
        surfel_beats++;
        last_surfel_fire = $realtime;
        kick();
        if (beat_q.size() > 0) begin
          if (beat_tag_q[0] == 0) band0_accepts.push_back(core_cycle);
          void'(beat_q.pop_front());
          void'(beat_tag_q.pop_front());
        end
      end

      pixel_monitor();
    end
  end

  // ===========================================================================
  // Pixel link
  // ===========================================================================

  function automatic logic [127:0] next_expected(int x, int y);
    logic [159:0] line;
    if (drain_band >= 0 && exp_ptr < expect_lines) begin
      line = expect_mem[exp_ptr];
      if (int'(line[159:144]) == drain_band && int'(line[140:136]) == y && int'(line[135:128]) == x) begin
        exp_ptr++;
        return line[127:0];
      end
    end
    return blank_pixel(x, y);
  endfunction

  function automatic string pixel_diff(logic [127:0] want, logic [127:0] seen);
    string s;
    s = "";
    if (want[23:0]    != seen[23:0])    s = {s, " depth"};
    if (want[31:24]   != seen[31:24])   s = {s, " flags"};
    if (want[51:32]   != seen[51:32])   s = {s, " index"};
    if (want[71:52]   != seen[71:52])   s = {s, " normal"};
    if (want[95:72]   != seen[95:72])   s = {s, " color"};
    if (want[103:96]  != seen[103:96])  s = {s, " x"};
    if (want[108:104] != seen[108:104]) s = {s, " y"};
    if (want[127:109] != seen[127:109]) s = {s, " zero"};
    return s;
  endfunction

  task automatic check_pixel(int x, int y, logic [127:0] want, logic [127:0] seen);
    if (seen !== want)
      fail($sformatf("band %0d (case band %0d) pixel x=%0d y=%0d:%s differ\n         expected %h\n         seen     %h",
                     bands_drained, drain_band, x, y, pixel_diff(want, seen), want, seen));
  endtask

  task automatic take_beat(logic [255:0] data);
    int x;
    int y;
    if (!draining) begin
      if (exp_band_q.size() == 0) begin
        fail($sformatf("pixel beat with no band expected (data %h)", data[127:0]));
        return;
      end
      drain_band      = exp_band_q.pop_front();
      draining        = 1;
      drain_beat      = 0;
      exp_ptr         = (drain_band < 0) ? expect_lines : band_first_line[drain_band];
      long_stall_done = 0;
      long_stall_beat = rand_range(RNG_PIXEL, 256, BAND_BEATS - 256);
    end
    y = drain_beat / ROW_BEATS;
    x = (drain_beat % ROW_BEATS) * 2;
    check_pixel(x,     y, next_expected(x,     y), data[127:0]);
    check_pixel(x + 1, y, next_expected(x + 1, y), data[255:128]);
    drain_beat++;
    pixel_beats++;
    kick();
    if (drain_beat == BAND_BEATS) begin
      draining = 0;
      bands_drained++;
      bands_since_reset++;
      if (drain_band >= 0 && exp_ptr != band_first_line[drain_band + 1])
        fail($sformatf("case band %0d: %0d listed pixels were never matched", drain_band,
                       band_first_line[drain_band + 1] - exp_ptr));
    end
  endtask

  task automatic pixel_monitor();
    if (core_reset_edges < 2) begin
      if (hold_pending) begin
        if (!pixel_valid)
          fail("pixel_valid dropped before its beat was taken");
        else if (pixel_data !== held_data)
          fail($sformatf("pixel_data changed while pixel_ready was low (was %h, now %h)",
                         held_data[127:0], pixel_data[127:0]));
      end
      if (pixel_valid) pixel_valid_seen = 1;
      if (pixel_valid && pixel_ready) take_beat(pixel_data);
    end
    hold_pending = pixel_valid && !pixel_ready && core_reset_edges == 0;
    held_data    = pixel_data;

    // band data in flight is lost once the reset has acted
    if (core_reset_edges == 1) begin
      if (draining) note($sformatf("core reset cut case band %0d at beat %0d", drain_band, drain_beat));
      draining          = 0;
      bands_since_reset = 0;
      exp_band_q.delete();
    end
  endtask

  // sink, driven away from the sampling edge
  always @(negedge core_clk) begin
    if (long_stall_left > 0) begin
      long_stall_left--;
      pixel_ready = 1'b0;
    end else if (long_stalls && draining && !long_stall_done && drain_beat >= long_stall_beat) begin
      long_stall_done = 1;
      long_stall_left = rand_range(RNG_PIXEL, 20, 60) - 1;
      pixel_ready     = 1'b0;
    end else begin
      pixel_ready = (pixel_stall_pct == 0) || (rand_range(RNG_PIXEL, 0, 99) >= pixel_stall_pct);
    end
  end

  task automatic expect_case_bands();
    exp_band_q.delete();
    for (int b = 0; b < case_bands; b++) exp_band_q.push_back(b);
  endtask

  // ===========================================================================
  // Register port
  // ===========================================================================

  always @(posedge reg_clk) begin
    if (!core_rst_n || !reg_rst_n) begin
      reg_reset_edges++;
      reg_quiet_edges = 0;
    end else begin
      reg_reset_edges = 0;
      reg_quiet_edges++;
    end
    if (reg_reset_edges >= 2) reg_armed = 1;

    if (reg_armed && !run_done) begin
      if (reg_reset_edges >= 2 && reg_ack)
        fail("reg_ack high during reset");
      if (reg_ack && !ack_prev && !reg_req)
        fail("reg_ack rose while reg_req was low");

      // Both resets end through two-flop synchronizers. A request carried
      // out before the reset may see reg_ack return as soon as they let go,
      // but never sooner.
      if (reg_ack && !ack_prev && reg_quiet_edges <= SYNC_EDGES)
        fail($sformatf("reg_ack rose %0d reg_clk edges after the last reset ended, before its %0d-edge synchronizer let go",
                       reg_quiet_edges, SYNC_EDGES));
      if (!reg_ack && ack_prev && reg_req && reg_quiet_edges > 3)
        fail("reg_ack fell while reg_req was still high");
      if (!reg_ack && reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
      if (reg_ack && ack_prev && host_read && reg_rdata !== rdata_at_ack)
        fail($sformatf("reg_rdata moved from %h to %h while reg_ack was high", rdata_at_ack, reg_rdata));
      if (reg_ack && !ack_prev) rdata_at_ack = reg_rdata;
    end
    ack_prev = reg_ack;
  end

  function automatic bit in_reset();
    return !core_rst_n || !reg_rst_n;
  endfunction

  task automatic shadow_write(logic [7:0] addr, logic [31:0] data);
    if (addr <= ADDR_BAND) staged_shadow[addr[4:0]] = data & reg_mask(addr);
    if (addr == ADDR_COMMIT && data[0]) begin
      commit_since_reset = 1;
      foreach (set_at_commit[i]) set_at_commit[i] = staged_shadow[i];
    end
  endtask

  // Four-phase transfer. A transfer that a core reset overtook before its
  // acknowledge is reported through after_core_reset. It was carried out
  // once, before the reset or after it, so a write of that kind is left open
  // until a read shows which.
  task automatic reg_access(input  bit          write,
                            input  logic [7:0]  addr,
                            input  logic [31:0] wdata,
                            output logic [31:0] rdata,
                            output bit          after_core_reset,
                            input  bit          now = 0);
    int waited;
    int core_resets_at_req;
    bit ack_in_reset;

    if (!now) @(negedge reg_clk);
    reg_write          = write;
    reg_addr           = addr;
    reg_wdata          = write ? wdata : rand32(RNG_MAIN);
    host_read          = !write;
    reg_req            = 1'b1;
    last_req_time      = $realtime;
    core_resets_at_req = core_reset_count;
    waited             = 0;
    rdata              = 'x;

    // acknowledge
    forever begin
      @(posedge reg_clk);
      waited++;
      if (reg_ack) break;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack for %s of %h within %0d reg_clk cycles", write ? "write" : "read",
                       addr, ACK_TIMEOUT));
        break;
      end
    end
    rdata            = reg_rdata;
    last_ack_time    = $realtime;
    ack_in_reset     = in_reset();
    after_core_reset = (core_reset_count != core_resets_at_req) && !ack_in_reset;
    if (write && reg_ack && !ack_in_reset) begin
      if (after_core_reset) begin
        open_write = 1;
        open_addr  = addr;
        open_data  = wdata;
      end else begin
        shadow_write(addr, wdata);
      end
    end

    // release, with the request fields no longer held
    @(negedge reg_clk);
    reg_req   = 1'b0;
    reg_write = 1'(rand32(RNG_MAIN));
    reg_addr  = 8'(rand32(RNG_MAIN));
    reg_wdata = rand32(RNG_MAIN);
    forever begin
      @(posedge reg_clk);
      waited++;
      if (!reg_ack) break;
      if (waited > 2 * ACK_TIMEOUT) begin
        fail($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", ACK_TIMEOUT));
        break;
      end
    end
    host_read            = 0;
    last_transfer_cycles = waited;
  endtask

  task automatic reg_wr(logic [7:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit          crossed;
    reg_access(1, addr, data, unused, crossed);
  endtask

  task automatic reg_rd(logic [7:0] addr, output logic [31:0] data);
    bit crossed;
    reg_access(0, addr, 0, data, crossed);
  endtask

  task automatic reg_check(logic [7:0] addr, logic [31:0] want, string what);
    logic [31:0] seen;
    reg_rd(addr, seen);
    if (seen !== want) fail($sformatf("%s: read %h from %h, expected %h", what, seen, addr, want));
  endtask

  // STATUS: bit 0 is fixed once surfel_ready has been seen high after the
  // last core reset, or while the clear sweep cannot have ended yet.
  task automatic check_status(logic [31:0] value, realtime t_req, realtime t_ack, string what);
    if (value[31:16] != 0 || value[7:1] != 0)
      fail($sformatf("%s: STATUS %h has unused bits set", what, value));
    if (value[15:8] != 8'(bands_since_reset))
      fail($sformatf("%s: STATUS bands drained %0d, expected %0d", what, value[15:8],
                     bands_since_reset % 256));
    if (ready_seen && t_req > ready_seen_time && !value[0])
      fail($sformatf("%s: STATUS bit 0 is 0 after surfel_ready rose", what));
    if (t_ack < core_release_time + SWEEP_CYCLES * 2 * core_half && value[0])
      fail($sformatf("%s: STATUS bit 0 is 1 within the clear sweep", what));
  endtask

  task automatic read_status(string what);
    logic [31:0] value;
    reg_rd(ADDR_STATUS, value);
    check_status(value, last_req_time, last_ack_time, what);
  endtask

  function automatic bit known_after_reset(logic [7:0] addr, output logic [31:0] value);
    if (addr <= ADDR_BAND)        value = staged_shadow[addr[4:0]];
    else if (addr == ADDR_COMMIT) value = 32'(commit_since_reset);
    else if (addr == ADDR_ID)     value = ID_VALUE;
    else if (addr == ADDR_STATUS) return 0;
    else                          value = 0;
    return 1;
  endfunction

  // ===========================================================================
  // Case executor
  // ===========================================================================

  task automatic wait_commit();
    logic [31:0] value;
    int          polls;
    polls = 0;
    do begin
      reg_rd(ADDR_COMMIT, value);
      if (value[31:1] != 0) fail($sformatf("COMMIT %h has unused bits set", value));
      polls++;
    end while (value[0] && !abort_case && polls < MAX_POLLS);
    if (value[0] && !abort_case) fail($sformatf("COMMIT bit 0 still 1 after %0d reads", polls));
  endtask

  task automatic case_read(logic [7:0] addr, logic [31:0] want, int pc);
    logic [31:0] seen;
    logic [31:0] after;
    bit          crossed;
    reg_access(0, addr, 0, seen, crossed);
    if (crossed) begin
      if (seen !== want && known_after_reset(addr, after) && seen !== after)
        fail($sformatf("command %0d: read %h from %h across a core reset, expected %h from before it or %h after it",
                       pc, seen, addr, want, after));
    end else if (seen !== want) begin
      fail($sformatf("command %0d: read %h from %h, expected %h", pc, seen, addr, want));
    end
  endtask

  task automatic run_case();
    logic [263:0] cmd;
    int           band;
    case_running = 1;
    band         = 0;
    for (int pc = 1; pc < STIM_DEPTH && !abort_case && !run_done; pc++) begin
      cmd = stim_mem[pc];
      case (cmd[263:256])
        OP_END:       break;
        OP_REG_WRITE: reg_wr(cmd[39:32], cmd[31:0]);
        OP_REG_READ:  case_read(cmd[39:32], cmd[31:0], pc);
        OP_BEAT:      push_beat(cmd[127:0], -1);
        OP_SURFEL: begin
          push_beat(cmd[127:0], -1);
          push_beat(cmd[255:128], band);
          if (cmd[253]) band++;
        end
        OP_WAIT: begin
          wait_commit();
          if (sweep_hooks && !abort_case) reg_reset_sweep(sweep_per_hook);
        end
        default: fail($sformatf("command %0d: opcode %h", pc, cmd[263:256]));
      endcase
    end
    case_running = 0;
  endtask

  task automatic wait_drained(int quiet);
    while (!run_done && (beat_q.size() > 0 || exp_band_q.size() > 0 || draining)) @(posedge core_clk);
    pixel_valid_seen = 0;
    core_cycles(quiet);
    if (pixel_valid_seen) fail("pixel_valid rose after the last expected band");
  endtask

  task automatic run_case_to_end();
    expect_case_bands();
    run_case();
    wait_drained(500);
  endtask

  // ===========================================================================
  // Reset sequences
  // ===========================================================================

  // Hold the dut's assertions off until the power-on reset has reached the
  // partitions. Their reset passes three registers after the reset port, so
  // on the first edges from an undefined start the registered reset that
  // disables their assertions is itself undefined.
  task automatic power_on();
    realtime release_time;
    $assertoff(0, dut);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    #(0.3);
    core_rst_n   = 1'b0;
    reg_rst_n    = 1'b0;
    release_time = $realtime + RESET_NS;
    repeat (RESET_EDGES) @(negedge core_clk);
    $asserton(0, dut);
    wait_until(release_time);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
  endtask

  task automatic startup_checks();
    logic [31:0] value;
    int          polls;
    reg_check(ADDR_ID, ID_VALUE, "ID after reset");
    polls = 0;
    do begin
      reg_rd(ADDR_STATUS, value);
      check_status(value, last_req_time, last_ack_time, "STATUS after reset");
      polls++;
    end while (!value[0] && polls < 64 && !run_done);
    if (!value[0]) fail("STATUS bit 0 never rose after reset");
  endtask

  task automatic final_checks();
    read_status("STATUS at end");
    if (bands_since_reset != bands_before_case + case_bands && test_name != "basic")
      fail($sformatf("%0d bands drained since the last core reset, the cases so far have %0d",
                     bands_since_reset, bands_before_case + case_bands));
  endtask

  function automatic logic [31:0] value_written(logic [7:0] addr, logic [31:0] data, logic [31:0] cleared);
    if (addr <= ADDR_BAND)   return data & reg_mask(addr);
    if (addr == ADDR_COMMIT) return cleared | 32'(data[0]);
    return cleared;
  endfunction

  // Registers after a core reset: the staged set is cleared except where a
  // write that outlived the reset was held off until it ended.
  task automatic after_core_reset_checks(string what);
    logic [31:0] value;
    logic [31:0] want;
    kick();
    for (int a = 0; a <= int'(ADDR_UNUSED); a++) begin
      reg_rd(8'(a), value);
      if (8'(a) == ADDR_STATUS)
        check_status(value, last_req_time, last_ack_time, what);
      else if (known_after_reset(8'(a), want)) begin
        if (open_write && 8'(a) == open_addr && value === value_written(open_addr, open_data, want))
          shadow_write(open_addr, open_data);
        else if (value !== want)
          fail($sformatf("%s: read %h from %h, expected %h", what, value, 8'(a), want));
      end
    end
    open_write = 0;
    for (int a = 0; a < STAGED_REGS; a++)
      if (staged_shadow[a] != 0) reg_wr(8'(a), 32'h0);
  endtask

  task automatic wait_beats_taken(int limit);
    int n;
    n = 0;
    while (beat_q.size() > 0 && n < limit && !run_done) begin
      @(posedge core_clk);
      n++;
    end
    if (beat_q.size() > 0) fail($sformatf("surfel beat not taken within %0d cycles", limit));
  endtask

  task automatic stop_case();
    abort_case = 1;
    while (case_running) @(posedge core_clk);
    abort_case = 0;
    flush_beats();
  endtask

  // Request raised and dropped inside a reset, so it must never be carried out.
  task automatic dropped_request(logic [7:0] addr, logic [31:0] data);
    repeat (2) @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr  = addr;
    reg_wdata = data;
    reg_req   = 1'b1;
    repeat (3) @(negedge reg_clk);
    reg_req   = 1'b0;
  endtask

  task automatic wait_ready();
    int n;
    n = 0;
    core_cycles(2);
    while (!surfel_ready && n < SWEEP_LIMIT && !run_done) begin
      @(posedge core_clk);
      n++;
    end
  endtask

  // Core reset with no request open, used to drop bands queued by a check
  task automatic core_reset_pulse();
    kick();
    @(negedge reg_clk);
    wait_until(clear_of_edges($realtime + EDGE_OFFSET));
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    wait_ready();
  endtask

  // Band of skipped surfels, the last one closing it
  task automatic push_empty_band(int surfels);
    for (int i = 0; i < surfels; i++) begin
      push_beat({1'b1, 127'd0}, -1);
      push_beat({2'b00, 1'(i == surfels - 1), 1'b1, 124'd0}, -1);
    end
    exp_band_q.push_back(-1);
  endtask

  // The band at the gate must take the host's next commit. Had it passed
  // the gate on a stale commit, this one would stay set.
  task automatic commit_taken(string what);
    logic [31:0] value;
    wait_beats_taken(SWEEP_LIMIT);
    core_cycles(GATE_SETTLE);
    reg_wr(ADDR_COMMIT, 32'h1);
    reg_rd(ADDR_COMMIT, value);
    if (value !== 32'h0)
      fail($sformatf("%s: COMMIT reads %h after a commit with a band at the gate, so the band had passed without one",
                     what, value));
  endtask

  // Transfer held across a reset pulse on core_rst_n, reg_rst_n or both.
  // The pulse starts delay ns after reg_req rises, or after reg_ack is first
  // seen when from_ack is set. reg_req stays high until reg_ack has returned
  // after the pulse, and for at least hold reg_clk edges after the first
  // reg_ack. With switch set the lines change to a write of switch_data to
  // switch_addr once reg_ack is seen. The read data at the first reg_ack and
  // at its return are passed back.
  task automatic held_request(input  bit          write,
                              input  logic [7:0]  addr,
                              input  logic [31:0] wdata,
                              input  bit          core,
                              input  bit          port,
                              input  bit          from_ack,
                              input  realtime     delay,
                              input  int          hold,
                              input  bit          switch,
                              input  logic [7:0]  switch_addr,
                              input  logic [31:0] switch_data,
                              output logic [31:0] rdata_first,
                              output logic [31:0] rdata_last);
    realtime t_req;
    bit      ack_back;
    int      edges;
    int      ack_edge;

    kick();
    @(negedge reg_clk);
    reg_write       = write;
    reg_addr        = addr;
    reg_wdata       = write ? wdata : rand32(RNG_MAIN);
    host_read       = !write;
    reg_req         = 1'b1;
    t_req           = $realtime;
    last_req_time   = t_req;
    ack_back        = 0;
    edges           = 0;
    ack_edge        = 0;
    rdata_first     = 'x;
    rdata_last      = 'x;
    held_ack_seen   = 0;
    held_pulse_done = 0;
    held_gave_up    = 0;

    fork
      // reset pulse
      begin
        if (from_ack) begin
          wait (held_ack_seen || held_gave_up);
          wait_until(clear_of_edges($realtime + delay));
        end else begin
          wait_until(clear_of_edges(t_req + delay));
        end
        if (core) core_rst_n = 1'b0;
        if (port) reg_rst_n  = 1'b0;
        #(RESET_NS);
        core_rst_n      = 1'b1;
        reg_rst_n       = 1'b1;
        held_pulse_done = 1;
      end

      // host
      while (!ack_back || edges < ack_edge + hold) begin
        @(posedge reg_clk);
        edges++;
        if (in_reset() && (reg_ack || reg_rdata !== 32'h0))
          fail($sformatf("reg_ack %b, reg_rdata %h at a reg_clk edge inside a reset", reg_ack, reg_rdata));
        if (reg_ack && !held_ack_seen) begin
          held_ack_seen = 1;
          ack_edge      = edges;
          rdata_first   = reg_rdata;
          if (switch) begin
            @(negedge reg_clk);
            reg_write = 1'b1;
            reg_addr  = switch_addr;
            reg_wdata = switch_data;
          end
        end
        if (reg_ack && held_pulse_done && !ack_back) begin
          ack_back      = 1;
          rdata_last    = reg_rdata;
          last_ack_time = $realtime;
        end
        if (edges > hold + 2 * ACK_TIMEOUT) begin
          fail($sformatf("no reg_ack after a reset for a %s of %h held high across it", write ? "write" : "read",
                         addr));
          held_gave_up = 1;
          break;
        end
      end
    join

    // release
    @(negedge reg_clk);
    reg_req   = 1'b0;
    reg_write = 1'(rand32(RNG_MAIN));
    reg_addr  = 8'(rand32(RNG_MAIN));
    reg_wdata = rand32(RNG_MAIN);
    edges     = 0;
    do begin
      @(posedge reg_clk);
      edges++;
    end while (reg_ack && edges <= ACK_TIMEOUT);
    if (reg_ack) fail($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", ACK_TIMEOUT));
    host_read = 0;
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  task automatic run_plain();
    run_case_to_end();
    final_checks();
    foreach (later_cases[i]) begin
      bands_before_case += case_bands;
      case_name = later_cases[i];
      load_vectors();
      run_case_to_end();
      final_checks();
    end
  endtask

  task automatic run_basic();
    logic [31:0] value;

    // register map
    reg_check(ADDR_ROT00, 32'h0, "ROT00 after reset");
    reg_check(ADDR_BAND, 32'h0, "BAND after reset");
    reg_check(ADDR_COMMIT, 32'h0, "COMMIT after reset");
    reg_wr(ADDR_ROT00, 32'hFFFF_FFFF);
    reg_check(ADDR_ROT00, MASK_HALF, "ROT00 unused bits");
    reg_wr(ADDR_BAND, 32'hFFFF_FFFF);
    reg_check(ADDR_BAND, MASK_BAND, "BAND unused bits");
    reg_wr(ADDR_UNUSED, 32'hFFFF_FFFF);
    reg_check(ADDR_UNUSED, 32'h0, "unlisted address");
    reg_check(8'hFF, 32'h0, "unlisted address");
    reg_wr(ADDR_COMMIT, 32'hFFFF_FFFE);
    reg_check(ADDR_COMMIT, 32'h0, "COMMIT after a write of 0");
    reg_wr(ADDR_ROT00, 32'h0);
    reg_wr(ADDR_BAND, 32'h0);

    run_case_to_end();
    commit_checks();
    read_status("STATUS at end");
    if (bands_since_reset != case_bands + 2)
      fail($sformatf("%0d bands drained, expected %0d", bands_since_reset, case_bands + 2));
  endtask

  // The last band again, first without a commit and then with one, followed
  // by an empty band.
  task automatic commit_checks();
    logic [263:0] cmd;
    int           band;
    int           last_band;
    logic [31:0]  value;

    reg_check(ADDR_COMMIT, 32'h0, "COMMIT after the case");
    foreach (set_at_commit[i]) reg_wr(8'(i), set_at_commit[i]);

    last_band = case_bands - 1;
    band      = 0;
    for (int pc = 1; pc < STIM_DEPTH && stim_mem[pc][263:256] != OP_END; pc++) begin
      cmd = stim_mem[pc];
      if (cmd[263:256] == OP_SURFEL) begin
        if (band == last_band) begin
          push_beat(cmd[127:0], -1);
          push_beat(cmd[255:128], -1);
        end
        if (cmd[253]) band++;
      end
    end

    // no commit: nothing may be drawn or returned
    pixel_valid_seen = 0;
    core_cycles(3000);
    reg_check(ADDR_COMMIT, 32'h0, "COMMIT with surfels waiting");
    reg_wr(ADDR_COMMIT, 32'h0);
    reg_check(ADDR_COMMIT, 32'h0, "COMMIT after a write of 0");
    core_cycles(300);
    if (pixel_valid_seen) fail("pixel_valid rose for a band that had no commit");
    if (bands_since_reset != case_bands) fail("a band was drained without a commit");

    // commit, then disturb the staged set while the band is drawn
    exp_band_q.push_back(last_band);
    reg_wr(ADDR_COMMIT, 32'h1);
    wait_commit();
    reg_wr(ADDR_TRANSZ, set_at_commit[ADDR_TRANSZ[4:0]] ^ 32'h0000_4000);
    reg_wr(ADDR_FX, set_at_commit[ADDR_FX[4:0]] ^ 32'h0000_1000);
    reg_wr(ADDR_BAND, set_at_commit[ADDR_BAND[4:0]] ^ 32'h0010_0040);
    wait_drained(200);

    // repeated commit with nothing waiting, then an empty band
    reg_wr(ADDR_COMMIT, 32'h1);
    reg_check(ADDR_COMMIT, 32'h1, "COMMIT with no surfel waiting");
    reg_wr(ADDR_COMMIT, 32'h1);
    reg_check(ADDR_COMMIT, 32'h1, "COMMIT written twice");
    reg_wr(ADDR_COMMIT, 32'h0);
    reg_check(ADDR_COMMIT, 32'h1, "COMMIT after a write of 0 while set");
    exp_band_q.push_back(-1);
    push_beat({1'b1, 127'd0}, -1);
    push_beat({1'b0, 1'b0, 1'b1, 1'b1, 124'd0}, -1);
    wait_commit();
    wait_drained(500);
    reg_check(ADDR_COMMIT, 32'h0, "COMMIT after the empty band");
  endtask

  // Steady-state accept interval of the first band's surfels.
  task automatic run_workload();
    int  n;
    real mean;
    run_case_to_end();
    n = band0_accepts.size();
    if (n - 1 - STEADY_SKIP < STEADY_MIN) begin
      fail($sformatf("first band has %0d surfels, too few for a steady-state figure", n));
    end else begin
      mean = real'(band0_accepts[n - 1] - band0_accepts[STEADY_SKIP]) / real'(n - 1 - STEADY_SKIP);
      $display("FIGURE surfel_cycles %0.3f", mean);
      if (mean > SURFEL_BUDGET + 1.0e-9)
        fail($sformatf("surfel accept interval %0.3f cycles, more than %0.1f", mean, SURFEL_BUDGET));
    end
    final_checks();
  endtask

  // Core reset between the two beats of a surfel, with the second beat held
  // valid through the reset; the replay shows whether later surfels still pair.
  task automatic run_beats();
    logic [127:0] first;
    logic [127:0] second;
    realtime      t;

    run_case_to_end();
    final_checks();
    if (first_surfel_pc < 0) begin
      fail("beats case has no SURFEL command for the reset between beats");
      return;
    end

    first  = stim_mem[first_surfel_pc][127:0];
    second = stim_mem[first_surfel_pc][255:128];
    second[43:24] = second[43:24] ^ 20'h5A5A5;
    second[125:124] = 2'b00;

    push_beat(first, -1);
    wait_beats_taken(1000);
    driver_hold = 1;
    @(negedge core_clk);
    t = clear_of_edges($realtime + real'(rand_range(RNG_MAIN, 2, 6)) * core_half);
    wait_until(t);
    core_rst_n = 1'b0;
    flush_beats();
    core_cycles(2);
    push_beat(second, -1);
    driver_hold = 0;
    wait_until(t + RESET_NS);
    core_rst_n = 1'b1;
    wait_beats_taken(SWEEP_LIMIT);
    if (last_surfel_fire <= core_release_time) fail("second beat taken before the core reset ended");

    after_core_reset_checks("registers after core reset");
    run_case_to_end();
    final_checks();
  endtask

  task automatic run_core_reset();
    longint       trigger;
    realtime      t;
    logic [31:0]  value;
    bit           crossed;
    logic [127:0] lone;

    trigger = rand_range(RNG_MAIN, 256, BAND_BEATS - 256);
    expect_case_bands();
    case_running = 1;
    fork run_case(); join_none
    while (pixel_beats < trigger && !run_done) @(posedge core_clk);
    note($sformatf("core reset due at pixel beat %0d, %0d bands drained, %0d surfel beats queued",
                   pixel_beats, bands_drained, beat_q.size()));
    stop_case();
    driver_hold = 1;

    // reset, with a request raised and dropped inside it
    @(negedge reg_clk);
    t = clear_of_edges($realtime + real'(rand_range(RNG_MAIN, 300, 2200)) / 1000.0);
    wait_until(t);
    fork
      begin
        core_rst_n = 1'b0;
        #(RESET_NS);
        core_rst_n = 1'b1;
      end
      dropped_request(ADDR_ROT00, 32'h0000_1234);
    join

    // first cycle after the reset: a lone first beat and a STATUS read
    lone = (first_surfel_pc >= 0) ? stim_mem[first_surfel_pc][127:0] : {1'b1, 127'd0};
    flush_beats();
    push_beat(lone, -1);
    surfel_valid = 1'b1;
    surfel_data  = lone;
    driver_hold  = 0;
    reg_access(0, ADDR_STATUS, 0, value, crossed, 1);
    check_status(value, last_req_time, last_ack_time, "STATUS in the first cycle after core reset");
    note($sformatf("first STATUS after core reset: %h, acknowledged %0.1f ns after release", value,
                   last_ack_time - core_release_time));
    wait_beats_taken(SWEEP_LIMIT);

    after_core_reset_checks("registers after core reset");
    run_case_to_end();
    final_checks();
    commit_across_core_reset();
  endtask

  task automatic run_both_resets();
    longint  trigger;
    realtime t;

    trigger = rand_range(RNG_MAIN, 1, case_bands * BAND_BEATS + case_surfel_beats);
    expect_case_bands();
    case_running = 1;
    fork run_case(); join_none
    while (pixel_beats + surfel_beats < trigger && !run_done && (case_running || draining ||
           exp_band_q.size() > 0 || beat_q.size() > 0)) @(posedge core_clk);
    t = clear_of_edges($realtime + real'(rand_range(RNG_MAIN, 1, 4999)) / 1000.0);
    wait_until(t);
    note($sformatf("both resets at pixel beat %0d, surfel beat %0d, %0d surfel beats queued", pixel_beats,
                   surfel_beats, beat_q.size()));

    abort_case  = 1;
    driver_hold = 1;
    flush_beats();
    core_rst_n  = 1'b0;
    reg_rst_n   = 1'b0;
    #(RESET_NS);
    core_rst_n  = 1'b1;
    reg_rst_n   = 1'b1;
    while (case_running) @(posedge core_clk);
    abort_case  = 0;
    flush_beats();
    driver_hold = 0;

    after_core_reset_checks("registers after both resets");
    run_case_to_end();
    final_checks();
    requests_across_both_resets();
  endtask

  // ---------------------------------------------------------------------------
  // Register-port reset sweep
  // ---------------------------------------------------------------------------

  task automatic reg_reset_at(realtime t);
    wait_until(clear_of_edges(t));
    reg_rst_n = 1'b0;
    #(RESET_NS);
    reg_rst_n = 1'b1;
  endtask

  // Step k puts the reset start at a quarter or three quarters of a reg_clk
  // period past each reg_clk cycle of a transfer, for a write and for a read.
  task automatic sweep_step(int k);
    int          offset;
    realtime     delay;
    logic [7:0]  addr;
    logic [31:0] old;
    logic [31:0] data;
    logic [31:0] seen;
    bit          crossed;

    kick();
    offset = k / 2;
    delay  = (real'(offset / 2) + ((offset % 2 == 1) ? 0.71 : 0.27)) * REG_PERIOD;
    addr   = 8'(k % STAGED_REGS);
    old    = staged_shadow[addr[4:0]];

    if (k % 2 == 0) begin
      data = (old ^ (rand32(RNG_MAIN) | 32'h1)) & reg_mask(addr);
      fork
        reg_access(1, addr, data, seen, crossed);
        begin
          @(posedge reg_req);
          reg_reset_at($realtime + delay);
        end
      join
      reg_check(addr, data, $sformatf("write across reg reset at +%0.2f ns", delay));
      reg_wr(addr, old);
    end else begin
      if (offset % 3 == 2) begin
        addr = ADDR_ID;
        old  = ID_VALUE;
      end
      fork
        reg_access(0, addr, 0, seen, crossed);
        begin
          @(posedge reg_req);
          reg_reset_at($realtime + delay);
        end
      join
      if (seen !== old)
        fail($sformatf("read across reg reset at +%0.2f ns: %h from %h, expected %h", delay, seen, addr, old));
    end
  endtask

  task automatic dropped_request_step();
    kick();
    @(negedge reg_clk);
    fork
      reg_reset_at($realtime + 1.1);
      dropped_request(ADDR_FX, staged_shadow[ADDR_FX[4:0]] ^ 32'h0000_0101);
    join
    reg_check(ADDR_FX, staged_shadow[ADDR_FX[4:0]], "write dropped inside a reg reset");
    pulses_done++;
  endtask

  task automatic reg_reset_sweep(int steps);
    int     first;
    longint beats_before;
    first        = sweep_next;
    beats_before = pixel_beats + surfel_beats;
    if (pulses_done == 0) dropped_request_step();
    for (int i = 0; i < steps && sweep_next < sweep_total && !run_done; i++) begin
      sweep_step(sweep_next);
      sweep_next++;
    end
    if (sweep_next > first)
      note($sformatf("sweep steps %0d to %0d while %0d link beats moved", first, sweep_next - 1,
                     pixel_beats + surfel_beats - beats_before));
  endtask

  task automatic run_reg_reset();
    logic [31:0] value;
    bit          crossed;
    realtime     t;

    // transfer length sets the sweep span
    reg_check(ADDR_ID, ID_VALUE, "ID");
    sweep_offsets  = 2 * (last_transfer_cycles + 2);
    if (sweep_offsets > 48) sweep_offsets = 48;
    sweep_total    = 2 * sweep_offsets;
    sweep_next     = 0;
    sweep_per_hook = (sweep_total + case_waits) / (case_waits + 1);
    note($sformatf("transfer takes %0d reg_clk cycles, %0d sweep steps", last_transfer_cycles, sweep_total));

    sweep_hooks = 1;
    expect_case_bands();
    run_case();
    sweep_hooks = 0;
    reg_reset_sweep(sweep_total);
    if (pulses_done < 2) dropped_request_step();
    wait_drained(500);

    // an access in the first cycle after a reset, read then write
    @(negedge reg_clk);
    t = clear_of_edges($realtime + 1.3);
    reg_reset_at(t);
    reg_access(0, ADDR_ID, 0, value, crossed, 1);
    if (value !== ID_VALUE) fail($sformatf("ID read right after reg reset: %h", value));
    @(negedge reg_clk);
    t = clear_of_edges($realtime + 0.9);
    reg_reset_at(t);
    reg_access(1, ADDR_ROT00, 32'h0000_2468, value, crossed, 1);
    reg_check(ADDR_ROT00, 32'h0000_2468, "write right after reg reset");

    final_checks();
    lines_changed_after_ack();
    commit_across_reg_reset();
    handshake_reset_sweep();
  endtask

  // ---------------------------------------------------------------------------
  // Requests held across resets
  // ---------------------------------------------------------------------------

  // An ID read whose lines turn into a ROT00 write after reg_ack, then a
  // reg reset. Only the read may be carried out.
  task automatic lines_changed_after_ack();
    logic [31:0] first;
    logic [31:0] last;
    reg_wr(ADDR_ROT00, 32'h0000_4000);
    held_request(0, ADDR_ID, 0, 0, 1, 1, (real'(LINES_TO_RESET) + 0.5) * REG_PERIOD + EDGE_OFFSET, 0,
                 1, ADDR_ROT00, 32'h0000_1234, first, last);
    if (first !== ID_VALUE) fail($sformatf("ID read with lines changed after reg_ack: %h", first));
    if (last !== ID_VALUE)
      fail($sformatf("ID read with lines changed after reg_ack: %h with reg_ack after the reg reset", last));
    reg_check(ADDR_ROT00, 32'h0000_4000, "ROT00 after a write on the lines of an acknowledged read");
  endtask

  // COMMIT held across a reg reset after its band has taken the set
  task automatic commit_across_reg_reset();
    logic [31:0] first;
    logic [31:0] last;

    // first band takes its own commit
    reg_wr(ADDR_ROT00, 32'h0000_4000);
    reg_wr(ADDR_BAND, 32'h0020_0040);
    reg_wr(ADDR_COMMIT, 32'h1);
    push_empty_band(2);
    wait_commit();

    // next band waits at the gate for the held commit
    reg_wr(ADDR_ROT00, 32'h0000_C000);
    reg_wr(ADDR_BAND, 32'h0040_0080);
    push_empty_band(2);
    wait_beats_taken(SWEEP_LIMIT);
    core_cycles(GATE_SETTLE);
    held_request(1, ADDR_COMMIT, 32'h1, 0, 1, 1, real'(ACK_TO_RESET) * REG_PERIOD + EDGE_OFFSET, HOLD_AFTER_ACK,
                 0, 0, 0, first, last);
    shadow_write(ADDR_COMMIT, 32'h1);
    reg_check(ADDR_COMMIT, 32'h0, "COMMIT after its band, written once across a reg reset");
    push_empty_band(1);
    commit_taken("band after a COMMIT held across a reg reset");
  endtask

  // A reg reset placed along the whole transfer of a COMMIT write and of a
  // ROT00 write, both held until after it. Each COMMIT goes to a band at the
  // gate, so a second commit would stay set. Core resets drop the queued
  // bands before the tile queues fill. The next band is pushed before the
  // ROT00 write, which gives it time to reach the gate.
  task automatic handshake_reset_sweep();
    realtime     delay;
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] last;

    for (int step = 0; step < HANDSHAKE_STEPS && !run_done; step++) begin
      delay = real'(step) * HANDSHAKE_STEP;
      if (step % GATE_BANDS == 0) begin
        note($sformatf("handshake sweep from %0.1f ns", delay));
        core_reset_pulse();
        push_empty_band(1);
        wait_beats_taken(SWEEP_LIMIT);
        core_cycles(GATE_SETTLE);
      end

      wait_beats_taken(SWEEP_LIMIT);
      held_request(1, ADDR_COMMIT, 32'h1, 0, 1, 0, delay, 0, 0, 0, 0, first, last);
      shadow_write(ADDR_COMMIT, 32'h1);
      reg_check(ADDR_COMMIT, 32'h0, $sformatf("COMMIT with a reg reset %0.1f ns into its write", delay));
      if ((step + 1) % GATE_BANDS != 0) push_empty_band(1);

      data = (staged_shadow[ADDR_ROT00[4:0]] == 32'h0000_4000) ? 32'h0000_C000 : 32'h0000_4000;
      held_request(1, ADDR_ROT00, data, 0, 1, 0, delay, 0, 0, 0, 0, first, last);
      shadow_write(ADDR_ROT00, data);
      reg_check(ADDR_ROT00, data, $sformatf("ROT00 with a reg reset %0.1f ns into its write", delay));
    end
    core_reset_pulse();
  endtask

  // COMMIT held across a core reset, first after reg_ack and then between
  // the access and reg_ack. The core reset clears the commit, and a second
  // commit would leave it set.
  task automatic commit_across_core_reset();
    logic [31:0] first;
    logic [31:0] last;

    reg_wr(ADDR_ROT00, 32'h0000_4000);
    reg_wr(ADDR_BAND, 32'h0020_0040);
    held_request(1, ADDR_COMMIT, 32'h1, 1, 0, 1, real'(ACK_TO_RESET) * REG_PERIOD + EDGE_OFFSET, 0,
                 0, 0, 0, first, last);
    wait_ready();
    reg_check(ADDR_COMMIT, 32'h0, "COMMIT after a core reset, written before it");
    push_empty_band(1);
    commit_taken("first band after a core reset under a held COMMIT");

    // This reset also drops the band above
    held_request(1, ADDR_COMMIT, 32'h1, 1, 0, 0, PRE_ACK_NS, 0, 0, 0, 0, first, last);
    wait_ready();
    reg_check(ADDR_COMMIT, 32'h0, "COMMIT after a core reset between its access and reg_ack");
  endtask

  // Both resets under a held read and two held COMMIT writes, each carried
  // out before the resets.
  task automatic requests_across_both_resets();
    logic [31:0] first;
    logic [31:0] last;

    reg_wr(ADDR_ROT00, 32'h0000_4000);
    held_request(0, ADDR_ROT00, 0, 1, 1, 1, real'(ACK_TO_RESET) * REG_PERIOD + EDGE_OFFSET, 0, 0, 0, 0,
                 first, last);
    if (first !== 32'h0000_4000 || last !== 32'h0000_4000)
      fail($sformatf("ROT00 read held across both resets: %h, then %h after them, expected 00004000", first, last));
    reg_check(ADDR_ROT00, 32'h0, "ROT00 after both resets");

    held_request(1, ADDR_COMMIT, 32'h1, 1, 1, 1, real'(ACK_TO_RESET) * REG_PERIOD + EDGE_OFFSET, 0, 0, 0, 0,
                 first, last);
    reg_check(ADDR_COMMIT, 32'h0, "COMMIT after both resets, written before reg_ack");
    held_request(1, ADDR_COMMIT, 32'h1, 1, 1, 0, PRE_ACK_NS, 0, 0, 0, 0, first, last);
    reg_check(ADDR_COMMIT, 32'h0, "COMMIT after both resets between its access and reg_ack");
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    core_clk          = 1'b0;
    reg_clk           = 1'b0;
    core_rst_n        = 1'b1;
    reg_rst_n         = 1'b1;
    surfel_valid      = 1'b0;
    surfel_data       = '0;
    pixel_ready       = 1'b0;
    reg_req           = 1'b0;
    reg_write         = 1'b0;
    reg_addr          = '0;
    reg_wdata         = '0;
    test_mode         = 1'b0;
    scan_en           = 1'b0;
    scan_in           = '0;

    core_cycle        = 0;
    watchdog_idle     = 0;
    errors            = 0;
    run_done          = 0;
    case_running      = 0;
    abort_case        = 0;
    sweep_hooks       = 0;
    driver_hold       = 0;
    surfel_junk       = 0;
    surfel_stall_pct  = 0;
    surfel_beats      = 0;
    last_surfel_fire  = 0.0;
    draining          = 0;
    drain_band        = 0;
    drain_beat        = 0;
    exp_ptr           = 0;
    bands_drained     = 0;
    bands_since_reset = 0;
    bands_before_case = 0;
    pixel_beats       = 0;
    hold_pending      = 0;
    held_data         = '0;
    pixel_valid_seen  = 0;
    pixel_stall_pct   = 0;
    long_stalls       = 0;
    long_stall_done   = 0;
    long_stall_beat   = 0;
    long_stall_left   = 0;
    core_armed        = 0;
    reg_armed         = 0;
    core_reset_edges  = 0;
    reg_reset_edges   = 0;
    reg_quiet_edges   = 0;
    core_reset_count  = 0;
    reg_reset_count   = 0;
    core_release_time = 0.0;
    sweep_watch       = 0;
    sweep_count       = 0;
    ready_seen        = 0;
    ready_seen_time   = 0.0;
    host_read         = 0;
    ack_prev          = 0;
    rdata_at_ack      = '0;
    last_transfer_cycles = 0;
    last_req_time     = 0.0;
    last_ack_time     = 0.0;
    commit_since_reset = 0;
    open_write        = 0;
    open_addr         = '0;
    open_data         = '0;
    held_ack_seen     = 0;
    held_pulse_done   = 0;
    held_gave_up      = 0;
    pulses_done       = 0;
    sweep_next        = 0;
    sweep_total       = 0;
    sweep_per_hook    = 0;
    foreach (staged_shadow[i]) staged_shadow[i] = '0;
    foreach (set_at_commit[i]) set_at_commit[i] = '0;
    flush_beats();
    exp_band_q.delete();
    band0_accepts.delete();

    // plusargs
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("seed=%d", seed))      seed      = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    core_half_ps = longint'($rtoi(period_ns * 500.0 + 0.5));
    core_half    = real'(core_half_ps) / 1000.0;
    rng[RNG_MAIN]   = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    rng[RNG_SURFEL] = 32'h6A09_E667 ^ (32'(seed) * 32'h85EB_CA6B);
    rng[RNG_PIXEL]  = 32'hBB67_AE85 ^ (32'(seed) * 32'hC2B2_AE35);
    foreach (rng[i]) if (rng[i] == 0) rng[i] = 32'h1;

    case (test_name)
      "basic", "workload", "backpressure", "bands", "idle_tiles", "first_band", "done_stale", "beats":
        case_name = test_name;
      // Both designs already list twelve runs, the most a bench may have, so
      // further cases follow shapes within its run.
      "shapes": begin
        case_name   = test_name;
        later_cases = '{"forwarding", "booth_edges", "saturation"};
      end
      "core_reset", "reg_reset", "both_resets":
        case_name = "resets";
      default: begin
        case_name = "none";
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    if (test_name == "backpressure") begin
      surfel_stall_pct = 30;
      pixel_stall_pct  = 35;
      long_stalls      = 1;
      surfel_junk      = 1;
    end
    $display("RUN    test=%s case=%s seed=%0d core_clk=%0.3f ns reg_clk=%0.1f ns", test_name, case_name,
             seed, 2.0 * core_half, REG_PERIOD);

    load_vectors();
    start_clocks();
    power_on();
    startup_checks();

    case (test_name)
      "basic":       run_basic();
      "workload":    run_workload();
      "beats":       run_beats();
      "core_reset":  run_core_reset();
      "reg_reset":   run_reg_reset();
      "both_resets": run_both_resets();
      default:       run_plain();
    endcase

    if (core_reset_count == 0 || reg_reset_count == 0) fail("no reset was applied");
    finish_run();
  end

endmodule
