--- a/rtl/fec_ahb_slave.sv
+++ b/rtl/fec_ahb_slave.sv
@@ -67,7 +67,7 @@
     target.ctrl          = offset == 16'h0000;
     target.reset_status  = offset == 16'h0004;
     target.format        = offset[15:6] == '0 && (offset[5:4] == 2'b01 || offset[5:4] == 2'b10);
-    target.flit_read     = offset == 16'h0100 || (offset >= 16'h0110 && offset <= 16'h0120);
+    target.flit_read     = offset == 16'h0100 || (offset >= 16'h0110 && offset <= 16'h0124);
     target.counter_clear = offset == 16'h0104;
     target.syndrome      = offset[15:13] == 3'b010;
     target.crc           = offset[15:12] == 4'b0110;
--- a/rtl/fec_flit_registers.sv
+++ b/rtl/fec_flit_registers.sv
@@ -169,6 +169,30 @@
     end
   end
 
+  // first-error log, taken with the first flit counted as uncorrectable or as a CRC
+  // error, with FLITS as it reads before that flit is counted
+  logic        error_logged;
+  logic        logged_uncorrectable;
+  logic        logged_crc_error;
+  logic [31:0] error_flit;
+  logic        capture;
+
+  assign capture = (count_uncorrectable || count_crc_error) && !error_logged;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || clear) begin
+      error_logged <= 1'b0;
+      logged_uncorrectable <= 1'b0;
+      logged_crc_error <= 1'b0;
+      error_flit <= '0;
+    end else if (capture) begin
+      error_logged <= 1'b1;
+      logged_uncorrectable <= count_uncorrectable;
+      logged_crc_error <= count_crc_error;
+      error_flit <= flits;
+    end
+  end
+
   // response
   logic [31:0] register_value;
 
@@ -176,12 +200,13 @@
     register_value = '0;
     if (command == COMMAND_READ) begin
       case (command_address[3:0])
-        INDEX_STATUS:        register_value[6:0] = {cfg_format, cfg_enable, loaded_set, set_valid, reloading, busy};
+        INDEX_STATUS:        register_value[9:0] = {logged_crc_error, logged_uncorrectable, error_logged, cfg_format, cfg_enable, loaded_set, set_valid, reloading, busy};
         INDEX_FLITS:         register_value = flits;
         INDEX_CORRECTED:     register_value = corrected;
         INDEX_UNCORRECTABLE: register_value = uncorrectable;
         INDEX_CRC_ERRORS:    register_value = crc_errors;
         INDEX_UNCHECKED:     register_value = unchecked;
+        INDEX_ERROR_FLIT:    register_value = error_flit;
         default:             register_value = '0;
       endcase
     end
--- a/rtl/fec_registers_pkg.sv
+++ b/rtl/fec_registers_pkg.sv
@@ -15,6 +15,7 @@
   localparam logic [3:0] INDEX_UNCORRECTABLE = 4'h6;
   localparam logic [3:0] INDEX_CRC_ERRORS    = 4'h7;
   localparam logic [3:0] INDEX_UNCHECKED     = 4'h8;
+  localparam logic [3:0] INDEX_ERROR_FLIT    = 4'h9;
 
   // format reset values: full coverage, CRC set 0
   localparam logic [2:0][6:0] DEFAULT_LO = '{7'd0, 7'd0, 7'd0};
