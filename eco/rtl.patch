--- a/rtl/xcor.sv
+++ b/rtl/xcor.sv
@@ -105,6 +105,7 @@
   logic            frame_release;
   logic [3:0]      run_cause;
   logic [16:0]     frames_done;
+  logic [7:0]      run_number;
   logic            drain_start;
   logic            drain_done;
 
@@ -343,7 +344,8 @@
     .drain_start      (drain_start),
     .drain_done       (drain_done),
     .run_cause        (run_cause),
-    .frames_done      (frames_done)
+    .frames_done      (frames_done),
+    .run_number       (run_number)
   );
 
   // ISSUE
@@ -387,6 +389,7 @@
     .start       (drain_start),
     .cause       (run_cause),
     .frames_done (frames_done),
+    .run_number  (run_number),
     .done        (drain_done),
     .part_drain  (part_drain),
     .part_valid  (part_valid),
--- a/rtl/xcor_drain.sv
+++ b/rtl/xcor_drain.sv
@@ -7,6 +7,7 @@
   input  logic            start,
   input  logic [3:0]      cause,
   input  logic [16:0]     frames_done,
+  input  logic [7:0]      run_number,
   output logic            done,
   output logic            part_drain,
   input  logic [3:0]      part_valid,
@@ -49,7 +50,7 @@
   logic [31:0]  header1;
 
   assign header0 = {HEADER_MARK, cause, 4'(LAGS), 16'd0};
-  assign header1 = {15'd0, frames_done};
+  assign header1 = {run_number, 7'd0, frames_done};
 
   // BYTE INPUT
   assign output_free = ~res_valid | res_ready;
--- a/rtl/xcor_run_ctrl.sv
+++ b/rtl/xcor_run_ctrl.sv
@@ -41,7 +41,8 @@
   output logic        drain_start,
   input  logic        drain_done,
   output logic [3:0]  run_cause,
-  output logic [16:0] frames_done
+  output logic [16:0] frames_done,
+  output logic [7:0]  run_number
 );
 
   localparam logic [15:0] ADDRESS_CONTROL     = 16'h0000;
@@ -49,7 +50,7 @@
   localparam logic [15:0] ADDRESS_STATUS      = 16'h0002;
   localparam logic [15:0] ADDRESS_FRAMES_DONE = 16'h0003;
   localparam logic [15:0] ADDRESS_ID          = 16'h0004;
-  localparam logic [31:0] ID_VALUE            = {24'h5843_01, 8'(LAGS)};
+  localparam logic [31:0] ID_VALUE            = {24'h5843_02, 8'(LAGS)};
   localparam logic [8:0]  PAIRING_LIMIT       = 9'd300;
   localparam logic [4:0]  CLEAR_START         = 5'd4;
   localparam logic [4:0]  SETTLE_CYCLES       = 5'd16;
@@ -282,7 +283,9 @@
   end
 
   assign status_word = {
-    19'd0,
+    8'd0,
+    run_number,
+    3'd0,
     sb_frame_error_flag,
     sa_frame_error_flag,
     sb_overrun_flag,
@@ -389,6 +392,17 @@
     end
   end
 
+  // RUN NUMBER
+  // Counts the STARTs that the core takes, so a dropped or ignored START
+  // leaves it alone.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      run_number <= 8'd0;
+    end else if ((state == IDLE) & start_request) begin
+      run_number <= run_number + 8'd1;
+    end
+  end
+
   // RUN STATE
   assign busy = state != IDLE;
 
