--- a/tb/fec_rx_tb.sv
+++ b/tb/fec_rx_tb.sv
@@ -580,6 +580,11 @@
       return text;
     endfunction
 
+    // error counts stop at all ones
+    function automatic int error_count(int count, bit increment);
+      return (increment && count != 32'hFFFF_FFFF) ? count + 1 : count;
+    endfunction
+
     function automatic void flit_completed(logic [2047:0] observed, logic corrected, logic uncorrectable,
                                            logic crc_error, int out_last_edge);
       expected_flit flit;
@@ -595,12 +600,12 @@
       end
       flits_out++;
       expected_count.flits++;
-      expected_count.corrected += int'(corrected === 1'b1);
-      expected_count.uncorrectable += int'(uncorrectable === 1'b1);
+      expected_count.corrected = error_count(expected_count.corrected, corrected === 1'b1);
+      expected_count.uncorrectable = error_count(expected_count.uncorrectable, uncorrectable === 1'b1);
       if (expected_queue.size() == 0) begin
         fail($sformatf("flit out at edge %0d with none expected", out_last_edge));
         if (crc_error === 1'b1)
-          expected_count.crc_errors++;
+          expected_count.crc_errors = error_count(expected_count.crc_errors, 1'b1);
         return;
       end
       flit = expected_queue.pop_front();
@@ -648,13 +653,13 @@
       endcase
       flit.unchecked = unchecked;
       if (unchecked) begin
-        expected_count.unchecked++;
+        expected_count.unchecked = error_count(expected_count.unchecked, 1'b1);
         if (window >= 0)
           check_windows[window].unchecked++;
         else
           fail($sformatf("flit %0d unchecked outside any reload", flit.id));
       end else if (crc_error === 1'b1) begin
-        expected_count.crc_errors++;
+        expected_count.crc_errors = error_count(expected_count.crc_errors, 1'b1);
       end
 
       // latency
