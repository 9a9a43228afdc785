// Self-checking top-level testbench of the exposure-fusion weight generator.
`timescale 1ns / 1ps

module efw_tb;

  // SIZES AND TIMES
  localparam int WIDTH       = 1280;
  localparam int CHAINS      = 12;
  localparam int MAX_BEATS   = 1024 * WIDTH;  // one frame of the largest height
  localparam int MAX_FRAMES  = 64;
  localparam int SET_WORDS   = 18;          // FRAME_LINES, GAINS, CURVE0 to CURVE15
  localparam int BLANKING    = 19216;       // minimum vertical blanking in clocks
  localparam int FLUSH       = 15 * WIDTH;  // flush advances after a frame
  localparam int OUTPUT_LAG  = 14 * WIDTH;  // output (y, x) leaves at position (y + 14, x + D)
  localparam int LAG_SPREAD  = 64;          // D is under 64
  localparam int RESET_EDGES = 5;
  localparam int AXI_TIMEOUT = 64;
  localparam int IDLE_CYCLES = 2 * WIDTH;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_CTRL   = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_LINES  = 12'h00C;
  localparam logic [11:0] ADDR_GAINS  = 12'h010;
  localparam logic [11:0] ADDR_CURVE  = 12'h040;

  localparam logic [31:0] ID_VALUE    = 32'h4546_5701;
  localparam logic [31:0] LINES_RESET = 32'h0000_03C0;
  localparam logic [31:0] GAINS_RESET = 32'h0055_5556;
  localparam logic [31:0] CURVE_RESET [16] = '{
    32'h170F0700, 32'h372F271F, 32'h574F473F, 32'h776F675F,
    32'h978F877F, 32'hB7AFA79F, 32'hD7CFC7BF, 32'hF7EFE7DF,
    32'hE7EFF7FF, 32'hC7CFD7DF, 32'hA7AFB7BF, 32'h878F979F,
    32'h676F777F, 32'h474F575F, 32'h272F373F, 32'h070F171F};

  localparam logic [31:0] LINE_ERR    = 32'h001;
  localparam logic [31:0] ABORT       = 32'h002;
  localparam logic [31:0] DROPPED     = 32'h004;
  localparam logic [31:0] BUSY        = 32'h100;
  localparam logic [31:0] FLUSHING    = 32'h200;
  localparam logic [31:0] STATUS_BITS = 32'h307;

  localparam logic [1:0] OKAY        = 2'b00;
  localparam logic [1:0] SLVERR      = 2'b10;
  localparam logic [1:0] NO_RESPONSE = 2'b11;

  localparam int KIND_NONE   = 0;
  localparam int KIND_ID     = 1;
  localparam int KIND_CTRL   = 2;
  localparam int KIND_STATUS = 3;
  localparam int KIND_LINES  = 4;
  localparam int KIND_GAINS  = 5;
  localparam int KIND_CURVE  = 6;

  // DEVICE UNDER TEST
  logic              clk;
  logic              rst_n;
  logic [63:0]       s_axis_tdata;
  logic              s_axis_tvalid;
  logic              s_axis_tready;
  logic              s_axis_tlast;
  logic              s_axis_tuser;
  logic [15:0]       m_axis_tdata;
  logic              m_axis_tvalid;
  logic              m_axis_tready;
  logic              m_axis_tlast;
  logic              m_axis_tuser;
  logic              s_axil_aclk;
  logic              s_axil_aresetn;
  logic [11:0]       s_axil_awaddr;
  logic              s_axil_awvalid;
  logic              s_axil_awready;
  logic [31:0]       s_axil_wdata;
  logic [3:0]        s_axil_wstrb;
  logic              s_axil_wvalid;
  logic              s_axil_wready;
  logic [1:0]        s_axil_bresp;
  logic              s_axil_bvalid;
  logic              s_axil_bready;
  logic [11:0]       s_axil_araddr;
  logic              s_axil_arvalid;
  logic              s_axil_arready;
  logic [31:0]       s_axil_rdata;
  logic [1:0]        s_axil_rresp;
  logic              s_axil_rvalid;
  logic              s_axil_rready;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  efw dut (.*);

  // RUN STATE
  string       test_name = "";
  string       vector_root = "tests/cases";
  int unsigned seed = 1;
  real         period_ns = 9.708;
  real         skew_ns = 2.427;     // tests act a quarter period after the edge
  real         drive_ns = 3.6405;   // stream drivers act after the tests
  longint      cycle = 0;           // core rising edges
  longint      axil_cycle = 0;          // AXI4-Lite rising edges
  longint      budget = 0;
  int          errors = 0;
  int          checks = 0;
  string       first_error = "";
  bit          finished = 0;

  function automatic void fail(string message);
    errors++;
    if (first_error == "")
      first_error = message;
    if (errors <= 30)
      $display("ERROR %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // RANDOM NUMBERS
  // Each driver has its own generator, so a run repeats exactly for a seed
  // whatever the simulator does with $urandom.
  int unsigned source_random;
  int unsigned sink_random;
  int unsigned test_random;
  int unsigned junk_random;

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // CLOCKS
  // One process makes both clocks, so every second core rising edge is an
  // AXI4-Lite rising edge: core edge 2k - 1 is AXI4-Lite edge k.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 9.708;
    skew_ns = period_ns / 4.0;
    drive_ns = period_ns * 0.375;
    clk = 1'b0;
    s_axil_aclk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      s_axil_aclk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      s_axil_aclk = 1'b0;
    end
  end

  task automatic step();
    @(posedge clk);
    #(skew_ns);
  endtask

  task automatic astep();
    @(posedge s_axil_aclk);
    #(skew_ns);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) step();
  endtask

  function automatic longint core_edge(input longint axil_edge);
    return 2 * axil_edge - 1;
  endfunction

  // VECTORS
  logic [67:0] beats [MAX_BEATS];
  logic [19:0] expect_main [MAX_BEATS];
  logic [19:0] expect_alt [MAX_BEATS];
  logic [31:0] frame_table [MAX_FRAMES * 8];
  logic [31:0] frame_table_alt [MAX_FRAMES * 8];
  logic [31:0] set_table [MAX_FRAMES * SET_WORDS];
  logic [31:0] set_table_alt [MAX_FRAMES * SET_WORDS];
  logic [31:0] status_table [3];

  int          beat_total = 0;
  int          frame_total = 0;
  logic [2:0]  status_expected = 0;

  int          frame_tuser [MAX_FRAMES];       // index of the tuser beat
  int          frame_sent [MAX_FRAMES];        // beats sent from the tuser beat on
  int          frame_first_out [MAX_FRAMES];
  int          frame_out_count [MAX_FRAMES];
  int          frame_cut [MAX_FRAMES];         // 0 whole, 1 cut by tuser, 2 cut by core reset
  int          frame_lines [MAX_FRAMES];
  int          frame_lead [MAX_FRAMES];
  int          frame_min_out [MAX_FRAMES];
  int          frame_max_out [MAX_FRAMES];
  bit          frame_alt [MAX_FRAMES];         // the other expectation is allowed too
  longint      frame_accept_first [MAX_FRAMES];
  longint      frame_accept_last [MAX_FRAMES];
  bit [1:0]    frame_match [MAX_FRAMES];       // [0] main expectation held, [1] the other one
  int          frame_mismatches [MAX_FRAMES];
  int          frame_out_seen [MAX_FRAMES];

  function automatic int clamp(input int value, input int low, input int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  task automatic read_vectors(input string name, output bit loaded);
    string folder = {vector_root, "/", name};
    loaded = 0;

    // A missing or short file leaves these marks in place.
    for (int i = 0; i < MAX_BEATS; i++) begin
      beats[i] = {4'hF, 64'd0};
      expect_main[i] = 20'hFFFFF;
    end
    foreach (frame_table[i])
      frame_table[i] = 32'hFFFF_FFFF;
    foreach (set_table[i])
      set_table[i] = 32'hFFFF_FFFF;
    status_table = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};

    $readmemh({folder, "/beats.hex"}, beats);
    $readmemh({folder, "/frames.hex"}, frame_table);
    $readmemh({folder, "/config.hex"}, set_table);
    $readmemh({folder, "/expect.hex"}, expect_main);
    $readmemh({folder, "/status.hex"}, status_table);

    status_expected = status_table[0][2:0];
    beat_total = int'(status_table[1]);
    frame_total = int'(status_table[2]);
    if (status_table[0] > 7 || beat_total < 1 || beat_total > MAX_BEATS || frame_total < 1 || frame_total > MAX_FRAMES) begin
      fail($sformatf("%s/status.hex is unreadable or out of range", folder));
      return;
    end

    for (int f = 0; f < frame_total; f++) begin
      frame_tuser[f] = int'(frame_table[8 * f]);
      frame_sent[f] = int'(frame_table[8 * f + 1]);
      frame_first_out[f] = int'(frame_table[8 * f + 2]);
      frame_out_count[f] = int'(frame_table[8 * f + 3]);
      frame_cut[f] = int'(frame_table[8 * f + 4]);
      frame_lines[f] = int'(frame_table[8 * f + 5]);
      frame_lead[f] = int'(frame_table[8 * f + 6]);
      frame_alt[f] = 0;
      frame_accept_first[f] = -1;
      frame_accept_last[f] = -1;
      frame_match[f] = 0;
      frame_out_seen[f] = 0;
      frame_mismatches[f] = 0;
      if (frame_table[8 * f + 7] != f || frame_cut[f] > 2 || frame_lines[f] < 8 || frame_lines[f] > 1024
          || frame_out_count[f] != frame_lines[f] * WIDTH || frame_sent[f] < 1 || frame_sent[f] > frame_out_count[f]
          || frame_tuser[f] + frame_sent[f] > beat_total || frame_first_out[f] + frame_out_count[f] > MAX_BEATS
          || frame_lead[f] > frame_tuser[f]) begin
        fail($sformatf("%s/frames.hex: frame %0d is inconsistent", folder, f));
        return;
      end
      if (set_table[SET_WORDS * f] != frame_lines[f] || set_table[SET_WORDS * f + 1][31:24] != 0) begin
        fail($sformatf("%s/config.hex: frame %0d is missing or inconsistent", folder, f));
        return;
      end
      if (beats[frame_tuser[f]][67:64] != 4'h2 && beats[frame_tuser[f]][67:64] != 4'h3) begin
        fail($sformatf("%s/beats.hex: beat %0d of frame %0d has no tuser", folder, frame_tuser[f], f));
        return;
      end
      if (expect_main[frame_first_out[f]][19:16] != 4'h2 || expect_main[frame_first_out[f] + frame_out_count[f] - 1][19:16] != 4'h1) begin
        fail($sformatf("%s/expect.hex: frame %0d does not start with tuser and end with tlast", folder, f));
        return;
      end

      // Output count of a cut frame: pixel n leaves at position OUTPUT_LAG + n + D.
      frame_max_out[f] = frame_cut[f] == 0 ? frame_out_count[f] : clamp(frame_sent[f] - OUTPUT_LAG, 0, frame_out_count[f]);
      frame_min_out[f] = frame_cut[f] == 0 ? frame_out_count[f] :
                      frame_cut[f] == 1 ? clamp(frame_sent[f] - OUTPUT_LAG - LAG_SPREAD, 0, frame_out_count[f]) : 0;
    end

    for (int i = 0; i < beat_total; i++)
      if (beats[i][67:66] != 2'b00) begin
        fail($sformatf("%s/beats.hex has no valid entry for beat %0d", folder, i));
        return;
      end
    for (int f = 0; f < frame_total; f++)
      for (int i = frame_first_out[f]; i < frame_first_out[f] + frame_out_count[f]; i++)
        if (expect_main[i][19:18] != 2'b00) begin
          fail($sformatf("%s/expect.hex has no valid entry for beat %0d", folder, i));
          return;
        end

    note($sformatf("vectors %s: %0d beats, %0d frames, final STATUS %0d", folder, beat_total, frame_total, status_expected));
    loaded = 1;
  endtask

  // A second case with the same beats and other sets for some frames. A
  // frame whose set differs may match either expectation, but one whole.
  task automatic read_alternative(input string name, output bit loaded);
    string folder = {vector_root, "/", name};
    int differing = 0;
    loaded = 0;

    for (int i = 0; i < MAX_BEATS; i++)
      expect_alt[i] = 20'hFFFFF;
    foreach (frame_table_alt[i])
      frame_table_alt[i] = 32'hFFFF_FFFF;
    foreach (set_table_alt[i])
      set_table_alt[i] = 32'hFFFF_FFFF;
    $readmemh({folder, "/frames.hex"}, frame_table_alt);
    $readmemh({folder, "/config.hex"}, set_table_alt);
    $readmemh({folder, "/expect.hex"}, expect_alt);

    for (int i = 0; i < 8 * frame_total; i++)
      if (frame_table_alt[i] != frame_table[i]) begin
        fail($sformatf("%s/frames.hex differs from the main case", folder));
        return;
      end
    for (int f = 0; f < frame_total; f++) begin
      if (set_table_alt[SET_WORDS * f] != frame_lines[f] || set_table_alt[SET_WORDS * f + 1][31:24] != 0) begin
        fail($sformatf("%s/config.hex: frame %0d is missing or inconsistent", folder, f));
        return;
      end
      for (int j = 0; j < SET_WORDS; j++)
        if (set_table_alt[f * SET_WORDS + j] != set_table[f * SET_WORDS + j])
          frame_alt[f] = 1;
      if (frame_alt[f])
        differing++;
      for (int i = frame_first_out[f]; i < frame_first_out[f] + frame_out_count[f]; i++)
        if (expect_alt[i][19:18] != 2'b00) begin
          fail($sformatf("%s/expect.hex has no valid entry for beat %0d", folder, i));
          return;
        end
    end
    note($sformatf("alternative vectors %s: %0d frames with another set", folder, differing));
    loaded = 1;
  endtask

  // Watchdog budget: every beat, a flush per whole frame and room for the
  // register traffic, with stalls stretching the stream by the given factor.
  function automatic longint run_budget(input int slowdown);
    longint total = 40000;
    for (int f = 0; f < frame_total; f++)
      total += slowdown * (frame_lead[f] + frame_sent[f] + (frame_cut[f] == 0 ? BLANKING : 0)) + 3000;
    return total;
  endfunction

  // A case that cannot be read leaves nothing to send or expect.
  task automatic load_vectors(input string name, input string alternative, output bit loaded);
    read_vectors(name, loaded);
    if (loaded && alternative != "")
      read_alternative(alternative, loaded);
    if (!loaded) begin
      beat_total = 0;
      frame_total = 0;
    end
  endtask

  function automatic int frame_begin(input int f);
    return frame_tuser[f] - frame_lead[f];
  endfunction

  function automatic int frame_end(input int f);
    return frame_tuser[f] + frame_sent[f];
  endfunction

  // PIXEL SOURCE
  int  source_index = 0;        // next beat to offer
  int  source_limit = 0;        // beats below this index may be offered
  int  source_presented = 0;
  bit  source_taken = 0;
  int  source_gap_percent = 0;
  int  source_gap = 0;
  int  source_blanking = 0;     // clocks without tvalid before a tuser beat
  int  source_idle = 0;
  bit  source_wait_ready = 0;   // first beat only when s_axis_tready is high
  int  source_last_pause = 0;   // clocks without tvalid before each whole frame's last beat
  bit  source_started = 0;

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    forever begin
      @(posedge clk);
      #(drive_ns);
      drive_source();
    end
  end

  function automatic void drive_source();
    bit offer;
    if (s_axis_tvalid && !source_taken)
      return;
    if (source_taken) begin
      source_taken = 0;
      source_idle = 0;
    end

    offer = source_index < source_limit;
    if (offer && source_gap > 0) begin
      source_gap--;
      offer = 0;
    end else if (offer && source_gap_percent > 0 && next_random(source_random) % 100 < source_gap_percent) begin
      source_gap = next_random(source_random) % 16 == 0 ? 20 + next_random(source_random) % 200 : next_random(source_random) % 6;
      offer = 0;
    end
    if (offer && source_blanking > 0 && source_started && beats[source_index][65] && source_idle < source_blanking)
      offer = 0;
    if (offer && source_wait_ready && !source_started && !s_axis_tready)
      offer = 0;
    if (offer && source_last_pause > 0 && source_idle < source_last_pause && last_beat_of_frame(source_index))
      offer = 0;

    if (offer) begin
      s_axis_tvalid = 1'b1;
      s_axis_tuser = beats[source_index][65];
      s_axis_tlast = beats[source_index][64];
      s_axis_tdata = beats[source_index][63:0];
      source_presented = source_index;
      source_started = 1;
    end else begin
      // Junk on the idle bus, tuser included, so a beat taken without tvalid shows.
      s_axis_tvalid = 1'b0;
      s_axis_tdata = {next_random(junk_random), next_random(junk_random)};
      s_axis_tuser = next_random(junk_random) % 4 == 0;
      s_axis_tlast = next_random(junk_random) % 4 == 0;
      source_idle++;
    end
  endfunction

  function automatic bit last_beat_of_frame(input int index);
    for (int f = 0; f < frame_total; f++)
      if (frame_cut[f] == 0 && index == frame_tuser[f] + frame_lines[f] * WIDTH - 1)
        return 1;
    return 0;
  endfunction

  task automatic wait_sent(input int limit);
    while (source_index < limit)
      step();
  endtask

  task automatic send(input int limit);
    source_limit = limit;
    wait_sent(limit);
  endtask

  task automatic wait_frame_taken(input int f);
    while (in_frame < f)
      step();
  endtask

  // WEIGHT SINK
  int sink_mode = 0;   // 0 always ready, 1 random stalls
  int sink_run = 0;

  initial begin
    m_axis_tready = 1'b0;
    forever begin
      @(posedge clk);
      #(drive_ns);
      case (sink_mode)
        0: m_axis_tready = 1'b1;
        default: begin
          if (sink_run > 0) begin
            sink_run--;
          end else begin
            int unsigned draw = next_random(sink_random) % 100;
            m_axis_tready = !m_axis_tready;
            if (m_axis_tready)
              sink_run = 1 + next_random(sink_random) % 60;
            else if (draw < 70)
              sink_run = next_random(sink_random) % 8;
            else if (draw < 92)
              sink_run = 20 + next_random(sink_random) % 80;
            else
              sink_run = 200 + next_random(sink_random) % 500;  // longer than any FIFO
          end
        end
      endcase
    end
  end

  // CORE MONITOR
  int       core_low_edges = 0;       // edges seen with rst_n low in the last pulse
  int       core_high_edges = 1000;   // edges seen with rst_n high since then
  bit       core_pin_high = 1;
  bit       core_window = 0;          // no port may hand over a beat at this edge
  bit       core_armed = 0;
  longint   core_release_cycle = 0;   // first edge that saw rst_n high again
  int       core_resets = 0;
  bit       ready_watch = 0;          // s_axis_tready must hold high while tvalid stays low

  int       in_frame = -1;            // last frame whose tuser beat was accepted
  int       in_beats = 0;
  longint   tvalid_cycles = 0;
  longint   last_accept_cycle = 0;
  bit       flush_pending = 0;
  int       flush_frame = 0;
  bit       out_stalled = 0;
  logic [17:0] out_last = '0;

  int       window_frame = -1;
  int       window_first = 0;
  int       window_last = 0;
  real      full_start_ns = -1.0;
  real      full_end_ns = -1.0;

  always @(posedge clk) begin
    cycle++;
    track_core_reset();
    if (core_armed) begin
      core_protocol();
      check_ready_release();
      check_last_ready();
      if (s_axis_tvalid && s_axis_tready)
        take_input();
      if (m_axis_tvalid && m_axis_tready)
        take_output({m_axis_tuser, m_axis_tlast, m_axis_tdata});
    end
    if (s_axis_tvalid)
      tvalid_cycles++;
    out_stalled = m_axis_tvalid && !m_axis_tready;
    out_last = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (budget > 0 && cycle > budget && !finished) begin
      $display("ERROR watchdog: the run passed its budget of %0d cycles", budget);
      fail($sformatf("watchdog: the run passed its budget of %0d cycles", budget));
      finish_run();
    end
  end

  // The synchronizer takes the pin on the first edge, blocks the ports after
  // the second and resets the logic on the third. At release the logic
  // leaves reset on the third edge and the ports may hand over from the fifth.
  function automatic void track_core_reset();
    if (!rst_n) begin
      if (core_pin_high)
        core_low_edges = 0;
      core_pin_high = 0;
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (!core_pin_high)
        core_release_cycle = cycle;
      core_pin_high = 1;
      if (core_high_edges < 1000)
        core_high_edges++;
    end
    core_window = core_low_edges >= 3 && (!rst_n || core_high_edges <= 4);
    if (!rst_n && core_low_edges == 3) begin
      core_resets++;
      flush_pending = 0;
      if (core_armed)
        scoreboard_reset();
    end
    if (core_window)
      core_armed = 1;
  endfunction

  function automatic void core_protocol();
    if (core_window) begin
      checks++;
      if (s_axis_tready || m_axis_tvalid)
        fail($sformatf("core in reset: s_axis_tready %0b, m_axis_tvalid %0b", s_axis_tready, m_axis_tvalid));
      if (s_axis_tvalid && s_axis_tready)
        fail("s_axis beat accepted while the core is in reset");
      if (m_axis_tvalid && m_axis_tready)
        fail("m_axis beat sent while the core is in reset");
    end else if (rst_n && out_stalled) begin
      checks++;
      if (!m_axis_tvalid)
        fail("m_axis_tvalid fell before its beat was taken");
      else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} != out_last)
        fail($sformatf("m_axis beat changed from 0x%05h to 0x%05h while waiting for tready", out_last,
                       {m_axis_tuser, m_axis_tlast, m_axis_tdata}));
    end
  endfunction

  // After a full-length pulse the pin is seen high on edge 1. The synchronizer
  // flops take it on edges 1 and 2, the logic leaves reset on edge 3 and the
  // ready flop sets on edge 4, so s_axis_tready is sampled high from edge 5
  // on whether or not a beat is offered.
  function automatic void check_ready_release();
    if (!rst_n) begin
      ready_watch = 0;
      return;
    end
    if (core_low_edges >= RESET_EDGES && core_high_edges == 5) begin
      checks++;
      if (!s_axis_tready)
        fail($sformatf("s_axis_tready low on edge 5 after the core reset released (tvalid %0b), expected high",
                       s_axis_tvalid));
      ready_watch = !s_axis_tvalid;
    end else if (ready_watch) begin
      if (s_axis_tvalid) begin
        ready_watch = 0;
      end else begin
        checks++;
        if (!s_axis_tready)
          fail($sformatf("s_axis_tready fell %0d edges after the core reset released with tvalid low throughout",
                         core_high_edges));
        ready_watch = s_axis_tready;
      end
    end
  endfunction

  // While a whole frame's last beat is due and no beat is offered, s_axis_tready is low for
  // one cycle after each cycle in which it was high. With the sink always ready the skid
  // buffer has room, so ready is high again after each low cycle, and it alternates.
  bit       last_ready_watch = 0;
  bit       last_due_before = 0;      // the last beat was due in the cycle before, with no beat offered
  bit       last_ready_before = 0;
  int       last_ready_checks = 0;

  function automatic void check_last_ready();
    bit due = last_ready_watch && rst_n && in_frame >= 0 && !flush_pending && frame_cut[in_frame] == 0
              && source_index == frame_tuser[in_frame] + frame_lines[in_frame] * WIDTH - 1;
    if (due && last_due_before) begin
      checks++;
      last_ready_checks++;
      if (s_axis_tready == last_ready_before)
        fail($sformatf("last beat of frame %0d due: s_axis_tready %0b in two cycles in a row with no beat offered, expected it to alternate",
                       in_frame, s_axis_tready));
    end
    last_due_before = due && !s_axis_tvalid;
    last_ready_before = s_axis_tready;
  endfunction

  function automatic void take_input();
    int index = source_presented;
    int position;
    source_index = index + 1;
    source_taken = 1;
    in_beats++;

    // s_axis_tready is low through the flush.
    if (flush_pending) begin
      checks++;
      if (cycle - last_accept_cycle <= FLUSH)
        fail($sformatf("beat %0d accepted %0d cycles after the last beat of frame %0d, inside its flush",
                       index, cycle - last_accept_cycle, flush_frame));
      flush_pending = 0;
    end
    last_accept_cycle = cycle;

    if (in_frame + 1 < frame_total && index == frame_tuser[in_frame + 1]) begin
      in_frame++;
      frame_accept_first[in_frame] = cycle;
    end
    if (in_frame < 0)
      return;
    position = index - frame_tuser[in_frame];
    if (position < 0 || position >= frame_sent[in_frame])
      return;
    if (position % WIDTH == WIDTH - 1)
      check_latency(in_frame, position / WIDTH);
    if (position == frame_lines[in_frame] * WIDTH - 1) begin
      frame_accept_last[in_frame] = cycle;
      flush_pending = 1;
      flush_frame = in_frame;
    end
    if (in_frame == window_frame && position == window_first)
      full_start_ns = $realtime;
    if (in_frame == window_frame && position == window_last)
      full_end_ns = $realtime;
  endfunction

  // Output row r has left before the last beat of input row r + 15 is accepted.
  function automatic void check_latency(input int f, input int input_row);
    int row = input_row - 15;
    bit done;
    if (row < 0)
      return;
    done = out_frame > f || (out_frame == f && out_offset >= (row + 1) * WIDTH);
    checks++;
    if (!done)
      fail($sformatf("latency: output row %0d of frame %0d unfinished (%0d beats of the frame out) when input row %0d ended",
                     row, f, out_frame == f ? out_offset : 0, input_row));
  endfunction

  // SCOREBOARD
  int       out_frame = 0;
  int       out_offset = 0;
  bit [1:0] out_mask = 2'b01;
  bit       out_overrun = 0;
  int       out_beats = 0;
  int       frames_checked = 0;

  function automatic void open_frame();
    out_offset = 0;
    out_overrun = 0;
    if (out_frame < frame_total)
      out_mask = frame_alt[out_frame] ? 2'b11 : 2'b01;
  endfunction

  // Frames abandoned by tuser before any output leaves send nothing.
  function automatic void skip_silent();
    while (out_frame < frame_total && out_offset == 0 && frame_cut[out_frame] == 1 && frame_max_out[out_frame] == 0) begin
      frame_out_seen[out_frame] = 0;
      frame_match[out_frame] = 0;
      out_frame++;
      open_frame();
    end
  endfunction

  function automatic void close_frame();
    int f = out_frame;
    checks++;
    if (out_offset < frame_min_out[f] || out_offset > frame_max_out[f])
      fail($sformatf("frame %0d ended after %0d output beats, expected %0d to %0d", f, out_offset, frame_min_out[f],
                     frame_max_out[f]));
    if (frame_mismatches[f] > 0)
      $display("ERROR frame %0d: %0d of its %0d output beats differ from the expected", f, frame_mismatches[f], out_offset);
    frame_out_seen[f] = out_offset;
    frame_match[f] = out_mask;
    frames_checked++;
    out_frame++;
    open_frame();
  endfunction

  function automatic void mismatch(input string message);
    frame_mismatches[out_frame]++;
    if (frame_mismatches[out_frame] <= 3)
      fail(message);
    else
      errors++;
  endfunction

  function automatic void take_output(input logic [17:0] beat);
    int       index;
    bit [1:0] mask;
    out_beats++;
    skip_silent();
    if (out_frame < frame_total && frame_cut[out_frame] == 1 && out_offset > 0 && beat[17]) begin
      close_frame();
      skip_silent();
    end
    checks++;
    if (out_frame >= frame_total) begin
      fail($sformatf("output beat 0x%05h after the last expected frame", beat));
      return;
    end

    index = frame_first_out[out_frame] + out_offset;
    mask = out_mask & {frame_alt[out_frame] && beat == expect_alt[index][17:0], beat == expect_main[index][17:0]};
    if (mask == 0)
      mismatch($sformatf("frame %0d output beat %0d (row %0d, column %0d): expected tuser %0b tlast %0b data 0x%04h%s, seen tuser %0b tlast %0b data 0x%04h",
                     out_frame, out_offset, out_offset / WIDTH, out_offset % WIDTH, expect_main[index][17],
                     expect_main[index][16], expect_main[index][15:0],
                     frame_alt[out_frame] ? $sformatf(" or 0x%04h", expect_alt[index][15:0]) : "",
                     beat[17], beat[16], beat[15:0]));
    else
      out_mask = mask;
    out_offset++;

    if (!out_overrun && out_offset > frame_max_out[out_frame]) begin
      out_overrun = 1;
      fail($sformatf("frame %0d sent more than %0d output beats before it was abandoned", out_frame,
                     frame_max_out[out_frame]));
    end
    if (out_offset == frame_out_count[out_frame])
      close_frame();
  endfunction

  // A core reset empties the output FIFO: every frame taken so far is over.
  function automatic void scoreboard_reset();
    skip_silent();
    while (out_frame < frame_total && out_frame <= in_frame) begin
      close_frame();
      skip_silent();
    end
  endfunction

  function automatic void scoreboard_final();
    skip_silent();
    while (out_frame < frame_total) begin
      close_frame();
      skip_silent();
    end
  endfunction

  task automatic wait_frame_out(input int f);
    while (out_frame <= f)
      step();
  endtask

  // REGISTER PORT MONITOR
  int          axil_low_edges = 0;
  int          axil_high_edges = 1000;
  bit          axil_pin_high = 1;
  bit          axil_window = 0;
  bit          axil_armed = 0;
  longint      axil_release_edge = 0;
  int          axil_resets = 0;

  int unsigned aw_total = 0;
  int unsigned w_total = 0;
  int unsigned b_total = 0;
  int unsigned ar_total = 0;
  int unsigned r_total = 0;
  int unsigned write_total = 0;
  longint      ar_edge = 0;
  longint      write_edge = 0;
  longint      read_load_edge = 0;   // edge that loaded the latest read data
  longint      write_load_edge = 0;  // edge on which the latest write took effect
  logic [1:0]  b_seen = OKAY;
  logic [31:0] r_seen = 0;
  logic [1:0]  r_resp_seen = OKAY;
  logic [2:0]  status_seen = 0;      // every sticky bit that a STATUS read has shown

  // Expected register contents, changed on the edge that completes a write.
  logic [31:0] shadow [32];
  bit          aw_held = 0;
  bit          w_held = 0;
  logic [11:0] aw_held_address;
  logic [31:0] w_held_data;
  logic [3:0]  w_held_strobes;
  int          writes_open = 0;
  logic [1:0]  b_expected = OKAY;

  logic [11:0] read_address [8];
  logic [31:0] read_value [8];
  logic [31:0] read_mask [8];
  logic [1:0]  read_resp [8];
  int          read_head = 0;
  int          read_count = 0;

  bit          b_stalled = 0;
  bit          r_stalled = 0;
  bit          b_before = 0;
  bit          r_before = 0;
  logic [1:0]  b_last = 0;
  logic [33:0] r_last = 0;

  function automatic int register_kind(input logic [11:0] address);
    if (address[11:7] != 0)
      return KIND_NONE;
    case (address[6:2])
      5'd0: return KIND_ID;
      5'd1: return KIND_CTRL;
      5'd2: return KIND_STATUS;
      5'd3: return KIND_LINES;
      5'd4: return KIND_GAINS;
      default: return address[6] ? KIND_CURVE : KIND_NONE;
    endcase
  endfunction

  function automatic logic [31:0] writable(input int kind);
    case (kind)
      KIND_LINES: return 32'h0000_07FC;
      KIND_GAINS: return 32'h00FF_FFFF;
      KIND_CURVE: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void shadow_reset();
    foreach (shadow[i])
      shadow[i] = 0;
    shadow[3] = LINES_RESET;
    shadow[4] = GAINS_RESET;
    for (int k = 0; k < 16; k++)
      shadow[16 + k] = CURVE_RESET[k];
  endfunction

  initial shadow_reset();

  always @(posedge s_axil_aclk) begin
    axil_cycle++;
    track_axil_reset();
    if (axil_armed)
      axil_check();
    // The block loads the response on the edge where its valid rises, which
    // the monitor sees one edge later.
    if (s_axil_rvalid && !r_before)
      read_load_edge = axil_cycle - 1;
    if (s_axil_bvalid && !b_before)
      write_load_edge = axil_cycle - 1;
    r_before = s_axil_rvalid;
    b_before = s_axil_bvalid;
    b_stalled = s_axil_bvalid && !s_axil_bready;
    r_stalled = s_axil_rvalid && !s_axil_rready;
    b_last = s_axil_bresp;
    r_last = {s_axil_rresp, s_axil_rdata};
  end

  function automatic void track_axil_reset();
    if (!s_axil_aresetn) begin
      if (axil_pin_high)
        axil_low_edges = 0;
      axil_pin_high = 0;
      axil_low_edges++;
      axil_high_edges = 0;
    end else begin
      if (!axil_pin_high)
        axil_release_edge = axil_cycle;
      axil_pin_high = 1;
      if (axil_high_edges < 1000)
        axil_high_edges++;
    end
    axil_window = axil_low_edges >= 3 && (!s_axil_aresetn || axil_high_edges <= 4);
    if (!s_axil_aresetn && axil_low_edges == 3) begin
      // Registers return to reset values and transfers in progress are dropped.
      axil_resets++;
      shadow_reset();
      aw_held = 0;
      w_held = 0;
      writes_open = 0;
      read_count = 0;
    end
    if (axil_window)
      axil_armed = 1;
  endfunction

  function automatic void axil_check();
    bit aw = s_axil_awvalid && s_axil_awready;
    bit w = s_axil_wvalid && s_axil_wready;
    bit b = s_axil_bvalid && s_axil_bready;
    bit ar = s_axil_arvalid && s_axil_arready;
    bit r = s_axil_rvalid && s_axil_rready;

    if (axil_window) begin
      checks++;
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
        fail($sformatf("register port in reset: awready %0b wready %0b arready %0b bvalid %0b rvalid %0b",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      if (aw || w || b || ar || r)
        fail("AXI4-Lite handshake while the register port is in reset");
      return;
    end

    // Responses hold until taken.
    if (b_stalled) begin
      checks++;
      if (!s_axil_bvalid || s_axil_bresp != b_last)
        fail("bvalid fell or bresp changed before bready");
    end
    if (r_stalled) begin
      checks++;
      if (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != r_last)
        fail("rvalid fell or the read data changed before rready");
    end

    if (s_axil_bvalid) begin
      checks++;
      if (writes_open == 0)
        fail("bvalid without a completed write");
    end
    if (b && writes_open > 0) begin
      writes_open--;
      if (s_axil_bresp != b_expected)
        fail($sformatf("write response %0d, expected %0d", s_axil_bresp, b_expected));
    end
    if (b) begin
      b_total++;
      b_seen = s_axil_bresp;
    end

    if (s_axil_rvalid) begin
      checks++;
      if (read_count == 0)
        fail("rvalid without a read");
    end
    if (r && read_count > 0) begin
      take_read();
    end
    if (r) begin
      r_total++;
      r_seen = s_axil_rdata;
      r_resp_seen = s_axil_rresp;
    end

    // A second write waits until the first response is taken.
    if (aw || w) begin
      checks++;
      if (writes_open > 0 || (aw && aw_held) || (w && w_held))
        fail("a second write was accepted before the response of the first was taken");
    end

    // A read on the edge of a write returns the value from before it.
    if (ar) begin
      expect_read(s_axil_araddr);
      ar_total++;
      ar_edge = axil_cycle;
    end
    if (aw) begin
      aw_held = 1;
      aw_held_address = s_axil_awaddr;
      aw_total++;
    end
    if (w) begin
      w_held = 1;
      w_held_data = s_axil_wdata;
      w_held_strobes = s_axil_wstrb;
      w_total++;
    end
    if (aw_held && w_held) begin
      apply_write(aw_held_address, w_held_data, w_held_strobes);
      aw_held = 0;
      w_held = 0;
      writes_open++;
      write_total++;
      write_edge = axil_cycle;
    end
  endfunction

  function automatic void expect_read(input logic [11:0] address);
    int slot = (read_head + read_count) % 8;
    read_address[slot] = address;
    read_resp[slot] = OKAY;
    read_mask[slot] = 32'hFFFF_FFFF;
    case (register_kind(address))
      KIND_NONE: begin
        read_value[slot] = 0;
        read_resp[slot] = SLVERR;
      end
      KIND_ID: read_value[slot] = ID_VALUE;
      KIND_CTRL: begin
        read_value[slot] = 0;
        read_mask[slot] = 32'hFFFF_FFFE;
      end
      KIND_STATUS: begin
        read_value[slot] = 0;
        read_mask[slot] = ~STATUS_BITS;
      end
      default: read_value[slot] = shadow[address[6:2]];
    endcase
    read_count++;
  endfunction

  function automatic void take_read();
    int slot = read_head;
    read_head = (read_head + 1) % 8;
    read_count--;
    checks++;
    if (s_axil_rresp != read_resp[slot] || (s_axil_rdata & read_mask[slot]) != (read_value[slot] & read_mask[slot]))
      fail($sformatf("read of 0x%03h returned 0x%08h response %0d, expected 0x%08h (mask 0x%08h) response %0d",
                     read_address[slot], s_axil_rdata, s_axil_rresp, read_value[slot], read_mask[slot], read_resp[slot]));
    if (register_kind(read_address[slot]) == KIND_STATUS)
      status_seen |= s_axil_rdata[2:0];
  endfunction

  function automatic void apply_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes);
    int          kind = register_kind(address);
    logic [31:0] mask = writable(kind) & {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
    b_expected = kind == KIND_NONE ? SLVERR : OKAY;
    shadow[address[6:2]] = kind == KIND_NONE ? shadow[address[6:2]] : (shadow[address[6:2]] & ~mask) | (data & mask);
  endfunction

  // REGISTER PORT MASTER
  initial begin
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  end

  // A request still waiting for its ready is held across a reset of the
  // register port. Once a handshake has taken place, the reset drops the
  // transfer without a response.
  task automatic axil_write_full(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                 input int aw_delay, input int w_delay, input int b_delay,
                                 output logic [1:0] response);
    int          resets = axil_resets;
    int unsigned aw_start = aw_total;
    int unsigned w_start = w_total;
    int unsigned b_start;
    bit          aw_done = 0;
    bit          w_done = 0;
    int          waited = 0;
    response = NO_RESPONSE;

    while (!(aw_done && w_done)) begin
      if (!aw_done && waited >= aw_delay) begin
        s_axil_awaddr = address;
        s_axil_awvalid = 1'b1;
      end
      if (!w_done && waited >= w_delay) begin
        s_axil_wdata = data;
        s_axil_wstrb = strobes;
        s_axil_wvalid = 1'b1;
      end
      astep();
      waited++;
      if (!aw_done && aw_total != aw_start) begin
        aw_done = 1;
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 12'(next_random(junk_random));
      end
      if (!w_done && w_total != w_start) begin
        w_done = 1;
        s_axil_wvalid = 1'b0;
        s_axil_wdata = next_random(junk_random);
        s_axil_wstrb = 4'(next_random(junk_random));
      end
      if (axil_resets != resets && (aw_done || w_done) || waited > aw_delay + w_delay + AXI_TIMEOUT) begin
        if (axil_resets == resets)
          fail($sformatf("write to 0x%03h: awready or wready missing for %0d cycles", address, AXI_TIMEOUT));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        return;
      end
      resets = axil_resets;
    end

    b_start = b_total;
    repeat (b_delay) astep();
    s_axil_bready = 1'b1;
    waited = 0;
    do begin
      astep();
      waited++;
    end while (b_total == b_start && axil_resets == resets && waited < AXI_TIMEOUT);
    s_axil_bready = 1'b0;
    if (b_total != b_start)
      response = b_seen;
    else if (axil_resets == resets)
      fail($sformatf("write to 0x%03h: no response for %0d cycles", address, AXI_TIMEOUT));
  endtask

  task automatic axil_read_full(input logic [11:0] address, input int r_delay, output logic [31:0] data,
                                output logic [1:0] response);
    int          resets = axil_resets;
    int unsigned ar_start = ar_total;
    int unsigned r_start = r_total;
    int          waited = 0;
    data = 32'hDEAD_BEEF;
    response = NO_RESPONSE;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do begin
      astep();
      waited++;
      resets = axil_resets;
    end while (ar_total == ar_start && waited < AXI_TIMEOUT);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 12'(next_random(junk_random));
    if (ar_total == ar_start) begin
      fail($sformatf("read of 0x%03h: arready missing for %0d cycles", address, AXI_TIMEOUT));
      return;
    end

    repeat (r_delay) astep();
    s_axil_rready = 1'b1;
    waited = 0;
    do begin
      astep();
      waited++;
    end while (r_total == r_start && axil_resets == resets && waited < AXI_TIMEOUT);
    s_axil_rready = 1'b0;
    if (r_total != r_start) begin
      data = r_seen;
      response = r_resp_seen;
    end else if (axil_resets == resets) begin
      fail($sformatf("read of 0x%03h: no data for %0d cycles", address, AXI_TIMEOUT));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axil_write_full(address, data, 4'hF, 0, 0, 0, response);
  endtask

  task automatic reg_write_strobes(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes);
    logic [1:0] response;
    axil_write_full(address, data, strobes, 0, 0, 0, response);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read_full(address, 0, data, response);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string what);
    logic [31:0] value;
    reg_read(address, value);
    checks++;
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: 0x%03h read 0x%08h, expected 0x%08h under mask 0x%08h", what, address, value, expected, mask));
  endtask

  task automatic expect_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
    expect_register(ADDR_STATUS, expected, mask, what);
  endtask

  function automatic logic [11:0] set_address(input int word);
    return word == 0 ? ADDR_LINES : word == 1 ? ADDR_GAINS : ADDR_CURVE + 12'(4 * (word - 2));
  endfunction

  task automatic program_set(input int f);
    for (int word = 0; word < SET_WORDS; word++)
      reg_write(set_address(word), set_table[f * SET_WORDS + word]);
  endtask

  // The complement of a frame's set, with a legal height.
  task automatic program_inverse(input int f);
    reg_write(ADDR_LINES, 32'h10);
    for (int word = 1; word < SET_WORDS; word++)
      reg_write(set_address(word), ~set_table[f * SET_WORDS + word]);
  endtask

  task automatic commit();
    reg_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic read_all_registers();
    logic [31:0] value;
    for (int word = 0; word < 32; word++)
      if (register_kind(12'(4 * word)) != KIND_NONE)
        reg_read(12'(4 * word), value);
  endtask

  // Polls STATUS after the last beat of frame f: BUSY must hold through the
  // flush and fall within the minimum blanking.
  task automatic wait_flush_end(input int f, input bit bounded);
    logic [31:0] value;
    longint      seen;
    longint      elapsed;
    do begin
      reg_read(ADDR_STATUS, value);
      seen = core_edge(read_load_edge);
      elapsed = seen - frame_accept_last[f];
      checks++;
      if (value[9] && !value[8])
        fail($sformatf("STATUS 0x%03h: FLUSH without BUSY", value));
      if (!value[8] && elapsed < FLUSH)
        fail($sformatf("frame %0d: BUSY fell %0d cycles after its last beat, before the flush of %0d positions", f,
                       elapsed, FLUSH));
      if (bounded && value[8] && elapsed > BLANKING + 16)
        fail($sformatf("frame %0d: still BUSY %0d cycles after its last beat", f, elapsed));
    end while (value[8] && (!bounded || elapsed <= BLANKING + 16) && !finished);
  endtask

  // RESETS
  // Each pin is held low for exactly five rising edges of its own clock.
  task automatic pulse_reset(input bit core, input bit axil);
    if (core)
      rst_n = 1'b0;
    if (axil)
      s_axil_aresetn = 1'b0;
    fork
      begin
        if (core) begin
          repeat (RESET_EDGES) @(posedge clk);
          #(skew_ns);
          rst_n = 1'b1;
        end
      end
      begin
        if (axil) begin
          repeat (RESET_EDGES) @(posedge s_axil_aclk);
          #(skew_ns);
          s_axil_aresetn = 1'b1;
        end
      end
    join
  endtask

  // The pin falls and rises exactly on rising edges of clk, six periods apart,
  // so at least five edges see it low whichever way the synchronizer takes an
  // edge. s_axis_tready is read a skew after each edge, with edge 0 the one
  // under the pin's change: it must shut after edge 1 or 2 and set again after
  // edge 3 or 4 of the release, with the stream idle throughout.
  task automatic edge_reset();
    int shut_edge = -1;
    int open_edge = -1;
    check(s_axis_tready && !s_axis_tvalid && !m_axis_tvalid,
          $sformatf("edge reset: s_axis_tready %0b, s_axis_tvalid %0b, m_axis_tvalid %0b before the reset, expected idle",
                    s_axis_tready, s_axis_tvalid, m_axis_tvalid));
    @(negedge clk);
    #(period_ns / 2.0);
    rst_n = 1'b0;
    #(skew_ns);
    for (int k = 0; k < 6; k++) begin
      if (shut_edge < 0 && !s_axis_tready)
        shut_edge = k;
      if (k < 5)
        #(period_ns);
    end
    #(period_ns - skew_ns);
    rst_n = 1'b1;
    #(skew_ns);
    for (int k = 0; k < 8; k++) begin
      if (open_edge < 0 && s_axis_tready)
        open_edge = k;
      #(period_ns);
    end
    check(shut_edge == 1 || shut_edge == 2,
          $sformatf("edge reset: s_axis_tready shut after edge %0d of the fall, expected 1 or 2", shut_edge));
    check(open_edge == 3 || open_edge == 4,
          $sformatf("edge reset: s_axis_tready set after edge %0d of the rise, expected 3 or 4", open_edge));
    note($sformatf("edge reset: s_axis_tready shut after edge %0d of the fall and set after edge %0d of the rise",
                   shut_edge, open_edge));
    wait_released();
  endtask

  task automatic wait_released();
    while (!(rst_n && s_axil_aresetn && core_high_edges >= 5 && axil_high_edges >= 5))
      step();
  endtask

  // Offers made here are first sampled on the third edge of a reset pulse,
  // where the port must already be shut, and wait there for the release.
  task automatic wait_core_shut();
    wait (!rst_n);
    repeat (2) @(posedge clk);
    #(skew_ns);
  endtask

  task automatic wait_axil_shut();
    wait (!s_axil_aresetn);
    repeat (2) @(posedge s_axil_aclk);
    #(skew_ns);
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    wait_cycles(4 * RESET_EDGES);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    wait_released();
  endtask

  // With test_mode high the pins bypass the synchronizers, so the port outputs
  // must fall with the pins before any clock edge. Test mode ends only once
  // both synchronizers hold the low pins, to keep the resets asserted across
  // the switch.
  task automatic test_mode_reset();
    check(s_axis_tready && m_axis_tvalid,
          $sformatf("test mode reset: s_axis_tready %0b and m_axis_tvalid %0b before rst_n fell, expected both high",
                    s_axis_tready, m_axis_tvalid));
    test_mode = 1'b1;
    rst_n = 1'b0;
    #(period_ns / 10.0);
    check(!s_axis_tready && !m_axis_tvalid,
          $sformatf("test mode reset: s_axis_tready %0b and m_axis_tvalid %0b %0.3f ns after rst_n fell, expected both low",
                    s_axis_tready, m_axis_tvalid, period_ns / 10.0));

    check(s_axil_awready && s_axil_wready && s_axil_arready,
          $sformatf("test mode reset: awready %0b wready %0b arready %0b before s_axil_aresetn fell, expected all high",
                    s_axil_awready, s_axil_wready, s_axil_arready));
    s_axil_aresetn = 1'b0;
    #(period_ns / 10.0);
    check(!(s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid),
          $sformatf("test mode reset: awready %0b wready %0b arready %0b bvalid %0b rvalid %0b %0.3f ns after s_axil_aresetn fell, expected all low",
                    s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, period_ns / 10.0));
    note("test mode reset: port outputs fell with the reset pins");

    repeat (2 * RESET_EDGES) @(posedge clk);
    #(skew_ns);
    test_mode = 1'b0;
    pulse_reset(1, 1);
    wait_released();
  endtask

  // The first beat offered across a core reset is taken on the first edge
  // after the ports are released.
  task automatic check_first_beat(input int f);
    wait_frame_taken(f);
    checks++;
    if (frame_accept_first[f] != core_release_cycle + 4)
      fail($sformatf("first beat after the core reset taken at release edge %0d, expected edge 5",
                     frame_accept_first[f] - core_release_cycle + 1));
  endtask

  task automatic check_reset_state(input string what, input bit pending);
    read_all_registers();
    expect_register(ADDR_CTRL, 32'(pending), 32'hFFFF_FFFF, {"CTRL after ", what});
    expect_status(0, STATUS_BITS, {"STATUS after ", what});
  endtask

  // TEST: WORKLOAD
  bit idle_window = 0;  // the register port alone is busy

  // No horizontal blanking, exactly the minimum vertical blanking and an
  // always ready sink, then an idle stretch with the register port busy.
  task automatic run_workload(input string name, input bit figures);
    bit          loaded;
    int          last;
    int          word = 0;
    logic [31:0] value;
    real         idle_start_ns;
    real         idle_end_ns;
    longint      idle_end;
    load_vectors(name, "", loaded);
    if (!loaded)
      return;
    budget = run_budget(1) + 2 * IDLE_CYCLES;
    initial_reset();

    sink_mode = 0;
    program_set(0);
    commit();
    last = frame_total - 1;
    window_frame = last;
    window_first = (frame_lines[last] - 2) * WIDTH;
    window_last = frame_lines[last] * WIDTH - 1;

    source_wait_ready = 1;
    source_blanking = BLANKING;
    source_limit = beat_total;
    for (int f = 1; f < frame_total; f++) begin
      wait_frame_taken(f - 1);
      wait_cycles(100);
      program_set(f);
      commit();
    end
    wait_sent(beat_total);
    wait_frame_out(last);
    wait_flush_end(last, 1);

    idle_start_ns = $realtime;
    idle_end = cycle + IDLE_CYCLES;
    idle_window = 1;
    while (cycle < idle_end) begin
      reg_read(word == 0 ? ADDR_STATUS : word == 1 ? ADDR_ID : set_address(word - 2), value);
      word = (word + 1) % (SET_WORDS + 2);
    end
    idle_window = 0;
    idle_end_ns = $realtime;

    expect_status(32'(status_expected), STATUS_BITS, "STATUS after the workload");
    checks++;
    if (full_start_ns < 0.0 || full_end_ns <= full_start_ns)
      fail("the full-load window was not seen");
    note($sformatf("%0d beats accepted in %0d cycles with tvalid high", in_beats, tvalid_cycles));
    if (figures) begin
      $display("FIGURE pixels_per_kcycle %0d", tvalid_cycles > 0 ? (1000 * longint'(in_beats)) / tvalid_cycles : 0);
      $display("FIGURE full_start_ns %0d", longint'(full_start_ns));
      $display("FIGURE full_end_ns %0d", longint'(full_end_ns));
      $display("FIGURE idle_start_ns %0d", longint'(idle_start_ns));
      $display("FIGURE idle_end_ns %0d", longint'(idle_end_ns));
    end
  endtask

  // TEST: STALLS
  task automatic run_stalls();
    bit loaded;
    load_vectors("stalls", "", loaded);
    if (!loaded)
      return;
    budget = run_budget(4);
    initial_reset();

    sink_mode = 1;
    source_gap_percent = 10 + int'(seed * 7 % 30);
    program_set(0);
    commit();
    source_limit = beat_total;
    for (int f = 1; f < frame_total; f++) begin
      wait_frame_taken(f - 1);
      wait_cycles(100);
      program_set(f);
      commit();
    end
    wait_sent(beat_total);
    wait_frame_out(frame_total - 1);
    sink_mode = 0;
    wait_flush_end(frame_total - 1, 0);
    expect_status(32'(status_expected), STATUS_BITS, "STATUS after the stalled frames");
  endtask

  // TEST: LAST BEAT
  // The source holds back each frame's last beat for LAST_PAUSE clocks with the sink always
  // ready, long enough for the datapath and the output FIFO to go idle.
  localparam int LAST_PAUSE = 40;

  task automatic run_last_beat();
    bit loaded;
    int whole = 0;
    load_vectors("stalls", "", loaded);
    if (!loaded)
      return;
    budget = run_budget(2);
    initial_reset();

    sink_mode = 0;
    source_last_pause = LAST_PAUSE;
    last_ready_watch = 1;
    program_set(0);
    commit();
    source_limit = beat_total;
    for (int f = 1; f < frame_total; f++) begin
      wait_frame_taken(f - 1);
      wait_cycles(100);
      program_set(f);
      commit();
    end
    wait_sent(beat_total);
    wait_frame_out(frame_total - 1);
    wait_flush_end(frame_total - 1, 0);
    last_ready_watch = 0;

    for (int f = 0; f < frame_total; f++)
      whole += frame_cut[f] == 0;
    check(last_ready_checks >= whole * (LAST_PAUSE - 2),
          $sformatf("s_axis_tready checked in %0d cycles of last-beat pauses, expected at least %0d", last_ready_checks,
                    whole * (LAST_PAUSE - 2)));
    expect_status(32'(status_expected), STATUS_BITS, "STATUS after the frames");
  endtask

  // TEST: REGISTERS
  // A write with one handshake far ahead of the other leaves the held index
  // of one request beside the held data of another. The register read back
  // in that gap must still hold its old value.
  task automatic split_write(input logic [11:0] address, input logic [31:0] data, input bit data_first,
                             input logic [11:0] probe, input string what);
    logic [31:0] value;
    logic [31:0] old_value = shadow[probe[6:2]];
    logic [1:0]  response;
    int unsigned first_before = data_first ? w_total : aw_total;
    int unsigned writes_before = write_total;
    fork
      axil_write_full(address, data, 4'hF, data_first ? 6 : 0, data_first ? 0 : 6, 0, response);
      begin
        while ((data_first ? w_total : aw_total) == first_before)
          astep();
        reg_read(probe, value);
        check(write_total == writes_before, $sformatf("%s: the read of 0x%03h ended after the write completed", what, probe));
        check(value == old_value, $sformatf("%s: 0x%03h read 0x%08h before the write completed, expected 0x%08h", what,
                                         probe, value, old_value));
      end
    join
    check(response == OKAY, $sformatf("%s: write response %0d", what, response));
    expect_register(address, shadow[address[6:2]], 32'hFFFF_FFFF, {what, ", after the write"});
    expect_register(probe, shadow[probe[6:2]], 32'hFFFF_FFFF, {what, ", probe after the write"});
  endtask

  // The read data must hold while rready is low, also when a write lands on
  // the register behind it.
  task automatic stalled_read(input logic [11:0] address, input logic [31:0] data, input logic [31:0] old_value,
                              input string what);
    logic [31:0] value;
    logic [1:0]  response;
    fork
      axil_read_full(address, 8, value, response);
      begin
        while (!s_axil_rvalid)
          astep();
        reg_write(address, data);
        check(s_axil_rvalid && !s_axil_rready, {what, ": the write did not complete inside the stalled read"});
      end
    join
    check(response == OKAY && value == old_value,
          $sformatf("%s: stalled read of 0x%03h returned 0x%08h response %0d, expected 0x%08h", what, address, value,
                    response, old_value));
  endtask

  task automatic run_regs();
    bit          loaded;
    logic [31:0] value;
    logic [1:0]  response;
    logic [1:0]  read_response;
    bit          coincided = 0;
    int unsigned writes_before;
    int unsigned b_before;
    int unsigned aw_before;
    int unsigned w_before;
    int          waited;
    logic [11:0] unmapped [9] = '{12'h014, 12'h020, 12'h03C, 12'h080, 12'h0C0, 12'h100, 12'h40C, 12'h810, 12'hFFC};
    load_vectors("regs", "", loaded);
    if (!loaded)
      return;
    budget = 60000;

    // first read offered while the port is in reset
    fork
      initial_reset();
      begin
        wait_axil_shut();
        axil_read_full(ADDR_ID, 0, value, response);
        note($sformatf("first read after reset accepted on AXI4-Lite edge %0d after the release",
                       ar_edge - axil_release_edge + 1));
      end
    join
    check(response == OKAY && value == ID_VALUE, "first read after the reset");

    // reset values, some read with rready held back
    read_all_registers();
    for (int word = 0; word < 5; word++)
      axil_read_full(12'(4 * word), word, value, response);
    expect_register(ADDR_CTRL, 0, 32'hFFFF_FFFF, "CTRL after reset");
    expect_status(0, 32'hFFFF_FFFF, "STATUS after reset");
    reg_read(ADDR_LINES | 12'h3, value);
    reg_read(ADDR_GAINS | 12'h1, value);
    reg_read(ADDR_CURVE + 12'h3E, value);

    // unmapped addresses answer SLVERR and change nothing
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], value);
      axil_write_full(unmapped[i], 32'hFFFF_FFFF, 4'hF, 0, 0, 0, response);
    end
    read_all_registers();

    // read-only fields
    reg_write(ADDR_ID, 32'h1234_5678);
    reg_read(ADDR_ID, value);
    reg_write(ADDR_STATUS, 32'hFFFF_FCF8);
    expect_status(0, 32'hFFFF_FFFF, "STATUS after writing read-only bits");

    // byte strobes
    for (int i = 0; i < 6; i++) begin
      reg_write_strobes(ADDR_GAINS, 32'hA1B2_C3D4 ^ (32'h1111_1111 * i), 4'(1 << (i % 4)));
      reg_read(ADDR_GAINS, value);
    end
    reg_write_strobes(ADDR_GAINS, 32'h0, 4'h0);
    reg_read(ADDR_GAINS, value);
    reg_write_strobes(ADDR_LINES, 32'h0000_0123, 4'b0001);
    reg_read(ADDR_LINES, value);
    reg_write_strobes(ADDR_LINES, 32'h0000_0500, 4'b0010);
    reg_read(ADDR_LINES, value);
    reg_write_strobes(ADDR_LINES, 32'hFFFF_FFFF, 4'b1100);
    reg_read(ADDR_LINES, value);
    reg_write_strobes(ADDR_LINES, 32'hFFFF_FFFF, 4'b1111);
    reg_read(ADDR_LINES, value);
    for (int k = 0; k < 16; k++)
      reg_write(ADDR_CURVE + 12'(4 * k), 32'h5A3C_96E1 ^ (32'h0101_0101 * k));
    reg_write_strobes(ADDR_CURVE + 12'h1C, 32'h0, 4'b0101);
    reg_write_strobes(ADDR_CURVE + 12'h20, 32'hFFFF_FFFF, 4'b1010);
    read_all_registers();

    // CTRL.COMMIT is write-one-to-set on byte 0
    expect_register(ADDR_CTRL, 0, 32'hFFFF_FFFF, "CTRL before a commit");
    reg_write_strobes(ADDR_CTRL, 32'h1, 4'b0000);
    expect_register(ADDR_CTRL, 0, 32'hFFFF_FFFF, "CTRL after a commit without strobes");
    reg_write_strobes(ADDR_CTRL, 32'h1, 4'b1110);
    expect_register(ADDR_CTRL, 0, 32'hFFFF_FFFF, "CTRL after a commit with byte 0 disabled");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_register(ADDR_CTRL, 0, 32'hFFFF_FFFF, "CTRL after writing 0 to COMMIT");
    reg_write_strobes(ADDR_CTRL, 32'h1, 4'b0001);
    expect_register(ADDR_CTRL, 1, 32'hFFFF_FFFF, "CTRL while a commit is pending");
    reg_write(ADDR_CTRL, 32'h0);
    expect_register(ADDR_CTRL, 1, 32'hFFFF_FFFF, "CTRL after writing 0 while pending");

    // core reset alone: the register port keeps working, the copy reloads
    fork
      pulse_reset(1, 0);
      repeat (4) begin
        reg_read(ADDR_GAINS, value);
        reg_write(ADDR_GAINS, value ^ 32'h0001_0203);
      end
    join
    wait_released();
    wait_cycles(4);
    expect_register(ADDR_CTRL, 0, 32'hFFFF_FFFF, "CTRL after the core reset reloaded the copy");

    // register reset alone: a pending commit is cancelled, first read at release
    commit();
    expect_register(ADDR_CTRL, 1, 32'hFFFF_FFFF, "CTRL after a commit");
    fork
      pulse_reset(0, 1);
      begin
        wait_axil_shut();
        reg_read(ADDR_GAINS, value);
      end
    join
    wait_released();
    expect_register(ADDR_CTRL, 0, 32'hFFFF_FFFF, "CTRL after the register reset");
    read_all_registers();

    // write address before, with and after the data
    fork
      axil_write_full(ADDR_GAINS, 32'h0012_3456, 4'hF, 0, 3, 0, response);
      begin
        writes_before = aw_total;
        while (aw_total == writes_before)
          astep();
        reg_read(ADDR_GAINS, value);
      end
    join
    axil_write_full(ADDR_GAINS, 32'h0065_4321, 4'hF, 0, 0, 0, response);
    fork
      axil_write_full(ADDR_GAINS, 32'h00AB_CDEF, 4'hF, 3, 0, 0, response);
      begin
        writes_before = w_total;
        while (w_total == writes_before)
          astep();
        reg_read(ADDR_GAINS, value);
      end
    join
    reg_read(ADDR_GAINS, value);

    // address lines left on FRAME_LINES while a GAINS write arrives data first
    s_axil_awaddr = ADDR_LINES;
    s_axil_araddr = ADDR_LINES;
    axil_write_full(ADDR_GAINS, 32'h0077_0F0C, 4'hF, 4, 0, 0, response);
    read_all_registers();

    // held index and held data from different writes
    expect_register(ADDR_CTRL, 0, 32'hFFFF_FFFF, "CTRL before the split writes");
    for (int word = 0; word < SET_WORDS; word++) begin
      logic [11:0] target = set_address(word);
      logic [11:0] other = set_address((word + 1) % SET_WORDS);
      reg_write(other, ~shadow[target[6:2]]);
      split_write(target, next_random(test_random), 0, target, $sformatf("address ahead of the data to 0x%03h", target));
      split_write(other, ~shadow[target[6:2]], 1, target, $sformatf("data ahead of the address after 0x%03h", target));
    end
    reg_write(ADDR_GAINS, 32'h1);
    split_write(ADDR_CTRL, 32'h0, 0, ADDR_CTRL, "address ahead of the data to CTRL");

    // register writes under a stalled read
    stalled_read(ADDR_LINES, ~shadow[3], shadow[3], "FRAME_LINES");
    stalled_read(ADDR_GAINS, ~shadow[4], shadow[4], "GAINS");
    stalled_read(ADDR_CURVE + 12'h14, ~shadow[21], shadow[21], "CURVE5");
    stalled_read(ADDR_CTRL, 32'h1, 32'h0, "CTRL with a commit");
    expect_register(ADDR_CTRL, 1, 32'hFFFF_FFFF, "CTRL after the commit under a stalled read");

    // read and write of one register on one edge
    for (int offset = -2; offset <= 2; offset++) begin
      fork
        begin
          repeat (offset > 0 ? offset : 0) astep();
          axil_write_full(ADDR_GAINS, 32'h0030_2010 + 32'(offset + 2), 4'hF, 0, 0, 0, response);
        end
        begin
          repeat (offset < 0 ? -offset : 0) astep();
          axil_read_full(ADDR_GAINS, 0, value, read_response);
        end
      join
      if (ar_edge == write_edge)
        coincided = 1;
    end
    check(coincided, "no trial completed a read and a write of GAINS on one edge");

    // a second write waits until the first response is taken
    writes_before = write_total;
    b_before = b_total;
    aw_before = aw_total;
    w_before = w_total;
    s_axil_awaddr = ADDR_GAINS;
    s_axil_wdata = 32'h0011_2233;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    waited = 0;
    while ((s_axil_awvalid || s_axil_wvalid) && waited < AXI_TIMEOUT) begin
      astep();
      waited++;
      if (aw_total != aw_before)
        s_axil_awvalid = 1'b0;
      if (w_total != w_before)
        s_axil_wvalid = 1'b0;
    end
    aw_before = aw_total;
    w_before = w_total;
    s_axil_wdata = 32'h0044_5566;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    repeat (8) begin
      astep();
      if (aw_total != aw_before)
        s_axil_awvalid = 1'b0;
      if (w_total != w_before)
        s_axil_wvalid = 1'b0;
    end
    check(write_total == writes_before + 1 && s_axil_bvalid, "second write taken while the first response waits");
    s_axil_bready = 1'b1;
    waited = 0;
    while ((s_axil_awvalid || s_axil_wvalid || b_total < b_before + 2) && waited < AXI_TIMEOUT) begin
      astep();
      waited++;
      if (aw_total != aw_before)
        s_axil_awvalid = 1'b0;
      if (w_total != w_before)
        s_axil_wvalid = 1'b0;
    end
    s_axil_bready = 1'b0;
    check(b_total == b_before + 2 && write_total == writes_before + 2, "both writes completed after bready");
    reg_read(ADDR_GAINS, value);

    // W1C of the sticky status bits
    program_set(0);
    commit();
    send(frame_tuser[0]);
    wait_cycles(20);
    expect_status(DROPPED, STATUS_BITS, "STATUS after beats without tuser");
    reg_write_strobes(ADDR_STATUS, DROPPED, 4'b0000);
    expect_status(DROPPED, STATUS_BITS, "STATUS after a clear without strobes");
    reg_write(ADDR_STATUS, ~DROPPED);
    expect_status(DROPPED, STATUS_BITS, "STATUS after clearing other bits");
    reg_write(ADDR_STATUS, DROPPED);
    expect_status(0, STATUS_BITS, "STATUS after clearing DROPPED");
    send(frame_end(0));
    wait_cycles(20);
    expect_status(BUSY | LINE_ERR, STATUS_BITS, "STATUS in a frame with an early tlast");
    send(frame_end(1));
    wait_cycles(20);
    expect_status(BUSY | LINE_ERR | ABORT, STATUS_BITS, "STATUS after a tuser in mid-frame");
    reg_write(ADDR_STATUS, LINE_ERR);
    expect_status(BUSY | ABORT, STATUS_BITS, "STATUS after clearing LINE_ERR");
    reg_write(ADDR_STATUS, ABORT);
    expect_status(BUSY, STATUS_BITS, "STATUS after clearing ABORT");
    pulse_reset(1, 0);
    wait_released();
    expect_status(32'(status_expected), STATUS_BITS, "STATUS after the core reset");
  endtask

  // TEST: FRAMING
  // A status clear and a dropped beat are swept against each other. The
  // clear must never win when both land on one edge, so as the clear moves
  // later the bit reads set and then clear, never the other way.
  task automatic sweep_clear_against_drop(input int f);
    int          first = frame_begin(f);
    int          count = frame_lead[f];
    longint      delta [MAX_FRAMES];
    bit          kept [MAX_FRAMES];
    int          order [MAX_FRAMES];
    int          offset;
    int          beat_delay;
    int          write_delay;
    logic [1:0]  response;
    logic [31:0] value;
    bit          seen_kept = 0;
    bit          seen_cleared = 0;
    string       summary = "";

    for (int k = 0; k < count && k < MAX_FRAMES; k++) begin
      expect_status(0, DROPPED, "DROPPED before a clear trial");
      offset = k - count / 2;
      write_delay = offset < 0 ? (1 - offset) / 2 : 0;
      beat_delay = offset + 2 * write_delay;
      astep();
      fork
        begin
          repeat (beat_delay) step();
          source_limit = first + k + 1;
        end
        begin
          repeat (write_delay) astep();
          axil_write_full(ADDR_STATUS, DROPPED, 4'hF, 0, 0, 0, response);
        end
      join
      wait_sent(first + k + 1);
      delta[k] = core_edge(write_load_edge) - last_accept_cycle;
      wait_cycles(24);
      reg_read(ADDR_STATUS, value);
      kept[k] = value[2];
      order[k] = k;
      if (kept[k])
        reg_write(ADDR_STATUS, DROPPED);
    end

    for (int i = 1; i < count; i++)
      for (int j = i; j > 0 && delta[order[j]] < delta[order[j - 1]]; j--) begin
        int swap = order[j];
        order[j] = order[j - 1];
        order[j - 1] = swap;
      end
    for (int i = 0; i < count; i++) begin
      summary = {summary, $sformatf(" %0d:%0d", delta[order[i]], kept[order[i]])};
      seen_kept |= kept[order[i]];
      seen_cleared |= !kept[order[i]];
      checks++;
      if (i > 0 && kept[order[i]] && !kept[order[i - 1]] && delta[order[i]] != delta[order[i - 1]])
        fail($sformatf("DROPPED survived a later clear but not an earlier one (clear edge minus drop edge : kept)%s", summary));
    end
    note({"clear against drop (clear edge minus drop edge : kept):", summary});
    check(seen_kept && seen_cleared, "the clear sweep did not cross the dropped beat");
  endtask

  task automatic run_framing();
    bit loaded;
    load_vectors("framing", "", loaded);
    if (!loaded)
      return;
    budget = run_budget(1) + 20000;
    initial_reset();
    sink_mode = 0;

    // beats without tuser
    program_set(0);
    commit();
    send(frame_tuser[0]);
    wait_cycles(20);
    expect_status(DROPPED, STATUS_BITS, "STATUS after beats without tuser");
    reg_write(ADDR_STATUS, DROPPED);
    expect_status(0, STATUS_BITS, "STATUS after clearing DROPPED");

    // an early and a missing tlast
    source_limit = frame_end(0);
    wait_sent(frame_tuser[0] + 2 * WIDTH);
    expect_status(BUSY | LINE_ERR, STATUS_BITS, "STATUS after an early tlast");
    reg_write(ADDR_STATUS, LINE_ERR);
    expect_status(BUSY, STATUS_BITS, "STATUS after clearing LINE_ERR");
    program_set(1);
    commit();
    expect_register(ADDR_CTRL, 1, 32'hFFFF_FFFF, "CTRL with a commit pending in mid-frame");
    wait_sent(frame_tuser[0] + 4 * WIDTH + 40);
    expect_status(BUSY | LINE_ERR, STATUS_BITS, "STATUS after a missing tlast");
    reg_write(ADDR_STATUS, LINE_ERR);
    wait_sent(frame_end(0));
    expect_status(BUSY | FLUSHING, STATUS_BITS, "STATUS in the flush");
    wait_flush_end(0, 1);
    expect_register(ADDR_CTRL, 1, 32'hFFFF_FFFF, "CTRL with a commit pending between frames");

    // clears against dropped beats, then a frame with bars
    sweep_clear_against_drop(1);
    source_limit = frame_end(1);
    wait_frame_taken(1);
    wait_cycles(40);
    expect_register(ADDR_CTRL, 0, 32'hFFFF_FFFF, "CTRL after the frame start loaded the commit");
    program_set(2);
    commit();
    wait_sent(frame_end(1));

    // input stopped in mid-frame, then a tuser
    source_limit = frame_end(2);
    wait_frame_taken(2);
    wait_cycles(100);
    program_set(3);
    commit();
    wait_sent(frame_end(2));
    wait_cycles(300);
    expect_status(BUSY, BUSY | FLUSHING | ABORT, "STATUS with the input stopped in mid-frame");
    source_limit = frame_end(3);
    wait_frame_taken(3);
    wait_cycles(20);
    expect_status(ABORT, ABORT, "STATUS after a tuser in mid-frame");
    reg_write(ADDR_STATUS, ABORT);
    expect_status(0, ABORT, "STATUS after clearing ABORT");
    program_set(4);
    commit();
    wait_sent(frame_end(3));
    wait_cycles(100);
    source_limit = frame_end(4);
    wait_frame_taken(4);
    wait_cycles(20);
    expect_status(ABORT, ABORT, "STATUS after a second tuser in mid-frame");
    wait_sent(frame_end(4));
    wait_frame_out(4);
    wait_flush_end(4, 1);
    expect_status(LINE_ERR | ABORT, STATUS_BITS, "STATUS after the last frame");
    check(status_seen == status_expected, $sformatf("sticky bits seen %0d, the case sets %0d", status_seen, status_expected));
  endtask

  // TEST: CONFIGURATION
  // Frames 2 onwards until the last are swept: the commit of their set is
  // moved across the cycle of the load, and each frame must match either the
  // set committed at its tuser beat or the one before, whole.
  task automatic run_config();
    bit          loaded;
    int          last;
    int          sweep = 0;
    int          offset;
    int          beat_delay;
    int          write_delay;
    logic [1:0]  response;
    longint      delta [MAX_FRAMES];
    int          order [MAX_FRAMES];
    int          count = 0;
    bit          seen_new = 0;
    bit          seen_old = 0;
    string       summary = "";
    load_vectors("config", "config_old", loaded);
    if (!loaded)
      return;
    budget = run_budget(1);
    last = frame_total - 1;
    initial_reset();
    sink_mode = 0;

    program_set(0);
    commit();
    expect_register(ADDR_CTRL, 1, 32'hFFFF_FFFF, "CTRL after a commit");
    source_limit = frame_end(0);
    wait_frame_taken(0);
    wait_cycles(40);
    expect_register(ADDR_CTRL, 0, 32'hFFFF_FFFF, "CTRL after the frame start loaded the commit");

    // two commits, then half of another set without a commit
    program_inverse(1);
    commit();
    expect_register(ADDR_CTRL, 1, 32'hFFFF_FFFF, "CTRL after a commit in mid-frame");
    program_set(1);
    commit();
    expect_register(ADDR_CTRL, 1, 32'hFFFF_FFFF, "CTRL after a second commit in mid-frame");
    reg_write(ADDR_GAINS, ~set_table[SET_WORDS + 1]);
    for (int word = 2; word < 10; word++)
      reg_write(set_address(word), ~set_table[SET_WORDS + word]);
    wait_sent(frame_end(0));

    source_limit = frame_end(1);
    wait_frame_taken(1);
    wait_cycles(40);
    expect_register(ADDR_CTRL, 0, 32'hFFFF_FFFF, "CTRL after the second frame start");
    wait_sent(frame_end(1));

    // commit against load
    for (int f = 2; f < last; f++) begin
      if (!frame_alt[f])
        continue;
      program_set(f);
      offset = 5 - sweep;
      write_delay = offset < 0 ? (1 - offset) / 2 : 0;
      beat_delay = offset + 2 * write_delay;
      astep();
      fork
        begin
          repeat (beat_delay) step();
          source_limit = frame_end(f);
        end
        begin
          repeat (write_delay) astep();
          axil_write_full(ADDR_CTRL, 32'h1, 4'hF, 0, 0, 0, response);
        end
      join
      wait_frame_taken(f);
      delta[f] = core_edge(write_load_edge) - frame_accept_first[f];
      order[count] = f;
      count++;
      sweep++;
      wait_sent(frame_end(f));
    end

    program_set(last);
    commit();
    source_limit = frame_end(last);
    wait_sent(frame_end(last));
    wait_frame_out(last);
    wait_flush_end(last, 1);

    for (int i = 1; i < count; i++)
      for (int j = i; j > 0 && delta[order[j]] < delta[order[j - 1]]; j--) begin
        int swap = order[j];
        order[j] = order[j - 1];
        order[j - 1] = swap;
      end
    for (int i = 0; i < count; i++) begin
      int f = order[i];
      string outcome = frame_match[f] == 2'b01 ? "new" : frame_match[f] == 2'b10 ? "old" : frame_match[f] == 2'b11 ? "either" : "neither";
      summary = {summary, $sformatf(" frame %0d %0d:%s", f, delta[f], outcome)};
      checks++;
      if (frame_match[f] == 2'b11)
        fail($sformatf("frame %0d: too few output beats to tell which set it used", f));
      seen_new |= frame_match[f] == 2'b01;
      seen_old |= frame_match[f] == 2'b10;
      if (i > 0 && frame_match[f] == 2'b01 && frame_match[order[i - 1]] == 2'b10)
        fail($sformatf("a later commit was loaded where an earlier one was not (commit edge minus tuser edge):%s", summary));
    end
    note({"commit against load (commit edge minus tuser edge : set):", summary});
    check(seen_new && seen_old, "the commit sweep did not cross the load");
  endtask

  // TEST: RESETS
  task automatic run_resets();
    bit          loaded;
    logic [31:0] value;
    logic [1:0]  response;
    int          phase;
    int          f;
    int          offset;
    int          write_delay;
    int          reset_delay;
    string       summary = "";
    string       outcome;
    load_vectors("resets", "", loaded);
    if (!loaded)
      return;
    budget = run_budget(1);
    initial_reset();
    sink_mode = 0;

    // register reset alone in mid-frame cancels a pending commit
    program_set(0);
    commit();
    source_limit = frame_end(0);
    wait_sent(frame_tuser[0] + 2000);
    program_inverse(0);
    commit();
    expect_register(ADDR_CTRL, 1, 32'hFFFF_FFFF, "CTRL after a commit");
    fork
      pulse_reset(0, 1);
      begin
        wait_axil_shut();
        axil_read_full(ADDR_CTRL, 0, value, response);
        check(response == OKAY && value == 0, "CTRL read first after the register reset");
      end
    join
    read_all_registers();
    wait_sent(frame_end(0));

    // core reset alone in mid-frame with the register port busy
    source_limit = frame_end(1);
    wait_frame_taken(1);
    wait_cycles(40);
    program_set(2);
    commit();
    wait_sent(frame_end(1));
    fork
      pulse_reset(1, 0);
      repeat (4) begin
        reg_read(ADDR_ID, value);
        reg_write(ADDR_CURVE + 12'h3C, next_random(test_random));
      end
      begin
        wait_core_shut();
        source_limit = frame_end(2);
      end
    join
    check_first_beat(2);
    check(frame_out_seen[1] > 0, "frame 1 sent no output before the core reset, so its kept copy went unchecked");
    expect_register(ADDR_CTRL, 0, 32'hFFFF_FFFF, "CTRL after the core reset reloaded the copy");
    wait_sent(frame_end(2));
    wait_frame_out(2);
    wait_flush_end(2, 1);

    // core reset on the clock edges between frames
    wait_cycles(8);
    edge_reset();
    expect_register(ADDR_CTRL, 0, 32'hFFFF_FFFF, "CTRL after the core reset on the clock edges");

    // both resets across the phases of a register write, from random states
    f = 3;
    for (phase = 0; frame_cut[f] == 2 && frame_sent[f] > 1; phase++) begin
      offset = phase - 5;
      write_delay = offset < 0 ? (1 - offset) / 2 : 0;
      reset_delay = offset + 2 * write_delay;
      program_set(f);
      commit();
      for (int k = 0; k < 4; k++)
        reg_write(ADDR_CURVE + 12'(4 * (next_random(test_random) % 16)), next_random(test_random));
      source_limit = frame_end(f);
      wait_sent(frame_end(f));
      astep();
      fork
        begin
          repeat (write_delay) astep();
          axil_write_full(phase % 2 == 0 ? ADDR_GAINS : ADDR_CTRL, phase % 2 == 0 ? next_random(test_random) : 32'h1,
                          4'hF, 0, 0, 0, response);
        end
        begin
          repeat (reset_delay) step();
          pulse_reset(1, 1);
        end
      join
      wait_released();
      // A commit held across the reset lands after the release and stays pending.
      check_reset_state("both resets in a register write",
                        phase % 2 == 1 && response == OKAY && write_edge > axil_release_edge);
      if (response == NO_RESPONSE)
        outcome = "dropped";
      else if (write_edge > axil_release_edge)
        outcome = "after";
      else
        outcome = "before";
      summary = {summary, $sformatf(" %0d:%s", offset, outcome)};
      f++;
    end
    note({"write against both resets (reset minus write start in cycles : write):", summary});

    // both resets across the cycles of a load
    for (phase = 0; phase < 6 && frame_cut[f] == 2 && f + 2 < frame_total; phase++) begin
      program_set(f);
      commit();
      source_limit = frame_end(f);
      wait_frame_taken(f);
      repeat (phase) step();
      pulse_reset(1, 1);
      wait_released();
      check_reset_state("both resets at a load", 0);
      f++;
    end

    // core reset alone at a load: the copy reloads from the committed set
    program_set(f);
    commit();
    source_limit = frame_end(f);
    wait_frame_taken(f);
    step();
    fork
      pulse_reset(1, 0);
      repeat (3) begin
        reg_write(ADDR_CURVE + 12'h8, next_random(test_random));
        reg_read(ADDR_CURVE + 12'h8, value);
      end
      begin
        wait_core_shut();
        source_limit = frame_end(f + 1);
      end
    join
    check_first_beat(f + 1);
    expect_register(ADDR_CTRL, 0, 32'hFFFF_FFFF, "CTRL after the core reset at a load");
    wait_sent(frame_end(f + 1));
    wait_frame_out(f + 1);
    wait_flush_end(f + 1, 1);

    // both resets in test mode while the weight stream runs, then a frame
    f += 2;
    program_set(f);
    commit();
    source_limit = frame_end(f);
    wait_sent(frame_end(f));
    test_mode_reset();
    check(frame_out_seen[f] > 0, "the frame cut in test mode sent no output");
    program_set(f + 1);
    commit();
    source_limit = frame_end(f + 1);
    wait_sent(frame_end(f + 1));
    wait_frame_out(f + 1);
    wait_flush_end(f + 1, 1);
    expect_status(32'(status_expected), STATUS_BITS, "STATUS at the end");
  endtask

  // RUN
  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    $display("SUMMARY %s: beats in %0d, beats out %0d, frames checked %0d, core resets %0d, register resets %0d, checks %0d, errors %0d",
             test_name, in_beats, out_beats, frames_checked, core_resets, axil_resets, checks, errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    $finish;
  endfunction

  initial begin
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("vectors=%s", vector_root))
      vector_root = "tests/cases";
    source_random = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    sink_random = 32'h85EB_CA6B ^ (seed * 32'h0001_0001);
    test_random = 32'hC2B2_AE35 ^ seed;
    junk_random = 32'h27D4_EB2F + seed;

    case (test_name)
      "workload": run_workload("workload", 1);
      "stream":   run_workload("stream", 0);
      "stalls":   run_stalls();
      "lastbeat": run_last_beat();
      "regs":     run_regs();
      "framing":  run_framing();
      "config":   run_config();
      "resets":   run_resets();
      default:    fail({"unknown test '", test_name, "'"});
    endcase

    wait_cycles(8);
    scoreboard_final();
    checks++;
    if (source_index != beat_total)
      fail($sformatf("%0d of %0d beats were sent", source_index, beat_total));
    finish_run();
  end

endmodule
