--- a/rtl/nsu_writeback.sv
+++ b/rtl/nsu_writeback.sv
@@ -1,4 +1,4 @@
-// Write data of the lane SRAM: a swept entry truncated and saturated to 32 bits, or a loaded entry.
+// Write data of the lane SRAM: a swept entry rounded and saturated to 32 bits, or a loaded entry.
 module nsu_writeback (
     input  logic        clk,
     input  logic        rst_n,
@@ -13,16 +13,18 @@
     output logic        saturated
 );
 
-    logic [33:0] truncated;
+    logic [34:0] rounded;
     logic        overflow;
     logic [31:0] entry;
     logic        write_clk;
     logic [31:0] write_data_q;
 
-    // TRUNCATE AND SATURATE
-    assign truncated = accumulator[47:14];
-    assign overflow = ~(&truncated[33:31] | ~|truncated[33:31]);
-    assign entry = overflow ? {truncated[33], {31{~truncated[33]}}} : truncated[31:0];
+    // ROUND AND SATURATE
+    // Rounding half up adds fraction bit 13 to the integer part. The sum has one bit more than the integer part,
+    // because the largest accumulator would otherwise wrap to the negative limit.
+    assign rounded = {accumulator[47], accumulator[47:14]} + {34'b0, accumulator[13]};
+    assign overflow = ~(&rounded[34:31] | ~|rounded[34:31]);
+    assign entry = overflow ? {rounded[34], {31{~rounded[34]}}} : rounded[31:0];
 
     // WRITE DATA REGISTER
     nsu_clock_gate u_write_gate (
