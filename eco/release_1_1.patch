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
diff --git a/tb/skimmer_cal_fault_tb.sv b/tb/skimmer_cal_fault_tb.sv
index 15a15e7..33d031e 100644
--- a/tb/skimmer_cal_fault_tb.sv
+++ b/tb/skimmer_cal_fault_tb.sv
@@ -1,29 +1,57 @@
-// Forced partition fault around the top-level testbench
+// Forced partition faults around the top-level testbench
 
 `timescale 1ns / 1ps
 
 // The top's ports cannot raise a partition fault, so this wrapper forces one from outside.
 // During the first pass of skimmer_cal_tb's test "fault" it holds err_valid of u_group3 low,
-// which leaves that partition's error queue empty at every G slot. The run belongs to the
-// project's own regression only, because it forces a port inside the design.
+// which leaves that partition's error queue empty at every G slot. In the other tests it
+// serves the bench's fault requests. The runs belong to the project's own regression only,
+// because the wrapper forces signals inside the design.
 module skimmer_cal_fault_tb;
 
   localparam int FAULTED = 3;
 
+  // IRQ_STATUS as the register block's word address
+  localparam logic [9:0] IRQ_STATUS_WORD = 10'h006;
+
   skimmer_cal_tb bench ();
 
-  // The design's error-loop assertions fire on the forced fault, so they are off for that
-  // pass only.
   initial begin
     #1;
     if (bench.test_name == "fault")
       force_fault();
     else
-      bench.note("the wrapper forces a fault in the test fault only");
+      bench.note("the wrapper forces faults on the bench's requests");
   end
 
-  task automatic force_fault();
-    logic [7:0] faults;
+  // serve the bench's requests
+  initial begin
+    forever begin
+      wait (bench.fault_requests > bench.fault_answers);
+      serve_request(bench.fault_request, bench.fault_request_group);
+      bench.fault_answers++;
+    end
+  end
+
+  task automatic serve_request(string request, int group);
+    case (request)
+      "errors_low": begin
+        if (group != FAULTED)
+          bench.fail($sformatf("the wrapper holds the error input of u_group%0d only, not of u_group%0d", FAULTED, group));
+        fork
+          hold_errors_low();
+        join_none
+      end
+      "pin": force_pin(group);
+      "pin_at_w1c": force_pin_at_w1c(group);
+      "release": release_pins();
+      default: bench.fail($sformatf("unknown fault request %s", request));
+    endcase
+  endtask
+
+  // The design's error-loop assertions fire on the forced fault, so they are off for that
+  // pass only.
+  task automatic hold_errors_low();
     wait (bench.core_rst_n === 1'b1);
     @(posedge bench.dut.u_group3.psum_valid);
     bench.note($sformatf("forcing err_valid of u_group%0d low for the rest of the pass", FAULTED));
@@ -33,6 +61,11 @@ module skimmer_cal_fault_tb;
     release bench.dut.u_group3.err_valid;
     repeat (20) @(posedge bench.core_clk);
     $asserton(0, bench.dut.u_group3);
+  endtask
+
+  task automatic force_fault();
+    logic [7:0] faults;
+    hold_errors_low();
 
     faults = collect_faults();
     if (faults !== 8'b1 << FAULTED)
@@ -56,6 +89,70 @@ module skimmer_cal_fault_tb;
       bench.note("status_fault clear in every partition after core_rst_n");
   endtask
 
+  // The partition keeps its fault flag from one core_clk edge to the next, so a pin forced and
+  // released stays 1 until core_rst_n, as after a real fault.
+  task automatic force_pin(int group);
+    bench.note($sformatf("forcing status_fault of u_group%0d to 1", group));
+    case (group)
+      0: force bench.dut.u_group0.status_fault = 1'b1;
+      1: force bench.dut.u_group1.status_fault = 1'b1;
+      2: force bench.dut.u_group2.status_fault = 1'b1;
+      3: force bench.dut.u_group3.status_fault = 1'b1;
+      4: force bench.dut.u_group4.status_fault = 1'b1;
+      5: force bench.dut.u_group5.status_fault = 1'b1;
+      6: force bench.dut.u_group6.status_fault = 1'b1;
+      7: force bench.dut.u_group7.status_fault = 1'b1;
+      default: bench.fail($sformatf("no partition u_group%0d", group));
+    endcase
+  endtask
+
+  task automatic release_pins();
+    release bench.dut.u_group0.status_fault;
+    release bench.dut.u_group1.status_fault;
+    release bench.dut.u_group2.status_fault;
+    release bench.dut.u_group3.status_fault;
+    release bench.dut.u_group4.status_fault;
+    release bench.dut.u_group5.status_fault;
+    release bench.dut.u_group6.status_fault;
+    release bench.dut.u_group7.status_fault;
+  endtask
+
+  // Force a pin so that STATUS.FAULT rises at the edge that applies the next IRQ_STATUS write.
+  // The register block takes a request at the first core_clk edge at which it is idle
+  // (u_registers.state 0) and sees the request toggle (u_registers.request_event), and applies
+  // the write at the edge after (u_registers.irq_write high in between). The sequencer
+  // registers the partitions' pins once (u_sequencer.fault_in) before it sets STATUS.FAULT
+  // (u_sequencer.group_fault). A pin forced in the cycle in which the request is seen thus
+  // meets the write. Both strobes are checked at that edge, so that the run cannot pass
+  // without the race.
+  task automatic force_pin_at_w1c(int group);
+    longint start;
+    start = bench.core_cycle;
+    forever begin
+      @(negedge bench.core_clk);
+      if (bench.dut.u_registers.state == 3'd0 && bench.dut.u_registers.request_event === 1'b1
+          && bench.dut.u_registers.request_write === 1'b1 && bench.dut.u_registers.request_word == IRQ_STATUS_WORD)
+        break;
+      if (bench.core_cycle - start > 1000) begin
+        bench.fail("no write of IRQ_STATUS reached the register block to race the fault against");
+        return;
+      end
+    end
+    force_pin(group);
+
+    @(negedge bench.core_clk);
+    race_in_one_cycle: assert (bench.dut.u_registers.irq_write === 1'b1 && bench.dut.u_sequencer.group_fault === 1'b0
+                               && bench.dut.u_sequencer.fault_in[group] === 1'b1)
+      else bench.fail($sformatf("the forced fault missed the W1C: irq_write %b, group_fault %b, fault_in %b",
+                                bench.dut.u_registers.irq_write, bench.dut.u_sequencer.group_fault,
+                                bench.dut.u_sequencer.fault_in));
+    @(negedge bench.core_clk);
+    if (bench.dut.u_sequencer.group_fault !== 1'b1)
+      bench.fail("STATUS.FAULT did not rise at the edge that applied the W1C");
+    else
+      bench.note("the W1C of IRQ_STATUS took effect at the core_clk edge at which STATUS.FAULT rose");
+  endtask
+
   function automatic logic [7:0] collect_faults();
     return {bench.dut.u_group7.status_fault, bench.dut.u_group6.status_fault, bench.dut.u_group5.status_fault,
             bench.dut.u_group4.status_fault, bench.dut.u_group3.status_fault, bench.dut.u_group2.status_fault,
diff --git a/tb/skimmer_cal_tb.sv b/tb/skimmer_cal_tb.sv
index 645bbe0..f41155c 100644
--- a/tb/skimmer_cal_tb.sv
+++ b/tb/skimmer_cal_tb.sv
@@ -32,7 +32,7 @@ module skimmer_cal_tb;
   localparam logic [11:0] REG_SNAP_I = 12'h068;
   localparam logic [11:0] REG_SNAP_Q = 12'h06C;
 
-  localparam logic [31:0] ID_VALUE = 32'h5343_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5343_0002;
 
   // interrupt bits
   localparam int IRQ_ACCEPTED = 0;
@@ -41,6 +41,8 @@ module skimmer_cal_tb;
   localparam int IRQ_PUBLISH = 3;
   localparam int IRQ_SKIPPED = 4;
   localparam int IRQ_ALL_PASSES = 5;
+  localparam int IRQ_FAULT = 6;
+  localparam logic [31:0] IRQ_ALL = 32'h7F;
 
   // minimum reset lengths in cycles of each clock
   localparam int CORE_RESET_MIN = 64;
@@ -796,7 +798,7 @@ module skimmer_cal_tb;
         break;
       end
     end
-    write_reg(REG_IRQ_ENABLE, 32'h3F);
+    write_reg(REG_IRQ_ENABLE, IRQ_ALL);
   endtask
 
   // Write back the offset and threshold found before a core reset.
@@ -819,7 +821,7 @@ module skimmer_cal_tb;
 
   task automatic serve_restore_offset();
     repeat (5) @(posedge pclk);
-    write_reg(REG_IRQ_ENABLE, 32'h3F);
+    write_reg(REG_IRQ_ENABLE, IRQ_ALL);
     set_offset(found_offset);
     set_threshold(found_threshold);
   endtask
@@ -1101,7 +1103,7 @@ module skimmer_cal_tb;
 
   task automatic serve_start_capture(int passes, int mu_shift);
     set_config(passes, mu_shift);
-    clear_irq(32'h3F);
+    clear_irq(IRQ_ALL);
     if (passes > 0)
       u_coef.quiet = 1'b0;
     start_fb_count = fb_count;
@@ -1723,7 +1725,7 @@ module skimmer_cal_tb;
                                    REG_TX_POSITION, REG_FB_POSITION, REG_CTRL};
     logic [11:0] rw_addresses [9] = '{REG_CONFIG, REG_FB_OFFSET, REG_STAMP_THRESH, REG_IRQ_ENABLE, REG_MATRIX_ADDR,
                                       REG_MATRIX_I, REG_COEF_ADDR, REG_COEF_I, REG_SNAP_ADDR};
-    logic [31:0] rw_masks [9] = '{32'h0000_0FFF, 32'h0000_00FF, 32'h0000_FFFF, 32'h0000_003F, 32'h0000_073F,
+    logic [31:0] rw_masks [9] = '{32'h0000_0FFF, 32'h0000_00FF, 32'h0000_FFFF, 32'h0000_007F, 32'h0000_073F,
                                   32'h0003_FFFF, 32'h0000_073F, 32'h00FF_FFFF, 32'h0000_073F};
     logic [31:0] value;
     logic [31:0] saved;
@@ -1774,7 +1776,7 @@ module skimmer_cal_tb;
 
     // capture discarded for a missing fb_valid, then counted and cleared
     note("discarded capture, COUNTS and CLEAR_COUNTS");
-    write_reg(REG_IRQ_ENABLE, 32'h3F);
+    write_reg(REG_IRQ_ENABLE, IRQ_ALL);
     fb_gap_start = fb_count;
     fb_gap_length = 1 << 30;
     fb_gap_armed = 1'b1;
@@ -1798,15 +1800,15 @@ module skimmer_cal_tb;
     repeat (4) @(posedge pclk);
     if (irq !== 1'b1)
       fail("irq low with IRQ_STATUS[1] set and enabled");
-    write_reg(REG_IRQ_ENABLE, 32'h3D);
+    write_reg(REG_IRQ_ENABLE, IRQ_ALL & ~(32'h1 << IRQ_DISCARDED));
     repeat (4) @(posedge pclk);
     if (irq !== 1'b0)
       fail("irq high 3 pclk cycles after the pending bit was disabled");
-    write_reg(REG_IRQ_ENABLE, 32'h3F);
+    write_reg(REG_IRQ_ENABLE, IRQ_ALL);
     repeat (4) @(posedge pclk);
     if (irq !== 1'b1)
       fail("irq low 3 pclk cycles after the pending bit was enabled");
-    write_reg(REG_IRQ_STATUS, 32'h3D);
+    write_reg(REG_IRQ_STATUS, IRQ_ALL & ~(32'h1 << IRQ_DISCARDED));
     expect_reg(REG_IRQ_STATUS, 32'h2, "W1C of other bits");
     write_reg(REG_IRQ_STATUS, 32'h2);
     repeat (4) @(posedge pclk);
@@ -1911,7 +1913,7 @@ module skimmer_cal_tb;
     stamp_min = 32767;
     stamp_max = -32768;
     set_config(0, 5);
-    clear_irq(32'h3F);
+    clear_irq(IRQ_ALL);
     write_reg(REG_CTRL, 32'h1);
     fork
       pulse_fb_reset(110);
@@ -2012,7 +2014,7 @@ module skimmer_cal_tb;
       record_capture(passes, config_mu);
     end
     wait_idle(passes * 22000 + 4000);
-    clear_irq(32'h3F);
+    clear_irq(IRQ_ALL);
   endtask
 
   // write tap process
@@ -2163,9 +2165,9 @@ module skimmer_cal_tb;
     if (value !== ID_VALUE)
       fail($sformatf("ID reads %h in the first access after presetn", value));
     read_reg(REG_IRQ_ENABLE, value);
-    if (value !== 32'h3F && value !== 32'h2A)
+    if (value !== IRQ_ALL && value !== 32'h2A)
       fail($sformatf("IRQ_ENABLE reads %h after an access cut by presetn", value));
-    write_reg(REG_IRQ_ENABLE, 32'h3F);
+    write_reg(REG_IRQ_ENABLE, IRQ_ALL);
     expect_reg(REG_FB_OFFSET, fb_offset, "register kept over presetn");
     finish_passes(2, streams_before + 2);
 
@@ -2292,7 +2294,7 @@ module skimmer_cal_tb;
     await_capture(outcome);
     repeat ($urandom_range(8000, 1000)) @(posedge core_clk);
     reset_all(CORE_RESET_MIN, SMP_RESET_MIN, FB_RESET_MIN, APB_RESET_MIN);
-    write_reg(REG_IRQ_ENABLE, 32'h3F);
+    write_reg(REG_IRQ_ENABLE, IRQ_ALL);
     align_offset();
     checked_capture(1, 5);
   endtask
@@ -2370,7 +2372,7 @@ module skimmer_cal_tb;
     expect_aligned = 1'b0;
     for (int offset = 0; offset < 10; offset++) begin
       set_config(0, 5);
-      clear_irq(32'h3F);
+      clear_irq(IRQ_ALL);
       fork
         write_reg(REG_CTRL, 32'h1);
         begin
@@ -2393,7 +2395,7 @@ module skimmer_cal_tb;
     span = window_latency;
     for (int offset = span - 4; offset < span + 4; offset++) begin
       set_config(0, 5);
-      clear_irq(32'h3F);
+      clear_irq(IRQ_ALL);
       start_issued = 1'b0;
       fork
         start_capture(0, 5);
@@ -2413,7 +2415,7 @@ module skimmer_cal_tb;
     note("core_rst_n swept across the capture start");
     for (int offset = 0; offset < 24; offset += 2) begin
       set_config(1, 5);
-      clear_irq(32'h3F);
+      clear_irq(IRQ_ALL);
       fork
         apb_access(1'b1, REG_CTRL, 32'h1, value, error, aborted);
         begin
@@ -2496,7 +2498,7 @@ module skimmer_cal_tb;
     note($sformatf("cut capture ended as %s", outcome.name()));
     if (outcome != CAPTURE_DISCARDED)
       fail($sformatf("capture cut by fb_rst_n ended as %s, expected discarded", outcome.name()));
-    clear_irq(32'h3F);
+    clear_irq(IRQ_ALL);
     expect_aligned = 1'b1;
     start_capture(0, config_mu);
     await_capture(outcome);
@@ -2683,7 +2685,7 @@ module skimmer_cal_tb;
     read_reg(REG_FB_POSITION, positions_before[1]);
     read_reg(REG_STAMP_LAST, positions_before[2]);
     set_config(1, 5);
-    clear_irq(32'h3F);
+    clear_irq(IRQ_ALL);
     u_coef.quiet = 1'b0;
     start_fb_count = fb_count;
     fb_gap_start = start_fb_count + gap_offset;
@@ -2718,7 +2720,7 @@ module skimmer_cal_tb;
       read_reg(REG_PASS_COUNT, value);
       if (value !== pass_total)
         fail("a pass ran on a discarded capture");
-      clear_irq(32'h3F);
+      clear_irq(IRQ_ALL);
     end
     else if (outcome == CAPTURE_ACCEPTED) begin
       clear_irq(32'h1);
@@ -3038,7 +3040,7 @@ module skimmer_cal_tb;
     int reset_at;
 
     release_resets(100, 20, 20, 8);
-    write_reg(REG_IRQ_ENABLE, 32'h3F);
+    write_reg(REG_IRQ_ENABLE, IRQ_ALL);
     expect_aligned = 1'b0;
     align_offset();
 
@@ -3068,7 +3070,7 @@ module skimmer_cal_tb;
       else
         record_capture(0, config_mu);
       expect_aligned = 1'b0;
-      clear_irq(32'h3F);
+      clear_irq(IRQ_ALL);
     end
   endtask
 
@@ -3131,7 +3133,7 @@ module skimmer_cal_tb;
       fail($sformatf("STATUS.FAULT still set after core_rst_n, STATUS %h", value));
 
     note("checked capture after the reset");
-    write_reg(REG_IRQ_ENABLE, 32'h3F);
+    write_reg(REG_IRQ_ENABLE, IRQ_ALL);
     align_offset();
     checked_capture(1, 5);
     read_reg(REG_STATUS, value);
@@ -3314,7 +3316,7 @@ module skimmer_cal_tb;
     // write START, CONFIG, FB_OFFSET and STAMP_THRESH while a capture runs
     note("START, CONFIG, FB_OFFSET and STAMP_THRESH written during a capture");
     set_config(0, 3);
-    clear_irq(32'h3F);
+    clear_irq(IRQ_ALL);
     streams_before = streams_checked;
     u_coef.quiet = 1'b0;
     start_fb_count = fb_count;
@@ -3395,7 +3397,7 @@ module skimmer_cal_tb;
         fail($sformatf("bench error: START did not land between the pass end and the publish end, STATUS %h, IRQ_STATUS %h",
                        publish_status, value));
       pclk_period = saved_period;
-      write_reg(REG_IRQ_ENABLE, 32'h3F);
+      write_reg(REG_IRQ_ENABLE, IRQ_ALL);
 
       // A capture started by that START would be accepted within 2,500 core cycles.
       repeat (2500) @(posedge core_clk);
@@ -3450,7 +3452,7 @@ module skimmer_cal_tb;
 
     // take FB_OFFSET and STAMP_THRESH at the next acceptance and CONFIG when its passes start
     note("next capture with the values written during the pass");
-    clear_irq(32'h3F);
+    clear_irq(IRQ_ALL);
     start_fb_count = fb_count;
     write_reg(REG_CTRL, 32'h1);
     await_capture(outcome);
@@ -3632,8 +3634,8 @@ module skimmer_cal_tb;
     coefficients_known = 1'b0;
     u_coef.quiet = 1'b1;
     u_coef.quiet_reason = "after a pass cut by ABORT";
-    write_reg(REG_IRQ_ENABLE, 32'h3F);
-    clear_irq(32'h3F);
+    write_reg(REG_IRQ_ENABLE, IRQ_ALL);
+    clear_irq(IRQ_ALL);
 
     // write HOLD again while the hold has the older bank
     if (rehold) begin
@@ -3709,7 +3711,7 @@ module skimmer_cal_tb;
     realtime clear_time;
     realtime last_word_time;
     read_reg(REG_STAMP_RANGE, range_before);
-    clear_irq(32'h3F);
+    clear_irq(IRQ_ALL);
     repeat (8) @(posedge pclk);
     irq_seen = 1'b0;
     write_reg(REG_CTRL, 32'h1);
@@ -3788,7 +3790,7 @@ module skimmer_cal_tb;
     int lead;
     string what;
     read_reg(REG_COUNTS, counts_before);
-    clear_irq(32'h3F);
+    clear_irq(IRQ_ALL);
     repeat (8) @(posedge pclk);
     irq_seen = 1'b0;
     write_reg(REG_CTRL, 32'h1);
@@ -3923,7 +3925,7 @@ module skimmer_cal_tb;
     bit after_seen;
 
     release_resets(100, 20, 20, 8);
-    write_reg(REG_IRQ_ENABLE, 32'h3F);
+    write_reg(REG_IRQ_ENABLE, IRQ_ALL);
     expect_aligned = 1'b1;
     align_offset();
     latency_min = window_latency;
@@ -3944,7 +3946,7 @@ module skimmer_cal_tb;
     before_seen = 1'b0;
     after_seen = 1'b0;
     for (int capture_index = 0; capture_index < 8 && !(before_seen && after_seen); capture_index++) begin
-      clear_irq(32'h3F);
+      clear_irq(IRQ_ALL);
       start_fb_count = fb_count;
       start_issued = 1'b1;
       gap_end = start_fb_count + latency_min - 1;
@@ -4027,6 +4029,181 @@ module skimmer_cal_tb;
     end
   endtask
 
+  // ------------------------------------------------------------------
+  // IRQ_STATUS.FAULT
+
+  // The wrapper skimmer_cal_fault_tb forces the faults that these tests ask for, since no port
+  // of the top can raise one. Requests: "errors_low" holds u_group3's error input low through
+  // the next pass, "pin" forces a partition's fault output to 1, "pin_at_w1c" does so in time
+  // for STATUS.FAULT to rise in the cycle in which the next IRQ_STATUS write takes effect, and
+  // "release" ends the forces. Without the wrapper a request is not answered and the test fails.
+  string fault_request = "";
+  int fault_request_group = 0;
+  int fault_requests = 0;
+  int fault_answers = 0;
+
+  task automatic post_fault(string request, int group);
+    fault_request = request;
+    fault_request_group = group;
+    fault_requests++;
+  endtask
+
+  task automatic await_fault(int limit_cycles);
+    longint start;
+    start = core_cycle;
+    while (fault_answers < fault_requests && core_cycle - start < limit_cycles)
+      @(posedge core_clk);
+    if (fault_answers < fault_requests) begin
+      fail($sformatf("fault request %s unanswered after %0d core cycles, the test runs only under skimmer_cal_fault_tb",
+                     fault_request, limit_cycles));
+      fault_answers = fault_requests;
+    end
+  endtask
+
+  task automatic request_fault(string request, int group);
+    post_fault(request, group);
+    await_fault(200);
+  endtask
+
+  // IRQ_STATUS.FAULT, STATUS.FAULT and irq once both reads and the irq synchronizer have settled
+  task automatic expect_fault_flags(bit flagged, bit fault, bit irq_level, string when);
+    logic [31:0] value;
+    int failures_before;
+    failures_before = failures;
+    read_reg(REG_IRQ_STATUS, value);
+    if (value[IRQ_FAULT] !== flagged)
+      fail($sformatf("%s: IRQ_STATUS %h, FAULT expected %b", when, value, flagged));
+    read_reg(REG_STATUS, value);
+    if (value[11] !== fault)
+      fail($sformatf("%s: STATUS %h, FAULT expected %b", when, value, fault));
+    repeat (4) @(posedge pclk);
+    if (irq !== irq_level)
+      fail($sformatf("%s: irq %b, expected %b", when, irq, irq_level));
+    if (failures == failures_before)
+      note($sformatf("%s: IRQ_STATUS.FAULT %b, STATUS.FAULT %b, irq %b", when, flagged, fault, irq_level));
+  endtask
+
+  // One pass with u_group3's error input held low. The faulted snapshot is not predicted, so
+  // the caller holds its stream back until the next core_rst_n.
+  task automatic faulted_pass(bit watch_irq);
+    capture_outcome_t outcome;
+    longint accepted_cycle;
+    bit seen;
+    ready_percent = 0;
+    request_fault("errors_low", 3);
+    start_capture(1, 5);
+    await_capture(outcome);
+    if (outcome != CAPTURE_ACCEPTED)
+      fail($sformatf("capture not accepted (outcome %s)", outcome.name()));
+    clear_irq(32'h1 << IRQ_ACCEPTED);
+    accepted_cycle = core_cycle;
+    if (watch_irq) begin
+      while (irq !== 1'b1 && core_cycle < accepted_cycle + 26000)
+        @(posedge core_clk);
+      if (irq !== 1'b1)
+        fail("irq did not rise during the faulted pass with only IRQ_ENABLE.FAULT set");
+      else
+        note($sformatf("irq high %0d core cycles after the accepted capture was seen", core_cycle - accepted_cycle));
+      expect_fault_flags(1'b1, 1'b1, 1'b1, "in the faulted pass");
+    end
+    wait_irq(IRQ_ALL_PASSES, 26000, seen);
+    if (!seen)
+      fail("IRQ_STATUS[5] not set after the faulted pass");
+    wait_idle(4000);
+    clear_irq(IRQ_ALL & ~(32'h1 << IRQ_FAULT));
+  endtask
+
+  // core_rst_n ends the forces and the faulted streams
+  task automatic clear_faults(string when);
+    request_fault("release", 0);
+    pulse_core_reset(CORE_RESET_MIN);
+    core_state_lost();
+    ready_percent = 100;
+    repeat (5) @(posedge pclk);
+    expect_reg(REG_IRQ_STATUS, 32'h0, when);
+    expect_reg(REG_IRQ_ENABLE, 32'h0, when);
+    expect_fault_flags(1'b0, 1'b0, 1'b0, when);
+  endtask
+
+  // Faults from the error input of a partition in a pass, and a second fault through a pin
+  task automatic test_fault_irq();
+    bit high_seen;
+
+    release_resets(100, 20, 20, 8);
+    note("ID of release 1.1");
+    expect_reg(REG_ID, ID_VALUE, "ID");
+    setup_after_reset();
+    expect_fault_flags(1'b0, 1'b0, 1'b0, "before any fault");
+
+    note("fault in a pass with only IRQ_ENABLE.FAULT set");
+    write_reg(REG_IRQ_ENABLE, 32'h1 << IRQ_FAULT);
+    faulted_pass(1'b1);
+    expect_fault_flags(1'b1, 1'b1, 1'b1, "after the faulted pass");
+
+    note("W1C of IRQ_STATUS.FAULT");
+    write_reg(REG_IRQ_STATUS, 32'h1 << IRQ_FAULT);
+    expect_fault_flags(1'b0, 1'b1, 1'b0, "after the W1C");
+
+    note("fault of a second partition while STATUS.FAULT is 1");
+    request_fault("pin", 5);
+    repeat (20) @(posedge core_clk);
+    expect_fault_flags(1'b0, 1'b1, 1'b0, "second fault");
+
+    note("core_rst_n clears STATUS.FAULT and IRQ_STATUS");
+    clear_faults("after core_rst_n");
+
+    // IRQ_ENABLE is 0 after the reset
+    note("fault in a pass after core_rst_n, IRQ_ENABLE.FAULT = 0");
+    irq_seen = 1'b0;
+    faulted_pass(1'b0);
+    high_seen = irq_seen;
+    expect_fault_flags(1'b1, 1'b1, 1'b0, "fault with IRQ_ENABLE.FAULT = 0");
+    if (high_seen)
+      fail($sformatf("irq rose at %0t with IRQ_ENABLE = 0", irq_rise_time));
+
+    note("IRQ_ENABLE.FAULT set after the fault");
+    write_reg(REG_IRQ_ENABLE, 32'h1 << IRQ_FAULT);
+    expect_fault_flags(1'b1, 1'b1, 1'b1, "FAULT enabled after the fault");
+
+    clear_faults("at the end");
+  endtask
+
+  // Faults through the partitions' pins, one timed against a W1C
+  task automatic test_fault_irq_race();
+    release_resets(100, 20, 20, 8);
+    note("ID of release 1.1");
+    expect_reg(REG_ID, ID_VALUE, "ID");
+    write_reg(REG_IRQ_ENABLE, 32'h1 << IRQ_FAULT);
+    expect_fault_flags(1'b0, 1'b0, 1'b0, "before any fault");
+
+    note("W1C of IRQ_STATUS.FAULT in the cycle in which STATUS.FAULT rises");
+    post_fault("pin_at_w1c", 5);
+    write_reg(REG_IRQ_STATUS, 32'h1 << IRQ_FAULT);
+    await_fault(2000);
+    expect_fault_flags(1'b1, 1'b1, 1'b1, "W1C in the cycle of the fault");
+
+    note("W1C of IRQ_STATUS.FAULT after the fault");
+    write_reg(REG_IRQ_STATUS, 32'h1 << IRQ_FAULT);
+    expect_fault_flags(1'b0, 1'b1, 1'b0, "after the W1C");
+
+    note("fault of a second partition while STATUS.FAULT is 1");
+    request_fault("pin", 2);
+    repeat (20) @(posedge core_clk);
+    expect_fault_flags(1'b0, 1'b1, 1'b0, "second fault");
+
+    note("core_rst_n clears STATUS.FAULT and IRQ_STATUS");
+    clear_faults("after core_rst_n");
+
+    note("fault after core_rst_n, IRQ_ENABLE.FAULT = 0");
+    request_fault("pin", 2);
+    repeat (20) @(posedge core_clk);
+    expect_fault_flags(1'b1, 1'b1, 1'b0, "fault with IRQ_ENABLE.FAULT = 0");
+    write_reg(REG_IRQ_ENABLE, 32'h1 << IRQ_FAULT);
+    expect_fault_flags(1'b1, 1'b1, 1'b1, "FAULT enabled after the fault");
+
+    clear_faults("at the end");
+  endtask
+
   // ------------------------------------------------------------------
   // run selection
 
@@ -4043,6 +4220,8 @@ module skimmer_cal_tb;
       "snapshots": test_snapshots();
       "core_reset_capture": test_core_reset_capture();
       "fault": test_fault();
+      "fault_irq": test_fault_irq();
+      "fault_irq_race": test_fault_irq_race();
       "busy_writes": test_busy_writes();
       "held_banks": test_held_banks();
       "event_races": test_event_races();
diff --git a/tests/cases/fault_bench_runs.txt b/tests/cases/fault_bench_runs.txt
index df843d3..91c766b 100644
--- a/tests/cases/fault_bench_runs.txt
+++ b/tests/cases/fault_bench_runs.txt
@@ -1,2 +1,4 @@
 # Runs of the top's bench under the wrapper that forces a partition fault
 +test=fault +seed=13 +load_pclk_ns=1
++test=fault_irq +seed=16 +load_pclk_ns=1
++test=fault_irq_race +seed=17 +load_pclk_ns=1
--- a/tb/reset_xcheck_tb.sv
+++ b/tb/reset_xcheck_tb.sv
@@ -37,7 +37,7 @@
   localparam logic [11:0] REG_SNAP_CTRL = 12'h060;
   localparam logic [11:0] REG_SNAP_ADDR = 12'h064;
   localparam logic [11:0] REG_LAST = 12'h06C;
-  localparam logic [31:0] ID_VALUE = 32'h5343_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5343_0002;
 
   // ports
   logic [BUS_BITS-1:0] pt_in;
@@ -460,7 +460,7 @@
     wait (apb_released);
     @(negedge pclk);
     read_all();
-    write_reg(REG_IRQ_ENABLE, 32'h3F);
+    write_reg(REG_IRQ_ENABLE, 32'h7F);
     write_reg(REG_CONFIG, $urandom);
     write_reg(REG_FB_OFFSET, $urandom);
     write_reg(REG_STAMP_THRESH, $urandom);
