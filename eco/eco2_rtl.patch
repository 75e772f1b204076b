diff -ruN a/rtl/ptx_core.v b/rtl/ptx_core.v
--- a/rtl/ptx_core.v
+++ b/rtl/ptx_core.v
@@ -292,6 +292,7 @@
         .update_done       (update_done),
         .dac_free          (dac_free),
         .dac_wr_en         (dac_wr_en),
+        .mbist_start       (mbist_start),
         .mbist_busy        (mbist_busy),
         .seq_state         (seq_state),
         .pulse_active      (pulse_active),
diff -ruN a/rtl/regs.v b/rtl/regs.v
--- a/rtl/regs.v
+++ b/rtl/regs.v
@@ -93,7 +93,10 @@
     localparam [4:0] REG_UPDATE_CYCLES = 5'h07;
     localparam [4:0] REG_MBIST_RESULT = 5'h08;
 
-    localparam [31:0] ID_VALUE = 32'h5054_5801;
+    // ID: the part number in bits 31:8 and the revision in bits 7:0, major release in bits 7:4 and
+    // minor in bits 3:0 (release 1.2)
+    localparam [23:0] ID_PART = 24'h5054_58;
+    localparam [7:0] REVISION = 8'h12;
     localparam [31:0] NORM_RESET = 32'h0000_4000;
 
     // a store that does not answer within this many cycles is treated as refusing
@@ -458,13 +461,41 @@
         end
     end
 
+    // Revision bits, each from its own tie cell
+    wire [7:0] revision;
+
+    revision_tie #(.VALUE(REVISION[0])) u_revision0 (
+        .value(revision[0])
+    );
+    revision_tie #(.VALUE(REVISION[1])) u_revision1 (
+        .value(revision[1])
+    );
+    revision_tie #(.VALUE(REVISION[2])) u_revision2 (
+        .value(revision[2])
+    );
+    revision_tie #(.VALUE(REVISION[3])) u_revision3 (
+        .value(revision[3])
+    );
+    revision_tie #(.VALUE(REVISION[4])) u_revision4 (
+        .value(revision[4])
+    );
+    revision_tie #(.VALUE(REVISION[5])) u_revision5 (
+        .value(revision[5])
+    );
+    revision_tie #(.VALUE(REVISION[6])) u_revision6 (
+        .value(revision[6])
+    );
+    revision_tie #(.VALUE(REVISION[7])) u_revision7 (
+        .value(revision[7])
+    );
+
     // register read mux
     reg [31:0] reg_value;
 
     always @(*) begin
         reg_value = 32'd0;
         case (reg_index)
-            REG_ID: reg_value = ID_VALUE;
+            REG_ID: reg_value = {ID_PART, revision};
             REG_CTRL: reg_value = {29'd0, ctrl_cnv_reset, ctrl_update_en, ctrl_pulse_en};
             REG_PULSE_CFG: reg_value = {3'd0, cfg_step_shift, 3'd0, cfg_loop_delay, 2'd0, cfg_interp_m1, cfg_env_len_m1};
             REG_STATUS: reg_value = {23'd0, cnv_clock_ok, pulse_active, mbist_busy, cnv_in_reset, fault_level, active_bank, shadow_valid, seq_state};
diff -ruN a/rtl/revision_tie.v b/rtl/revision_tie.v
--- a/rtl/revision_tie.v
+++ b/rtl/revision_tie.v
@@ -0,0 +1,23 @@
+// One bit of the revision field, ID[7:0], held by its own kit tie cell
+// Synthesis keeps an instantiated tie cell and reads its output as a signal, so the value stays out
+// of the read multiplexer's logic. The layout places a tie cell of the other value beside this one,
+// and a later release changes the bit in metal alone by moving the bit's net onto that cell.
+module revision_tie #(
+    parameter VALUE = 0
+) (
+    output wire value
+);
+
+    generate
+        if (VALUE) begin : g_one
+            sg13g2_tiehi u_cell (
+                .L_HI(value)
+            );
+        end else begin : g_zero
+            sg13g2_tielo u_cell (
+                .L_LO(value)
+            );
+        end
+    endgenerate
+
+endmodule
diff -ruN a/rtl/sequencer.v b/rtl/sequencer.v
--- a/rtl/sequencer.v
+++ b/rtl/sequencer.v
@@ -27,6 +27,7 @@
     input  wire        update_done,
     input  wire [6:0]  dac_free,
     input  wire        dac_wr_en,
+    input  wire        mbist_start,
     input  wire        mbist_busy,
     output wire [1:0]  seq_state,
     output wire        pulse_active,
@@ -208,7 +209,9 @@
     assign in_drain = (state == DRAIN);
     assign in_update = (state == UPDATE);
 
-    assign start_allowed = ctrl_pulse_en & !fault_level & clock_ok & !cnv_rst_req_q & !mbist_busy;
+    // The register file grants an MBIST start against the idle state, and MBIST raises busy one cycle
+    // after the start. A trigger in the start cycle is ignored, so that MBIST alone owns the memories.
+    assign start_allowed = ctrl_pulse_en & !fault_level & clock_ok & !cnv_rst_req_q & !mbist_start & !mbist_busy;
     assign trigger_request = trigger_edge | trigger_pending;
     assign trigger_hold = trigger_request & host_busy & (in_idle | in_update) & start_allowed;
     assign start = trigger_request & !host_busy & (in_idle | in_update) & start_allowed;
