diff -ru a/rtl/dru_axi_regs.sv b/rtl/dru_axi_regs.sv
--- a/rtl/dru_axi_regs.sv
+++ b/rtl/dru_axi_regs.sv
@@ -45,7 +45,7 @@
   localparam logic [11:0] ADDR_CNT_EXEC    = 12'h014;
   localparam logic [11:0] ADDR_CNT_DROPPED = 12'h018;
 
-  localparam logic [31:0] ID_VALUE         = {24'h5044_01, 8'(CHECK_LANES)};
+  localparam logic [31:0] ID_VALUE         = {16'h5044, 8'h02, 8'(CHECK_LANES)};
   localparam logic [3:0]  CTRL_ERROR_RESET = 4'hF;
   localparam logic [1:0]  RESP_OKAY        = 2'b00;
   localparam logic [1:0]  RESP_SLVERR      = 2'b10;
@@ -77,6 +77,14 @@
     return result;
   endfunction
 
+  // A count that would carry out of bit 31 stays at all ones
+  function automatic logic [31:0] saturate(input logic [31:0] count,
+                                           input logic [3:0]  delta);
+    logic [32:0] sum;
+    sum = {1'b0, count} + 33'(delta);
+    return sum[32] ? '1 : sum[31:0];
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Write channel
   // ---------------------------------------------------------------------------
@@ -190,17 +198,17 @@
       if (write_now && write_addr == ADDR_CNT_DECODE) begin
         count_decode <= merge(count_decode, write_data, write_strb);
       end else if (counting) begin
-        count_decode <= count_decode + 32'(2'(event_count_decode - seen_decode));
+        count_decode <= saturate(count_decode, 4'(2'(event_count_decode - seen_decode)));
       end
       if (write_now && write_addr == ADDR_CNT_EXEC) begin
         count_exec <= merge(count_exec, write_data, write_strb);
       end else if (counting) begin
-        count_exec <= count_exec + 32'(2'(event_count_exec - seen_exec));
+        count_exec <= saturate(count_exec, 4'(2'(event_count_exec - seen_exec)));
       end
       if (write_now && write_addr == ADDR_CNT_DROPPED) begin
         count_dropped <= merge(count_dropped, write_data, write_strb);
       end else if (counting) begin
-        count_dropped <= count_dropped + 32'(4'(event_count_dropped - seen_dropped));
+        count_dropped <= saturate(count_dropped, 4'(event_count_dropped - seen_dropped));
       end
     end
   end
