diff -ruN a/model/ptx_model.sv b/model/ptx_model.sv
--- a/model/ptx_model.sv
+++ b/model/ptx_model.sv
@@ -2,9 +2,9 @@
 
 package ptx_model_pkg;
 
-// ID register of release 1.2, the part number above revision 1.2 (major in bits 7:4, minor in bits 3:0)
+// ID register of release 1.3, the part number above revision 1.3 (major in bits 7:4, minor in bits 3:0)
 localparam logic [23:0] ID_PART     = 24'h5054_58;
-localparam logic [7:0]  ID_REVISION = 8'h12;
+localparam logic [7:0]  ID_REVISION = 8'h13;
 localparam logic [31:0] ID_VALUE    = {ID_PART, ID_REVISION};
 
 class ptx_model;
