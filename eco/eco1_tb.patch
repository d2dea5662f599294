Testbench of revision 1.2: saturating event counters, IDENT 0xACB002 and the test saturate.
Applied by make after eco1_rtl.patch to the copy under the build folder; tb/ keeps release 1.1.

--- a/tb/acb_tb.sv
+++ b/tb/acb_tb.sv
@@ -597,6 +597,13 @@
     actions.sort() with (item.at);
   endfunction
 
+  // Counters stop at 0xFFFF, and an event beside a clear still counts
+  function automatic logic [15:0] next_count(logic [15:0] count, bit clear, bit event_seen);
+    if (clear)
+      return 16'(event_seen);
+    return (count == 16'hFFFF) ? count : count + 16'(event_seen);
+  endfunction
+
   function automatic void update_status(longint n, bit start_accepted);
     bit arm_set;
     bit [2:0] status_clear;
@@ -625,6 +632,8 @@
       status_unknown = '0;
       counter_unknown = '0;
       actions.delete();
+      ambiguous_status = '0;
+      ambiguous_counter = '0;
       return;
     end
     if (arm_set)
@@ -641,9 +650,9 @@
     st_done = (st_done && !status_clear[0]) || event_done;
     st_overflow = (st_overflow && !status_clear[1]) || event_drop;
     st_error = (st_error && !status_clear[2]) || event_start_refused || event_beat_refused;
-    drop_count = (counter_clear[0] ? 16'd0 : drop_count) + 16'(event_drop);
-    start_errors = (counter_clear[1] ? 16'd0 : start_errors) + 16'(event_start_refused);
-    beat_errors = (counter_clear[2] ? 16'd0 : beat_errors) + 16'(event_beat_refused);
+    drop_count = next_count(drop_count, counter_clear[0], event_drop);
+    start_errors = next_count(start_errors, counter_clear[1], event_start_refused);
+    beat_errors = next_count(beat_errors, counter_clear[2], event_beat_refused);
   endfunction
 
   // Core cycle
@@ -736,6 +745,20 @@
     end else begin
       start_accepted = take_inputs(n);
       update_completion(n);
+
+      // The design counts a refused start or beat one cycle after the model
+      // does, so a clear acting in the next cycle leaves ERROR and the
+      // counter undecided, as for a drop.
+      foreach (actions[k]) begin
+        if (actions[k].at != n + 1)
+          continue;
+        if (actions[k].kind == ACT_STATUS && actions[k].value[2] && (event_start_refused || event_beat_refused))
+          ambiguous_status[2] = 1'b1;
+        if (actions[k].kind == ACT_COUNTER && actions[k].value[1] && event_start_refused)
+          ambiguous_counter[1] = 1'b1;
+        if (actions[k].kind == ACT_COUNTER && actions[k].value[2] && event_beat_refused)
+          ambiguous_counter[2] = 1'b1;
+      end
     end
     core_reset_previous = reset_edge;
 
@@ -746,7 +769,7 @@
 
   function automatic logic [31:0] csr_register(logic [11:0] address);
     case ({address[11:2], 2'b00})
-      REG_ID: return {24'hACB001, 8'(lanes)};
+      REG_ID: return {24'hACB002, 8'(lanes)};
       REG_IRQ_ENABLE: return irq_enable;
       REG_LAYER_CFG: return shadow_cfg;
       REG_LAYER_BEATS: return shadow_beats;
@@ -1621,6 +1644,12 @@
     test_finished = 1'b1;
   end
 
+  initial begin
+    wait (test_index == 10);
+    test_saturate();
+    test_finished = 1'b1;
+  end
+
   // Run control
 
   longint watchdog_cycles = 60000;
@@ -1649,7 +1678,7 @@
 
     // the testbench sets no parameter of the design, so it learns the lane count
     csr_read(REG_ID, id_value);
-    if (id_value[31:8] !== 24'hACB001 || id_value[7:0] < 8'd4 || id_value[7:0] > 8'(LANES) ||
+    if (id_value[31:8] !== 24'hACB002 || id_value[7:0] < 8'd4 || id_value[7:0] > 8'(LANES) ||
         id_value[1:0] != 2'b0)
       fail($sformatf("ID reads %h, no lane count between 4 and %0d", id_value, LANES));
     else
@@ -1666,6 +1695,7 @@
       "resets": test_index = 7;
       "model": test_index = 8;
       "random": test_index = 9;
+      "saturate": test_index = 10;
       default: fail({"unknown test ", test_name});
     endcase
     if (test_index > 0)
--- a/tb/acb_tb_tests.svh
+++ b/tb/acb_tb_tests.svh
@@ -560,7 +560,7 @@
   wait_cycles(4);
 endtask
 
-// Event counters through a full 16-bit wrap
+// Event counters through every bit up to saturation
 
 // Reads after 2^k - 1 and 2^k events show every bit clear and set and every carry
 function automatic void wrap_points(ref int points[$]);
@@ -574,11 +574,14 @@
   points.push_back(65537);
 endfunction
 
+// Counters stop at 0xFFFF
 task automatic check_counter(logic [11:0] address, string name, int events);
   logic [31:0] value;
+  logic [15:0] expected;
+  expected = (events > 65535) ? 16'hFFFF : 16'(events);
   csr_read(address, value);
-  require(value === {16'b0, 16'(events)},
-          $sformatf("%s reads %h after %0d events, expected %h", name, value, events, 16'(events)));
+  require(value === {16'b0, expected},
+          $sformatf("%s reads %h after %0d events, expected %h", name, value, events, expected));
 endtask
 
 task automatic counter_wrap();
@@ -656,7 +659,7 @@
 
   // identity and reset values
   csr_read(REG_ID, value);
-  require(value == {24'hACB001, 8'(lanes)}, $sformatf("ID reads %h", value));
+  require(value == {24'hACB002, 8'(lanes)}, $sformatf("ID reads %h", value));
   foreach (descriptor[k])
     csr_check(descriptor[k]);
   check_all_registers();
@@ -689,7 +692,7 @@
   axi_write(REG_ID, 32'h0, 4'hF, 0, response, aborted);
   require(response == RESP_OKAY, "write to ID not answered OKAY");
   csr_read(REG_ID, value);
-  require(value == {24'hACB001, 8'(lanes)}, "ID changed by a write");
+  require(value == {24'hACB002, 8'(lanes)}, "ID changed by a write");
   foreach (descriptor[k])
     csr_check(descriptor[k]);
 
@@ -800,10 +803,305 @@
   csr_check(REG_LAYER_BEATS);
   check_all_registers();
 
-  // every counter bit through a wrap
+  // every counter bit, then saturation
   counter_wrap();
 endtask
 
+// Saturating event counters
+
+// A clear of a counter with its event in the clear's first core cycle, or in
+// its second when late is set. The design counts a refused start or beat, and
+// a drop, at the end of the cycle after the one the model books it in, so the
+// model books a first-cycle event in the cycle before the clear acts and a
+// second-cycle event in the clear's own cycle. A drop comes with a refused
+// start, eight cycles ahead of it.
+task automatic clear_with_event(logic [11:0] address, bit drop, bit late, logic [WIDTH-1:0] data);
+  longint booked;
+  int lead;
+  int write_at;
+  int present_at;
+  int count;
+  lead = drop ? ARRIVE_DELAY : 0;
+  write_at = 0;
+  present_at = write_handshake_delay + strobe_offset - lead + int'(late);
+  while (present_at < 0) begin
+    write_at += 2;
+    present_at += 2;
+  end
+  csr_drive_point();
+  count = write_hs_count;
+  booked = -1;
+  for (int t = 0; t <= write_at || t <= present_at; t++) begin
+    if (t == write_at)
+      post_write(address, 32'h0);
+    if (t == present_at) begin
+      booked = cycle + lead;
+      manual_cycle(1'b1, drop, drop, 2'd0, data, 1'b1);
+    end else begin
+      core_drive_point();
+    end
+  end
+  while (write_busy)
+    core_drive_point();
+  wait_cycles(lead + 4);
+  if (drop)
+    booked = last_drop_cycle;
+  require(write_hs_count == count + 1 && booked == write_hs_cycle + strobe_offset + int'(late),
+          $sformatf("clear of %h acts in cycle %0d, but its event was booked in cycle %0d", address,
+                    write_hs_cycle + 1 + strobe_offset, booked));
+endtask
+
+// Reads beside a stream of events, each with its handshake in the cycle that
+// books a counter's 65,536th event or in the next. The read returns the count
+// of the events booked up to its handshake, so it must find 0xFFFF, where a
+// counter that wraps gives 0 or 1. The read is issued read_handshake_delay
+// cycles ahead, as measured at the start of the test.
+int read_handshake_delay = 0;
+logic [11:0] wrap_read_address[$];
+longint wrap_read_cycle[$];
+int wrap_reads_queued = 0;
+
+task automatic queue_wrap_read(logic [11:0] address, longint target);
+  wrap_read_address.push_back(address);
+  wrap_read_cycle.push_back(target);
+  wrap_reads_queued++;
+endtask
+
+initial begin
+  logic [31:0] value;
+  logic [11:0] address;
+  longint target;
+  forever begin
+    wait (wrap_reads_queued > 0);
+    core_drive_point();
+    if (csr_clk !== 1'b1 || cycle + read_handshake_delay < wrap_read_cycle[0])
+      continue;
+    address = wrap_read_address.pop_front();
+    target = wrap_read_cycle.pop_front();
+    csr_read(address, value);
+    require(value === 32'h0000_FFFF && read_hs_cycle >= target && read_hs_cycle <= target + 1,
+            $sformatf("read of %h taken in cycle %0d returned %h, expected ffff from cycle %0d or %0d", address,
+                      read_hs_cycle, value, target, target + 1));
+    wrap_reads_queued--;
+  end
+end
+
+task automatic wait_wrap_reads();
+  while (wrap_reads_queued > 0)
+    core_drive_point();
+endtask
+
+task automatic test_saturate();
+  logic [31:0] value;
+  longint base;
+  longint first;
+  int beats;
+  job work;
+  logic [WIDTH-1:0] data;
+
+  // The four walks of about 65,536 events take about 263,000 cycles.
+  watchdog_cycles += 275000;
+  ready_mode = READY_HIGH;
+
+  csr_read(REG_ID, value);
+  require(value === 32'hACB0_0228, $sformatf("ID reads %h, expected acb00228", value));
+
+  // strobe and handshake timing, measured as in the csr test
+  calibrate_strobe();
+  csr_drive_point();
+  base = cycle;
+  csr_write(REG_IRQ_ENABLE, 32'h4);
+  write_handshake_delay = int'(write_hs_cycle - base);
+  csr_drive_point();
+  base = cycle;
+  csr_check(REG_IRQ_ENABLE);
+  read_handshake_delay = int'(read_hs_cycle - base);
+  require(!armed && !armed_unknown && active == null, "saturation: ARMED set or a layer open");
+
+  // START_ERRORS and BEAT_ERRORS to 0xFFFF and three events past it: a
+  // refused start in every cycle, and a beat outside a layer in every cycle
+  // but the first 16, so that each counter can be read as it would wrap
+  core_drive_point();
+  first = cycle;
+  queue_wrap_read(REG_START_ERR, first + 65535);
+  queue_wrap_read(REG_BEAT_ERR, first + 16 + 65535);
+  for (int k = 0; k < 16 + 65538; k++)
+    manual_cycle(k >= 16, 1'b0, 1'b0, 2'd0, '0, 1'b1);
+  wait_wrap_reads();
+  wait_cycles(4);
+  check_counter(REG_START_ERR, "START_ERRORS", 16 + 65538);
+  check_counter(REG_BEAT_ERR, "BEAT_ERRORS", 65538);
+
+  // one more event keeps 0xFFFF and sets ERROR again
+  csr_write(REG_STATUS, 32'h4);
+  wait_cycles(8);
+  require(!st_error && irq === 1'b0, "ERROR or irq still set after the clear");
+  core_drive_point();
+  manual_cycle(1'b1, 1'b0, 1'b0, 2'd0, '0, 1'b1);
+  wait_cycles(8);
+  check_counter(REG_START_ERR, "START_ERRORS", 65536);
+  check_counter(REG_BEAT_ERR, "BEAT_ERRORS", 65536);
+  csr_read(REG_STATUS, value);
+  require(value[2] === 1'b1 && irq === 1'b1, "an event at 0xFFFF did not set ERROR and irq");
+
+  // Each clear comes with a start and a beat, so the other counter counts on.
+  // START_ERRORS is cleared from 0xFFFF with its event in the clear's first
+  // core cycle, BEAT_ERRORS with its event in the second, where the clear
+  // acts first and the event counts from 0. The next two clears find a low
+  // count.
+  clear_with_event(REG_START_ERR, 1'b0, 1'b0, '0);
+  check_counter(REG_START_ERR, "START_ERRORS", 1);
+  check_counter(REG_BEAT_ERR, "BEAT_ERRORS", 65537);
+  clear_with_event(REG_BEAT_ERR, 1'b0, 1'b1, '0);
+  check_counter(REG_START_ERR, "START_ERRORS", 2);
+  check_counter(REG_BEAT_ERR, "BEAT_ERRORS", 1);
+  core_drive_point();
+  manual_cycle(1'b1, 1'b0, 1'b0, 2'd0, '0, 1'b1);
+  wait_cycles(4);
+  check_counter(REG_START_ERR, "START_ERRORS", 3);
+  check_counter(REG_BEAT_ERR, "BEAT_ERRORS", 2);
+  clear_with_event(REG_START_ERR, 1'b0, 1'b0, '0);
+  check_counter(REG_START_ERR, "START_ERRORS", 1);
+  check_counter(REG_BEAT_ERR, "BEAT_ERRORS", 3);
+  clear_with_event(REG_BEAT_ERR, 1'b0, 1'b0, '0);
+  check_counter(REG_START_ERR, "START_ERRORS", 2);
+  check_counter(REG_BEAT_ERR, "BEAT_ERRORS", 1);
+
+  // clears alone, then counting again
+  csr_write(REG_START_ERR, 32'h0);
+  csr_write(REG_BEAT_ERR, 32'h0);
+  wait_cycles(4);
+  check_counter(REG_START_ERR, "START_ERRORS", 0);
+  check_counter(REG_BEAT_ERR, "BEAT_ERRORS", 0);
+  core_drive_point();
+  manual_cycle(1'b1, 1'b0, 1'b0, 2'd0, '0, 1'b1);
+  wait_cycles(4);
+  check_counter(REG_START_ERR, "START_ERRORS", 1);
+  check_counter(REG_BEAT_ERR, "BEAT_ERRORS", 1);
+  check_all_registers();
+
+  // BEAT_ERRORS back to 0xFFFF for the CSR reset at the end, which must find
+  // every counter saturated. It stays there through the long layer below,
+  // whose beats are all taken.
+  core_drive_point();
+  repeat (65535)
+    manual_cycle(1'b1, 1'b0, 1'b0, 2'd0, '0, 1'b0);
+  wait_cycles(4);
+  check_counter(REG_START_ERR, "START_ERRORS", 1);
+  check_counter(REG_BEAT_ERR, "BEAT_ERRORS", 65536);
+
+  // DROP_COUNT to 0xFFFF and three drops past it: one long layer of
+  // single-beat results against a full buffer, so that every beat after the
+  // first four drops its result. Every beat comes with a refused start, which
+  // takes START_ERRORS past 0xFFFF twelve cycles ahead of DROP_COUNT. The
+  // 65,535 beats of a second walk and 25 more are for the steps below it.
+  csr_write(REG_STATUS, 32'h7);
+  csr_write(REG_DROP_COUNT, 32'h0);
+  csr_write(REG_START_ERR, 32'h0);
+  csr_write(REG_IRQ_ENABLE, 32'h2);
+  beats = BUFFER_DEPTH + 65538;
+  work = new(0, 0, 0, 1, 1, 1, 0, 0, 0, 45);
+  work.beats_m1 = 32'(beats + 65535 + 25 - 1);
+  program_layer(work);
+  data = traffic::random_beat(0);
+  ready_mode = READY_MANUAL;
+  drain_ready = 1'b0;
+  core_drive_point();
+  manual_cycle(1'b0, 1'b0, 1'b0, 2'd0, '0, 1'b1);
+  first = cycle;
+  queue_wrap_read(REG_START_ERR, first + 65535);
+  queue_wrap_read(REG_DROP_COUNT, first + BUFFER_DEPTH + 65535 + ARRIVE_DELAY);
+  repeat (beats)
+    manual_cycle(1'b1, 1'b1, 1'b1, 2'd0, data, 1'b1);
+  wait_wrap_reads();
+  wait_cycles(ARRIVE_DELAY + 4);
+  check_counter(REG_DROP_COUNT, "DROP_COUNT", 65538);
+  check_counter(REG_START_ERR, "START_ERRORS", beats);
+  check_counter(REG_BEAT_ERR, "BEAT_ERRORS", 65536);
+
+  // one more drop keeps 0xFFFF and sets OVERFLOW again
+  csr_write(REG_STATUS, 32'h2);
+  wait_cycles(8);
+  require(!st_overflow && irq === 1'b0, "OVERFLOW or irq still set after the clear");
+  core_drive_point();
+  manual_cycle(1'b1, 1'b1, 1'b1, 2'd0, data, 1'b1);
+  wait_cycles(ARRIVE_DELAY + 4);
+  check_counter(REG_DROP_COUNT, "DROP_COUNT", 65539);
+  csr_read(REG_STATUS, value);
+  require(value[1] === 1'b1 && irq === 1'b1, "a drop at 0xFFFF did not set OVERFLOW and irq");
+
+  // clears with a drop from 0xFFFF and from a low count, a clear alone, and a
+  // drop after each, while START_ERRORS stays at 0xFFFF
+  clear_with_event(REG_DROP_COUNT, 1'b1, 1'b0, data);
+  check_counter(REG_DROP_COUNT, "DROP_COUNT", 1);
+  core_drive_point();
+  manual_cycle(1'b1, 1'b1, 1'b1, 2'd0, data, 1'b1);
+  wait_cycles(ARRIVE_DELAY + 4);
+  check_counter(REG_DROP_COUNT, "DROP_COUNT", 2);
+  clear_with_event(REG_DROP_COUNT, 1'b1, 1'b0, data);
+  check_counter(REG_DROP_COUNT, "DROP_COUNT", 1);
+  csr_write(REG_DROP_COUNT, 32'h0);
+  wait_cycles(4);
+  check_counter(REG_DROP_COUNT, "DROP_COUNT", 0);
+  core_drive_point();
+  manual_cycle(1'b1, 1'b1, 1'b1, 2'd0, data, 1'b1);
+  wait_cycles(ARRIVE_DELAY + 4);
+  check_counter(REG_DROP_COUNT, "DROP_COUNT", 1);
+  check_counter(REG_START_ERR, "START_ERRORS", 65536);
+
+  // DROP_COUNT back to 0xFFFF in a second walk of the layer
+  core_drive_point();
+  repeat (65535)
+    manual_cycle(1'b1, 1'b1, 1'b1, 2'd0, data, 1'b1);
+  wait_cycles(ARRIVE_DELAY + 4);
+  check_counter(REG_DROP_COUNT, "DROP_COUNT", 65536);
+  check_counter(REG_START_ERR, "START_ERRORS", 65536);
+  check_counter(REG_BEAT_ERR, "BEAT_ERRORS", 65536);
+
+  // CSR reset of minimum length in cycles 12 to 15 of 18, with all three
+  // counters at 0xFFFF, where a reset that waits for the event gate would
+  // leave them. A drop comes in every cycle, and a refused start in cycles 9
+  // to 15, so that the last start lands on the reset's last core edge and
+  // START_ERRORS reads 0 afterwards. The drops of beats 0 to 3 land at
+  // 0xFFFF, those of beats 4 to 7 in the reset, and DROP_COUNT counts the ten
+  // after them from 0.
+  if (csr_clk == 1'b0)
+    core_drive_point();
+  for (int t = 0; t < 18; t++) begin
+    if (t == 12)
+      csr_rst_n = 1'b0;
+    if (t == 16)
+      csr_rst_n = 1'b1;
+    manual_cycle(1'b1, 1'b1, 1'b1, 2'd0, data, t >= 9 && t <= 15);
+  end
+  wait_cycles(ARRIVE_DELAY + 4);
+  check_counter(REG_START_ERR, "START_ERRORS", 0);
+  check_counter(REG_DROP_COUNT, "DROP_COUNT", 10);
+  check_counter(REG_BEAT_ERR, "BEAT_ERRORS", 0);
+  check_all_registers();
+
+  // both count on from there
+  for (int k = 1; k <= 2; k++) begin
+    core_drive_point();
+    manual_cycle(1'b1, 1'b1, 1'b1, 2'd0, data, 1'b1);
+    wait_cycles(ARRIVE_DELAY + 4);
+    check_counter(REG_START_ERR, "START_ERRORS", k);
+    check_counter(REG_DROP_COUNT, "DROP_COUNT", 10 + k);
+  end
+  require(active == null, "saturation: the long layer did not take all its beats");
+  drain_ready = 1'b1;
+  ready_mode = READY_HIGH;
+  wait_model_quiet(200);
+
+  // and BEAT_ERRORS, with a beat outside a layer
+  core_drive_point();
+  manual_cycle(1'b1, 1'b0, 1'b0, 2'd0, '0, 1'b0);
+  wait_cycles(4);
+  check_counter(REG_BEAT_ERR, "BEAT_ERRORS", 1);
+  check_counter(REG_START_ERR, "START_ERRORS", 2);
+  check_all_registers();
+endtask
+
 // Resets
 
 // Stop the job driver at a drive point, leaving the model to judge the tail
