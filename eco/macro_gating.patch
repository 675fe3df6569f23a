--- a/rtl/sram_256x64.sv
+++ b/rtl/sram_256x64.sv
@@ -13,10 +13,20 @@
   logic        read_q;
   logic [63:0] macro_data;
   logic        capture_clk;
+  logic        macro_clk;
 
   // MACRO
+  // The macro draws its clock pin's energy at every edge, whether or not it is
+  // enabled, so its clock runs only in cycles that access it.
+  sic_clock_gate u_macro_gate (
+    .clk         (clk),
+    .enable      (chip_enable),
+    .test_enable (test_mode),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (chip_enable),
     .we_in   (write_enable),
     .addr_in (address),
