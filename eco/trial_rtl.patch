diff -ruN a/rtl/regs.v b/rtl/regs.v
--- a/rtl/regs.v
+++ b/rtl/regs.v
@@ -94,9 +94,9 @@
     localparam [4:0] REG_MBIST_RESULT = 5'h08;
 
     // ID: the part number in bits 31:8 and the revision in bits 7:0, major release in bits 7:4 and
-    // minor in bits 3:0 (release 1.2)
+    // minor in bits 3:0 (release 1.3)
     localparam [23:0] ID_PART = 24'h5054_58;
-    localparam [7:0] REVISION = 8'h12;
+    localparam [7:0] REVISION = 8'h13;
     localparam [31:0] NORM_RESET = 32'h0000_4000;
 
     // a store that does not answer within this many cycles is treated as refusing
diff -ruN a/rtl/spi_slave.v b/rtl/spi_slave.v
--- a/rtl/spi_slave.v
+++ b/rtl/spi_slave.v
@@ -2,6 +2,7 @@
 // We count the rising edges of a frame, take the command after edge 8 and hand a request to the core by
 // flipping req_toggle (edge 24 for a read, edge 56 for a write). The read answer is copied from the core's
 // rdata register at edge 32, which samples the last dummy bit, and MISO then shifts out on the rising edges.
+// MISO stays low until the first rising edge of a frame.
 module spi_slave (
     input  wire        clk_spi,
     input  wire        rst_spi_n,
@@ -26,6 +27,7 @@
     reg         cmd_read;
     reg  [15:0] frame_addr;
     reg  [31:0] shift_out;
+    reg         frame_started;
 
     wire [31:0] word_in;
     wire        at_command;
@@ -96,8 +98,17 @@
         end
     end
 
-    // MISO is held low outside a frame
-    assign spi_miso = shift_out[31] & !spi_cs_n;
+    // set by the first rising edge of a frame
+    always @(posedge clk_spi or negedge rst_spi_n) begin
+        if (!rst_spi_n) begin
+            frame_started <= 1'b0;
+        end else begin
+            frame_started <= 1'b1;
+        end
+    end
+
+    // MISO is held low outside a frame and before its first edge
+    assign spi_miso = shift_out[31] & !spi_cs_n & frame_started;
 
     // Holding registers stay valid after spi_cs_n rises, so the core can take them at its own pace.
     // They are reset by rst_n alone.
