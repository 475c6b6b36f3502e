--- a/tb/fec_rx_tb.sv
+++ b/tb/fec_rx_tb.sv
@@ -166,6 +166,10 @@
     int uncorrectable;
     int crc_errors;
     int unchecked;
+    bit logged;
+    bit logged_uncorrectable;
+    bit logged_crc_error;
+    int error_flit;
   } counters_t;
 
   expected_flit  expected_queue [$];
@@ -580,6 +584,20 @@
       return text;
     endfunction
 
+    // First-error log, after the counts
+    function automatic void log_flit(bit uncorrectable, bit crc_error);
+      if (expected_count.logged || !(uncorrectable || crc_error))
+        return;
+      expected_count.logged = 1;
+      expected_count.logged_uncorrectable = uncorrectable;
+      expected_count.logged_crc_error = crc_error;
+      expected_count.error_flit = expected_count.flits - 1;
+    endfunction
+
+    function automatic bit [31:0] log_status();
+      return {22'b0, expected_count.logged_crc_error, expected_count.logged_uncorrectable, expected_count.logged, 7'b0};
+    endfunction
+
     function automatic void flit_completed(logic [2047:0] observed, logic corrected, logic uncorrectable,
                                            logic crc_error, int out_last_edge);
       expected_flit flit;
@@ -601,6 +619,7 @@
         fail($sformatf("flit out at edge %0d with none expected", out_last_edge));
         if (crc_error === 1'b1)
           expected_count.crc_errors++;
+        log_flit(uncorrectable === 1'b1, crc_error === 1'b1);
         return;
       end
       flit = expected_queue.pop_front();
@@ -656,6 +675,7 @@
       end else if (crc_error === 1'b1) begin
         expected_count.crc_errors++;
       end
+      log_flit(uncorrectable === 1'b1, !unchecked && crc_error === 1'b1);
 
       // latency
       if (out_last_edge - flit.last_edge != LAST_TO_LAST)
@@ -855,8 +875,9 @@
         default:        if (op.waits > op.max_waits)
                           fail($sformatf("%s: %0d wait states, more than %0d", name, op.waits, op.max_waits));
       endcase
-      if (!op.write && op.check_data && resp === 1'b0 && rdata !== op.expect_data)
-        fail($sformatf("%s: read %h, expected %h", name, rdata, op.expect_data));
+      if (!op.write && op.check_data && resp === 1'b0 && ((rdata ^ op.expect_data) & op.check_mask) !== 0)
+        fail($sformatf("%s: read %h, expected %h%s", name, rdata, op.expect_data,
+                       op.check_mask == '1 ? "" : $sformatf(" under mask %h", op.check_mask)));
     endfunction
 
     // Runs transfers back to back; returns when all have ended or a fabric reset cut them off
@@ -927,7 +948,7 @@
         return write ? WAIT_SOME : WAIT_NONE;
       if (addr == ADDR_RESET_STATUS)
         return WAIT_NONE;
-      if (addr == ADDR_STATUS || (addr >= ADDR_FLITS && addr <= ADDR_UNCHECKED))
+      if (addr == ADDR_STATUS || (addr >= ADDR_FLITS && addr <= ADDR_ERROR_FLIT))
         return write ? WAIT_ANY : WAIT_SOME;
       if (addr == ADDR_COUNTER_CLEAR)
         return write ? WAIT_SOME : WAIT_ANY;
@@ -978,13 +999,24 @@
       return {25'b0, format, enabled, loaded_set, set_valid, reloading, busy};
     endfunction
 
+    // Bits 9:7 come from the bench's log. A flit that leaves during the read may take the log, so the value
+    // before the read and the one after it are both accepted.
     task automatic status_check(bit [31:0] expected, bit [31:0] mask, string label);
       ahb_op op = make_op(ADDR_STATUS, 1'b0, 0, label);
+      bit [31:0] log_before = log_status();
       ahb_one(op);
-      if (!op.resp && ((op.rdata ^ expected) & (mask | 32'hFFFF_FF80)) != 0)
-        fail($sformatf("%s: STATUS %h, expected %h under mask %h", label, op.rdata, expected, mask));
+      if (!op.resp && ((op.rdata ^ (expected | log_before)) & (mask | 32'hFFFF_FF80)) !== 0 &&
+          ((op.rdata ^ (expected | log_status())) & (mask | 32'hFFFF_FF80)) !== 0)
+        fail($sformatf("%s: STATUS %h, expected %h under mask %h", label, op.rdata, expected | log_status(), mask));
     endtask
 
+    // STATUS, log bits only
+    function automatic ahb_op status_log_op(bit [31:0] log, string label);
+      ahb_op op = read_op(ADDR_STATUS, log, label);
+      op.check_mask = 32'hFFFF_FF80;
+      return op;
+    endfunction
+
     task automatic counters_check(string label);
       ahb_op ops [$];
       ops.push_back(read_op(ADDR_FLITS, expected_count.flits, {label, " FLITS"}));
@@ -992,6 +1024,8 @@
       ops.push_back(read_op(ADDR_UNCORRECTABLE, expected_count.uncorrectable, {label, " UNCORRECTABLE"}));
       ops.push_back(read_op(ADDR_CRC_ERRORS, expected_count.crc_errors, {label, " CRC_ERRORS"}));
       ops.push_back(read_op(ADDR_UNCHECKED, expected_count.unchecked, {label, " UNCHECKED"}));
+      ops.push_back(read_op(ADDR_ERROR_FLIT, expected_count.error_flit, {label, " ERROR_FLIT"}));
+      ops.push_back(status_log_op(log_status(), {label, " STATUS log"}));
       ahb_run(ops);
     endtask
 
@@ -1546,18 +1580,20 @@
     // Flit-domain reads back to back, STATUS between counters of other values, while one clk_fab cycle in four is
     // stretched at random so that the reads start at many phases of the previous acknowledge
     task automatic register_reads_back_to_back(bit [31:0] status);
-      bit [15:0] counters [5] = '{ADDR_FLITS, ADDR_CORRECTED, ADDR_UNCORRECTABLE, ADDR_CRC_ERRORS, ADDR_UNCHECKED};
-      bit [31:0] values [5] = '{expected_count.flits, expected_count.corrected, expected_count.uncorrectable,
-                                expected_count.crc_errors, expected_count.unchecked};
+      bit [15:0] counters [6] = '{ADDR_FLITS, ADDR_CORRECTED, ADDR_UNCORRECTABLE, ADDR_CRC_ERRORS, ADDR_UNCHECKED,
+                                  ADDR_ERROR_FLIT};
+      bit [31:0] values [6] = '{expected_count.flits, expected_count.corrected, expected_count.uncorrectable,
+                                expected_count.crc_errors, expected_count.unchecked, expected_count.error_flit};
 
+      status |= log_status();
       foreach (values[n])
         if (values[n] == status)
           bench_fault("a counter reads as STATUS, so a stale read would pass");
       fab_jitter_start(flit_high_ps + flit_low_ps, 4);
       for (int round = 0; round < 40; round++) begin
         ahb_op ops [$];
-        for (int n = 0; n < 5; n++) begin
-          int c = (n + round) % 5;
+        for (int n = 0; n < 6; n++) begin
+          int c = (n + round) % 6;
           ops.push_back(read_op(ADDR_STATUS, status, "STATUS back to back"));
           ops.push_back(read_op(counters[c], values[c], "counter back to back"));
         end
@@ -1570,7 +1606,7 @@
     task automatic register_map_check();
       ahb_op ops [$];
       bit [15:0] unmapped [14] = '{16'h0008, 16'h000C, 16'h0030, 16'h0034, 16'h00FC, 16'h0108, 16'h010C,
-                                   16'h0124, 16'h0200, 16'h1000, 16'h3FFC, 16'h7000, 16'h8000, 16'hFFFC};
+                                   16'h0128, 16'h0200, 16'h1000, 16'h3FFC, 16'h7000, 16'h8000, 16'hFFFC};
       bit [15:0] write_only [5] = '{ADDR_COUNTER_CLEAR, 16'h4000, 16'h5FFC, 16'h6000, 16'h6FFC};
 
       for (int f = 0; f < 4; f++) begin
@@ -1600,7 +1636,7 @@
       // read-only, write-only and unmapped locations
       ops.delete();
       ops.push_back(make_op(ADDR_STATUS, 1'b1, 32'hFFFF_FFFF, "STATUS"));
-      for (int a = int'(ADDR_FLITS); a <= int'(ADDR_UNCHECKED); a += 4)
+      for (int a = int'(ADDR_FLITS); a <= int'(ADDR_ERROR_FLIT); a += 4)
         ops.push_back(make_op(16'(a), 1'b1, 32'hFFFF_FFFF, "counter"));
       foreach (unmapped[n])
         ops.push_back(make_op(unmapped[n], 1'b1, 32'(random_next()), "unmapped"));
@@ -2303,6 +2339,469 @@
       counters_check("vectors");
     endtask
 
+    // First-error log
+
+    task automatic counter_clear();
+      reg_write(ADDR_COUNTER_CLEAR, 32'(random_next()), "COUNTER_CLEAR");
+      expected_count = '{default: 0};
+    endtask
+
+    // Case intent, bench count, block
+    task automatic log_expect(bit uncorrectable, bit crc_error, int error_flit, string label);
+      bit logged = uncorrectable || crc_error;
+      if (expected_count.logged != logged || expected_count.logged_uncorrectable != uncorrectable ||
+          expected_count.logged_crc_error != crc_error || expected_count.error_flit != (logged ? error_flit : 0))
+        bench_fault($sformatf("%s: the count logs %b%b%b at flit %0d, the case means %b%b%b at flit %0d", label,
+                              expected_count.logged_crc_error, expected_count.logged_uncorrectable,
+                              expected_count.logged, expected_count.error_flit, crc_error, uncorrectable, logged,
+                              error_flit));
+      counters_check(label);
+    endtask
+
+    // Two equal errors in one codeword leave S0 at zero, so the codeword is uncorrectable. Both lie inside the CRC
+    // run for a flit that also fails its CRC, and both outside it for one that passes.
+    function automatic expected_flit uncorrectable_crc_flit(int format, bit crc_fail);
+      bit [255:0] mask = crc_byte_mask(crc_defs[format_register[format].crc_set]);
+      for (int tries = 0; tries < 20; tries++) begin
+        flit_t original = valid_flit(format);
+        int c = random_below(3);
+        int candidates [$];
+        int i1;
+        int i2;
+        bit [7:0] value = random_nonzero_byte();
+        expected_flit flit;
+        for (int i = 0; i < 256; i++)
+          if (codeword_of(i) == c && byte_covered(format_register[format], i) && mask[i] == crc_fail &&
+              (i < 8 || i > 11))
+            candidates.push_back(i);
+        if (candidates.size() < 2)
+          continue;
+        i1 = candidates[random_below(candidates.size())];
+        do
+          i2 = candidates[random_below(candidates.size())];
+        while (i2 == i1);
+        flit = expect_flit(original, inject(inject(original, i1, value), i2, value), format, INTENT_UNCORRECTABLE);
+        if (flit.crc_fail[0] == crc_fail)
+          return flit;
+      end
+      bench_fault($sformatf("no uncorrectable flit with crc_fail %0b on format %0d", crc_fail, format));
+      return null;
+    endfunction
+
+    task automatic send_clean(int count, int format);
+      repeat (count)
+        send(clean_flit(format));
+    endtask
+
+    // Queues the flits at a clk_flit edge and returns lead_cycles flit periods and a quarter period later, at a
+    // clk_fab edge put there by stretching the running clk_fab cycle. A transfer started there reaches the flit
+    // side at the same flit edge relative to the flits in every pass.
+    task automatic queue_at_phase(flit_command list [$], int lead_cycles);
+      int period_ps = flit_high_ps + flit_low_ps;
+      int fab_ps;
+      int target_ps;
+      int whole_cycles;
+
+      wait_driver_idle();
+      @(posedge clk_fab);
+      fab_ps = now_ps();
+      #1ps;
+      @(posedge clk_flit);
+      target_ps = now_ps() + lead_cycles * period_ps + period_ps / 4;
+      whole_cycles = (target_ps - fab_ps) / 2500;
+      fab_stretch_ps = target_ps - fab_ps - 2500 * whole_cycles;
+      #1ps;
+      push_all(list);
+      fab_cycles(whole_cycles);
+      if (now_ps() != target_ps)
+        bench_fault($sformatf("clk_fab edge at %0d ps, meant %0d ps", now_ps(), target_ps));
+    endtask
+
+    // Clean, uncorrectable, clean
+    function automatic void capture_flits(ref flit_command list [$], input int idle);
+      if (idle > 0)
+        list.push_back(idle_cmd(idle));
+      list.push_back(flit_cmd(clean_flit(0)));
+      list.push_back(flit_cmd(uncorrectable_crc_flit(0, 1'b0)));
+      list.push_back(flit_cmd(clean_flit(0)));
+    endfunction
+
+    // COUNTER_CLEAR swept across the capture one flit cycle at a time. Wherever it lands, the log holds the flit
+    // exactly when UNCORRECTABLE counted it. The last pass that does not count it had the clear in the capture
+    // cycle, because the clear reaches the flit side at the same edge in every pass.
+    task automatic clear_against_capture();
+      localparam int LEAD = 56;
+      int first_counted = -1;
+
+      for (int idle = 0; idle < 40 && (first_counted < 0 || idle < first_counted + 3); idle++) begin
+        flit_command list [$];
+        bit [31:0] flits;
+        bit [31:0] uncorrectable;
+        bit [31:0] status;
+        bit [31:0] error_flit;
+        bit counted;
+
+        capture_flits(list, idle);
+        queue_at_phase(list, LEAD);
+        reg_write(ADDR_COUNTER_CLEAR, 32'(random_next()), "COUNTER_CLEAR against a capture");
+        drain();
+        reg_read(ADDR_FLITS, flits);
+        reg_read(ADDR_UNCORRECTABLE, uncorrectable);
+        reg_read(ADDR_STATUS, status);
+        reg_read(ADDR_ERROR_FLIT, error_flit);
+        counted = uncorrectable == 1;
+        if (uncorrectable > 1 || (status & 32'hFFFF_FF80) != (counted ? 32'h180 : 32'h0) ||
+            error_flit != (counted ? flits - 2 : 0))
+          fail($sformatf("COUNTER_CLEAR against a capture, %0d idle cycles: FLITS %0d UNCORRECTABLE %0d STATUS %h ERROR_FLIT %0d",
+                         idle, flits, uncorrectable, status, error_flit));
+        if (!counted && first_counted >= 0)
+          fail($sformatf("COUNTER_CLEAR against a capture, %0d idle cycles: flit not counted, but counted with %0d",
+                         idle, first_counted));
+        if (counted && first_counted < 0) begin
+          first_counted = idle;
+          if (idle == 0)
+            fail("COUNTER_CLEAR against a capture: flit counted in the first pass, so the sweep starts too late");
+          else
+            $display("COUNTER_CLEAR in the capture cycle with %0d idle cycles before the flits", idle - 1);
+        end
+        if (idle == 39 && first_counted < 0)
+          fail("COUNTER_CLEAR against a capture: flit never counted");
+        counter_clear();
+      end
+    endtask
+
+    // Reads swept across the capture in the same way, FLITS, STATUS and ERROR_FLIT each in a pass of its own with
+    // the same timing, so that the three sample the same flit edge. The log must show the flit exactly when FLITS
+    // has counted it. The first pass whose FLITS leaves it out read in the capture cycle.
+    task automatic read_against_capture();
+      localparam int LEAD = 56;
+      bit [15:0] addresses [3] = '{ADDR_FLITS, ADDR_STATUS, ADDR_ERROR_FLIT};
+      int first_before = -1;
+
+      for (int idle = 0; idle < 40 && (first_before < 0 || idle < first_before + 3); idle++) begin
+        bit [31:0] values [3];
+        bit taken;
+
+        foreach (addresses[r]) begin
+          flit_command list [$];
+          ahb_op op = make_op(addresses[r], 1'b0, 0, "read against a capture");
+          counter_clear();
+          capture_flits(list, idle);
+          queue_at_phase(list, LEAD);
+          ahb_one(op);
+          values[r] = op.rdata;
+          drain();
+        end
+        taken = values[0] >= 2;
+        if (values[0] > 3 || (values[1] & 32'hFFFF_FF80) != (taken ? 32'h180 : 32'h0) || values[2] != 32'(taken))
+          fail($sformatf("read against a capture, %0d idle cycles: FLITS %0d STATUS %h ERROR_FLIT %0d", idle,
+                         values[0], values[1], values[2]));
+        if (taken && first_before >= 0)
+          fail($sformatf("read against a capture, %0d idle cycles: flit counted, but not with %0d", idle,
+                         first_before));
+        if (!taken && first_before < 0) begin
+          first_before = idle;
+          if (idle == 0)
+            fail("read against a capture: flit not yet counted in the first pass, so the sweep starts too late");
+          else
+            $display("read in the capture cycle with %0d idle cycles before the flits", idle);
+        end
+        if (idle == 39 && first_before < 0)
+          fail("read against a capture: flit always counted");
+      end
+    endtask
+
+    // Unchecked flits in a reload. The uncorrectable one also fails its CRC, which must not set [9].
+    task automatic log_in_reload();
+      int window;
+      expected_flit failing;
+
+      counter_clear();
+      write_ctrl(1'b1, 2);
+      window = open_check_window(flit_edge, "reload of set 1 with clean flits");
+      for (int n = 0; n < 10; n++) begin
+        expected_flit flit = clean_flit(2);
+        flit.check = (n < 5) ? CHECK_UNCHECKED : (n < 7) ? CHECK_EITHER : CHECK_MODEL;
+        send(flit);
+      end
+      drain();
+      close_check_window(window, flit_edge);
+      log_expect(0, 0, 0, "clean flits unchecked in a reload");
+
+      counter_clear();
+      write_ctrl(1'b1, 0);
+      window = open_check_window(flit_edge, "reload of set 0 with an uncorrectable flit");
+      for (int n = 0; n < 10; n++) begin
+        expected_flit flit = (n == 2) ? uncorrectable_crc_flit(0, 1'b1) : clean_flit(0);
+        flit.check = (n < 5) ? CHECK_UNCHECKED : (n < 7) ? CHECK_EITHER : CHECK_MODEL;
+        send(flit);
+      end
+      failing = crc_bad_flit(0);
+      failing.check = CHECK_MODEL;
+      send(failing);
+      drain();
+      close_check_window(window, flit_edge);
+      log_expect(1, 0, 2, "uncorrectable flit unchecked in a reload");
+    endtask
+
+    // Firmware's read sequence for the log
+    task automatic read_log_pair(int reset_cycles, output bit [31:0] status, output bit [31:0] error_flit,
+                                 output bit discard);
+      flit_command list [$];
+      flit_command command;
+      ahb_op op;
+
+      reg_write(ADDR_RESET_STATUS, 1, "RESET_STATUS");
+      op = status_log_op(log_status(), "STATUS of the pair");
+      ahb_one(op);
+      status = op.rdata;
+      if (reset_cycles > 0) begin
+        command = reset_cmd(reset_cycles);
+        command.may_check_cycles = 400;
+        command.label = "reload after a flit reset between the reads of the log";
+        list.push_back(command);
+        push_all(list);
+        wait_driver_idle();
+        fab_cycles(20);
+      end
+      op = read_op(ADDR_ERROR_FLIT, expected_count.error_flit, "ERROR_FLIT of the pair");
+      ahb_one(op);
+      error_flit = op.rdata;
+      op = read_op(ADDR_RESET_STATUS, 32'(reset_cycles > 0), "RESET_STATUS after the pair");
+      ahb_one(op);
+      discard = op.rdata[0];
+    endtask
+
+    task automatic log_read_sequence();
+      bit [31:0] status;
+      bit [31:0] error_flit;
+      bit discard;
+
+      counter_clear();
+      send_clean(2, 0);
+      send(crc_bad_flit(0));
+      send_clean(1, 0);
+      drain();
+      log_expect(0, 1, 2, "CRC failure before the read sequence");
+
+      read_log_pair(0, status, error_flit, discard);
+      if (discard || status[9:7] != 3'b101 || error_flit != 2)
+        fail($sformatf("log read with no flit reset: STATUS %h ERROR_FLIT %0d, %s", status, error_flit,
+                       discard ? "discarded" : "kept"));
+
+      // flit reset between the reads
+      read_log_pair(3, status, error_flit, discard);
+      if (!discard || status[9:7] != 3'b101 || error_flit != 0)
+        fail($sformatf("log read around a flit reset: STATUS %h ERROR_FLIT %0d, %s", status, error_flit,
+                       discard ? "discarded" : "kept"));
+      log_expect(0, 0, 0, "after a flit reset between the reads of the log");
+      flit_cycles(400);
+    endtask
+
+    // rst_flit_n in traffic with a failing flit inside
+    task automatic log_flit_reset();
+      flit_command list [$];
+      flit_command command;
+      expected_flit logged;
+      expected_flit dropped;
+      expected_flit after [$];
+      expected_flit failing;
+      ahb_op reads [$];
+      int before_failing = 0;
+
+      counter_clear();
+      send_clean(2, 0);
+      logged = uncorrectable_crc_flit(0, 1'b1);
+      send(logged);
+      send_clean(6, 0);
+      dropped = crc_bad_flit(0);
+      list.push_back(flit_cmd(dropped));
+      command = flit_cmd(pass_flit(0));
+      command.last_beat = 6;
+      list.push_back(command);
+      command = reset_cmd(5);
+      command.may_take_cycles = 300;
+      command.may_check_cycles = 450;
+      command.label = "reload after a flit reset with a failing flit inside";
+      list.push_back(command);
+      push_all(list);
+
+      fork
+        // first clk_fab cycle after the reset
+        begin
+          ahb_op op;
+          while (rst_flit_n !== 1'b0)
+            @(posedge clk_flit);
+          while (rst_flit_n !== 1'b1)
+            @(posedge clk_fab);
+          op = status_log_op(0, "STATUS in the first cycle after a flit reset");
+          op.expect_resp = RESP_ERROR;
+          op.expect_wait = WAIT_ANY;
+          reads.push_back(op);
+          op = read_op(ADDR_ERROR_FLIT, 0, "ERROR_FLIT in the first cycle after a flit reset");
+          op.expect_resp = RESP_ANY;
+          op.expect_wait = WAIT_ANY;
+          reads.push_back(op);
+          ahb_run(reads);
+        end
+        begin
+          for (int n = 0; n < 32; n++) begin
+            expected_flit flit = pass_flit(0);
+            after.push_back(flit);
+            send(flit);
+          end
+        end
+      join
+      failing = crc_bad_flit(0);
+      failing.check = CHECK_MODEL;
+      send(failing);
+      send_clean(2, 0);
+      drain();
+      $display("ERROR_FLIT read in the first cycle after a flit reset: %s",
+               reads[1].resp ? string'("ERROR") : string'("OKAY"));
+
+      if (!logged.seen || logged.out_last_edge >= last_flit_reset_edge || dropped.last_edge < 0 || dropped.seen)
+        bench_fault("the flit reset did not meet a logged flit and a failing flit inside");
+      foreach (after[n])
+        before_failing += int'(after[n].seen);
+      if (!failing.seen)
+        fail("the failing flit after the flit reset never came out");
+      log_expect(0, 1, before_failing, "failure after a flit reset in traffic");
+    endtask
+
+    // Failing flit whose last beat is on flit_out in the only cycle of a flit reset. It still leaves, and the log
+    // is empty after the reset.
+    task automatic flit_reset_at_capture();
+      flit_command list [$];
+      flit_command command;
+      expected_flit failing = crc_bad_flit(0);
+
+      counter_clear();
+      failing.check = CHECK_MODEL;
+      list.push_back(flit_cmd(failing));
+      list.push_back(idle_cmd(LAST_TO_LAST - 1));
+      command = reset_cmd(1);
+      command.may_check_cycles = 400;
+      command.label = "reload after a flit reset in the capture cycle";
+      list.push_back(command);
+      push_all(list);
+      wait_driver_idle();
+      fab_cycles(20);
+      if (!failing.seen || failing.out_last_edge != last_flit_reset_edge)
+        bench_fault("the flit reset missed the capture edge");
+      reset_status_seen("FLIT_RESET_SEEN after a flit reset in the capture cycle");
+      log_expect(0, 0, 0, "flit reset in the capture cycle");
+      flit_cycles(400);
+    endtask
+
+    // rst_fab_n in traffic with a failing flit inside. The reset lasts until every flit has left, so that the reads
+    // in the first cycle after it have one right value each.
+    task automatic log_fab_reset();
+      localparam int RESET_CYCLES = 40;
+      expected_flit flits [6];
+      ahb_op reads [$];
+      int reset_start_edge = -1;
+      int reset_end_edge = -1;
+
+      counter_clear();
+      flits[0] = clean_flit(0);
+      flits[1] = clean_flit(0);
+      flits[2] = clean_flit(0);
+      flits[3] = uncorrectable_crc_flit(0, 1'b0);
+      flits[4] = crc_bad_flit(0);
+      flits[5] = clean_flit(0);
+      reads.push_back(status_log_op(32'h180, "STATUS in the first cycle after a fabric reset"));
+      reads.push_back(read_op(ADDR_ERROR_FLIT, 3, "ERROR_FLIT in the first cycle after a fabric reset"));
+      reads.push_back(read_op(ADDR_FLITS, 6, "FLITS after a fabric reset"));
+      reads.push_back(read_op(ADDR_UNCORRECTABLE, 1, "UNCORRECTABLE after a fabric reset"));
+      reads.push_back(read_op(ADDR_CRC_ERRORS, 1, "CRC_ERRORS after a fabric reset"));
+
+      fork
+        begin
+          foreach (flits[n])
+            send(flits[n]);
+        end
+        begin
+          while (flits[3].last_edge < 0)
+            @(posedge clk_flit);
+          fab_reset(RESET_CYCLES, reads);
+        end
+        begin
+          while (rst_fab_n !== 1'b0)
+            @(posedge clk_flit);
+          reset_start_edge = flit_edge;
+          while (rst_fab_n !== 1'b1)
+            @(posedge clk_flit);
+          reset_end_edge = flit_edge;
+        end
+      join
+      drain();
+
+      if (flits[3].out_last_edge <= reset_start_edge)
+        bench_fault("the failing flit left before the fabric reset");
+      foreach (flits[n])
+        if (!flits[n].seen || flits[n].out_last_edge >= reset_end_edge)
+          bench_fault($sformatf("flit %0d left after the fabric reset", flits[n].id));
+      log_expect(1, 0, 3, "failing flit inside a fabric reset");
+    endtask
+
+    task automatic run_error_log();
+      bit [15:0] unmapped [4] = '{16'h0108, 16'h010C, 16'h0128, 16'h01FC};
+      ahb_op ops [$];
+
+      program_format(0, FORMAT_FULL0);
+      program_format(2, FORMAT_FULL1);
+      program_crc_set(0, CRC64);
+      program_crc_set(1, CRC32);
+      enable_engine(0);
+
+      // offsets beside the log need no handshake
+      foreach (unmapped[n]) begin
+        ahb_op op = read_op(unmapped[n], 0, "unmapped offset beside the log");
+        op.expect_wait = WAIT_NONE;
+        ops.push_back(op);
+      end
+      ahb_run(ops);
+
+      // first uncorrectable flit, then later failures
+      counter_clear();
+      send_clean(123, 0);
+      send(uncorrectable_crc_flit(0, 1'b0));
+      send_clean(2, 0);
+      drain();
+      log_expect(1, 0, 123, "first uncorrectable flit");
+      send(crc_bad_flit(0));
+      send(uncorrectable_crc_flit(0, 1'b1));
+      send(uncorrectable_crc_flit(0, 1'b0));
+      send_clean(1, 0);
+      drain();
+      log_expect(1, 0, 123, "failing flits after the logged one");
+
+      // first CRC failure, both in one flit
+      counter_clear();
+      send_clean(4, 0);
+      send(corrected_flit(0, 3'b101));
+      send(crc_bad_flit(0));
+      send(uncorrectable_crc_flit(0, 1'b1));
+      drain();
+      log_expect(0, 1, 5, "first CRC failure");
+      counter_clear();
+      send_clean(2, 0);
+      send(uncorrectable_crc_flit(0, 1'b1));
+      send(crc_bad_flit(0));
+      drain();
+      log_expect(1, 1, 2, "uncorrectable flit with a CRC failure");
+
+      clear_against_capture();
+      read_against_capture();
+      log_in_reload();
+      log_read_sequence();
+      log_flit_reset();
+      flit_reset_at_capture();
+      log_fab_reset();
+      counters_check("error log");
+    endtask
+
     // Every output beat was read from all four register files at its own address READ_TO_OUT edges earlier, and
     // no register file is read in any other cycle. Reads cut off by a flit reset never leave.
     function automatic void regfile_check(bit valid, int beat, bit reset_now);
@@ -2479,6 +2978,7 @@
           "sram_access":  run_sram_access();
           "back_to_back": run_back_to_back();
           "vectors":      run_vectors();
+          "error_log":    run_error_log();
           default:        fail($sformatf("unknown run %s", test_name));
         endcase
 
--- a/tb/fec_rx_tb_pkg.sv
+++ b/tb/fec_rx_tb_pkg.sv
@@ -368,6 +368,7 @@
     int        max_waits = 64;
     bit        check_data;
     bit [31:0] expect_data;
+    bit [31:0] check_mask = '1;
     string     label;
     // results
     bit          started;
@@ -391,6 +392,7 @@
   localparam bit [15:0] ADDR_UNCORRECTABLE = 16'h0118;
   localparam bit [15:0] ADDR_CRC_ERRORS = 16'h011C;
   localparam bit [15:0] ADDR_UNCHECKED = 16'h0120;
+  localparam bit [15:0] ADDR_ERROR_FLIT = 16'h0124;
   localparam bit [15:0] ADDR_SYNDROME = 16'h4000;
   localparam bit [15:0] ADDR_CRC = 16'h6000;
 
