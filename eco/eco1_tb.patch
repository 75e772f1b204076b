diff -ru a/tb/ptx_bench.sv b/tb/ptx_bench.sv
--- a/tb/ptx_bench.sv
+++ b/tb/ptx_bench.sv
@@ -31,18 +31,23 @@
     localparam logic [31:0] CMD_MBIST       = 32'h4;
 
     // EVENTS bits
-    localparam logic [11:0] E_PULSE_DONE      = 12'h001;
-    localparam logic [11:0] E_UPDATE_DONE     = 12'h002;
-    localparam logic [11:0] E_UPDATE_SKIPPED  = 12'h004;
-    localparam logic [11:0] E_UPDATE_ABORTED  = 12'h008;
-    localparam logic [11:0] E_FAULT_ABORT     = 12'h010;
-    localparam logic [11:0] E_WATCHDOG_ABORT  = 12'h020;
-    localparam logic [11:0] E_CNV_RESET_ABORT = 12'h040;
-    localparam logic [11:0] E_SHADOW_REFUSED  = 12'h080;
-    localparam logic [11:0] E_TRIGGER_IGNORED = 12'h100;
-    localparam logic [11:0] E_MBIST_DONE      = 12'h200;
-    localparam logic [11:0] E_MBIST_FAIL      = 12'h400;
-    localparam logic [11:0] E_ACCESS_REFUSED  = 12'h800;
+    localparam logic [12:0] E_PULSE_DONE      = 13'h001;
+    localparam logic [12:0] E_UPDATE_DONE     = 13'h002;
+    localparam logic [12:0] E_UPDATE_SKIPPED  = 13'h004;
+    localparam logic [12:0] E_UPDATE_ABORTED  = 13'h008;
+    localparam logic [12:0] E_FAULT_ABORT     = 13'h010;
+    localparam logic [12:0] E_WATCHDOG_ABORT  = 13'h020;
+    localparam logic [12:0] E_CNV_RESET_ABORT = 13'h040;
+    localparam logic [12:0] E_SHADOW_REFUSED  = 13'h080;
+    localparam logic [12:0] E_TRIGGER_IGNORED = 13'h100;
+    localparam logic [12:0] E_MBIST_DONE      = 13'h200;
+    localparam logic [12:0] E_MBIST_FAIL      = 13'h400;
+    localparam logic [12:0] E_ACCESS_REFUSED  = 13'h800;
+    localparam logic [12:0] E_CNV_CLOCK_LOST  = 13'h1 << ptx_clock_monitor::EVENT_CNV_CLOCK_LOST;
+
+    // STATUS bits beside the state
+    localparam logic [31:0] S_CNV_IN_RESET   = 32'h0000_0020;
+    localparam logic [31:0] S_CNV_CLOCK_OK   = 32'h1 << ptx_clock_monitor::STATUS_CNV_CLOCK_OK;
 
     localparam int STATE_IDLE   = 0;
     localparam int STATE_PULSE  = 1;
@@ -73,14 +78,14 @@
         endfunction
 
         function string event_names(input logic [31:0] bits);
-            string names[12] = '{"pulse_done", "update_done", "update_skipped", "update_aborted", "fault_abort",
+            string names[13] = '{"pulse_done", "update_done", "update_skipped", "update_aborted", "fault_abort",
                                  "watchdog_abort", "cnv_reset_abort", "shadow_write_refused", "trigger_ignored",
-                                 "mbist_done", "mbist_fail", "access_refused"};
+                                 "mbist_done", "mbist_fail", "access_refused", "cnv_clock_lost"};
             string text = "";
-            for (int b = 0; b < 12; b++) begin
+            for (int b = 0; b < 13; b++) begin
                 if (bits[b]) text = {text, (text == "") ? "" : " ", names[b]};
             end
-            if (bits[31:12] != 0) text = {text, " (bits above 11)"};
+            if (bits[31:13] != 0) text = {text, " (bits above 12)"};
             return (text == "") ? "none" : text;
         endfunction
 
@@ -167,27 +172,27 @@
         endtask
 
         // events and status
-        logic [11:0] irq_mask = '0;
+        logic [12:0] irq_mask = '0;
 
-        task expect_events(input logic [11:0] expected, input string what);
+        task expect_events(input logic [12:0] expected, input string what);
             logic [31:0] value;
             reg_read(ADDR_EVENTS, value);
-            if (value !== {20'h0, expected})
+            if (value !== {19'h0, expected})
                 fail($sformatf("%s: EVENTS = %s, expected %s", what, event_names(value),
-                               event_names({20'h0, expected})));
-            if (pins.irq !== |(value[11:0] & irq_mask))
-                fail($sformatf("%s: irq = %b with EVENTS 0x%03h and IRQ_MASK 0x%03h", what, pins.irq, value[11:0],
+                               event_names({19'h0, expected})));
+            if (pins.irq !== |(value[12:0] & irq_mask))
+                fail($sformatf("%s: irq = %b with EVENTS 0x%04h and IRQ_MASK 0x%04h", what, pins.irq, value[12:0],
                                irq_mask));
             if (value != 0) begin
                 reg_write(ADDR_EVENTS, value);
-                if (pins.irq !== 1'b0 && (value[11:0] & irq_mask) != 0)
+                if (pins.irq !== 1'b0 && (value[12:0] & irq_mask) != 0)
                     fail($sformatf("%s: irq still high after clearing EVENTS", what));
             end
         endtask
 
-        task set_irq_mask(input logic [11:0] mask);
+        task set_irq_mask(input logic [12:0] mask);
             irq_mask = mask;
-            reg_write(ADDR_IRQ_MASK, {20'h0, mask});
+            reg_write(ADDR_IRQ_MASK, {19'h0, mask});
         endtask
 
         function logic [31:0] status_word(input int state, input bit valid, input bit bank, input bit fault_level,
@@ -875,7 +880,7 @@
             expect_reg(ADDR_ID, ID_VALUE, {what, ": ID"});
             expect_reg(ADDR_CTRL, 32'h0, {what, ": CTRL"});
             expect_reg(ADDR_PULSE_CFG, 32'h0, {what, ": PULSE_CFG"});
-            expect_reg(ADDR_STATUS, 32'h0, {what, ": STATUS"});
+            expect_reg(ADDR_STATUS, S_CNV_CLOCK_OK, {what, ": STATUS"});
             expect_reg(ADDR_IRQ_MASK, 32'h0, {what, ": IRQ_MASK"});
             expect_reg(ADDR_COMMAND, 32'h0, {what, ": COMMAND"});
             expect_reg(ADDR_UPDATE_CYCLES, 32'h0, {what, ": UPDATE_CYCLES"});
@@ -1158,8 +1163,17 @@
             if (pins.dac_data !== 16'h0) fail("dac_data not zero after the watchdog abort");
             #200.0;
             if (pins.pulse_active !== 1'b0) fail("pulse_active high after the watchdog abort");
-            expect_status(status_word(STATE_IDLE, 0, 0, 0, 0, 0, 0), 32'h8f, "watchdog abort");
-            expect_events(E_WATCHDOG_ABORT, "watchdog abort");
+
+            // The loss outlasts the abort's converter reset, so triggers after the stretch are ignored while
+            // clk_cnv stays stopped.
+            repeat (30) @(posedge pins.clk_core);
+            pulse_trigger();
+            repeat (60) @(posedge pins.clk_core);
+            pulse_trigger();
+            repeat (20) @(posedge pins.clk_core);
+            if (pins.pulse_active !== 1'b0) fail("a trigger started a pulse after the watchdog abort");
+            expect_status(status_word(STATE_IDLE, 0, 0, 0, 0, 0, 0), 32'h18f, "watchdog abort");
+            expect_events(E_WATCHDOG_ABORT | E_CNV_CLOCK_LOST | E_TRIGGER_IGNORED, "watchdog abort");
             #3000.0;
             if (pins.blank !== 1'b1 || pins.dac_data !== 16'h0) fail("DAC bus not blank while clk_cnv is stopped");
             pulse_finished = 1'b1;
@@ -1627,7 +1641,7 @@
             expect_reg(ADDR_PULSE_CFG, 32'h1f1f_3fff, "PULSE_CFG fields");
             reg_write(ADDR_PULSE_CFG, 32'h0);
             reg_write(ADDR_IRQ_MASK, 32'hffff_ffff);
-            expect_reg(ADDR_IRQ_MASK, 32'h0000_0fff, "IRQ_MASK fields");
+            expect_reg(ADDR_IRQ_MASK, 32'h0000_1fff, "IRQ_MASK fields");
             reg_write(ADDR_IRQ_MASK, 32'h0);
             reg_write(ADDR_NORM + 16'd3, 32'hffff_ffff);
             expect_reg(ADDR_NORM + 16'd3, 32'hffff_ffff, "NORM[3] all ones");
@@ -1640,7 +1654,7 @@
             reg_write(ADDR_UPDATE_CYCLES, 32'h1234);
             reg_write(ADDR_ERR_ENERGY + 16'd1, 32'h1234);
             expect_reg(ADDR_ID, ID_VALUE, "ID after a write");
-            expect_reg(ADDR_STATUS, 32'h0, "STATUS after a write");
+            expect_reg(ADDR_STATUS, S_CNV_CLOCK_OK, "STATUS after a write");
             expect_reg(ADDR_UPDATE_CYCLES, 32'h0, "UPDATE_CYCLES after a write");
             expect_reg(ADDR_ERR_ENERGY + 16'd1, 32'h0, "ERR_ENERGY[1] after a write");
             reg_write(16'h0009, 32'hffff_ffff);
@@ -1667,13 +1681,13 @@
             #500.0;
             if (pins.irq !== 1'b1) fail("irq low with trigger_ignored pending and enabled");
             reg_write(ADDR_EVENTS, 32'h0000_0eff);
-            expect_reg(ADDR_EVENTS, {20'h0, E_TRIGGER_IGNORED}, "EVENTS after clearing other bits");
+            expect_reg(ADDR_EVENTS, {19'h0, E_TRIGGER_IGNORED}, "EVENTS after clearing other bits");
             if (pins.irq !== 1'b1) fail("irq fell when other EVENTS bits were cleared");
             set_irq_mask(12'h0);
             if (pins.irq !== 1'b0) fail("irq high with the event masked");
             set_irq_mask(E_TRIGGER_IGNORED);
             if (pins.irq !== 1'b1) fail("irq low after unmasking a pending event");
-            reg_write(ADDR_EVENTS, {20'h0, E_TRIGGER_IGNORED});
+            reg_write(ADDR_EVENTS, {19'h0, E_TRIGGER_IGNORED});
             expect_reg(ADDR_EVENTS, 32'h0, "EVENTS after clearing");
             if (pins.irq !== 1'b0) fail("irq high after EVENTS was cleared");
 
@@ -1877,7 +1891,7 @@
             if ($isunknown(pins.dac_data)) fail("dac_data unknown after rst_n in test mode");
 
             // IRQ_MASK takes trigger_ignored and mbist_done through capture pulses
-            test_write(ADDR_IRQ_MASK, {20'h0, E_TRIGGER_IGNORED | E_MBIST_DONE});
+            test_write(ADDR_IRQ_MASK, {19'h0, E_TRIGGER_IGNORED | E_MBIST_DONE});
             repeat (12) pad_cycle();
             if (pins.irq !== 1'b0 || pins.pulse_active !== 1'b0 || pins.blank !== 1'b1)
                 fail("irq, pulse_active or blank left the idle state in capture");
@@ -1965,6 +1979,678 @@
             test_reset();
         endtask
 
+        // Converter clock monitor
+        localparam real CNV_FRAME   = 500.0;
+        localparam int  STOP_SLOT   = 5;
+        localparam real EDGE_24     = 2350.0;
+        localparam real EDGE_56     = 5550.0;
+
+        int      stop_phase = -1;
+        int      lost_cycles = -1;
+        bit      host_done;
+
+        function int core_phase(input realtime t);
+            return round_int(4.0 * (t - core_period * $floor(t / core_period))) % round_int(4.0 * core_period);
+        endfunction
+
+        // A reset of the DUT after another test, whose converter frames ran on their own count
+        task monitor_bring_up();
+            pins.cnv_run = 1'b1;
+            pins.trigger = 1'b0;
+            pins.fault = 1'b0;
+            restart_ok = df_seen;
+            bring_up();
+            wait_frames(2, "bring-up");
+            restart_ok = 1'b0;
+        endtask
+
+        task wait_frames(input int count, input string what);
+            realtime deadline;
+            int seen;
+            logic last;
+            deadline = $realtime + (count + 2) * CNV_FRAME;
+            seen = 0;
+            last = pins.dac_frame;
+            while (seen < count && $realtime < deadline) begin
+                @(negedge pins.clk_core);
+                if (pins.dac_frame === 1'b1 && last !== 1'b1) seen++;
+                last = pins.dac_frame;
+            end
+            if (seen < count) fail($sformatf("%s: dac_frame not running", what));
+        endtask
+
+        // Every stop is made in a frame whose dac_frame rises at the core clock phase of the first stop, so the
+        // last frame tick before it stands at the same core cycle after that dac_frame.
+        task wait_phase_frame(output realtime t_frame);
+            int phase;
+            for (int f = 0; f < 6; f++) begin
+                @(posedge pins.dac_frame);
+                t_frame = $realtime;
+                phase = core_phase(t_frame);
+                if (stop_phase < 0) stop_phase = phase;
+                if (phase == stop_phase) return;
+            end
+            fail("bench: no dac_frame at the core clock phase of the first stop");
+        endtask
+
+        // clk_cnv stopped low in slot 5 of the frame that starts at t_frame, which may lie ahead
+        task stop_clk_cnv_at(input realtime t_frame);
+            if ($realtime < t_frame) #(t_frame - $realtime);
+            #1.0;
+            if ($realtime - t_df_rise > 1.5) fail("bench: no dac_frame where the clock stop was planned");
+            repeat (STOP_SLOT) @(posedge pins.clk_cnv);
+            pins.cnv_run = 1'b0;
+        endtask
+
+        // A stop that is followed by a converter reset also restarts the DAC frames.
+        task restart_clk_cnv(input bit converter_reset);
+            restart_ok = converter_reset;
+            pins.cnv_run = 1'b1;
+            wait_frames(2, "clk_cnv restarted");
+            #1000.0;
+            restart_ok = 1'b0;
+        endtask
+
+        // Pause of clk_cnv in IDLE, which adds to the spacing of the frame ticks. The clock stays low from a falling
+        // edge until the first 10 ns step after the pause, so a pause of 495 ns adds 490 ns.
+        task clk_cnv_pause(input int slot, input real pause);
+            @(posedge pins.dac_frame);
+            repeat (slot) @(posedge pins.clk_cnv);
+            @(negedge pins.clk_cnv);
+            pins.cnv_run = 1'b0;
+            #(pause);
+            pins.cnv_run = 1'b1;
+        endtask
+
+        // irq after a stop, counted in core cycles from the dac_frame of the stop's frame. The first stop of a test
+        // gives the count that the others must repeat exactly, since every stop has the same clock phases.
+        task expect_lost_irq(input realtime t_frame, input string what);
+            realtime deadline;
+            int cycles;
+            deadline = t_frame + 300.0 * core_period;
+            while (pins.irq !== 1'b1 && $realtime < deadline) @(posedge pins.clk_core);
+            if (pins.irq !== 1'b1) begin
+                fail($sformatf("%s: irq not raised by cnv_clock_lost", what));
+                return;
+            end
+            cycles = round_int((t_irq_rise - t_frame) / core_period);
+            if (lost_cycles < 0) begin
+                note($sformatf("%s: irq rose %0d core cycles after the last dac_frame", what, cycles));
+                if (cycles < ptx_clock_monitor::LOST || cycles > ptx_clock_monitor::LOST + 12)
+                    fail($sformatf("%s: irq rose %0d core cycles after the last dac_frame", what, cycles));
+                lost_cycles = cycles;
+            end else if (cycles != lost_cycles) begin
+                fail($sformatf("%s: irq rose %0d core cycles after the last dac_frame, %0d at the first stop", what,
+                               cycles, lost_cycles));
+            end
+        endtask
+
+        function logic [31:0] monitor_status(input int state, input bit in_reset, input bit clock_ok);
+            return {23'h0, clock_ok, 2'b00, in_reset, 3'b000, state[1:0]};
+        endfunction
+
+        localparam logic [31:0] MONITOR_BITS = S_CNV_CLOCK_OK | S_CNV_IN_RESET | 32'h3;
+
+        // A pulse whose frames are not compared, in tests that leave the memories as reset left them
+        task start_unchecked_pulse(input string label);
+            start_pulse(label);
+            model_armed = 1'b0;
+        endtask
+
+        // A trigger that may or may not start a pulse
+        task arm_pulse(input string label);
+            pulse_label = label;
+            pulse_expected_frames = cfg_n * cfg_l;
+            pulse_finished = 1'b0;
+            pulse_end_normal = 1'b0;
+            abort_ok = 1'b0;
+            frame_mismatches = 0;
+            model_armed = 1'b0;
+            pulse_expected = 1'b1;
+        endtask
+
+        task trigger_after(input int cycles);
+            repeat (cycles) @(posedge pins.clk_core);
+            #1.0;
+            t_trigger = $realtime;
+            pins.trigger = 1'b1;
+            repeat (6) @(posedge pins.clk_core);
+            #1.0;
+            pins.trigger = 1'b0;
+        endtask
+
+        // pulse_active sampled in each core cycle until a deadline: its rises and the cycles it was high
+        task watch_pulse_active(input realtime deadline, output int rises, output int high, output bit high_at_end);
+            logic last;
+            rises = 0;
+            high = 0;
+            last = pins.pulse_active;
+            while ($realtime < deadline) begin
+                @(negedge pins.clk_core);
+                if (pins.pulse_active === 1'b1) high++;
+                if (pins.pulse_active === 1'b1 && last !== 1'b1) rises++;
+                last = pins.pulse_active;
+            end
+            high_at_end = (last === 1'b1);
+        endtask
+
+        // reference: a trigger accepted offset cycles after the cycle in which the counter reaches 134
+        task model_trigger_at_loss(input int offset, output int width, output logic [12:0] events);
+            ptx_clock_monitor monitor;
+            monitor = new();
+            monitor.cycle(1'b1, 1'b0, 1'b0);
+            for (int c = 1; c < 400; c++) monitor.cycle(1'b0, 1'b0, c == ptx_clock_monitor::LOST + offset);
+            width = (monitor.pulses != 0) ? int'(monitor.pulse_cycles) : 0;
+            events = (monitor.lost_events != 0 ? E_CNV_CLOCK_LOST : 13'h0) |
+                     (monitor.watchdog_events != 0 ? E_WATCHDOG_ABORT : 13'h0) |
+                     (monitor.ignored_events != 0 ? E_TRIGGER_IGNORED : 13'h0);
+        endtask
+
+        // reference: cycles that irq stays high when a clear of EVENTS bit 12 lands offset cycles after its set,
+        // -1 if the bit stays set
+        function int model_clear_race(input int offset);
+            logic [31:0] events;
+            int high;
+            events = 0;
+            high = 0;
+            for (int c = 0; c < 40; c++) begin
+                if (ptx_clock_monitor::irq(events, {19'h0, E_CNV_CLOCK_LOST})) high++;
+                events = ptx_clock_monitor::events_next(events, (c == 10) ? {19'h0, E_CNV_CLOCK_LOST} : 32'h0,
+                                                         (c == 10 + offset) ? {19'h0, E_CNV_CLOCK_LOST} : 32'h0);
+            end
+            return ptx_clock_monitor::irq(events, {19'h0, E_CNV_CLOCK_LOST}) ? -1 : high;
+        endfunction
+
+        // reference: a loss seen or not before a converter reset of 40 cycles, a tick in it or not, and triggers
+        // after cnv_in_reset falls
+        task model_after_reset(input bit lost_before, input bit tick_in_reset, input int trigger_cycles[$],
+                               output int started, output bit clock_ok, output int lost_events,
+                               output int lost_after_fall);
+            ptx_clock_monitor monitor;
+            bit trigger;
+            monitor = new();
+            monitor.cycle(1'b1, 1'b0, 1'b0);
+            for (int c = 0; c < (lost_before ? 200 : 50); c++) monitor.cycle(1'b0, 1'b0, 1'b0);
+            for (int c = 0; c < 40; c++) monitor.cycle(tick_in_reset && c == 30, 1'b1, 1'b0);
+            lost_events = monitor.lost_events;
+            started = 0;
+            lost_after_fall = -1;
+            for (int c = 0; c < 400; c++) begin
+                trigger = 1'b0;
+                foreach (trigger_cycles[i]) if (trigger_cycles[i] == c) trigger = 1'b1;
+                monitor.cycle(1'b0, 1'b0, trigger);
+                if (monitor.started) begin
+                    started++;
+                    monitor.pulse_end();
+                end
+                if (monitor.lost && lost_after_fall < 0) lost_after_fall = c + 1;
+                if (c == 200) clock_ok = monitor.clock_ok(1'b0);
+            end
+            lost_events = monitor.lost_events - lost_events;
+        endtask
+
+        // One stop in IDLE and triggers T core cycles after the dac_frame of the stop's frame, and again after more
+        // cycles. width is the number of core cycles that pulse_active was high, -1 if it stayed high.
+        task trigger_at_loss(input int T, input int later[$], output int width, output int rises,
+                             output realtime t_frame);
+            int high;
+            bit high_at_end;
+            wait_phase_frame(t_frame);
+            fork
+                stop_clk_cnv_at(t_frame);
+                begin
+                    trigger_after(T);
+                    foreach (later[i]) trigger_after(later[i] - (i == 0 ? T : later[i - 1]) - 6);
+                end
+            join_none
+            watch_pulse_active(t_frame + (T + 300) * core_period, rises, high, high_at_end);
+            width = high_at_end ? -1 : high;
+        endtask
+
+        // A host clear of cnv_clock_lost whose edge 56 lands issue core cycles after the dac_frame of the stop's
+        // frame. The write starts before that frame, so the stop is made 12 frames after a phase frame.
+        task clear_at_loss(input int issue, output int irq_cycles);
+            realtime t_phase;
+            realtime t_frame;
+            realtime start;
+            int high;
+            wait_phase_frame(t_phase);
+            t_frame = t_phase + 12.0 * CNV_FRAME;
+            start = t_frame + issue * core_period - EDGE_56;
+            host_done = 1'b0;
+            fork
+                stop_clk_cnv_at(t_frame);
+                begin
+                    #(start - $realtime);
+                    reg_write(ADDR_EVENTS, {19'h0, E_CNV_CLOCK_LOST});
+                    host_done = 1'b1;
+                end
+            join_none
+            #(t_frame - $realtime);
+            high = 0;
+            while ($realtime < t_frame + (issue + 100) * core_period) begin
+                @(negedge pins.clk_core);
+                if (pins.irq === 1'b1) high++;
+            end
+            irq_cycles = (pins.irq === 1'b1) ? -1 : high;
+            while (!host_done) @(negedge pins.clk_core);
+        endtask
+
+        // clk_cnv stopped in IDLE and in UPDATE, restarted, and paused just inside and just outside 134 cycles
+        task test_cnv_monitor();
+            realtime t_frame;
+            logic [31:0] value;
+            int reference_cycles;
+
+            monitor_bring_up();
+            write_pulse_cfg(16, 4, 3, 5);
+            set_irq_mask(E_CNV_CLOCK_LOST);
+            reg_write(ADDR_CTRL, CTRL_PULSE_EN | CTRL_UPDATE_EN);
+            expect_status(monitor_status(STATE_IDLE, 0, 1), MONITOR_BITS, "clk_cnv running after rst_n");
+
+            // Pauses of 495 ns put the ticks 990 ns (132 core cycles) apart, and one of 525 ns 1020 ns (136).
+            clk_cnv_pause(3, 495.0);
+            clk_cnv_pause(12, 495.0);
+            clk_cnv_pause(20, 495.0);
+            #1000.0;
+            if (pins.irq !== 1'b0) fail("irq raised by clk_cnv pauses just inside 134 core cycles");
+            expect_status(monitor_status(STATE_IDLE, 0, 1), MONITOR_BITS, "after pauses just inside 134 core cycles");
+            expect_events(13'h0, "pauses just inside 134 core cycles");
+            clk_cnv_pause(7, 525.0);
+            #1000.0;
+            if (pins.irq !== 1'b1) fail("irq not raised by a clk_cnv pause of 136 core cycles");
+            expect_status(monitor_status(STATE_IDLE, 0, 1), MONITOR_BITS, "after a pause of 136 core cycles");
+            expect_events(E_CNV_CLOCK_LOST, "pause of 136 core cycles");
+
+            // stopped in IDLE
+            wait_phase_frame(t_frame);
+            stop_clk_cnv_at(t_frame);
+            expect_lost_irq(t_frame, "clk_cnv stopped in IDLE");
+            expect_status(monitor_status(STATE_IDLE, 0, 0), MONITOR_BITS, "clk_cnv stopped in IDLE");
+            set_irq_mask(13'h0fff);
+            if (pins.irq !== 1'b0) fail("irq high with cnv_clock_lost pending and IRQ_MASK bit 12 clear");
+            set_irq_mask(E_CNV_CLOCK_LOST);
+            if (pins.irq !== 1'b1) fail("irq low with cnv_clock_lost pending and IRQ_MASK bit 12 set");
+            pulse_trigger();
+            repeat (20) @(posedge pins.clk_core);
+            if (pins.pulse_active !== 1'b0) fail("a trigger started a pulse with clk_cnv stopped in IDLE");
+            expect_events(E_CNV_CLOCK_LOST | E_TRIGGER_IGNORED, "clk_cnv stopped in IDLE");
+            expect_status(monitor_status(STATE_IDLE, 0, 0), MONITOR_BITS, "clk_cnv still stopped");
+
+            // restarted, then a pulse and an update for reference
+            restart_clk_cnv(1'b0);
+            expect_status(monitor_status(STATE_IDLE, 0, 1), MONITOR_BITS, "clk_cnv restarted in IDLE");
+            expect_events(13'h0, "clk_cnv restarted in IDLE");
+            start_unchecked_pulse("first pulse after clk_cnv returned");
+            wait_pulse_end(100.0);
+            wait_idle(100.0, pulse_label);
+            expect_events(E_PULSE_DONE | E_UPDATE_DONE, pulse_label);
+            reg_read(ADDR_UPDATE_CYCLES, value);
+            reference_cycles = int'(value);
+
+            // stopped in UPDATE: the update goes on and takes as long
+            start_unchecked_pulse("pulse before an update without clk_cnv");
+            wait_pulse_end(100.0);
+            wait_state(STATE_UPDATE, 60.0, pulse_label);
+            wait_phase_frame(t_frame);
+            stop_clk_cnv_at(t_frame);
+            expect_lost_irq(t_frame, "clk_cnv stopped in UPDATE");
+            pulse_trigger();
+            repeat (20) @(posedge pins.clk_core);
+            if (pins.pulse_active !== 1'b0) fail("a trigger started a pulse with clk_cnv stopped in UPDATE");
+            expect_status(monitor_status(STATE_UPDATE, 0, 0), MONITOR_BITS, "clk_cnv stopped in UPDATE");
+            wait_idle(100.0, "update without clk_cnv");
+            expect_events(E_PULSE_DONE | E_UPDATE_DONE | E_CNV_CLOCK_LOST | E_TRIGGER_IGNORED, "update without clk_cnv");
+            reg_read(ADDR_UPDATE_CYCLES, value);
+            if (int'(value) < reference_cycles - 2 || int'(value) > reference_cycles + 2)
+                fail($sformatf("update without clk_cnv took %0d core cycles, %0d with it", value, reference_cycles));
+            expect_status(monitor_status(STATE_IDLE, 0, 0) | 32'h4, MONITOR_BITS | 32'h4,
+                          "after the update without clk_cnv");
+
+            reg_write(ADDR_CTRL, CTRL_PULSE_EN);
+            restart_clk_cnv(1'b0);
+            expect_status(monitor_status(STATE_IDLE, 0, 1), MONITOR_BITS, "clk_cnv restarted after the update");
+            start_unchecked_pulse("pulse after clk_cnv returned after an update");
+            wait_pulse_end(100.0);
+            wait_idle(100.0, pulse_label);
+            expect_events(E_PULSE_DONE, pulse_label);
+        endtask
+
+        // requests that meet the clock monitor: a trigger in the cycle of the loss, the loss kept through the
+        // abort's converter reset, and a host clear of cnv_clock_lost in the cycle of its set
+        task test_cnv_meet();
+            int calibration;
+            int width0;
+            int width;
+            int rises;
+            int expected_width;
+            int offset;
+            int issue;
+            int irq_cycles;
+            int clear_cycles;
+            int expected_cycles;
+            logic [12:0] expected;
+            realtime t_frame;
+            int none[$];
+            int later[$];
+
+            monitor_bring_up();
+            write_pulse_cfg(4, 1, 3, 5);
+            set_irq_mask(E_CNV_CLOCK_LOST);
+            reg_write(ADDR_CTRL, CTRL_PULSE_EN);
+
+            // A trigger well ahead of the loss starts a pulse that ends when the counter reaches 134. Its length
+            // tells which trigger lands in the cycle of the loss.
+            calibration = 110;
+            trigger_at_loss(calibration, none, width0, rises, t_frame);
+            expect_lost_irq(t_frame, "trigger ahead of the loss");
+            note($sformatf("a trigger %0d core cycles after the last dac_frame gave a pulse of %0d core cycles",
+                           calibration, width0));
+            if (width0 < 3) fail($sformatf("bench: the calibration pulse lasted %0d core cycles", width0));
+            model_trigger_at_loss(-width0, expected_width, expected);
+            restart_clk_cnv(1'b1);
+            expect_events(expected, "trigger ahead of the loss");
+
+            for (int step = -1; step <= 1; step++) begin
+                offset = step;
+                later.delete();
+                // watchdog_abort in the cycle of the loss, and triggers after the abort's reset stretch with clk_cnv
+                // still stopped
+                if (offset == -1) begin
+                    set_irq_mask(E_WATCHDOG_ABORT);
+                    later = '{calibration + width0 + 60, calibration + width0 + 130};
+                end
+                trigger_at_loss(calibration + width0 + offset, later, width, rises, t_frame);
+                model_trigger_at_loss(offset, expected_width, expected);
+                if (later.size() != 0) expected |= E_TRIGGER_IGNORED;
+                if (width != expected_width || rises > 1)
+                    fail($sformatf("trigger %0d cycles from the cycle of the loss: pulse_active high for %0d cycles in %0d pulses, expected %0d",
+                                   offset, width, rises, expected_width));
+                expect_lost_irq(t_frame, $sformatf("%s, trigger %0d cycles from the cycle of the loss",
+                                                   (offset == -1) ? "watchdog_abort" : "cnv_clock_lost", offset));
+                if (offset == -1)
+                    expect_status(monitor_status(STATE_IDLE, 0, 0), MONITOR_BITS, "after the abort's reset stretch");
+                restart_clk_cnv(expected_width != 0);
+                expect_events(expected, $sformatf("trigger %0d cycles from the cycle of the loss", offset));
+                if (offset == -1) set_irq_mask(E_CNV_CLOCK_LOST);
+            end
+            expect_status(monitor_status(STATE_IDLE, 0, 1), MONITOR_BITS, "after the triggers at the loss");
+
+            // host clear of cnv_clock_lost against its set
+            issue = lost_cycles + 10;
+            clear_at_loss(issue, irq_cycles);
+            note($sformatf("a clear %0d core cycles after the last dac_frame left irq high for %0d core cycles", issue,
+                           irq_cycles));
+            if (irq_cycles < 2) fail($sformatf("bench: the calibration clear left irq high for %0d cycles", irq_cycles));
+            clear_cycles = irq_cycles;
+            restart_clk_cnv(1'b0);
+            expect_events(13'h0, "clear after the set of cnv_clock_lost");
+            for (int step = 1; step >= -1; step--) begin
+                issue = lost_cycles + 10 - clear_cycles + step;
+                expected_cycles = model_clear_race(step);
+                clear_at_loss(issue, irq_cycles);
+                if (irq_cycles != expected_cycles)
+                    fail($sformatf("clear %0d cycles from the set of cnv_clock_lost: irq high for %0d cycles, expected %0d",
+                                   step, irq_cycles, expected_cycles));
+                restart_clk_cnv(1'b0);
+                expect_events((expected_cycles < 0) ? E_CNV_CLOCK_LOST : 13'h0,
+                              $sformatf("clear %0d cycles from the set of cnv_clock_lost", step));
+            end
+        endtask
+
+        // A host release of a converter reset, with triggers offset core cycles after its edge 56. started counts
+        // the pulses that they started.
+        task release_with_triggers(input int offsets[$], output int started);
+            int high;
+            bit high_at_end;
+            realtime deadline;
+            @(posedge pins.clk_core);
+            #1.0;
+            deadline = $realtime + EDGE_56 + (offsets[offsets.size() - 1] + 30) * core_period;
+            arm_pulse("trigger after a converter reset");
+            host_done = 1'b0;
+            fork
+                begin
+                    reg_write(ADDR_CTRL, CTRL_PULSE_EN);
+                    host_done = 1'b1;
+                end
+                begin
+                    trigger_after(round_int(EDGE_56 / core_period) + offsets[0]);
+                    for (int i = 1; i < offsets.size(); i++) trigger_after(offsets[i] - offsets[i - 1] - 6);
+                end
+            join_none
+            watch_pulse_active(deadline, started, high, high_at_end);
+            while (!host_done) @(negedge pins.clk_core);
+            if (started == 0) pulse_expected = 1'b0;
+            else wait_pulse_end(20.0);
+        endtask
+
+        task release_probe(input int offset, output bit started);
+            int count;
+            restart_ok = 1'b1;
+            reg_write(ADDR_CTRL, CTRL_PULSE_EN | CTRL_CNV_RESET);
+            release_with_triggers('{offset}, count);
+            started = (count != 0);
+            wait_frames(2, "after a converter reset");
+            restart_ok = 1'b0;
+        endtask
+
+        // A STATUS read whose edge 24 lands read core cycles after fault rises in a pulse. The fault's abort holds
+        // the converter in reset for its stretch.
+        task fault_read_probe(input int read, output logic [31:0] value);
+            realtime t_phase;
+            realtime t_fault;
+            realtime start;
+            start_unchecked_pulse("fault against a read");
+            wait_phase_frame(t_phase);
+            t_fault = t_phase + 12.0 * CNV_FRAME + 5.0;
+            start = t_fault + read * core_period - EDGE_24;
+            fork
+                begin
+                    #(t_fault - $realtime);
+                    abort_ok = 1'b1;
+                    restart_ok = 1'b1;
+                    pins.fault = 1'b1;
+                    #100.0;
+                    pins.fault = 1'b0;
+                end
+                begin
+                    #(start - $realtime);
+                    reg_read(ADDR_STATUS, value);
+                end
+            join
+            wait_frames(2, "after the fault");
+            restart_ok = 1'b0;
+        endtask
+
+        // converter resets and rst_n against the clock monitor, and the first access after each
+        task test_cnv_resets();
+            int lo;
+            int hi;
+            int mid;
+            int first;
+            int count;
+            int started_ref;
+            int lost_ref;
+            int lost_after_fall;
+            int cycles;
+            bit ok_ref;
+            bit started;
+            bit any_started;
+            bit any_ignored;
+            logic [31:0] value;
+            logic [31:0] value_lo;
+            logic [31:0] value_hi;
+            realtime t_frame;
+            realtime t_release;
+            realtime released;
+            int none[$];
+
+            monitor_bring_up();
+            write_pulse_cfg(4, 1, 3, 5);
+            set_irq_mask(E_CNV_CLOCK_LOST);
+            reg_write(ADDR_CTRL, CTRL_PULSE_EN);
+
+            // first trigger after a host converter reset with clk_cnv running
+            lo = -1;
+            hi = 48;
+            any_started = 1'b0;
+            any_ignored = 1'b0;
+            while (hi - lo > 1) begin
+                mid = (lo + hi) / 2;
+                release_probe(mid, started);
+                if (started) hi = mid;
+                else lo = mid;
+                any_started |= started;
+                any_ignored |= !started;
+            end
+            first = hi;
+            note($sformatf("the first trigger that starts a pulse comes %0d core cycles after the release's edge 56",
+                           first));
+            if (first == 48) fail("no trigger within 48 core cycles of a converter reset's release started a pulse");
+            if (first < 16) fail($sformatf("a trigger %0d core cycles after a converter reset's release started a pulse",
+                                           first));
+            expect_events((any_started ? E_PULSE_DONE : 13'h0) | (any_ignored ? E_TRIGGER_IGNORED : 13'h0),
+                          "triggers after converter resets");
+
+            // loss kept through a host converter reset while clk_cnv stays stopped
+            wait_phase_frame(t_frame);
+            stop_clk_cnv_at(t_frame);
+            expect_lost_irq(t_frame, "clk_cnv stopped before a host converter reset");
+            expect_events(E_CNV_CLOCK_LOST, "clk_cnv stopped before a host converter reset");
+            reg_write(ADDR_CTRL, CTRL_PULSE_EN | CTRL_CNV_RESET);
+            expect_status(monitor_status(STATE_IDLE, 1, 0), MONITOR_BITS, "host converter reset after the loss");
+            model_after_reset(1'b1, 1'b0, '{0, 20, 60, 120}, started_ref, ok_ref, lost_ref, lost_after_fall);
+            release_with_triggers('{first, first + 20, first + 60, first + 120}, count);
+            if (count != started_ref)
+                fail($sformatf("%0d of 4 triggers after a host converter reset with clk_cnv stopped started a pulse",
+                               count));
+            expect_status(monitor_status(STATE_IDLE, 0, ok_ref), MONITOR_BITS,
+                          "after a host converter reset with clk_cnv stopped");
+            expect_events((lost_ref != 0 ? E_CNV_CLOCK_LOST : 13'h0) | (count < 4 ? E_TRIGGER_IGNORED : 13'h0),
+                          "host converter reset with clk_cnv stopped");
+
+            // clk_cnv restarted while the host holds the converter reset
+            reg_write(ADDR_CTRL, CTRL_PULSE_EN | CTRL_CNV_RESET);
+            restart_ok = 1'b1;
+            pins.cnv_run = 1'b1;
+            #2000.0;
+            expect_status(monitor_status(STATE_IDLE, 1, 0), MONITOR_BITS, "clk_cnv restarted in a converter reset");
+            model_after_reset(1'b1, 1'b1, '{0}, started_ref, ok_ref, lost_ref, lost_after_fall);
+            release_with_triggers('{first}, count);
+            if (count != started_ref)
+                fail($sformatf("the first trigger after a converter reset in which clk_cnv restarted: %0d pulses, expected %0d",
+                               count, started_ref));
+            wait_frames(2, "after the converter reset");
+            restart_ok = 1'b0;
+            expect_status(monitor_status(STATE_IDLE, 0, 1), MONITOR_BITS, "clk_cnv restarted in a converter reset");
+            expect_events((started_ref != 0) ? E_PULSE_DONE : E_TRIGGER_IGNORED, "clk_cnv restarted in a converter reset");
+
+            // clk_cnv stops just before a host converter reset, so the count starts when cnv_in_reset falls
+            wait_frames(1, "before the host converter reset");
+            @(posedge pins.clk_core);
+            #1.0;
+            fork
+                reg_write(ADDR_CTRL, CTRL_PULSE_EN | CTRL_CNV_RESET);
+                begin
+                    #(EDGE_56 - 250.0);
+                    pins.cnv_run = 1'b0;
+                end
+            join
+            expect_status(monitor_status(STATE_IDLE, 1, 0), MONITOR_BITS, "clk_cnv stopped in a converter reset");
+            if (pins.irq !== 1'b0) fail("cnv_clock_lost set while a converter reset held the count");
+            model_after_reset(1'b0, 1'b0, none, started_ref, ok_ref, lost_ref, lost_after_fall);
+            @(posedge pins.clk_core);
+            #1.0;
+            t_release = $realtime + EDGE_56;
+            reg_write(ADDR_CTRL, CTRL_PULSE_EN);
+            while (pins.irq !== 1'b1 && $realtime < t_release + 400.0 * core_period) @(posedge pins.clk_core);
+            if (pins.irq !== 1'b1) begin
+                fail("cnv_clock_lost not set after a converter reset with clk_cnv stopped");
+            end else begin
+                cycles = round_int((t_irq_rise - t_release) / core_period);
+                note($sformatf("cnv_clock_lost raised irq %0d core cycles after the release, %0d after the first trigger cycle",
+                               cycles, cycles - first));
+                if (cycles - first < lost_after_fall - 4 || cycles - first > lost_after_fall + 6)
+                    fail($sformatf("cnv_clock_lost raised irq %0d core cycles after cnv_in_reset fell, expected %0d",
+                                   cycles - first, lost_after_fall));
+            end
+            restart_clk_cnv(1'b1);
+            expect_status(monitor_status(STATE_IDLE, 0, 1), MONITOR_BITS, "clk_cnv restarted after the converter reset");
+            expect_events(E_CNV_CLOCK_LOST, "clk_cnv stopped in a converter reset");
+
+            // rst_n with clk_cnv stopped, which never starts before the first access
+            @(negedge pins.clk_cnv);
+            pins.cnv_run = 1'b0;
+            #100.0;
+            pins.rst_n = 1'b0;
+            #500.0;
+            forget_registers();
+            pins.rst_n = 1'b1;
+            released = $realtime;
+            #(1000.0 - ($realtime - released));
+            expect_reg(ADDR_EVENTS, {19'h0, E_CNV_CLOCK_LOST}, "first frame after rst_n with clk_cnv stopped");
+            expect_reg(ADDR_STATUS, 32'h0, "STATUS after rst_n with clk_cnv stopped");
+            restart_clk_cnv(1'b1);
+            expect_reg(ADDR_STATUS, S_CNV_CLOCK_OK, "STATUS when clk_cnv starts after rst_n");
+            reg_write(ADDR_EVENTS, {19'h0, E_CNV_CLOCK_LOST});
+
+            // rst_n alone in a pulse and a read, a trigger in the first core cycle after it and a read 1 us after it
+            write_pulse_cfg(16, 4, 3, 5);
+            reg_write(ADDR_CTRL, CTRL_PULSE_EN);
+            start_unchecked_pulse("rst_n in a pulse");
+            #3000.0;
+            abort_ok = 1'b1;
+            restart_ok = 1'b1;
+            spi_frame(8'h03, ADDR_STATUS, 32'h0, 0, 40, value);
+            if (value !== 32'h0) fail($sformatf("read of STATUS cut by rst_n returned 0x%08h", value));
+            #500.0;
+            forget_registers();
+            pins.rst_n = 1'b1;
+            released = $realtime;
+            @(posedge pins.clk_core);
+            @(posedge pins.clk_core);
+            #1.0;
+            t_trigger = $realtime;
+            pins.trigger = 1'b1;
+            repeat (6) @(posedge pins.clk_core);
+            pins.trigger = 1'b0;
+            #(1000.0 - ($realtime - released));
+            expect_reg(ADDR_STATUS, S_CNV_CLOCK_OK, "first frame 1 us after rst_n in a pulse");
+            expect_events(E_TRIGGER_IGNORED, "after rst_n in a pulse");
+            wait_frames(2, "after rst_n in a pulse");
+            restart_ok = 1'b0;
+
+            // the abort stretch: a read in the first core cycle after cnv_in_reset falls
+            write_pulse_cfg(16, 4, 3, 5);
+            reg_write(ADDR_CTRL, CTRL_PULSE_EN);
+            lo = 16;
+            fault_read_probe(lo, value_lo);
+            if (value_lo[5] !== 1'b1) fail($sformatf("bench: a read %0d core cycles after the fault found STATUS 0x%08h",
+                                                    lo, value_lo));
+            hi = 72;
+            value_hi = 32'hx;
+            while (hi - lo > 1) begin
+                mid = (lo + hi) / 2;
+                fault_read_probe(mid, value);
+                if (value[5] === 1'b1) begin
+                    lo = mid;
+                    value_lo = value;
+                end else begin
+                    hi = mid;
+                    value_hi = value;
+                end
+            end
+            note($sformatf("STATUS reads %0d and %0d core cycles after the fault: 0x%08h and 0x%08h", lo, hi, value_lo,
+                           value_hi));
+            if (hi == 72) fail("cnv_in_reset still set 72 core cycles after a fault abort");
+            if ((value_lo & MONITOR_BITS) !== monitor_status(STATE_IDLE, 1, 0))
+                fail($sformatf("STATUS 0x%08h in the last cycle of the converter reset", value_lo));
+            if ((value_hi & MONITOR_BITS) !== monitor_status(STATE_IDLE, 0, 1))
+                fail($sformatf("STATUS 0x%08h in the first cycle after the converter reset", value_hi));
+            expect_events(E_FAULT_ABORT, "faults against reads");
+        endtask
+
         function new(virtual ptx_pins pins_handle);
             pins = pins_handle;
             model = new();
@@ -2014,6 +2700,9 @@
                 "adc_phases":   test_adc_phases();
                 "odd_gap":      test_odd_gap();
                 "shift_power":  test_shift_power();
+                "cnv_monitor":  test_cnv_monitor();
+                "cnv_meet":     test_cnv_meet();
+                "cnv_resets":   test_cnv_resets();
                 default:        fail($sformatf("unknown test %s", test_name));
             endcase
         endtask
