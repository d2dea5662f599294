Revision 1.2 of the accumulation buffer: saturating event counters and IDENT 0xACB002.
Applied by make to a copy of the RTL under the build folder; rtl/ keeps release 1.1.

--- a/rtl/acb_csr.sv
+++ b/rtl/acb_csr.sv
@@ -380,6 +380,11 @@
   end
 
   // Event counters
+  //
+  // Each counter saturates at 0xFFFF: its clock-gate enable drops the event
+  // while the counter is all ones, so an event then brings no clock edge and
+  // the count stays. A clear or the reset still opens the gate, and an event
+  // in the clear's cycle still loads 1.
   logic [15:0] drop_count;
   logic [15:0] start_errors;
   logic [15:0] beat_errors;
@@ -389,7 +394,7 @@
 
   acb_clock_gate u_drop_gate (
     .clk         (clk),
-    .enable      (result_dropped | clear_drop_count | ~core_csr_rst_n),
+    .enable      ((result_dropped & ~&drop_count) | clear_drop_count | ~core_csr_rst_n),
     .test_enable (scan_en),
     .gated_clk   (drop_clk)
   );
@@ -406,7 +411,7 @@
 
   acb_clock_gate u_start_errors_gate (
     .clk         (clk),
-    .enable      (start_refused | clear_start_errors | ~core_csr_rst_n),
+    .enable      ((start_refused & ~&start_errors) | clear_start_errors | ~core_csr_rst_n),
     .test_enable (scan_en),
     .gated_clk   (start_errors_clk)
   );
@@ -423,7 +428,7 @@
 
   acb_clock_gate u_beat_errors_gate (
     .clk         (clk),
-    .enable      (beat_refused | clear_beat_errors | ~core_csr_rst_n),
+    .enable      ((beat_refused & ~&beat_errors) | clear_beat_errors | ~core_csr_rst_n),
     .test_enable (scan_en),
     .gated_clk   (beat_errors_clk)
   );
@@ -488,7 +493,7 @@
     read_value = '0;
     read_mapped = 1'b1;
     case (read_word)
-      WORD_ID:           read_value = {24'hacb001, 8'(LANES)};
+      WORD_ID:           read_value = {24'hacb002, 8'(LANES)};
       WORD_CTRL:         read_value[0] = armed;
       WORD_STATUS:       read_value[4:0] = {layer_busy, armed, error, overflow, done};
       WORD_IRQ_ENABLE:   read_value[2:0] = irq_enable;
