diff -ruN a/tb/xcor_model_pkg.sv b/tb/xcor_model_pkg.sv
--- a/tb/xcor_model_pkg.sv
+++ b/tb/xcor_model_pkg.sv
@@ -49,7 +49,8 @@
   localparam bit [31:0] CONTROL_ABORT = 32'h2;
   localparam bit [31:0] CONTROL_CLEAR_FLAGS = 32'h4;
 
-  localparam bit [31:0] ID_VALUE = {16'h5843, 8'h01, 8'(LAGS)};
+  localparam bit [31:0] ID_VALUE = {16'h5843, 8'h02, 8'(LAGS)};
+  localparam int RUN_NUMBERS = 256;
 
   // STATUS BITS
   localparam int STATUS_BUSY = 0;
@@ -61,7 +62,8 @@
   localparam int STATUS_OVERRUN_B = 10;
   localparam int STATUS_FRAME_ERROR_A = 11;
   localparam int STATUS_FRAME_ERROR_B = 12;
-  localparam bit [31:0] STATUS_USED = 32'h0000_1FF7;
+  localparam int STATUS_RUN = 16;
+  localparam bit [31:0] STATUS_USED = 32'h00FF_1FF7;
   localparam bit [31:0] STATUS_FLAGS = 32'h0000_1F00;
 
   localparam int NODE_CORE_READY = 0;
@@ -87,8 +89,8 @@
     return {8'hC5, 4'(cause), 4'(LAGS), 16'h0000};
   endfunction
 
-  function automatic bit [31:0] header_word1(int frames_done);
-    return {15'h0, 17'(frames_done)};
+  function automatic bit [31:0] header_word1(int run, int frames_done);
+    return {8'(run), 7'h0, 17'(frames_done)};
   endfunction
 
   // Names a stream word for mismatch reports.
@@ -140,6 +142,7 @@
   class xcor_model;
     bit [31:0] map[MAP_WORDS];
     int frames_setting;                 // FRAMES register, N - 1
+    int run_number;                     // current or last run, as STATUS shows it
     xcor_frame frames_a[$];
     xcor_frame frames_b[$];
 
@@ -147,6 +150,17 @@
       foreach (map[i])
         map[i] = 32'h0;
       frames_setting = 0;
+      run_number = 0;
+    endfunction
+
+    // The map keeps its contents through a core reset.
+    function void core_reset();
+      frames_setting = 0;
+      run_number = 0;
+    endfunction
+
+    function void count_start();
+      run_number = (run_number + 1) % RUN_NUMBERS;
     endfunction
 
     function void clear_frames();
@@ -169,9 +183,9 @@
       return (a % 2) ? int'(word[24:16]) : int'(word[8:0]);
     endfunction
 
-    // Builds the stream of a run that ended with the given cause after
-    // frames_done frames, from the first frames_done frames held here.
-    function void predict(int cause, int frames_done, ref bit [31:0] words[$]);
+    // Builds the stream of run number run that ended with the given cause
+    // after frames_done frames, from the first frames_done frames held here.
+    function void predict(int cause, int run, int frames_done, ref bit [31:0] words[$]);
       longint unsigned ab[2][PARTITIONS][LAGS];
       longint unsigned ba[2][PARTITIONS][LAGS];
       longint unsigned sum_a[2][PIXELS];
@@ -231,7 +245,7 @@
 
       words.delete();
       words.push_back(header_word0(cause));
-      words.push_back(header_word1(frames_done));
+      words.push_back(header_word1(run, frames_done));
       for (int r = 0; r < PARTITIONS; r++) begin
         for (int level = 0; level < 2; level++) begin
           for (int tau = 0; tau < LAGS; tau++)
@@ -248,7 +262,7 @@
     endfunction
 
     function void predict_done(ref bit [31:0] words[$]);
-      predict(CAUSE_DONE, run_length(), words);
+      predict(CAUSE_DONE, run_number, run_length(), words);
     endfunction
 
     local function void push_accumulator(ref bit [31:0] words[$], input longint unsigned value);
diff -ruN a/tb/xcor_tb.sv b/tb/xcor_tb.sv
--- a/tb/xcor_tb.sv
+++ b/tb/xcor_tb.sv
@@ -126,6 +126,10 @@
 
   xcor_model model = new();
 
+  // A core reset returns the settings and the run number to 0.
+  always @(negedge core_rst_n)
+    model.core_reset();
+
   // REPORTING
   int errors = 0;
 
@@ -496,7 +500,7 @@
   endtask
 
   function automatic bit [31:0] status_of(int cause, bit [31:0] flags = 0);
-    return (32'(cause) << STATUS_CAUSE) | flags;
+    return (32'(model.run_number) << STATUS_RUN) | (32'(cause) << STATUS_CAUSE) | flags;
   endfunction
 
   // Waits until the node reports the core ready.
@@ -572,9 +576,11 @@
   endtask
 
   // RUNS
+  // Only for a START that the core takes, so never while a run is busy.
   task automatic send_start(output realtime start_edge);
     ring_write(REG_CONTROL, CONTROL_START);
     start_edge = u_ring.last_byte7_time;
+    model.count_start();
   endtask
 
   // Sends START so that its last byte is sampled at or just after the given time.
@@ -651,8 +657,13 @@
     outcome.cause = header[23:20];
     outcome.frames_done = stream.words[1][16:0];
     if (header[31:24] != 8'hC5 || header[19:16] != LAGS || header[15:0] != 0
-        || stream.words[1][31:17] != 0)
+        || stream.words[1][23:17] != 0)
       fail($sformatf("%s: malformed header %h %h", what, header, stream.words[1]));
+    if (stream.run < 0)
+      fail($sformatf("%s: the bench gave the stream no run number", what));
+    else if (stream.words[1][31:24] != 8'(stream.run))
+      fail($sformatf("%s: run number %0d in the header, expected %0d", what,
+                     stream.words[1][31:24], stream.run));
     if (!cause_mask[outcome.cause])
       fail($sformatf("%s: cause %s, expected mask %b", what, cause_name(outcome.cause),
                      cause_mask));
@@ -677,7 +688,7 @@
       for (int t = 0; t < outcome.frames_done; t++)
         model.add_frame(u_sensor_a.history[first_a[c] + t].pixels,
                         u_sensor_b.history[first_b[c] + t].pixels);
-      model.predict(outcome.cause, outcome.frames_done, expected);
+      model.predict(outcome.cause, stream.run, outcome.frames_done, expected);
       mismatches = 0;
       foreach (expected[i])
         if (stream.words[i] !== expected[i])
@@ -742,7 +753,7 @@
     for (int t = 0; t < frames; t++)
       model.add_frame(u_sensor_a.history[outcome.first_a + t].pixels,
                       u_sensor_b.history[outcome.first_b + t].pixels);
-    model.predict(outcome.cause, frames, expected);
+    model.predict(outcome.cause, stream.run, frames, expected);
     shown = 0;
     foreach (expected[i])
       if (stream.words[i] !== expected[i] && shown < 8) begin
@@ -1532,6 +1543,7 @@
     int word;
     int which;
     int cause_mask;
+    bit withdrawable;
     bit [31:0] value;
     bit [31:0] old_value;
     bit [31:0] status;
@@ -1644,6 +1656,7 @@
       set_frames($urandom_range(1, 3));
       send_start(start_edge);
       wait_ns($urandom_range(30_000));
+      withdrawable = which[3] && $realtime < start_edge + (REQUEST_CYCLES + 1) * RING_PERIOD;
       fork
         if (which[0]) begin
           #($urandom_range(60));
@@ -1673,11 +1686,25 @@
       if (which[3])
         cause_mask |= 1 << CAUSE_RESET_RING;
       read_status(status);
+
+      // A ring reset before the request completes withdraws the START, and
+      // the core then starts no run and keeps its run number.
+      if (!which[0] && withdrawable && status[STATUS_BUSY] === 1'b0
+          && u_result.streams.size() == 0
+          && status[STATUS_RUN +: 8] == 8'(model.run_number + RUN_NUMBERS - 1)) begin
+        note("sweep: the ring reset withdrew START");
+        model.run_number = status[STATUS_RUN +: 8];
+      end
+
       if (which[0]) begin
         if (status !== 32'h0)
           fail($sformatf("sweep: STATUS %h after resets %04b, expected 0", status, which[3:0]));
         model.frames_setting = 0;
-      end else if (status[STATUS_BUSY]) begin
+      end else if (status[STATUS_RUN +: 8] != 8'(model.run_number)) begin
+        fail($sformatf("sweep: STATUS run %0d after resets %04b, expected %0d",
+                       status[STATUS_RUN +: 8], which[3:0], model.run_number));
+      end
+      if (!which[0] && status[STATUS_BUSY]) begin
         wait_stream(200_000.0, stream);
         u_result.streams.push_front(stream);
       end
@@ -2105,6 +2132,187 @@
     stop_stream();
   endtask
 
+  // RUN NUMBER
+  // Checks both the model's count and STATUS against the number that the
+  // test itself expects.
+  task automatic expect_run(int run, string what);
+    bit [31:0] status;
+    if (model.run_number != run)
+      fail($sformatf("bench: %s: the model counts run %0d, the test expects %0d", what,
+                     model.run_number, run));
+    read_status(status);
+    if (status[STATUS_RUN +: 8] != 8'(run))
+      fail($sformatf("%s: STATUS %h reads run %0d, expected %0d", what, status,
+                     status[STATUS_RUN +: 8], run));
+  endtask
+
+  // ABORT right after START ends the run in its clear, so it drains at once.
+  // STATUS is read while the stream drains.
+  task automatic aborted_run(int run, string what);
+    realtime start_edge;
+    result_stream stream;
+    run_outcome outcome;
+    bit [31:0] status;
+    send_start(start_edge);
+    ring_write(REG_CONTROL, CONTROL_ABORT);
+    if (model.run_number != run)
+      fail($sformatf("bench: %s: the model counts run %0d, the test expects %0d", what,
+                     model.run_number, run));
+    read_status(status);
+    if (status[STATUS_BUSY] !== 1'b1 || status[STATUS_RUN +: 8] != 8'(run))
+      fail($sformatf("%s: STATUS %h in the drain, expected busy and run %0d", what, status, run));
+    wait_stream(100_000.0, stream);
+    check_run(stream, start_edge, 1 << CAUSE_ABORT, 0, 0, what, outcome);
+  endtask
+
+  task automatic test_runs();
+    run_outcome outcome;
+    result_stream stream;
+    realtime start_edge;
+    int first_trigger;
+    bit [31:0] status;
+    sensor_frame frame;
+
+    power_up();
+    expect_register(REG_ID, 32'h5843_020A, "runs: ID of release 1.1");
+    expect_run(0, "runs: after power-up");
+    load_map_random();
+    configure_stream(FRAME_PERIOD, 0.0, signed_random(50), 2, 1'b1);
+    start_stream($realtime + 500.0);
+
+    // the first run is 1, and STATUS shows it from START on
+    set_frames(2);
+    start_run_timed(start_edge, first_trigger);
+    read_status(status);
+    if (status[STATUS_BUSY] !== 1'b1 || status[STATUS_RUN +: 8] != 8'd1)
+      fail($sformatf("runs: STATUS %h just after the first START, expected busy and run 1",
+                     status));
+    wait_stream(200_000.0, stream);
+    check_run(stream, start_edge, 1 << CAUSE_DONE, 2, 2, "runs: run 1", outcome);
+    expect_status(32'hFFFF_FFFF, status_of(CAUSE_DONE), "runs: after run 1");
+    expect_run(1, "runs: after run 1");
+    clean_run(1, "runs: run 2");
+    expect_run(2, "runs: after run 2");
+
+    // STARTs in a run and in its drain are dropped and not counted
+    set_frames(2);
+    start_run_timed(start_edge, first_trigger);
+    wait_ns(2000.0);
+    ring_write(REG_CONTROL, CONTROL_START);
+    expect_status((1 << STATUS_BUSY) | (1 << STATUS_DROPPED),
+                  (1 << STATUS_BUSY) | (1 << STATUS_DROPPED), "runs: START in run 3");
+    expect_run(3, "runs: START dropped in run 3");
+    wait_drain_started();
+    ring_write(REG_CONTROL, CONTROL_START);
+    expect_run(3, "runs: START dropped in the drain of run 3");
+    wait_stream(200_000.0, stream);
+    check_run(stream, start_edge, 1 << CAUSE_DONE, 2, 2, "runs: run 3 with dropped STARTs",
+              outcome);
+    expect_status(32'hFFFF_FFFF, status_of(CAUSE_DONE, 1 << STATUS_DROPPED),
+                  "runs: after run 3");
+    ring_write(REG_CONTROL, CONTROL_CLEAR_FLAGS);
+
+    // START with ABORT while idle is ignored, and so are CONTROL writes
+    // without START, a START to another node and a FETCH of CONTROL
+    ring_write(REG_CONTROL, CONTROL_START | CONTROL_ABORT);
+    expect_status(32'hFFFF_FFFF, status_of(CAUSE_DONE), "runs: START with ABORT while idle");
+    ring_write(REG_CONTROL, CONTROL_ABORT);
+    ring_write(REG_CONTROL, CONTROL_CLEAR_FLAGS);
+    ring_write(REG_CONTROL, 32'h0);
+    ring_send(CMD_WRITE, REG_CONTROL, CONTROL_START, 8'h02);
+    ring_send(CMD_FETCH, REG_CONTROL, CONTROL_START);
+    expect_no_stream(3_000.0, "runs: CONTROL writes without a START");
+    expect_run(3, "runs: CONTROL writes without a START");
+
+    // an aborted run counts
+    aborted_run(4, "runs: run 4 aborted in its clear");
+    expect_status(32'hFFFF_FFFF, status_of(CAUSE_ABORT), "runs: after run 4");
+
+    // START with ABORT in a run aborts it and starts nothing
+    set_frames(3);
+    start_run_timed(start_edge, first_trigger);
+    wait_frame_done(1'b0, first_trigger, frame);
+    wait_frame_done(1'b1, first_trigger, frame);
+    wait_ns(1000.0);
+    ring_write(REG_CONTROL, CONTROL_START | CONTROL_ABORT);
+    wait_stream(200_000.0, stream);
+    check_run(stream, start_edge, 1 << CAUSE_ABORT, 1, 1, "runs: run 5, START with ABORT in it",
+              outcome);
+    expect_no_stream(3_000.0, "runs: START with ABORT in run 5");
+    expect_run(5, "runs: after START with ABORT in run 5");
+
+    // sensor and ring resets between runs keep the number
+    for (int which = 1; which <= 3; which++) begin
+      pulse_reset(which, RESET_MIN);
+      u_ring.idle(3);
+      expect_run(4 + which, $sformatf("runs: %s reset between runs",
+                                      (which == 3) ? "ring" : (which == 2) ? "sensor B" : "sensor A"));
+      aborted_run(5 + which, $sformatf("runs: run %0d after a reset between runs", 5 + which));
+    end
+
+    // a START taken while a sensor side is in reset counts, and the run
+    // ends with that side's reset
+    for (int side = 0; side < 2; side++) begin
+      if (side)
+        sb_rst_n = 1'b0;
+      else
+        sa_rst_n = 1'b0;
+      #(RESET_MIN);
+      set_frames(2);
+      send_start(start_edge);
+      wait_stream(100_000.0, stream);
+      check_run(stream, start_edge, 1 << (side ? CAUSE_RESET_B : CAUSE_RESET_A), 0, 0,
+                $sformatf("runs: run %0d, START in a sensor %s reset", 9 + side, side ? "B" : "A"),
+                outcome);
+      if (side)
+        sb_rst_n = 1'b1;
+      else
+        sa_rst_n = 1'b1;
+      expect_run(9 + side, $sformatf("runs: after a START in a sensor %s reset", side ? "B" : "A"));
+    end
+
+    // a ring reset in the clear ends the run, which keeps its number
+    send_start(start_edge);
+    u_ring.idle(REQUEST_CYCLES + 2);
+    pulse_reset(3, RESET_MIN);
+    u_ring.idle(3);
+    wait_stream(100_000.0, stream);
+    check_run(stream, start_edge, 1 << CAUSE_RESET_RING, 0, 0, "runs: run 11, ring reset in the clear",
+              outcome);
+    expect_status(32'hFFFF_FFFF, status_of(CAUSE_RESET_RING), "runs: after run 11");
+    expect_run(11, "runs: after a ring reset in run 11");
+
+    // a core reset between runs returns the number to 0
+    pulse_reset(0, RESET_MIN);
+    wait_core_ready();
+    expect_status(32'hFFFF_FFFF, 32'h0, "runs: core reset between runs");
+    expect_run(0, "runs: core reset between runs");
+    aborted_run(1, "runs: run 1 after a core reset between runs");
+
+    // a core reset in a run discards it and returns the number to 0
+    set_frames(3);
+    start_run_timed(start_edge, first_trigger);
+    wait_frame_done(1'b0, first_trigger, frame);
+    wait_frame_done(1'b1, first_trigger, frame);
+    pulse_reset(0, RESET_MIN);
+    wait_core_ready();
+    expect_run(0, "runs: core reset in run 2");
+    expect_no_stream(5_000.0, "runs: core reset in run 2");
+    clean_run(1, "runs: run 1 after a core reset in a run");
+    expect_run(1, "runs: after a core reset in a run");
+    stop_stream();
+  endtask
+
+  // Every run ends in its clear to keep the test short. Run 256 has number
+  // 0 and run 257 number 1.
+  task automatic test_wrap();
+    power_up();
+    for (int run = 1; run <= RUN_NUMBERS + 1; run++)
+      aborted_run(run % RUN_NUMBERS, $sformatf("wrap: run %0d", run));
+    expect_status(32'hFFFF_FFFF, status_of(CAUSE_ABORT), "wrap: after 257 runs");
+    expect_run(1, "wrap: after 257 runs");
+  endtask
+
 
   // MAIN
   initial begin
@@ -2149,7 +2357,10 @@
     join_none
 
     #1;
-    watchdog = 10_000_000.0;
+    u_result.model = model;
+
+    // The wrap test's 257 drains take about 21 ms.
+    watchdog = (test_name == "wrap") ? 25_000_000.0 : 10_000_000.0;
     fork
       begin
         #(watchdog);
@@ -2167,6 +2378,8 @@
       "errors": test_errors();
       "abort": test_abort();
       "arming": test_arming();
+      "runs": test_runs();
+      "wrap": test_wrap();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_test();
diff -ruN a/tb/xcor_tb_pkg.sv b/tb/xcor_tb_pkg.sv
--- a/tb/xcor_tb_pkg.sv
+++ b/tb/xcor_tb_pkg.sv
@@ -36,10 +36,12 @@
     bit [31:0] words[$];
     realtime first_valid;               // edge that first launched res_valid
     realtime last_transfer;
+    int run;                            // run number that the model gives the stream
 
     function new();
       first_valid = 0;
       last_transfer = 0;
+      run = -1;
     endfunction
   endclass
 
diff -ruN a/tb/xcor_tb_result.sv b/tb/xcor_tb_result.sv
--- a/tb/xcor_tb_result.sv
+++ b/tb/xcor_tb_result.sv
@@ -22,6 +22,10 @@
   int cut_streams = 0;                  // streams cut by a core reset
   bit checking = 1'b0;
 
+  // The stream takes the model's run number at its last word. No START is
+  // taken while a run is busy, so that number is still the stream's own run.
+  xcor_model model = null;
+
   function automatic void fail(string message);
     errors++;
     if (errors <= 20)
@@ -108,6 +112,8 @@
           fail($sformatf("res_last on word %0d, expected on word %0d",
                          current.words.size() - 1, STREAM_WORDS - 1));
         current.last_transfer = $realtime;
+        if (model != null)
+          current.run = model.run_number;
         streams.push_back(current);
         current = null;
       end else if (current.words.size() >= STREAM_WORDS) begin
