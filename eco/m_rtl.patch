--- a/rtl/fec_flit_registers.sv
+++ b/rtl/fec_flit_registers.sv
@@ -141,7 +141,7 @@
   assign crc_addr  = command_address;
   assign crc_wdata = staging[127:0];
 
-  // counters; a clear wins over an increment in the same cycle
+  // counters; a clear wins over an increment in the same cycle, and the error counters saturate
   logic [31:0] flits;
   logic [31:0] corrected;
   logic [31:0] uncorrectable;
@@ -158,13 +158,13 @@
     end else begin
       if (count_flit)
         flits <= flits + 32'd1;
-      if (count_corrected)
+      if (count_corrected && corrected != '1)
         corrected <= corrected + 32'd1;
-      if (count_uncorrectable)
+      if (count_uncorrectable && uncorrectable != '1)
         uncorrectable <= uncorrectable + 32'd1;
-      if (count_crc_error)
+      if (count_crc_error && crc_errors != '1)
         crc_errors <= crc_errors + 32'd1;
-      if (count_unchecked)
+      if (count_unchecked && unchecked != '1)
         unchecked <= unchecked + 32'd1;
     end
   end
