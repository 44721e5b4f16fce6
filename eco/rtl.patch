--- a/rtl/sap_handover.sv
+++ b/rtl/sap_handover.sv
@@ -9,14 +9,16 @@
   input  logic            write_valid,
   input  logic            write_store,
   input  logic [7:0]      write_addr,
+  input  logic            write_fit,
   input  logic [15:0]     write_quality,
 
   output logic [1:0][2:0] lower_left
 );
 
   // Pair s joins sector s beam 63 (left) with sector s+1 beam 0 (right).
-  // lower_left[p][s] set flags the left beam, clear flags the right beam,
-  // so that equal qualities flag the right beam.
+  // lower_left[p][s] set flags the left beam, clear flags the right beam.
+  // A failed fit ranks below a successful one of any quality, and equal
+  // ranks flag the right beam.
   for (genvar p = 0; p < 2; p++) begin : g_store
     for (genvar s = 0; s < 3; s++) begin : g_pair
       logic        store_write;
@@ -24,6 +26,8 @@
       logic        right_enable;
       logic        left_clk;
       logic        right_clk;
+      logic        left_fit;
+      logic        right_fit;
       logic [15:0] left_quality;
       logic [15:0] right_quality;
 
@@ -40,6 +44,7 @@
       );
 
       always_ff @(posedge left_clk) begin
+        left_fit     <= write_fit;
         left_quality <= write_quality;
       end
 
@@ -52,12 +57,13 @@
       );
 
       always_ff @(posedge right_clk) begin
+        right_fit     <= write_fit;
         right_quality <= write_quality;
       end
 
       // Comparison
       always_ff @(posedge clk) begin
-        lower_left[p][s] <= left_quality < right_quality;
+        lower_left[p][s] <= {left_fit, left_quality} < {right_fit, right_quality};
       end
     end
   end
--- a/rtl/sap_top.sv
+++ b/rtl/sap_top.sv
@@ -332,6 +332,7 @@
     .write_valid   (write_valid),
     .write_store   (write_store),
     .write_addr    (write_addr),
+    .write_fit     (write_data[51]),
     .write_quality (write_data[31:16]),
     .lower_left    (lower_left)
   );
