--- a/tb/efw_tb.sv
+++ b/tb/efw_tb.sv
@@ -25,7 +25,7 @@
   localparam logic [11:0] ADDR_GAINS  = 12'h010;
   localparam logic [11:0] ADDR_CURVE  = 12'h040;
 
-  localparam logic [31:0] ID_VALUE    = 32'h4546_5701;
+  localparam logic [31:0] ID_VALUE    = 32'h4546_5702;
   localparam logic [31:0] LINES_RESET = 32'h0000_03C0;
   localparam logic [31:0] GAINS_RESET = 32'h0055_5556;
   localparam logic [31:0] CURVE_RESET [16] = '{
@@ -37,6 +37,7 @@
   localparam logic [31:0] LINE_ERR    = 32'h001;
   localparam logic [31:0] ABORT       = 32'h002;
   localparam logic [31:0] DROPPED     = 32'h004;
+  localparam logic [31:0] DONE        = 32'h008;
   localparam logic [31:0] BUSY        = 32'h100;
   localparam logic [31:0] FLUSHING    = 32'h200;
   localparam logic [31:0] STATUS_BITS = 32'h307;
@@ -195,6 +196,7 @@
   int          beat_total = 0;
   int          frame_total = 0;
   logic [2:0]  status_expected = 0;
+  bit          done_expected = 0;       // DONE at the end of the case
 
   int          frame_tuser [MAX_FRAMES];       // index of the tuser beat
   int          frame_sent [MAX_FRAMES];        // beats sent from the tuser beat on
@@ -238,9 +240,10 @@
     $readmemh({folder, "/status.hex"}, status_table);
 
     status_expected = status_table[0][2:0];
+    done_expected = status_table[0][3];
     beat_total = int'(status_table[1]);
     frame_total = int'(status_table[2]);
-    if (status_table[0] > 7 || beat_total < 1 || beat_total > MAX_BEATS || frame_total < 1 || frame_total > MAX_FRAMES) begin
+    if (status_table[0] > 15 || beat_total < 1 || beat_total > MAX_BEATS || frame_total < 1 || frame_total > MAX_FRAMES) begin
       fail($sformatf("%s/status.hex is unreadable or out of range", folder));
       return;
     end
@@ -522,6 +525,7 @@
       core_protocol();
       check_ready_release();
       check_last_ready();
+      watch_flush_end();
       if (s_axis_tvalid && s_axis_tready)
         take_input();
       if (m_axis_tvalid && m_axis_tready)
@@ -558,6 +562,7 @@
     core_window = core_low_edges >= 3 && (!rst_n || core_high_edges <= 4);
     if (!rst_n && core_low_edges == 3) begin
       core_resets++;
+      done_reset.push_back(cycle);
       flush_pending = 0;
       if (core_armed)
         scoreboard_reset();
@@ -831,6 +836,7 @@
   logic [31:0] read_value [8];
   logic [31:0] read_mask [8];
   logic [1:0]  read_resp [8];
+  longint      read_edge [8];        // edge of the address handshake
   int          read_head = 0;
   int          read_count = 0;
 
@@ -911,6 +917,7 @@
     if (!s_axil_aresetn && axil_low_edges == 3) begin
       // Registers return to reset values and transfers in progress are dropped.
       axil_resets++;
+      drop_status_writes();
       shadow_reset();
       aw_held = 0;
       w_held = 0;
@@ -1004,6 +1011,7 @@
       w_total++;
     end
     if (aw_held && w_held) begin
+      note_status_write(aw_held_address, w_held_data, w_held_strobes);
       apply_write(aw_held_address, w_held_data, w_held_strobes);
       aw_held = 0;
       w_held = 0;
@@ -1016,6 +1024,7 @@
   function automatic void expect_read(input logic [11:0] address);
     int slot = (read_head + read_count) % 8;
     read_address[slot] = address;
+    read_edge[slot] = axil_cycle;
     read_resp[slot] = OKAY;
     read_mask[slot] = 32'hFFFF_FFFF;
     case (register_kind(address))
@@ -1041,6 +1050,8 @@
     int slot = read_head;
     read_head = (read_head + 1) % 8;
     read_count--;
+    if (register_kind(read_address[slot]) == KIND_STATUS && done_after(core_edge(read_edge[slot] + 1) - 1))
+      read_value[slot] |= DONE;
     checks++;
     if (s_axil_rresp != read_resp[slot] || (s_axil_rdata & read_mask[slot]) != (read_value[slot] & read_mask[slot]))
       fail($sformatf("read of 0x%03h returned 0x%08h response %0d, expected 0x%08h (mask 0x%08h) response %0d",
@@ -1056,6 +1067,58 @@
     shadow[address[6:2]] = kind == KIND_NONE ? shadow[address[6:2]] : (shadow[address[6:2]] & ~mask) | (data & mask);
   endfunction
 
+  // DONE MODEL
+  // DONE rises on the edge where s_axis_tready rises after a frame's last beat, and the
+  // monitor sees that edge one edge later. A STATUS write with byte 0 enabled and bit 3 set
+  // clears it on the core edge after its bvalid edge, and the core logic reset clears it.
+  // Every STATUS read is checked against the value after the core edge before its data edge.
+  longint done_rise [$];           // core edges on which DONE rose
+  bit     done_output [$];         // the frame's weights had all left by then
+  longint done_clear [$];          // core edges on which a W1C of DONE acts
+  longint done_reset [$];          // core edges on which the core logic entered reset
+  int     done_frame = -1;         // last frame whose flush end was seen
+  int     status_toggles = 0;      // STATUS writes since the last register reset
+
+  function automatic void watch_flush_end();
+    if (flush_pending && s_axis_tready && flush_frame > done_frame) begin
+      done_rise.push_back(cycle - 1);
+      done_output.push_back(out_frame > flush_frame);
+      done_frame = flush_frame;
+    end
+  endfunction
+
+  function automatic void note_status_write(input logic [11:0] address, input logic [31:0] data,
+                                            input logic [3:0] strobes);
+    if (register_kind(address) != KIND_STATUS)
+      return;
+    status_toggles++;
+    if (strobes[0] && data[3])
+      done_clear.push_back(core_edge(axil_cycle) + 3);
+  endfunction
+
+  // A write taken just before the register reset never reaches the core.
+  function automatic void drop_status_writes();
+    while (done_clear.size() > 0 && done_clear[done_clear.size() - 1] > core_edge(axil_cycle))
+      done_clear.delete(done_clear.size() - 1);
+    status_toggles = 0;
+  endfunction
+
+  function automatic bit done_after(input longint edge_number);
+    longint rise = -1;
+    foreach (done_rise[i])
+      if (done_rise[i] <= edge_number)
+        rise = done_rise[i];
+    if (rise < 0)
+      return 0;
+    foreach (done_reset[i])
+      if (done_reset[i] >= rise && done_reset[i] <= edge_number)
+        return 0;
+    foreach (done_clear[i])
+      if (done_clear[i] > rise && done_clear[i] <= edge_number)
+        return 0;
+    return 1;
+  endfunction
+
   // REGISTER PORT MASTER
   initial begin
     s_axil_awaddr = '0;
@@ -2217,6 +2280,237 @@
     expect_status(32'(status_expected), STATUS_BITS, "STATUS at the end");
   endtask
 
+  // TEST: DONE
+  // Frames 0 to 2 run back to back, frame 3 is abandoned by the tuser of frame 4, frame 5 is
+  // cut by a core reset and frame 7 runs across a register reset. Frames 8 to 12 then sweep a
+  // W1C clear of DONE across the edge on which DONE rises, and frames 13 to 17 a STATUS read.
+  localparam int DONE_TRIALS = 5;
+
+  longint flush_latency = 0;  // core edges from a frame's last beat to the end of its flush
+
+  function automatic int parity(input longint value);
+    return int'(((value % 2) + 2) % 2);
+  endfunction
+
+  // Frame f starts on the edge after the release, so its flush ends flush_latency edges after
+  // edge start + frame_sent[f]. The release waits for the edge parity that puts that end on
+  // the wanted parity.
+  task automatic release_frame(input int f, input int end_parity);
+    step();
+    if (parity(cycle + frame_sent[f] + flush_latency) != end_parity)
+      step();
+    source_limit = frame_end(f);
+    wait_frame_taken(f);
+  endtask
+
+  task automatic wait_done_rise(input int f);
+    while (done_frame < f)
+      step();
+  endtask
+
+  // A write started after edge h - 2, with h odd, has its handshake on edge h and clears on
+  // edge h + 3.
+  task automatic clear_trial(input int f, input int offset, output longint delta, output bit kept);
+    logic [31:0] value;
+    longint      handshake;
+    release_frame(f, parity(offset));
+    while (frame_accept_last[f] < 0)
+      step();
+    handshake = frame_accept_last[f] + flush_latency + offset - 3;
+    while (cycle < handshake - 2)
+      step();
+    reg_write(ADDR_STATUS, DONE);
+    wait_done_rise(f);
+    delta = core_edge(write_edge) + 3 - done_rise[done_rise.size() - 1];
+    wait_cycles(8);
+    reg_read(ADDR_STATUS, value);
+    kept = value[3];
+    check(kept == (delta <= 0), $sformatf("frame %0d: a clear of DONE acting %0d edges after its rise left it %0b",
+                                          f, delta, kept));
+  endtask
+
+  // A read started after edge h - 2, with h odd, has its handshake on edge h and its data
+  // loaded on edge h + 2.
+  task automatic read_trial(input int f, input int offset, output longint delta, output bit seen);
+    logic [31:0] value;
+    longint      handshake;
+    release_frame(f, parity(offset + 1));
+    reg_write(ADDR_STATUS, DONE);
+    expect_status(BUSY, BUSY | DONE, $sformatf("STATUS after clearing DONE in frame %0d", f));
+    while (frame_accept_last[f] < 0)
+      step();
+    handshake = frame_accept_last[f] + flush_latency + offset - 2;
+    while (cycle < handshake - 2)
+      step();
+    reg_read(ADDR_STATUS, value);
+    wait_done_rise(f);
+    delta = core_edge(read_load_edge) - done_rise[done_rise.size() - 1];
+    seen = value[3];
+    check({value[9:8], value[3]} == (delta > 0 ? 3'b001 : 3'b110),
+          $sformatf("frame %0d: a read loaded %0d edges after DONE rose returned FLUSH %0b BUSY %0b DONE %0b",
+                    f, delta, value[9], value[8], value[3]));
+  endtask
+
+  // Polls STATUS once, and counts and clears a DONE that it sees.
+  task automatic poll_done(inout int seen, inout int busy_low);
+    logic [31:0] value;
+    reg_read(ADDR_STATUS, value);
+    if (!value[8] && done_frame < 2)
+      busy_low++;
+    if (value[3]) begin
+      seen++;
+      reg_write(ADDR_STATUS, DONE);
+    end
+  endtask
+
+  function automatic bit covers(input longint deltas [DONE_TRIALS], input longint low, input longint high);
+    for (longint wanted = low; wanted <= high; wanted++) begin
+      bit found = 0;
+      foreach (deltas[i])
+        found |= deltas[i] == wanted;
+      if (!found)
+        return 0;
+    end
+    return 1;
+  endfunction
+
+  task automatic run_done();
+    bit          loaded;
+    logic [31:0] value;
+    int          rises;
+    int          seen = 0;
+    int          busy_low = 0;
+    int          whole = 0;
+    longint      gap_edge;
+    longint      clear_delta [DONE_TRIALS];
+    longint      read_delta [DONE_TRIALS];
+    bit          outcome [DONE_TRIALS];
+    string       summary;
+    load_vectors("done", "", loaded);
+    if (!loaded)
+      return;
+    budget = run_budget(1) + 40000;
+    initial_reset();
+    sink_mode = 0;
+    program_set(0);
+    commit();
+
+    // back to back: each tuser beat waits through the flush before it
+    source_limit = frame_end(2);
+    wait_frame_taken(0);
+    while (frame_accept_last[1] < 0)
+      poll_done(seen, busy_low);
+
+    // One read is loaded on the first odd edge after the flush end of frame 1, inside the gap.
+    flush_latency = done_rise[0] - frame_accept_last[0];
+    gap_edge = frame_accept_last[1] + flush_latency + 1;
+    gap_edge += parity(gap_edge + 1);
+    while (cycle < gap_edge - 4)
+      step();
+    reg_read(ADDR_STATUS, value);
+    wait_done_rise(1);
+    check(!value[8] && value[3] && core_edge(read_load_edge) - done_rise[1] <= 2,
+          $sformatf("a read loaded %0d edges after the flush end of frame 1 returned BUSY %0b DONE %0b, expected 0 and 1 within 2 edges",
+                    core_edge(read_load_edge) - done_rise[1], value[8], value[3]));
+    if (value[3]) begin
+      seen++;
+      reg_write(ADDR_STATUS, DONE);
+    end
+    while (!(done_frame >= 2 && core_edge(read_load_edge) > done_rise[done_rise.size() - 1]))
+      poll_done(seen, busy_low);
+    check(done_rise.size() == 3 && seen == 3,
+          $sformatf("three frames back to back ended %0d flushes and showed DONE %0d times, expected 3 and 3",
+                    done_rise.size(), seen));
+    for (int f = 1; f <= 2; f++)
+      check(frame_accept_first[f] == done_rise[f - 1] + 1,
+            $sformatf("the tuser beat of frame %0d was taken %0d edges after the flush before it ended, expected 1",
+                      f, frame_accept_first[f] - done_rise[f - 1]));
+    note($sformatf("back to back: BUSY seen low by %0d polls, and by the read loaded %0d edges after a flush end; flush end %0d edges after the last beat",
+                   busy_low, gap_edge - done_rise[1], flush_latency));
+
+    // abandoned frame: no flush, so no DONE until the next frame's flush
+    rises = done_rise.size();
+    source_limit = frame_end(3);
+    wait_sent(frame_end(3));
+    wait_cycles(300);
+    expect_status(BUSY, BUSY | FLUSHING | DONE, "STATUS with frame 3 stopped in mid-frame");
+    source_limit = frame_end(4);
+    wait_frame_taken(4);
+    wait_cycles(20);
+    expect_status(BUSY | ABORT, BUSY | FLUSHING | ABORT | DONE, "STATUS after a tuser abandoned frame 3");
+    wait_sent(frame_end(4));
+    wait_flush_end(4, 1);
+    expect_status(ABORT | DONE, BUSY | ABORT | DONE, "STATUS after the flush of frame 4");
+    check(done_rise.size() == rises + 1,
+          $sformatf("frames 3 and 4 ended %0d flushes, expected 1", done_rise.size() - rises));
+    reg_write(ADDR_STATUS, ABORT);
+
+    // core reset in mid-frame: DONE of frame 4 is cleared, frame 5 gets none
+    expect_status(DONE, DONE, "DONE before the core reset");
+    rises = done_rise.size();
+    source_limit = frame_end(5);
+    wait_sent(frame_end(5));
+    fork
+      pulse_reset(1, 0);
+      repeat (6)
+        reg_read(ADDR_STATUS, value);
+      begin
+        wait_core_shut();
+        source_limit = frame_end(6);
+      end
+    join
+    check_first_beat(6);
+    expect_status(BUSY, BUSY | DONE, "STATUS after a core reset in mid-frame");
+    wait_sent(frame_end(6));
+    wait_flush_end(6, 1);
+    expect_status(DONE, BUSY | DONE, "STATUS after the flush of frame 6");
+    check(done_rise.size() == rises + 1,
+          $sformatf("frames 5 and 6 ended %0d flushes, expected 1", done_rise.size() - rises));
+
+    // register reset in mid-frame: DONE is kept, and the frame still ends with DONE. An odd
+    // count of STATUS writes leaves the clear request toggled, so the reset moves it too.
+    if (status_toggles % 2 == 0)
+      reg_write_strobes(ADDR_STATUS, DONE, 4'b0000);
+    expect_status(DONE, DONE, "DONE before the register reset");
+    source_limit = frame_end(7);
+    wait_sent(frame_tuser[7] + 2000);
+    pulse_reset(0, 1);
+    wait_released();
+    expect_status(BUSY | DONE, BUSY | FLUSHING | DONE, "STATUS after a register reset in mid-frame");
+    reg_write(ADDR_STATUS, DONE);
+    expect_status(BUSY, BUSY | DONE, "STATUS after clearing DONE in frame 7");
+    wait_sent(frame_end(7));
+    wait_flush_end(7, 1);
+    expect_status(DONE, BUSY | DONE, "STATUS after the flush of frame 7");
+
+    // W1C clear against the rise
+    summary = "";
+    for (int k = 0; k < DONE_TRIALS; k++) begin
+      clear_trial(8 + k, k - DONE_TRIALS / 2, clear_delta[k], outcome[k]);
+      summary = {summary, $sformatf(" %0d:%0d", clear_delta[k], outcome[k])};
+    end
+    note({"clear against DONE (clear edge minus rise edge : kept):", summary});
+    check(covers(clear_delta, -1, 1), {"the clear sweep missed an edge from -1 to 1:", summary});
+
+    // STATUS read against the rise
+    summary = "";
+    for (int k = 0; k < DONE_TRIALS; k++) begin
+      read_trial(8 + DONE_TRIALS + k, k - DONE_TRIALS / 2, read_delta[k], outcome[k]);
+      summary = {summary, $sformatf(" %0d:%0d", read_delta[k], outcome[k])};
+    end
+    note({"read against DONE (data edge minus rise edge : DONE):", summary});
+    check(covers(read_delta, -1, 1), {"the read sweep missed an edge from -1 to 1:", summary});
+
+    wait_frame_out(frame_total - 1);
+    for (int f = 0; f < frame_total; f++)
+      whole += frame_cut[f] == 0;
+    check(done_rise.size() == whole,
+          $sformatf("%0d flushes ended, the case has %0d whole frames", done_rise.size(), whole));
+    foreach (done_output[i])
+      check(done_output[i], $sformatf("flush %0d ended before its frame's last weight beat left", i));
+    expect_status(32'(status_expected), STATUS_BITS, "STATUS at the end");
+  endtask
+
   // RUN
   function automatic void finish_run();
     if (finished)
@@ -2258,6 +2552,7 @@
       "framing":  run_framing();
       "config":   run_config();
       "resets":   run_resets();
+      "done":     run_done();
       default:    fail({"unknown test '", test_name, "'"});
     endcase
 
@@ -2266,6 +2561,8 @@
     checks++;
     if (source_index != beat_total)
       fail($sformatf("%0d of %0d beats were sent", source_index, beat_total));
+    if (beat_total > 0)
+      expect_status(done_expected ? DONE : 0, DONE, "DONE at the end of the case");
     finish_run();
   end
 
