--- a/tb/fec_rx_tb.sv
+++ b/tb/fec_rx_tb.sv
@@ -192,9 +192,9 @@
 
   // Delay-buffer reads of the last eight clk_flit edges, collected from the register-file models between edges
   int            read_count [8];
-  bit [5:0]      read_address [8];
+  bit [6:0]      read_address [8];
   bit            read_mixed [8];
-  bit [1:0]      read_slot;
+  bit [2:0]      read_slot;
   int            reads_total = 0;
   int            read_cycles = 0;
 
@@ -2303,13 +2303,13 @@
       counters_check("vectors");
     endtask
 
-    // Every output beat was read from all four register files at its own address READ_TO_OUT edges earlier, and
+    // Every output beat was read from both register files at its own address READ_TO_OUT edges earlier, and
     // no register file is read in any other cycle. Reads cut off by a flit reset never leave.
     function automatic void regfile_check(bit valid, int beat, bit reset_now);
       int read_edge = flit_edge - READ_TO_OUT;
       int index;
       int count;
-      bit [5:0] address;
+      bit [6:0] address;
 
       if (read_edge < 0)
         return;
@@ -2317,13 +2317,13 @@
       count = read_count[index];
       address = read_address[index];
       if (valid) begin
-        if (count != 4 || read_mixed[index])
-          fail($sformatf("output beat %0d at edge %0d: %0d register-file reads at edge %0d%s, expected 4", beat,
+        if (count != 2 || read_mixed[index])
+          fail($sformatf("output beat %0d at edge %0d: %0d register-file reads at edge %0d%s, expected 2", beat,
                          flit_edge, count, read_edge, read_mixed[index] ? " at differing or unknown addresses" : ""));
-        else if (address[3:0] != 4'(beat) || (beat != 0 && address[5:4] != read_slot))
+        else if (address[3:0] != 4'(beat) || (beat != 0 && address[6:4] != read_slot))
           fail($sformatf("output beat %0d at edge %0d read at register-file address %0d", beat, flit_edge, address));
         if (beat == 0)
-          read_slot = address[5:4];
+          read_slot = address[6:4];
       end else if (count != 0 && !reset_now && last_flit_reset_edge < read_edge) begin
         fail($sformatf("%0d register-file reads at edge %0d (address %0d) with no output beat at edge %0d", count,
                        read_edge, address, flit_edge));
@@ -2332,20 +2332,20 @@
 
     function automatic void regfile_collect();
       int index = flit_edge % 8;
-      read_count[index] = fakeregfile_64x64_reads::reads.size();
+      read_count[index] = fakeregfile_128x64_reads::reads.size();
       read_mixed[index] = 0;
       read_address[index] = 0;
-      foreach (fakeregfile_64x64_reads::reads[r]) begin
+      foreach (fakeregfile_128x64_reads::reads[r]) begin
         if (r == 0)
-          read_address[index] = fakeregfile_64x64_reads::reads[r].address;
-        if (fakeregfile_64x64_reads::reads[r].unknown || fakeregfile_64x64_reads::reads[r].address != read_address[index])
+          read_address[index] = fakeregfile_128x64_reads::reads[r].address;
+        if (fakeregfile_128x64_reads::reads[r].unknown || fakeregfile_128x64_reads::reads[r].address != read_address[index])
           read_mixed[index] = 1;
       end
       if (flit_checks_on) begin
         reads_total += read_count[index];
         read_cycles += int'(read_count[index] != 0);
       end
-      fakeregfile_64x64_reads::reads.delete();
+      fakeregfile_128x64_reads::reads.delete();
     endfunction
 
       function automatic void monitor_flit_edge();
