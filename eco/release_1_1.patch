--- a/rtl/skimmer_cal/cal_registers.sv
+++ b/rtl/skimmer_cal/cal_registers.sv
@@ -56,6 +56,7 @@
   input  logic                     last_discarded,
   input  logic                     last_increment,
   input  logic                     group_fault,
+  input  logic                     event_fault,
   input  logic                     event_capture_accepted,
   input  logic                     event_capture_discarded,
   input  logic                     event_pass_done,
@@ -94,11 +95,11 @@
   localparam logic [9:0] ADDR_SNAP_I = 10'h01A;
   localparam logic [9:0] ADDR_SNAP_Q = 10'h01B;
 
-  localparam logic [31:0] ID_VALUE = 32'h5343_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5343_0002;
   localparam logic [15:0] THRESHOLD_RESET = 16'h7FFF;
   localparam logic [15:0] STAMP_MIN_RESET = 16'h7FFF;
   localparam logic [15:0] STAMP_MAX_RESET = 16'h8000;
-  localparam int IRQ_BITS = 6;
+  localparam int IRQ_BITS = 7;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -348,6 +349,7 @@
   assign irq_events[3] = event_publish_done;
   assign irq_events[4] = event_publish_skipped;
   assign irq_events[5] = event_passes_done;
+  assign irq_events[6] = event_fault;
 
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
--- a/rtl/skimmer_cal/cal_sequencer.sv
+++ b/rtl/skimmer_cal/cal_sequencer.sv
@@ -83,7 +83,8 @@
   output logic                     bank_newest,
   output logic                     last_discarded,
   output logic                     last_increment,
-  output logic                     group_fault
+  output logic                     group_fault,
+  output logic                     event_fault
 );
 
   typedef enum logic [1:0] {
@@ -347,7 +348,7 @@
 
       case (state)
         IDLE: begin
-          if (start && !abort) begin
+          if (start && !abort && !publish_pending && !writing) begin
             state <= START_WAIT;
           end
         end
@@ -460,7 +461,7 @@
 
       if (hold_release) begin
         apb_hold <= 1'b0;
-      end else if (grant_hold) begin
+      end else if (grant_hold && !apb_hold) begin
         apb_hold <= reader_valid;
         apb_bank <= reader_bank;
       end
@@ -498,6 +499,9 @@
     end
   end
 
+  // a partition fault rises in the cycle in which group_fault is set
+  assign event_fault = |fault_in && !group_fault;
+
   assign hold_done = grant_hold;
   assign stream_bank = stream_bank_held;
   assign stream_active = stream_hold;
@@ -510,7 +514,7 @@
 
   always_comb begin
     case (state)
-      IDLE: phase = 2'd0;
+      IDLE: phase = publish_pending || writing ? 2'd2 : 2'd0;
       PASSES: phase = 2'd2;
       default: phase = 2'd1;
     endcase
--- a/rtl/skimmer_cal/skimmer_cal.sv
+++ b/rtl/skimmer_cal/skimmer_cal.sv
@@ -170,6 +170,7 @@
   logic                     last_discarded;
   logic                     last_increment;
   logic                     group_fault;
+  logic                     event_fault;
   logic                     stream_valid;
 
   cal_reset_control u_reset_control (
@@ -331,7 +332,8 @@
     .bank_newest             (bank_newest),
     .last_discarded          (last_discarded),
     .last_increment          (last_increment),
-    .group_fault             (group_fault)
+    .group_fault             (group_fault),
+    .event_fault             (event_fault)
   );
 
   cal_coef_streamer u_coef_streamer (
@@ -402,6 +404,7 @@
     .last_discarded          (last_discarded),
     .last_increment          (last_increment),
     .group_fault             (group_fault),
+    .event_fault             (event_fault),
     .event_capture_accepted  (event_capture_accepted),
     .event_capture_discarded (event_capture_discarded),
     .event_pass_done         (event_pass_done),
