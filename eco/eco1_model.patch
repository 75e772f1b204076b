diff -ru a/model/ptx_model.sv b/model/ptx_model.sv
--- a/model/ptx_model.sv
+++ b/model/ptx_model.sv
@@ -312,4 +312,92 @@
   endfunction
 endclass
 
+// Converter clock monitor and the trigger rule, one core cycle per call of cycle()
+class ptx_clock_monitor;
+  // register bits
+  localparam int STATUS_CNV_CLOCK_OK = 8;
+  localparam int EVENT_CNV_CLOCK_LOST = 12;
+  localparam logic [31:0] IRQ_MASK_BITS = 32'h0000_1fff;
+
+  localparam int unsigned LOST = 134;
+
+  int unsigned count;
+  bit          running;
+
+  // what the last cycle did
+  bit lost;
+  bit watchdog;
+  bit started;
+  bit ignored;
+
+  int unsigned lost_events;
+  int unsigned watchdog_events;
+  int unsigned ignored_events;
+  int unsigned pulses;
+  int unsigned pulse_cycles;
+
+  function new();
+    reset();
+  endfunction
+
+  // rst_n
+  function void reset();
+    count = 0;
+    running = 1'b0;
+    lost = 1'b0;
+    watchdog = 1'b0;
+    started = 1'b0;
+    ignored = 1'b0;
+    lost_events = 0;
+    watchdog_events = 0;
+    ignored_events = 0;
+    pulses = 0;
+    pulse_cycles = 0;
+  endfunction
+
+  function bit clock_ok(input bit in_reset);
+    return !in_reset && count < LOST;
+  endfunction
+
+  // A trigger edge that pulse_en, fault_level, MBIST and the state (IDLE or UPDATE) would let start a pulse.
+  // In the cycle in which the counter reaches LOST the clock is still ok, so such a trigger starts a pulse that
+  // the level abort ends in the next cycle.
+  function void cycle(input bit tick, input bit in_reset, input bit trigger);
+    lost = !tick && !in_reset && count == LOST - 1;
+    watchdog = running && (lost || count == LOST);
+    started = trigger && !running && clock_ok(in_reset);
+    ignored = trigger && !started;
+    if (running) pulse_cycles++;
+    if (watchdog) running = 1'b0;
+    else if (started) begin
+      running = 1'b1;
+      pulse_cycles = 0;
+      pulses++;
+    end
+    lost_events += lost;
+    watchdog_events += watchdog;
+    ignored_events += ignored;
+
+    // A counter at LOST is held there through a converter reset, and only a tick clears it.
+    if (tick) count = 0;
+    else if (in_reset) count = (count == LOST) ? LOST : 0;
+    else if (count < LOST) count++;
+  endfunction
+
+  // the pulse ends for another reason
+  function void pulse_end();
+    running = 1'b0;
+  endfunction
+
+  // EVENTS register, a set wins over a clear of the same bit in the same cycle
+  static function logic [31:0] events_next(input logic [31:0] events, input logic [31:0] set,
+                                           input logic [31:0] clear);
+    return (events & ~clear) | set;
+  endfunction
+
+  static function bit irq(input logic [31:0] events, input logic [31:0] mask);
+    return |(events & mask & IRQ_MASK_BITS);
+  endfunction
+endclass
+
 endpackage
