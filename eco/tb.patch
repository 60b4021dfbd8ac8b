diff -ru a/tb/dpam_tb.sv b/tb/dpam_tb.sv
--- a/tb/dpam_tb.sv	2026-12-21 07:49:56.027905886 +0000
+++ b/tb/dpam_tb.sv	2026-12-21 08:19:41.134209119 +0000
@@ -136,6 +136,11 @@
   int cyc = 0;
   real edge_ns = 0.0;
   int watchdog = 40000;
+
+  // +release=1.0 holds the bench to the 1.0 top, whose CAP_CTRL has no DECIMATE field
+  string release_name = "1.1";
+  bit has_decimate = 1'b1;
+
   int errors = 0;
   int fail_cyc = 0;
   bit finished = 1'b0;
@@ -314,6 +319,17 @@
   } accepted_t;
   accepted_t accepted [4][$];
 
+  // Capture buffer image
+  bit kept_known [1024];
+  logic [127:0] kept_entry [1024];
+  logic [127:0] kept_mask [1024];
+
+  initial for (int e = 0; e < 1024; e++) begin
+    kept_known[e] = 1'b0;
+    kept_entry[e] = '0;
+    kept_mask[e] = '0;
+  end
+
   // Sample sources
   byte gen_mode [4];
   int gen_prob [4];
@@ -482,7 +498,10 @@
   bit cap_active = 1'b0;
   bit cap_done = 1'b0;
   logic [1:0] cap_select = '0;
+  logic [2:0] cap_decimate = '0;
   int cap_chain = 0;
+  int cap_shift = 0;
+  int cap_first = -1;
   int cap_arm_cyc = 0;
   int cap_arm_resp = 0;
   int cap_stop_cyc = 0;
@@ -499,7 +518,7 @@
   int irq_settle = 0;
 
   function automatic bit event_possible();
-    return (irq_pending[0] && cyc >= copy_cyc + COPY_MIN) || (irq_pending[1] && cyc >= cap_arm_cyc + ENTRIES);
+    return (irq_pending[0] && cyc >= copy_cyc + COPY_MIN) || (irq_pending[1] && cyc >= cap_arm_cyc + ((ENTRIES - 1) << cap_shift) + 1);
   endfunction
 
   function automatic void irq_update(int settle);
@@ -884,13 +903,14 @@
     return 2;
   endfunction
 
-  // Samples of the captured chain accepted since arming, and those perhaps still in flight
+  // Entries the capture can have written: one for every 2^d pairs of the captured chain accepted since arming,
+  // counting those perhaps still in flight
   function automatic int capture_bound();
     int count;
     count = 0;
     for (int k = accepted[cap_chain].size() - 1; k >= 0 && accepted[cap_chain][k].step >= cap_arm_cyc; k--) count++;
     if (!(mode[cap_chain] == M_STOP && !firm_pending[cap_chain] && cyc >= mode_since[cap_chain] + LATENCY + 3)) count += LATENCY + 4;
-    return count;
+    return (count + (1 << cap_shift) - 1) >> cap_shift;
   endfunction
 
   // 0 idle, 1 active, 2 either
@@ -937,6 +957,7 @@
       end
       R_CAP_CTRL: begin
         value[1:0] = cap_select;
+        value[6:4] = cap_decimate;
         if (s == 2) known[8] = 1'b0;
         else value[8] = (s == 1);
       end
@@ -1115,8 +1136,8 @@
           cap_done = 1'b0;
           cap_count = 0;
           cap_count_known = 1'b1;
-          cap_select = data[1:0];
           cap_chain = data[1:0];
+          cap_shift = has_decimate ? int'(data[6:4]) : 0;
           cap_arm_cyc = tx_accept;
           cap_arm_resp = tx_resp;
           irq_pending[1] = 1'b1;
@@ -1128,7 +1149,9 @@
           cap_stop_resp = tx_resp;
           irq_pending[1] = 1'b0;
           irq_update(cyc);
-        end else if (!data[8]) cap_select = data[1:0];
+        end
+        cap_select = data[1:0];
+        if (has_decimate) cap_decimate = data[6:4];
       end
       R_IRQ_STATUS: begin
         irq_status &= ~data[1:0];
@@ -1222,8 +1245,20 @@
   endtask
 
   // Capture
-  task automatic arm_capture(input int n);
-    write_reg(A_CAP_CTRL, 32'h100 | n);
+  function automatic logic [31:0] cap_word(input int n, input int d, input bit arm);
+    return {23'd0, arm, 1'b0, 3'(d), 2'd0, 2'(n)};
+  endfunction
+
+  task automatic arm_capture(input int n, input int d = 0);
+    write_reg(A_CAP_CTRL, cap_word(n, d, 1'b1));
+  endtask
+
+  task automatic wait_count(input int target);
+    logic [31:0] data;
+    do begin
+      wait_cycles(16);
+      read_reg(A_CAP_STATUS, data);
+    end while (data[16] && data[10:0] < target);
   endtask
 
   task automatic wait_capture_body(input int limit);
@@ -1259,13 +1294,16 @@
   endtask
 
   // Entries of the last capture against the accepted samples. The first entry must be a sample accepted after
-  // the arming write, and no later than the first one offered CAPTURE_START cycles after its response.
+  // the arming write, and no later than the first one offered CAPTURE_START cycles after its response. Entry e
+  // holds pair e * 2^d counted from there, and the bench keeps the image of every entry below count.
   task automatic check_capture_body(input int count, input int picks, input bit exact = 1'b0);
     logic [127:0] entry, other;
     accepted_t want;
-    int c, first, k, e, base;
+    int c, first, k, e, base, stride, held, previous;
+    logic [15:0] previous_stamp;
     int list [$];
     c = cap_chain;
+    stride = 1 << cap_shift;
     if (count == 0) return;
     read_entry_body(0, entry);
     first = -1;
@@ -1277,34 +1315,107 @@
       end
       if (accepted[c][k].step >= cap_arm_resp + CAPTURE_START) break;
     end
+    cap_first = first;
     if (first < 0) begin
       fail($sformatf("capture entry 0 holds sample %h, not one that chain %0d accepted right after arming", entry[47:0], c));
       return;
     end
-    if (entry[127:112] > 16'(accepted[c][first].step - cap_arm_cyc))
+    if (accepted[c][first].step - cap_arm_cyc < 65536 && entry[127:112] > 16'(accepted[c][first].step - cap_arm_cyc))
       fail($sformatf("stamp of entry 0 is %0d, but arming was %0d cycles before its sample", entry[127:112], accepted[c][first].step - cap_arm_cyc));
-    if (first + count > accepted[c].size()) begin
-      fail($sformatf("COUNT %0d exceeds the %0d samples accepted since entry 0", count, accepted[c].size() - first));
+    if (first + (count - 1) * stride >= accepted[c].size()) begin
+      fail($sformatf("COUNT %0d at DECIMATE %0d needs %0d pairs, but chain %0d accepted %0d since entry 0", count, cap_shift,
+                     (count - 1) * stride + 1, c, accepted[c].size() - first));
       return;
     end
-    if (exact && first + count != accepted[c].size())
-      fail($sformatf("COUNT %0d, but chain %0d accepted %0d samples from entry 0 on", count, c, accepted[c].size() - first));
+    if (exact && (accepted[c].size() - first + stride - 1) / stride != count)
+      fail($sformatf("COUNT %0d, but chain %0d accepted %0d samples from entry 0 on (DECIMATE %0d)", count, c, accepted[c].size() - first, cap_shift));
+    base = accepted[c][first].step;
+
+    // Image of the written entries
+    for (e = 0; e < count; e++) begin
+      want = accepted[c][first + e * stride];
+      kept_known[e] = 1'b1;
+      kept_entry[e] = {entry[127:112] + 16'(want.step - base), want.values, want.sample};
+      kept_mask[e] = {16'hFFFF, want.known ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0, 48'hFFFF_FFFF_FFFF};
+    end
+
     for (e = 0; e < count && e < picks; e++) list.push_back(e);
     for (e = 0; e < 4; e++) list.push_back(urange(0, count - 1));
     list.push_back(count - 1);
-    base = accepted[c][first].step;
+    previous = -1;
+    previous_stamp = '0;
     foreach (list[j]) begin
       e = list[j];
       if (e == 0) other = entry;
       else read_entry_body(e, other);
-      want = accepted[c][first + e];
-      if (other[47:0] !== want.sample) fail($sformatf("capture entry %0d holds sample %h, expected %h", e, other[47:0], want.sample));
+      want = accepted[c][first + e * stride];
+      if (other[47:0] !== want.sample) begin
+        held = -1;
+        for (k = first; k < accepted[c].size() && k <= first + (e + 2) * stride; k++)
+          if (accepted[c][k].sample === other[47:0]) held = k - first;
+        if (held >= 0)
+          fail($sformatf("capture entry %0d%s holds pair %0d, expected pair %0d at DECIMATE %0d", e, e == count - 1 ? " (the last)" : "",
+                         held, e * stride, cap_shift));
+        else fail($sformatf("capture entry %0d holds sample %h, expected %h", e, other[47:0], want.sample));
+      end
       if (want.known && other[111:48] !== want.values) fail($sformatf("capture entry %0d holds corrected values %h, expected %h", e, other[111:48], want.values));
       if (16'(other[127:112] - entry[127:112]) !== 16'(want.step - base))
         fail($sformatf("capture entry %0d stamp %0d, entry 0 stamp %0d, cycles between the samples %0d", e, other[127:112], entry[127:112], want.step - base));
+      if (e == previous + 1 && e > 0 && 16'(other[127:112] - previous_stamp) !== 16'(want.step - accepted[c][first + (e - 1) * stride].step))
+        fail($sformatf("capture entries %0d and %0d: stamps %0d and %0d, %0d cycles between the samples", e - 1, e, previous_stamp,
+                       other[127:112], want.step - accepted[c][first + (e - 1) * stride].step));
+      previous = e;
+      previous_stamp = other[127:112];
+    end
+  endtask
+
+  // Entries that no capture since the bench's last check may have written
+  task automatic check_kept_body(input int from, input int to);
+    logic [127:0] entry;
+    int held;
+    for (int e = from; e < to && e < ENTRIES; e++) begin
+      if (!kept_known[e]) begin
+        fail($sformatf("bench: the contents of capture entry %0d are not known", e));
+        continue;
+      end
+      read_entry_body(e, entry);
+      if (((entry ^ kept_entry[e]) & kept_mask[e]) !== '0) begin
+        held = -1;
+        if (cap_first >= 0)
+          for (int k = cap_first; k < accepted[cap_chain].size(); k++) if (accepted[cap_chain][k].sample === entry[47:0]) held = k - cap_first;
+        fail($sformatf("capture entry %0d is %h, but it held %h from an earlier capture%s", e, entry, kept_entry[e] & kept_mask[e],
+                       held >= 0 ? $sformatf(" (it now holds pair %0d of the last capture, COUNT %0d)", held, cap_count) : ""));
+      end
     end
   endtask
 
+  function automatic void forget_kept(int from);
+    for (int e = from; e < ENTRIES; e++) kept_known[e] = 1'b0;
+  endfunction
+
+  // ARM = 0 during a capture. COUNT must settle, keep the entries written and cover no pair accepted later
+  // than CAPTURE_START cycles after the response.
+  task automatic stop_capture_body(input logic [31:0] word);
+    logic [31:0] earlier, data, again;
+    int pairs;
+    read_reg(A_CAP_STATUS, earlier);
+    write_reg(A_CAP_CTRL, word);
+    wait_cycles(CAPTURE_START + LATENCY + 8);
+    read_reg(A_CAP_STATUS, data);
+    wait_cycles(40);
+    read_reg(A_CAP_STATUS, again);
+    if (again !== data) fail($sformatf("CAP_STATUS moved from %h to %h after the stop", data, again));
+    if (data[10:0] < earlier[10:0]) fail($sformatf("COUNT fell from %0d to %0d at the stop", earlier[10:0], data[10:0]));
+    pairs = 0;
+    foreach (accepted[cap_chain][k])
+      if (accepted[cap_chain][k].step >= cap_arm_cyc && accepted[cap_chain][k].step <= cap_stop_resp + CAPTURE_START) pairs++;
+    if (data[10:0] > (pairs + (1 << cap_shift) - 1) >> cap_shift)
+      fail($sformatf("COUNT is %0d after the stop, but chain %0d accepted only %0d pairs up to %0d cycles after its response (DECIMATE %0d)",
+                     data[10:0], cap_chain, pairs, CAPTURE_START, cap_shift));
+    cap_count = data[10:0];
+    cap_count_known = 1'b1;
+  endtask
+
   // Resets
   task automatic clk_reset_assert();
     rst_n = 1'b0;
@@ -1332,6 +1443,7 @@
     cap_active = 1'b0;
     cap_done = 1'b0;
     cap_select = '0;
+    cap_decimate = '0;
     cap_count = 0;
     cap_count_known = 1'b1;
     irq_status = '0;
@@ -1446,6 +1558,8 @@
   localparam int S_REGION = 8;
   localparam int S_WORDS = 9;
   localparam int S_ENTRY = 10;
+  localparam int S_KEPT = 11;
+  localparam int S_STOP = 12;
 
   int ax_kind = 0;
   logic [15:0] ax_addr = '0;
@@ -1577,6 +1691,8 @@
       S_CHECK_CAPTURE: check_capture_body(sq_arg, sq_picks, sq_exact);
       S_REGION: load_region_body(sq_arg);
       S_WORDS: load_words_body();
+      S_KEPT: check_kept_body(sq_arg, sq_picks);
+      S_STOP: stop_capture_body(32'(sq_arg));
       default: read_entry_body(sq_arg, sq_entry);
     endcase
     sq_busy = 1'b0;
@@ -1622,6 +1738,14 @@
     entry = sq_entry;
   endtask
 
+  task automatic check_kept(input int from, input int to);
+    sequence_call(S_KEPT, from, to);
+  endtask
+
+  task automatic stop_capture(input logic [31:0] word);
+    sequence_call(S_STOP, int'(word));
+  endtask
+
   // Tests
 
   task automatic test_workload();
@@ -2424,19 +2548,215 @@
     for (int k = 0; k < 8; k++) read_reg(16'(4 * k), data);
   endtask
 
+  task automatic test_decimate();
+    logic [31:0] data;
+    int n, d, prob;
+    watchdog = 400000;
+    start_up();
+    load_region();
+    copy_to(4'hF);
+    write_reg(A_IRQ_ENABLE, 32'h2);
+
+    // DECIMATE written while idle
+    read_reg(A_CAP_CTRL, data);
+    for (d = 0; d < 8; d++) begin
+      write_reg(A_CAP_CTRL, cap_word(d % 4, d, 1'b0));
+      read_reg(A_CAP_CTRL, data);
+    end
+    write_reg(A_CAP_CTRL, 32'hFFFF_FEFF);
+    read_reg(A_CAP_CTRL, data);
+    write_reg(A_CAP_CTRL, cap_word(1, 2, 1'b0), 4'h1);
+    read_reg(A_CAP_CTRL, data);
+
+    // Every pair at DECIMATE = 0, armed over a DECIMATE of 5
+    set_run(4'hF);
+    wait_firm();
+    for (n = 0; n < 4; n++) traffic(n, G_REGION, 100 - 10 * n);
+    write_reg(A_CAP_CTRL, cap_word(2, 5, 1'b0));
+    read_reg(A_CAP_CTRL, data);
+    arm_capture(2);
+    read_reg(A_CAP_CTRL, data);
+    wait_capture(3000);
+    check_capture(ENTRIES, 24);
+    write_reg(A_IRQ_STATUS, 32'h2);
+
+    // Whole captures at DECIMATE = 1 and 2, at full rate and with bubbles
+    for (int k = 0; k < 4; k++) begin
+      n = k;
+      d = 1 + k % 2;
+      prob = (k == 0 || k == 3) ? 100 : 55 + 10 * k;
+      for (int m = 0; m < 4; m++) traffic(m, G_REGION, (m == n) ? prob : urange(40, 100));
+      arm_capture(n, d);
+      read_reg(A_CAP_CTRL, data);
+      wait_cycles(300);
+
+      // Refused writes keep the capture's SELECT and DECIMATE
+      if (k == 1) begin
+        write_reg(A_CAP_CTRL, cap_word(3, 5, 1'b1));
+        read_reg(A_CAP_CTRL, data);
+        write_reg(A_CAP_CTRL, cap_word(0, 7, 1'b0), 4'h7);
+        read_reg(A_CAP_CTRL, data);
+        read_reg(A_CAPTURE + 16'h0010, data);
+      end
+
+      wait_capture(4 * ENTRIES * (1 << d));
+      read_reg(A_CAP_CTRL, data);
+      read_reg(A_IRQ_STATUS, data);
+
+      // Every entry, with the chains idle to keep the run short
+      traffic_all(G_OFF);
+      check_capture(ENTRIES, ENTRIES);
+      write_reg(A_IRQ_STATUS, 32'h2);
+    end
+
+    // A few entries at DECIMATE = 3 to 7, stamps between neighbours
+    for (d = 3; d < 8; d++) begin
+      n = d % 4;
+      traffic(n, G_REGION, (d == 7) ? 100 : 80);
+      arm_capture(n, d);
+      wait_count(4);
+      stop_capture(cap_word(n, 7 - d, 1'b0));
+      read_reg(A_CAP_CTRL, data);
+      check_capture(cap_count, ENTRIES);
+    end
+
+    traffic_all(G_OFF);
+    set_run(4'h0);
+    wait_drained();
+    read_reg(A_CAP_STATUS, data);
+  endtask
+
+  task automatic test_decimate_stop();
+    logic [31:0] data, first_count, second_count;
+    int pairs, written;
+    watchdog = 200000;
+    start_up();
+    load_region();
+    copy_to(4'hF);
+    set_run(4'b0001);
+    wait_firm();
+
+    // Known contents in the buffer
+    traffic(0, G_REGION, 100);
+    arm_capture(0);
+    wait_capture(3000);
+    traffic(0, G_OFF);
+    check_capture(ENTRIES, 100);
+
+    // Stops at both phases of the pair count, DECIMATE = 1 at full rate. The stop write is aligned to axi_clk,
+    // so the start of traffic moves by one cycle a round to land the stop on an even and on an odd pair.
+    for (int round = 0; round < 4; round++) begin
+      arm_capture(0, 1);
+      wait_cycles(CAPTURE_START + 16);
+      wait_a();
+      wait_cycles(round);
+      traffic(0, G_REGION, 100);
+      wait_cycles(60 + 8 * round);
+      stop_capture(cap_word(0, 2 + round, 1'b0));
+      pairs = 0;
+      foreach (accepted[0][k]) if (accepted[0][k].step >= cap_arm_cyc && accepted[0][k].step <= cap_stop_resp) pairs++;
+      traffic(0, G_OFF);
+      $display("stop at DECIMATE 1, round %0d: COUNT %0d, %0d pairs up to the stop response", round, cap_count, pairs);
+      read_reg(A_CAP_CTRL, data);
+      read_reg(A_CAP_STATUS, data);
+      check_capture(cap_count, ENTRIES);
+      check_kept(cap_count, cap_count + 6);
+    end
+
+    // Capture of a stopped chain, DECIMATE = 2. The chain then stops for longer than the stamp's span, so two
+    // neighbouring entries lie more than 65,536 cycles apart.
+    traffic(1, G_REGION, 100);
+    wait_cycles(40);
+    arm_capture(1, 2);
+    wait_cycles(60);
+    read_reg(A_CAP_STATUS, data);
+    if (data[10:0] != 0) fail($sformatf("COUNT is %0d before the captured chain ran", data[10:0]));
+    wait_cycles(60);
+    read_reg(A_CAP_STATUS, data);
+    set_run(4'b0011);
+    wait_firm();
+    wait_cycles(153);
+    set_run(4'b0001);
+    wait_drained();
+    read_reg(A_CAP_STATUS, first_count);
+    wait_cycles(65536 + 101);
+    read_reg(A_CAP_STATUS, second_count);
+    if (first_count[10:0] != second_count[10:0] || second_count[10:0] == 0)
+      fail($sformatf("COUNT went from %0d to %0d while the captured chain was stopped", first_count[10:0], second_count[10:0]));
+    traffic(1, G_REGION, 85);
+    set_run(4'b0011);
+    wait_firm();
+    wait_capture(6 * ENTRIES * 4);
+    check_capture(ENTRIES, 160);
+
+    // rst_n during a capture at DECIMATE = 3
+    set_run(4'b0110);
+    traffic(2, G_REGION, 100);
+    wait_firm();
+    arm_capture(2, 3);
+    wait_cycles(300);
+    read_reg(A_CAP_CTRL, data);
+    read_reg(A_CAP_STATUS, data);
+    written = data[10:0];
+    wait_cycles(20);
+    clk_reset_assert();
+    wait_cycles(12);
+    clk_reset_release();
+    wait_until(rst_rise + RESET_LEAVE + 4);
+    expect_reg(A_CAP_CTRL, 32'h0);
+    expect_reg(A_CAP_STATUS, 32'h0);
+    read_reg(A_STATUS, data);
+    check_capture(written, ENTRIES);
+    forget_kept(written);
+
+    // A capture after the reset
+    set_run(4'b0100);
+    wait_firm();
+    arm_capture(2, 1);
+    wait_count(20);
+    stop_capture(cap_word(2, 1, 1'b0));
+    check_capture(cap_count, ENTRIES);
+
+    // axi_rst_n during a capture at DECIMATE = 2, with bubbles
+    set_run(4'b1100);
+    traffic(3, G_REGION, 75);
+    wait_firm();
+    arm_capture(3, 2);
+    wait_cycles(200);
+    wait_a();
+    axi_rst_n = 1'b0;
+    repeat (6) wait_a();
+    axi_rst_n = 1'b1;
+    read_reg(A_CAP_CTRL, data);
+    read_reg(A_CAP_STATUS, data);
+    wait_capture(6 * ENTRIES * 4);
+    read_reg(A_CAP_CTRL, data);
+    check_capture(ENTRIES, 64);
+
+    traffic_all(G_OFF);
+    set_run(4'h0);
+    wait_drained();
+  endtask
+
   // Run selection
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if ($value$plusargs("release=%s", release_name)) has_decimate = (release_name != "1.0");
     if ($value$plusargs("seed=%d", seed)) rng = rng ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
     for (int k = 0; k < 8; k++) void'(rnd());
     @(stepped);
     case (test_name)
-      "workload", "vectors", "edges", "copy", "stop", "capture", "clk_reset", "axi_reset", "registers", "random": ;
+      "workload", "vectors", "edges", "copy", "stop", "capture", "clk_reset", "axi_reset", "registers", "random", "decimate",
+      "decimate_stop": ;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
       end
     endcase
+    if (release_name != "1.0" && release_name != "1.1") begin
+      fail($sformatf("unknown release %s", release_name));
+      finish_run();
+    end
   end
 
   task automatic end_test();
@@ -2524,5 +2844,21 @@
       end_test();
     end
   end
+
+  initial begin
+    @(stepped);
+    if (test_name == "decimate") begin
+      test_decimate();
+      end_test();
+    end
+  end
+
+  initial begin
+    @(stepped);
+    if (test_name == "decimate_stop") begin
+      test_decimate_stop();
+      end_test();
+    end
+  end
 
 endmodule
