diff -ru a/tb/ptx_bench.sv b/tb/ptx_bench.sv
--- a/tb/ptx_bench.sv
+++ b/tb/ptx_bench.sv
@@ -20,7 +20,6 @@
     localparam logic [15:0] ENV_BASE           = 16'h1000;
     localparam logic [15:0] CAP_BASE           = 16'h2000;
     localparam logic [15:0] COEF_BASE          = 16'h3000;
-    localparam logic [31:0] ID_VALUE           = 32'h5054_5801;
 
     localparam logic [31:0] CTRL_PULSE_EN  = 32'h1;
     localparam logic [31:0] CTRL_UPDATE_EN = 32'h2;
@@ -171,6 +170,17 @@
                 fail($sformatf("%s: read 0x%08h at 0x%04h, expected 0x%08h", what, value, address, expected));
         endtask
 
+        // ID, with the revision field judged apart from the part number
+        task expect_id(input string what);
+            logic [31:0] value;
+            reg_read(ADDR_ID, value);
+            if (value[31:8] !== ID_PART)
+                fail($sformatf("%s: part number ID[31:8] read 0x%06h, expected 0x%06h", what, value[31:8], ID_PART));
+            if (value[7:0] !== ID_REVISION)
+                fail($sformatf("%s: revision field ID[7:0] read 0x%02h, expected 0x%02h (release %0d.%0d)", what,
+                               value[7:0], ID_REVISION, ID_REVISION[7:4], ID_REVISION[3:0]));
+        endtask
+
         // events and status
         logic [12:0] irq_mask = '0;
 
@@ -861,7 +871,7 @@
             #100.0;
             mon_on = 1'b1;
             #900.0;
-            expect_reg(ADDR_ID, ID_VALUE, "ID after reset");
+            expect_id("ID after reset");
             for (int c = 0; c < 8; c++) norm_reg[c] = 32'h0000_4000;
         endtask
 
@@ -877,7 +887,7 @@
         endtask
 
         task check_reset_values(input string what);
-            expect_reg(ADDR_ID, ID_VALUE, {what, ": ID"});
+            expect_id({what, ": ID"});
             expect_reg(ADDR_CTRL, 32'h0, {what, ": CTRL"});
             expect_reg(ADDR_PULSE_CFG, 32'h0, {what, ": PULSE_CFG"});
             expect_reg(ADDR_STATUS, S_CNV_CLOCK_OK, {what, ": STATUS"});
@@ -1632,7 +1642,7 @@
             #100.0;
             mon_on = 1'b1;
             #900.0;
-            expect_reg(ADDR_ID, ID_VALUE, "first frame 1 us after rst_n release");
+            expect_id("first frame 1 us after rst_n release");
             for (int c = 0; c < 8; c++) norm_reg[c] = 32'h0000_4000;
             check_reset_values("after power-up reset");
 
@@ -1653,7 +1663,7 @@
             reg_write(ADDR_STATUS, 32'hff);
             reg_write(ADDR_UPDATE_CYCLES, 32'h1234);
             reg_write(ADDR_ERR_ENERGY + 16'd1, 32'h1234);
-            expect_reg(ADDR_ID, ID_VALUE, "ID after a write");
+            expect_id("ID after a write");
             expect_reg(ADDR_STATUS, S_CNV_CLOCK_OK, "STATUS after a write");
             expect_reg(ADDR_UPDATE_CYCLES, 32'h0, "UPDATE_CYCLES after a write");
             expect_reg(ADDR_ERR_ENERGY + 16'd1, 32'h0, "ERR_ENERGY[1] after a write");
@@ -1703,7 +1713,7 @@
             pins.rst_n = 1'b1;
             released = $realtime;
             #1000.0;
-            expect_reg(ADDR_ID, ID_VALUE, "first frame after rst_n in mid-frame");
+            expect_id("first frame after rst_n in mid-frame");
             expect_reg(ADDR_NORM + 16'd1, 32'h0000_4000, "NORM[1] after rst_n in mid-frame");
             expect_reg(ADDR_NORM + 16'd2, 32'h0000_4000, "NORM[2] after rst_n in mid-frame");
             expect_reg(ADDR_NORM + 16'd3, 32'h0000_4000, "NORM[3] after rst_n in mid-frame");
@@ -1717,7 +1727,7 @@
             #300.0;
             pins.rst_n = 1'b1;
             #1000.0;
-            expect_reg(ADDR_ID, ID_VALUE, "first frame after rst_n in a read");
+            expect_id("first frame after rst_n in a read");
             expect_events(12'h000, "after resets in mid-frame");
 
             // a short visit to shift and capture, then a reset back to functional mode
