--- a/tb/tic_tb.sv
+++ b/tb/tic_tb.sv
@@ -36,7 +36,7 @@
   localparam logic [15:0] ADDR_STORE_B     = 16'h1100;
   localparam logic [15:0] ADDR_PORT_STATUS = 16'hFFFF;
 
-  localparam logic [31:0] ID_VALUE = 32'h71C0_0001;
+  localparam logic [31:0] ID_VALUE = 32'h71C0_0002;
 
   // STATE READINGS
   localparam logic [31:0] STATE_HOLD_A = 32'h2;
@@ -69,6 +69,7 @@
   localparam int SRC_RANDOM = 1;
   localparam int SRC_CASE   = 2;
   localparam int SRC_SIGNAL = 3;
+  localparam int SRC_LOOP   = 4;
 
   function automatic longint clip(longint value, longint low, longint high);
     if (value < low) return low;
@@ -194,6 +195,8 @@
 
   bit          sb_on = 1'b0;
   bit          sb_model = 1'b1;
+  bit          sb_tally = 1'b0;
+  int          sb_mismatch_steps [$];
   int          out_count = 0;
   int          out_first = -1;
   int          out_last = -1;
@@ -249,6 +252,10 @@
   real sig_f2 = 0.2113;
   int  sig_word = 0;
 
+  // repeating source
+  logic [95:0] loop_words [$];
+  int          loop_pos = 0;
+
   // coefficients as read and as expected
   int rd_coef [LANES][4];
   int exp_coef [LANES][4];
@@ -456,12 +463,15 @@
   bit          job_pending = 1'b0;
   bit          job_write = 1'b0;
   bit          job_now = 1'b0;
+  bit          job_fill = 1'b0;
   logic [15:0] job_addr = '0;
   logic [31:0] job_data = '0;
   logic [31:0] job_rdata = '0;
   bit          job_aborted = 1'b0;
   bit          cfg_busy = 1'b0;
   realtime     access_ack_time = 0;
+  realtime     request_time = 0;
+  int          request_step = 0;
   realtime     last_fall = -1.0;
 
   always @(negedge port_clk) last_fall = $realtime;
@@ -476,8 +486,10 @@
       if (!job_now && $realtime != last_fall) @(negedge port_clk);
       cfg_we = job_write;
       cfg_addr = job_addr;
-      cfg_wdata = job_write ? job_data : rand32();
+      cfg_wdata = (job_write || job_fill) ? job_data : rand32();
       cfg_req = 1'b1;
+      request_time = $realtime;
+      request_step = step;
       if (class_at_request >= 0) begin
         set_class(class_at_request);
         class_at_request = -1;
@@ -545,6 +557,15 @@
     if (aborted && cfg_rst_n === 1'b1) fail($sformatf("read of %04h was not acknowledged", addr));
   endtask
 
+  // a read that carries the given word on cfg_wdata
+  task automatic reg_read_carrying(input logic [15:0] addr, input logic [31:0] carried, output logic [31:0] data);
+    bit aborted;
+    job_fill = 1'b1;
+    cfg_access(1'b0, addr, carried, data, aborted);
+    job_fill = 1'b0;
+    if (aborted && cfg_rst_n === 1'b1) fail($sformatf("read of %04h was not acknowledged", addr));
+  endtask
+
   task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
     logic [31:0] value;
     reg_read(addr, value);
@@ -672,6 +693,16 @@
           if (src_remaining > 0) src_remaining--;
         end
       end
+      SRC_LOOP: begin
+        if (src_remaining != 0) begin
+          valid = 1'b1;
+          data = loop_words[loop_pos];
+          loop_pos = (loop_pos + 1) % loop_words.size();
+          if (src_remaining > 0) src_remaining--;
+        end else if (src_junk) begin
+          data = random_word();
+        end
+      end
       default: ;
     endcase
     adc_valid = valid;
@@ -700,7 +731,7 @@
 
   function automatic bit stream_idle();
     case (src_kind)
-      SRC_RANDOM, SRC_SIGNAL: return src_remaining == 0;
+      SRC_RANDOM, SRC_SIGNAL, SRC_LOOP: return src_remaining == 0;
       SRC_CASE: return case_pos >= case_total;
       default: return 1'b1;
     endcase
@@ -797,7 +828,9 @@
             // the word may also be right with ignored neighbours taken as data
             fill_window(word, 1);
             other = window_z(lane);
-            if (lane_value != other) begin
+            if (lane_value != other && sb_tally) begin
+              sb_mismatch_steps.push_back(step);
+            end else if (lane_value != other) begin
               fail($sformatf("word of step %0d lane %0d: output %0d, expected %0d (input %03h)",
                              word, lane, lane_value, expected, ring_data[index][12*lane +: 12]));
             end
@@ -1437,7 +1470,7 @@
   function automatic void list_fields();
     field_t f;
     rw_fields.delete();
-    f.addr = ADDR_CTRL;        f.mask = 32'h3;          f.reset = 32'h0;  rw_fields.push_back(f);
+    f.addr = ADDR_CTRL;        f.mask = 32'h7;          f.reset = 32'h0;  rw_fields.push_back(f);
     f.addr = ADDR_CAL_EN;      f.mask = 32'h7;          f.reset = 32'h0;  rw_fields.push_back(f);
     f.addr = ADDR_STEP_OFFSET; f.mask = 32'hFFFF;       f.reset = 32'h1;  rw_fields.push_back(f);
     f.addr = ADDR_STEP_GAIN;   f.mask = 32'hFFFF;       f.reset = 32'h1;  rw_fields.push_back(f);
@@ -2709,6 +2742,331 @@
     reg_expect(ADDR_STATE, STATE_RUN_A, "STATE after a shift and a reset");
   endtask
 
+  // CALIBRATION HELD DURING A CAPTURE
+  // The block length is the shortest, so that a round falls every 64 cycles
+  // of a full-rate stream.
+  localparam logic [31:0] CTRL_CAL_HOLD = 32'h4;
+  localparam int LOOP_LENGTH = 16;
+  localparam int SHORT_K = 6;
+
+  int count_offset = 0;                 // capture cycle count less the converter step
+  int start_delay = 0;                  // capture start request to capture word 0, in cycles
+  int marker_step = 0;
+  bit raw_held = 1'b0;                  // CTRL.cap_raw during the sweep
+  int rounds_seen = 0;                  // first starts whose STATE read found a round
+
+  // CTRL read back with the opposite of its bit 2 on cfg_wdata
+  task automatic expect_ctrl(input logic [31:0] expected, input string what);
+    logic [31:0] carried;
+    logic [31:0] value;
+    carried = rand32();
+    carried[2] = ~expected[2];
+    reg_read_carrying(ADDR_CTRL, carried, value);
+    if (value !== expected) fail($sformatf("%s: CTRL reads %08h, expected %08h", what, value, expected));
+  endtask
+
+  task automatic check_ctrl_bit();
+    reg_expect(ADDR_ID, ID_VALUE, "ID");
+    expect_ctrl(32'h0, "CTRL after reset");
+    reg_write(ADDR_CTRL, CTRL_CAL_HOLD);
+    expect_ctrl(CTRL_CAL_HOLD, "CTRL after setting cal_hold");
+    expect_ctrl(CTRL_CAL_HOLD, "CTRL after a read");
+    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
+    expect_ctrl(32'h7, "CTRL after writing all ones");
+    reg_write(ADDR_CTRL, 32'hFFFF_FFFB);
+    expect_ctrl(32'h3, "CTRL after clearing cal_hold alone");
+    expect_ctrl(32'h3, "CTRL after a read");
+    reg_write(ADDR_CTRL, 32'h0);
+    expect_ctrl(32'h0, "CTRL after clearing it");
+  endtask
+
+  // the output word recorded at a step, counted back from the end of the
+  // recording, which must be unbroken from that step on
+  function automatic int recorded_index(int at);
+    int index;
+    if (rec_step.size() == 0) return -1;
+    index = rec_step.size() - 1 - (rec_step[rec_step.size() - 1] - at);
+    if (index < 0 || index >= rec_step.size() || rec_step[index] != at) return -1;
+    return index;
+  endfunction
+
+  // A capture word against the recorded output of the step that its cycle
+  // count names; returns that step.
+  task automatic capture_word_at(input int word_index, output int at);
+    logic [127:0] word;
+    int index;
+    read_capture_word(word_index, word);
+    at = step - int'(16'(16'(step) - 16'(word[127:112] - 16'(count_offset))));
+    index = recorded_index(at);
+    if (index < 0) begin
+      fail($sformatf("capture word %0d names step %0d, outside the recorded stream", word_index, at));
+    end else if (word[111:0] !== (raw_held ? raw_capture(rec_raw[index]) : rec_cor[index])) begin
+      fail($sformatf("capture word %0d holds %028h, the %s of step %0d was %028h", word_index, word[111:0],
+                     raw_held ? "raw input" : "output", at, raw_held ? raw_capture(rec_raw[index]) : rec_cor[index]));
+    end
+  endtask
+
+  // With a repeating input and fixed coefficients the output repeats too,
+  // so a coefficient write shows as a word unlike the one a period before.
+  task automatic check_repeating(input int first, input int last, input string what);
+    int index;
+    int differing;
+    if (rec_step.size() == 0) begin
+      fail($sformatf("%s: no output recorded", what));
+      return;
+    end
+    if (first < rec_step[0] + LOOP_LENGTH) first = rec_step[0] + LOOP_LENGTH;
+    differing = 0;
+    for (int at = first; at <= last; at++) begin
+      index = recorded_index(at);
+      if (index < 0) begin
+        fail($sformatf("%s: no valid output at step %0d", what, at));
+        return;
+      end
+      if (rec_cor[index] !== rec_cor[index - LOOP_LENGTH]) differing++;
+    end
+    if (differing != 0) begin
+      fail($sformatf("%s: %0d of the words of steps %0d to %0d differ from the period before", what, differing,
+                     first, last));
+    end
+  endtask
+
+  // Holds the word that ends a block until a falling edge of the port's clock
+  // lies delay to delay + 1 core cycles after it, and starts a capture at that edge.
+  task automatic start_after_marker(input int delay);
+    real period;
+    realtime marker;
+    realtime edge_time;
+    int to_end;
+    period = core_period();
+    to_end = (1 << run_k) - run_valid_sent % (1 << run_k);
+    src_remaining = to_end - 1;
+    while (!stream_idle()) @(conv_tick);
+    forever begin
+      @(conv_tick);
+      marker = $realtime + period;
+      edge_time = last_fall + port_period();
+      while (edge_time < marker + delay * period) edge_time += port_period();
+      if (edge_time < marker + (delay + 1) * period) break;
+    end
+    src_remaining = 1;
+    @(conv_tick);
+    marker_step = step;
+    src_remaining = -1;
+    if ($realtime < edge_time - port_period() + 0.1) #(edge_time - port_period() + 0.1 - $realtime);
+    reg_write(ADDR_CAP_CTRL, 32'h1);
+    if (request_time < edge_time - 0.01 || request_time > edge_time + 0.01) begin
+      fail($sformatf("bench error: start requested at %0.3f ns, planned for %0.3f ns", request_time, edge_time));
+    end
+  endtask
+
+  // Start, wait until no round is under way, start again: the 1,024 words
+  // must then follow the last coefficient write. The restart is placed so
+  // that the capture ends half a block after a marker, and the stream stops
+  // before the next, so that no round is due when ROUNDS is read.
+  task automatic held_capture(input int delay, input bit read_words);
+    logic [31:0] value;
+    logic [31:0] rounds_before;
+    int restart_delay;
+    int marker;
+    int requested;
+    int last;
+    int first;
+    int stop_at;
+
+    start_after_marker(delay);
+    for (int i = 0; i < 10; i++) begin
+      reg_read(ADDR_STATE, value);
+      if (value[4] !== 1'b1) break;
+      if (i == 0) rounds_seen++;
+    end
+    if (value !== (STATE_RUN_A | 32'h20)) begin
+      fail($sformatf("start %0d cycles after a marker: STATE reads %08h", delay, value));
+    end
+    reg_read(ADDR_ROUNDS, rounds_before);
+
+    // the capture's last word enters half a block after a marker
+    start_recording();
+    restart_delay = (((32 - start_delay - 1023 + latency) % (1 << SHORT_K)) + (1 << SHORT_K)) % (1 << SHORT_K);
+    start_after_marker(restart_delay);
+    marker = marker_step;
+    requested = request_step;
+    last = requested + start_delay + 1023;
+    stop_at = last - latency + 16;
+    while (step < stop_at) @(conv_tick);
+    src_remaining = 0;
+    while (step < last + 24) @(conv_tick);
+    if (read_words) reg_expect(ADDR_CAP_CTRL, 32'h2, "CAP_CTRL after a restarted capture");
+    reg_expect(ADDR_ROUNDS, rounds_before,
+               $sformatf("ROUNDS across a capture restarted after a start %0d cycles after a marker", delay));
+    rec_on = 1'b0;
+    src_remaining = -1;
+
+    // A start that reaches the capture a cycle or two off the measured delay
+    // still ends it well before the stream stops, 16 words after the plan.
+    if (read_words) begin
+      capture_word_at(0, first);
+      capture_word_at(1023, last);
+      if (first < requested + start_delay - 2 || first > requested + start_delay + 2) begin
+        fail($sformatf("a start took %0d cycles to reach the capture, earlier %0d", first - requested, start_delay));
+      end
+      if (last != first + 1023) fail($sformatf("capture words 0 and 1023 left %0d cycles apart", last - first));
+    end
+
+    // The restart's own stall ends at its marker, and a word's window reaches
+    // latency + 3 words back, so the comparison starts a period and a window later.
+    check_repeating(marker + latency + 3 + LOOP_LENGTH, last,
+                    $sformatf("capture restarted after a start %0d cycles after a marker", delay));
+  endtask
+
+  task automatic test_cal_hold();
+    logic [31:0] value;
+    logic [127:0] word;
+    int lane_dc;
+    int lane_gain;
+    int at;
+    int requested;
+    int moved;
+    int rounds_now;
+
+    power_on();
+
+    // CTRL AND ID
+    check_ctrl_bit();
+
+    // HELD ROUNDS
+    // Half a block goes before the start and 16.5 blocks after it, so the
+    // capture spans the markers of 16 blocks and ends 32 words before the
+    // next, whose round must run.
+    est_k = SHORT_K;
+    run_k = SHORT_K;
+    reg_write(ADDR_BLOCK, 32'(SHORT_K));
+    nominal_expected();
+    set_calibration(7, 64, 256, 1024, 0, 0, 0, 1);
+    signal_matched(700.0, 60.0);
+    lane_dc = rand_range(0, 7);
+    lane_gain = (lane_dc + rand_range(1, 7)) % 8;
+    sig_dc[lane_dc] = 50.0;
+    sig_amp[lane_gain] = 700.0 * 1.25;
+    sig_delay[(lane_gain + 1) % 8] = 0.08;
+    reg_write(ADDR_CTRL, CTRL_CAL_HOLD);
+    est_on = 1'b1;
+    confirm();
+    rounds_expected = 0;
+    blocks_expected = 0;
+    cal_block(1'b0);
+    reg_expect(ADDR_BLOCKS, 32'(blocks_expected), "BLOCKS before the capture");
+
+    src_remaining = 1 << (SHORT_K - 1);
+    wait_stream_done(latency + 4);
+    start_recording();
+    reg_write(ADDR_CAP_CTRL, 32'h1);
+    src_remaining = (16 << SHORT_K) + (1 << (SHORT_K - 1));
+    wait_cycles(400);
+    expect_ctrl(CTRL_CAL_HOLD, "CTRL read during a held capture");
+    reg_expect(ADDR_ROUNDS, 32'(rounds_expected), "ROUNDS during a held capture");
+    reg_read(ADDR_BLOCKS, value);
+    if (value <= 32'(blocks_expected)) fail($sformatf("BLOCKS stays at %0d during a held capture", value));
+    wait_stream_done(latency + 4);
+    blocks_expected += 17;
+    rounds_expected++;
+    wait_rounds(rounds_expected);
+    reg_expect(ADDR_BLOCKS, 32'(blocks_expected), "BLOCKS after a held capture");
+    wait_capture_done(1'b0);
+
+    // the scoreboard held every word of the capture to one set of coefficients
+    read_capture_word(0, word);
+    if (word[111:0] !== rec_cor[0]) begin
+      fail($sformatf("capture word 0 holds %028h, expected %028h", word[111:0], rec_cor[0]));
+    end
+    count_offset = int'(word[127:112]) - rec_step[0];
+    capture_word_at(1023, at);
+    if (at != rec_step[0] + 1023) fail("the held capture is not 1,024 consecutive words");
+
+    // the round after the capture takes that block's estimates, and the next
+    // block's traffic checks what it wrote
+    for (int i = 0; i < 16 * 24; i++) void'(est_exp.pop_front());
+    take_model_estimates();
+    apply_round();
+    use_expected();
+    cal_block(1'b0);
+    reg_expect(ADDR_BLOCKS, 32'(blocks_expected), "BLOCKS after rounds resumed");
+
+    // ROUNDS RUN THROUGH A CAPTURE WITH CAL_HOLD CLEAR
+    // The capture starts under traffic, which also gives the start's delay.
+    // The lanes' words are tallied against the coefficients from before, and
+    // the rounds' writes must show among the captured ones.
+    reg_write(ADDR_CTRL, 32'h0);
+    est_on = 1'b0;
+    sb_mismatch_steps.delete();
+    sb_tally = 1'b1;
+    start_recording();
+    src_remaining = 19 << SHORT_K;
+    reg_write(ADDR_CAP_CTRL, 32'h1);
+    requested = request_step;
+    wait_cycles(400);
+    reg_read(ADDR_ROUNDS, value);
+    if (value <= 32'(rounds_expected)) begin
+      fail($sformatf("ROUNDS stays at %0d during a capture with cal_hold clear", value));
+    end
+    wait_stream_done(latency + 4);
+    sb_tally = 1'b0;
+    sb_model = 1'b0;
+    blocks_expected += 19;
+    rounds_expected += 19;
+    wait_rounds(rounds_expected);
+    reg_expect(ADDR_BLOCKS, 32'(blocks_expected), "BLOCKS after a capture with cal_hold clear");
+    wait_capture_done(1'b0);
+    capture_word_at(0, at);
+    start_delay = at - requested;
+    at += 1023;
+    moved = 0;
+    foreach (sb_mismatch_steps[i]) begin
+      if (sb_mismatch_steps[i] >= at - 1023 && sb_mismatch_steps[i] <= at) moved++;
+    end
+    if (moved == 0) fail("no round's write shows in a capture with cal_hold clear");
+    note($sformatf("capture word 0 left %0d cycles after the start request; rounds moved %0d lane words of the capture",
+                   start_delay, moved));
+
+    // START, WAIT, RESTART
+    // The first start is swept across every cycle of a block, one cycle at a
+    // time, and raw captures take the second half. The coefficients are
+    // unknown from here on, so a repeating input stands in for the model.
+    reg_write(ADDR_CTRL, CTRL_CAL_HOLD);
+    loop_words.delete();
+    for (int i = 0; i < LOOP_LENGTH; i++) loop_words.push_back(random_word());
+    loop_pos = 0;
+    src_kind = SRC_LOOP;
+    src_remaining = -1;
+    for (int delay = 0; delay < (1 << SHORT_K); delay++) begin
+      if (delay == 1 << (SHORT_K - 1)) begin
+        reg_write(ADDR_CTRL, CTRL_CAL_HOLD | 32'h2);
+        raw_held = 1'b1;
+      end
+      held_capture(delay, delay % (1 << (SHORT_K - 1)) == 0);
+    end
+    raw_held = 1'b0;
+    note($sformatf("%0d of %0d first starts found a round under way", rounds_seen, 1 << SHORT_K));
+
+    // A RESET DURING A CAPTURE CLEARS CAL_HOLD
+    reg_write(ADDR_CAP_CTRL, 32'h1);
+    wait_cycles(rand_range(100, 400));
+    core_reset(100.0);
+    expect_ctrl(32'h0, "CTRL after a core reset during a capture");
+    reg_expect(ADDR_CAP_CTRL, 32'h0, "CAP_CTRL after a core reset during a capture");
+    reg_write(ADDR_BLOCK, 32'(SHORT_K));
+    reg_write(ADDR_CAL_EN, 32'h7);
+    confirm();
+    reg_write(ADDR_CAP_CTRL, 32'h1);
+    reg_read(ADDR_ROUNDS, value);
+    rounds_now = int'(value);
+    wait_cycles(3 << SHORT_K);
+    reg_read(ADDR_ROUNDS, value);
+    if (int'(value) <= rounds_now) fail($sformatf("ROUNDS stays at %0d during a capture after the reset", value));
+    reg_expect(ADDR_CAP_CTRL, 32'h1, "CAP_CTRL while rounds run after the reset");
+    stop_stream();
+  endtask
+
   // MAIN
   task automatic run_case_list();
     int fd;
@@ -2781,6 +3139,7 @@
       "nyquist": watchdog_us = 400.0;
       "cal": watchdog_us = 400.0;
       "cases": watchdog_us = 400.0;
+      "cal_hold": watchdog_us = 300.0;
       default: watchdog_us = 250.0;
     endcase
     start_clocks();
@@ -2892,9 +3251,17 @@
 
   initial begin
     wait (started);
+    if (test_name == "cal_hold") begin
+      test_cal_hold();
+      finish_test();
+    end
+  end
+
+  initial begin
+    wait (started);
     case (test_name)
       "workload_a", "workload_b", "nyquist", "cases", "switch", "resets", "regs", "capture", "cal",
-      "shift_access": ;
+      "shift_access", "cal_hold": ;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
