--- a/tb/garret_npd_tb.sv
+++ b/tb/garret_npd_tb.sv
@@ -12,6 +12,11 @@
   localparam int SCAN_RELEASE_LINES = 4;
   localparam logic [63:0] MARKER = 64'hC000_0000_0000_0000;
   localparam logic [63:0] TERMINATOR = 64'hFFFF_FFFF_FFFF_FFFF;
+  localparam logic [1:0] CHOICE_EITHER = 2'd1;
+  localparam logic [1:0] CHOICE_OR = 2'd2;
+  localparam logic [1:0] CHOICE_END = 2'd3;
+  localparam logic [2:0] LATE_BEGIN = 3'd4;
+  localparam logic [2:0] LATE_END = 3'd5;
 
   bit clk_core = 1'b0;
   bit clk_noc = 1'b0;
@@ -99,6 +104,18 @@
     $fatal(1, "testbench failed");
   endtask
 
+  // A readout that a THRESH write may or may not reach is listed as EITHER, its reports under
+  // the new value, OR, its reports under the old value, END, each marker carrying the carrier.
+  function automatic bit is_choice(logic [63:0] word, logic [1:0] code);
+    return word[63:62] == 2'b11 && word[58:2] == '0 && word[1:0] == code;
+  endfunction
+
+  // Reports written after their carrier's disable lie between LATE_BEGIN and LATE_END, and any
+  // leading part of them may arrive.
+  function automatic bit is_late(logic [63:0] word, logic [2:0] code);
+    return word[63:62] == 2'b11 && word[58:3] == '0 && word[2:0] == code;
+  endfunction
+
   // +test=NAME or +test=NAME,NAME,...: the cases are played one after the other in one run, each
   // from its own stimulus, which begins with both resets asserted, and each checked against its
   // own expected reports
@@ -132,6 +149,7 @@
     int run_length;
     int markers;
     int terminator;
+    int choice_state [8];
 
     test = name;
     backpressure = (test == "backpressure");
@@ -195,10 +213,39 @@
     terminator = -1;
     markers = 0;
     seg_start[0] = 0;
+    choice_state = '{default: 0};
     for (int i = 0; i < EXPECT_DEPTH && terminator < 0; i++) begin
+      if (expect_words[i] === TERMINATOR || expect_words[i] === MARKER) begin
+        foreach (choice_state[c]) begin
+          if (choice_state[c] != 0) begin
+            $display("BENCH FAIL: %s entry %0d ends a segment inside a choice of carrier %0d", expect_file, i, c);
+            die();
+          end
+        end
+      end
       if (expect_words[i] === TERMINATOR) begin
         terminator = i;
         seg_end[markers] = i;
+      end else if ((^expect_words[i]) !== 1'bx && (is_choice(expect_words[i], CHOICE_EITHER) ||
+                   is_choice(expect_words[i], CHOICE_OR) || is_choice(expect_words[i], CHOICE_END))) begin
+        int carrier;
+        int code;
+        carrier = int'(expect_words[i][61:59]);
+        code = int'(expect_words[i][1:0]);
+        if (choice_state[carrier] != code - 1) begin
+          $display("BENCH FAIL: %s entry %0d is a choice marker out of place (%h)", expect_file, i, expect_words[i]);
+          die();
+        end
+        choice_state[carrier] = code % 3;
+      end else if ((^expect_words[i]) !== 1'bx && (is_late(expect_words[i], LATE_BEGIN) ||
+                   is_late(expect_words[i], LATE_END))) begin
+        int carrier;
+        carrier = int'(expect_words[i][61:59]);
+        if (choice_state[carrier] != (is_late(expect_words[i], LATE_BEGIN) ? 0 : 4)) begin
+          $display("BENCH FAIL: %s entry %0d is a late-report marker out of place (%h)", expect_file, i, expect_words[i]);
+          die();
+        end
+        choice_state[carrier] = is_late(expect_words[i], LATE_BEGIN) ? 4 : 0;
       end else if (expect_words[i] === MARKER) begin
         seg_end[markers] = i;
         markers++;
@@ -307,21 +354,54 @@
   end
 
   // report checking
-  function automatic int next_of_carrier(int carrier);
-    int index = next_expect[carrier];
-    while (index < seg_end[segment] && expect_words[index][61:59] != carrier[2:0]) index++;
+  function automatic int choice_marker(int carrier, int index, logic [1:0] code);
+    while (expect_words[index][61:59] != carrier[2:0] || !is_choice(expect_words[index], code)) index++;
     return index;
   endfunction
 
+  // the carrier's next report or choice from an entry on; the end of the first branch skips the
+  // second, and the end of the second closes the choice
+  function automatic int next_from(int carrier, int index);
+    while (index < seg_end[segment]) begin
+      if (expect_words[index][61:59] != carrier[2:0]) index++;
+      else if (is_choice(expect_words[index], CHOICE_OR)) index = choice_marker(carrier, index, CHOICE_END) + 1;
+      else if (is_choice(expect_words[index], CHOICE_END)) index++;
+      else if (is_late(expect_words[index], LATE_BEGIN) || is_late(expect_words[index], LATE_END)) index++;
+      else break;
+    end
+    return index;
+  endfunction
+
+  // the end marker of the late reports that hold an entry, or -1
+  function automatic int late_end_of(int carrier, int index);
+    for (int i = index; i < seg_end[segment]; i++) begin
+      if (expect_words[i][61:59] != carrier[2:0]) continue;
+      if (is_late(expect_words[i], LATE_END)) return i;
+      if (is_late(expect_words[i], LATE_BEGIN) || is_choice(expect_words[i], CHOICE_EITHER)) return -1;
+    end
+    return -1;
+  endfunction
+
+  // the carrier's next report that must still arrive
+  function automatic int next_required(int carrier);
+    int index = next_of_carrier(carrier);
+    while (late_end_of(carrier, index) >= 0) index = next_from(carrier, late_end_of(carrier, index) + 1);
+    return index;
+  endfunction
+
+  function automatic int next_of_carrier(int carrier);
+    return next_from(carrier, next_expect[carrier]);
+  endfunction
+
   function automatic bit all_received();
     if (segment != segments - 1) return 1'b0;
-    for (int c = 0; c < 8; c++) if (next_of_carrier(c) < seg_end[segment]) return 1'b0;
+    for (int c = 0; c < 8; c++) if (next_required(c) < seg_end[segment]) return 1'b0;
     return 1'b1;
   endfunction
 
   task automatic report_missing();
     for (int c = 0; c < 8; c++) begin
-      int index = next_of_carrier(c);
+      int index = next_required(c);
       if (index < seg_end[segment]) begin
         $display("BENCH FAIL: missing report at cycle %0d, carrier %0d: expected %h (entry %0d), got nothing",
                  core_cycle, c, expect_words[index], index);
@@ -350,6 +430,36 @@
                core_cycle, carrier, word);
       die();
     end
+    if (late_end_of(carrier, index) >= 0) begin
+      if (word === expect_words[index]) begin
+        $display("case %s: carrier %0d late report arrived (entry %0d)", test, carrier, index);
+      end else begin
+        $display("case %s: carrier %0d late reports stop before entry %0d", test, carrier, index);
+        index = next_from(carrier, late_end_of(carrier, index) + 1);
+      end
+    end
+    if (index >= seg_end[segment]) begin
+      $display("BENCH FAIL: unexpected report at cycle %0d, carrier %0d: expected none, got %h",
+               core_cycle, carrier, word);
+      die();
+    end
+    if (is_choice(expect_words[index], CHOICE_EITHER)) begin
+      int with_new;
+      int with_old;
+      with_new = next_from(carrier, index + 1);
+      with_old = next_from(carrier, choice_marker(carrier, index, CHOICE_OR) + 1);
+      if (with_new < seg_end[segment] && word === expect_words[with_new]) begin
+        $display("case %s: carrier %0d readout took the new THRESH value (entry %0d)", test, carrier, index);
+        index = with_new;
+      end else if (with_old < seg_end[segment] && word === expect_words[with_old]) begin
+        $display("case %s: carrier %0d readout kept the old THRESH value (entry %0d)", test, carrier, index);
+        index = with_old;
+      end else begin
+        $display("BENCH FAIL: report mismatch at cycle %0d, carrier %0d: expected %h (new THRESH) or %h (old THRESH), entry %0d, got %h",
+                 core_cycle, carrier, expect_words[with_new], expect_words[with_old], index, word);
+        die();
+      end
+    end
     if (word !== expect_words[index]) begin
       $display("BENCH FAIL: report mismatch at cycle %0d, carrier %0d: expected %h (entry %0d), got %h",
                core_cycle, carrier, expect_words[index], index, word);
