diff -ru a/rtl/ptx_core.v b/rtl/ptx_core.v
--- a/rtl/ptx_core.v
+++ b/rtl/ptx_core.v
@@ -137,6 +137,8 @@
     wire        ev_cnv_reset_abort;
     wire        ev_trigger_ignored;
     wire        ev_valid_refused;
+    wire        ev_cnv_clock_lost;
+    wire        cnv_clock_ok;
 
     // register outputs
     wire         ctrl_pulse_en;
@@ -213,6 +215,7 @@
         .target_bank       (target_bank),
         .fault_level       (fault_level),
         .cnv_in_reset      (cnv_in_reset),
+        .cnv_clock_ok      (cnv_clock_ok),
         .pulse_active      (pulse_active),
         .update_busy       (update_busy),
         .update_cycles     (update_cycles),
@@ -225,6 +228,7 @@
         .ev_cnv_reset_abort(ev_cnv_reset_abort),
         .ev_valid_refused  (ev_valid_refused),
         .ev_trigger_ignored(ev_trigger_ignored),
+        .ev_cnv_clock_lost (ev_cnv_clock_lost),
         .ctrl_pulse_en     (ctrl_pulse_en),
         .ctrl_update_en    (ctrl_update_en),
         .ctrl_cnv_reset    (ctrl_cnv_reset),
@@ -327,7 +331,9 @@
         .ev_watchdog_abort (ev_watchdog_abort),
         .ev_cnv_reset_abort(ev_cnv_reset_abort),
         .ev_trigger_ignored(ev_trigger_ignored),
-        .ev_valid_refused  (ev_valid_refused)
+        .ev_valid_refused  (ev_valid_refused),
+        .cnv_clock_ok      (cnv_clock_ok),
+        .ev_cnv_clock_lost (ev_cnv_clock_lost)
     );
 
     // envelope store and interpolator
diff -ru a/rtl/regs.v b/rtl/regs.v
--- a/rtl/regs.v
+++ b/rtl/regs.v
@@ -21,6 +21,7 @@
     input  wire         target_bank,
     input  wire         fault_level,
     input  wire         cnv_in_reset,
+    input  wire         cnv_clock_ok,
     input  wire         pulse_active,
     input  wire         update_busy,
     input  wire [19:0]  update_cycles,
@@ -35,6 +36,7 @@
     input  wire         ev_cnv_reset_abort,
     input  wire         ev_valid_refused,
     input  wire         ev_trigger_ignored,
+    input  wire         ev_cnv_clock_lost,
 
     // control
     output reg          ctrl_pulse_en,
@@ -109,6 +111,7 @@
     localparam EV_MBIST_DONE = 9;
     localparam EV_MBIST_FAIL = 10;
     localparam EV_ACCESS_REFUSED = 11;
+    localparam EV_CNV_CLOCK_LOST = 12;
 
     integer norm_index;
     integer energy_index;
@@ -345,13 +348,13 @@
     end
 
     // IRQ_MASK
-    reg [11:0] irq_mask;
+    reg [12:0] irq_mask;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            irq_mask <= 12'd0;
+            irq_mask <= 13'd0;
         end else if (write_irq_mask) begin
-            irq_mask <= cur_wdata[11:0];
+            irq_mask <= cur_wdata[12:0];
         end
     end
 
@@ -408,9 +411,9 @@
     end
 
     // EVENTS, a new event wins over its clear
-    reg  [11:0] events;
-    wire [11:0] event_set;
-    wire [11:0] event_clear;
+    reg  [12:0] events;
+    wire [12:0] event_set;
+    wire [12:0] event_clear;
     reg         local_refused;
     reg         local_shadow_refused;
 
@@ -426,7 +429,8 @@
     assign event_set[EV_MBIST_DONE] = mbist_done;
     assign event_set[EV_MBIST_FAIL] = mbist_done && (mbist_result != 14'd0);
     assign event_set[EV_ACCESS_REFUSED] = local_refused;
-    assign event_clear = write_events ? cur_wdata[11:0] : 12'd0;
+    assign event_set[EV_CNV_CLOCK_LOST] = ev_cnv_clock_lost;
+    assign event_clear = write_events ? cur_wdata[12:0] : 13'd0;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -440,7 +444,7 @@
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            events <= 12'd0;
+            events <= 13'd0;
         end else begin
             events <= (events & ~event_clear) | event_set;
         end
@@ -463,9 +467,9 @@
             REG_ID: reg_value = ID_VALUE;
             REG_CTRL: reg_value = {29'd0, ctrl_cnv_reset, ctrl_update_en, ctrl_pulse_en};
             REG_PULSE_CFG: reg_value = {3'd0, cfg_step_shift, 3'd0, cfg_loop_delay, 2'd0, cfg_interp_m1, cfg_env_len_m1};
-            REG_STATUS: reg_value = {24'd0, pulse_active, mbist_busy, cnv_in_reset, fault_level, active_bank, shadow_valid, seq_state};
-            REG_EVENTS: reg_value = {20'd0, events};
-            REG_IRQ_MASK: reg_value = {20'd0, irq_mask};
+            REG_STATUS: reg_value = {23'd0, cnv_clock_ok, pulse_active, mbist_busy, cnv_in_reset, fault_level, active_bank, shadow_valid, seq_state};
+            REG_EVENTS: reg_value = {19'd0, events};
+            REG_IRQ_MASK: reg_value = {19'd0, irq_mask};
             REG_UPDATE_CYCLES: reg_value = {12'd0, update_cycles};
             REG_MBIST_RESULT: reg_value = {18'd0, mbist_result};
             default: begin
diff -ru a/rtl/sequencer.v b/rtl/sequencer.v
--- a/rtl/sequencer.v
+++ b/rtl/sequencer.v
@@ -64,7 +64,9 @@
     output wire        ev_watchdog_abort,
     output wire        ev_cnv_reset_abort,
     output wire        ev_trigger_ignored,
-    output wire        ev_valid_refused
+    output wire        ev_valid_refused,
+    output wire        cnv_clock_ok,
+    output wire        ev_cnv_clock_lost
 );
 
     localparam [1:0] IDLE = 2'd0;
@@ -75,6 +77,7 @@
     localparam [5:0] FRAME_LEAD = 6'd32;
     localparam [5:0] JOB_CYCLES_M1 = 6'd63;
     localparam [7:0] WATCHDOG_LAST = 8'd133;
+    localparam [7:0] WATCHDOG_LOST = 8'd134;
     localparam [4:0] RESET_STRETCH = 5'd16;
     localparam [19:0] CYCLES_MAX = 20'hFFFFF;
 
@@ -146,6 +149,7 @@
     reg         ev_cnv_reset_abort_q;
     reg         ev_trigger_ignored_q;
     reg         ev_valid_refused_q;
+    reg         ev_cnv_clock_lost_q;
 
     wire        in_idle;
     wire        in_pulse;
@@ -155,6 +159,9 @@
     wire        start;
     wire        ignored;
     wire        abort_fault;
+    wire        clock_lost;
+    wire        clock_lost_now;
+    wire        clock_ok;
     wire        abort_watchdog;
     wire        abort_cnv_reset;
     wire        abort;
@@ -201,14 +208,20 @@
     assign in_drain = (state == DRAIN);
     assign in_update = (state == UPDATE);
 
-    assign start_allowed = ctrl_pulse_en & !fault_level & !cnv_in_reset & !cnv_rst_req_q & !mbist_busy;
+    assign start_allowed = ctrl_pulse_en & !fault_level & clock_ok & !cnv_rst_req_q & !mbist_busy;
     assign trigger_request = trigger_edge | trigger_pending;
     assign trigger_hold = trigger_request & host_busy & (in_idle | in_update) & start_allowed;
     assign start = trigger_request & !host_busy & (in_idle | in_update) & start_allowed;
     assign ignored = trigger_request & !start & !trigger_hold;
 
     assign abort_fault = fault_event & (in_pulse | in_drain);
-    assign abort_watchdog = (in_pulse | in_drain) & !frame_tick & (watchdog_count == WATCHDOG_LAST);
+    // converter clock monitor
+    // The abort is a level, so that a pulse started in the cycle in which the count reaches 134 is
+    // still aborted one cycle later.
+    assign clock_lost = (watchdog_count == WATCHDOG_LOST);
+    assign clock_lost_now = (watchdog_count == WATCHDOG_LAST) & !frame_tick & !cnv_in_reset;
+    assign clock_ok = !cnv_in_reset & !clock_lost;
+    assign abort_watchdog = (in_pulse | in_drain) & (clock_lost | clock_lost_now);
     assign abort_cnv_reset = ctrl_cnv_reset & (in_pulse | in_drain);
     assign abort = abort_fault | abort_watchdog | abort_cnv_reset;
 
@@ -397,7 +410,12 @@
             stretch_count <= 5'd0;
             cnv_rst_req_q <= 1'b0;
         end else begin
-            if (!(in_pulse || in_drain) || frame_tick) begin
+            // A converter reset holds the count, and keeps a lost clock lost.
+            if (frame_tick) begin
+                watchdog_count <= 8'd0;
+            end else if (clock_lost) begin
+                watchdog_count <= WATCHDOG_LOST;
+            end else if (cnv_in_reset) begin
                 watchdog_count <= 8'd0;
             end else begin
                 watchdog_count <= watchdog_count + 8'd1;
@@ -449,6 +467,7 @@
             ev_cnv_reset_abort_q <= 1'b0;
             ev_trigger_ignored_q <= 1'b0;
             ev_valid_refused_q <= 1'b0;
+            ev_cnv_clock_lost_q <= 1'b0;
         end else begin
             ev_pulse_done_q <= pulse_end;
             ev_update_done_q <= update_finish;
@@ -459,6 +478,7 @@
             ev_cnv_reset_abort_q <= abort_cnv_reset;
             ev_trigger_ignored_q <= ignored;
             ev_valid_refused_q <= refuse_valid;
+            ev_cnv_clock_lost_q <= clock_lost_now;
         end
     end
 
@@ -500,5 +520,7 @@
     assign ev_cnv_reset_abort = ev_cnv_reset_abort_q;
     assign ev_trigger_ignored = ev_trigger_ignored_q;
     assign ev_valid_refused = ev_valid_refused_q;
+    assign cnv_clock_ok = clock_ok;
+    assign ev_cnv_clock_lost = ev_cnv_clock_lost_q;
 
 endmodule
