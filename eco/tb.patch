diff -Nru a/tb/rps_tb.sv b/tb/rps_tb.sv
--- a/tb/rps_tb.sv	2026-12-25 00:48:31.340044204 +0000
+++ b/tb/rps_tb.sv	2026-12-25 00:48:31.347738486 +0000
@@ -22,6 +22,11 @@
   localparam int HOLD_GAP_LIMIT = 20;
   localparam int RATE_SKIP = 16;
 
+  // reference gets between a flow's two gets when its second transfer waits in the next slot,
+  // and when it stays in the current one
+  localparam int FLIT_NEXT_SLOT_GETS = 40;
+  localparam int FLIT_SAME_SLOT_GETS = 8;
+
   // a flow at the one-in-three limit takes a third of the frames within this many gets
   localparam int CAPPED_SLACK = 2;
   localparam logic [31:0] ID_VALUE = 32'h5250_5301;
@@ -122,6 +127,7 @@
   longint cycle;
   int errors;
   bit checks_on;
+  bit flits;
 
   // clocks
   initial begin
@@ -182,6 +188,11 @@
     return int'({l, low});
   endfunction
 
+  // the revision charges each get in whole 64-byte flits
+  function automatic longint charge(input longint len);
+    return flits ? (len + 63) / 64 * 64 : len;
+  endfunction
+
   // each backlogged flow keeps within one slot plus one 4 KB get's advance of a common service
   function automatic longint share_tolerance(input int weight_a, input int weight_b);
     return 2 * 4096 + 4096 * longint'(weight_a + weight_b);
@@ -654,7 +665,7 @@
       return;
     end
     i = share_index[f];
-    share_service[i] += longint'(len) * share_weight[i];
+    share_service[i] += charge(len) * share_weight[i];
     share_bytes[i] += len;
     share_gets++;
     share_count[i]++;
@@ -1522,14 +1533,22 @@
   endtask
 
   function automatic void load_cases();
-    $readmemh("tests/cases/hash.hex", hash_table);
-    $readmemh("tests/cases/split.hex", split_words);
-    $readmemh("tests/cases/shares.hex", share_words);
-    $readmemh("tests/cases/idle.hex", idle_words);
-    $readmemh("tests/cases/order.hex", order_words);
-    $readmemh("tests/cases/random.hex", random_words);
-    $readmemh("tests/cases/random_expect.hex", random_expect);
-    $readmemh("tests/cases/rates.hex", model_rate);
+    // the revision's bench runs from the project's root and reads the cases
+    // of its own source tree, named by +cases=FOLDER
+    string cases = "tests/cases";
+    void'($value$plusargs("cases=%s", cases));
+    $readmemh({cases, "/hash.hex"}, hash_table);
+    $readmemh({cases, "/split.hex"}, split_words);
+    if (flits) begin
+      $readmemh({cases, "/shares_flit.hex"}, share_words);
+    end else begin
+      $readmemh({cases, "/shares.hex"}, share_words);
+    end
+    $readmemh({cases, "/idle.hex"}, idle_words);
+    $readmemh({cases, "/order.hex"}, order_words);
+    $readmemh({cases, "/random.hex"}, random_words);
+    $readmemh({cases, "/random_expect.hex"}, random_expect);
+    $readmemh({cases, "/rates.hex"}, model_rate);
     for (int f = 0; f < 1024; f++) begin
       if (int'(hash_table[f][9:8]) != hash_slice(f) || int'(hash_table[f][7:0]) != (f >> 2)
           || int'(slice_of(f[9:0])) != hash_slice(f) || flow_in(hash_slice(f), f >> 2) != f) begin
@@ -1714,6 +1733,7 @@
     real inverse_sum;
     longint expected [16];
     longint tolerance [16];
+    int short_len [16];
     row = 0;
     for (int k = 0; k < index; k++) begin
       row += 1 + int'(share_words[row][95:64]);
@@ -1728,6 +1748,7 @@
       share_protect[i] = 1'b1;
       share_capped[i] = share_words[row + 1 + i][96];
       expected[i] = longint'(share_words[row + 1 + i][63:32]);
+      short_len[i] = int'(share_words[row + 1 + i][127:112]);
       tolerance[i] = longint'(share_words[row + 1 + i][31:0]);
       inverse_sum += 1.0 / share_weight[i];
       set_weight(share_flow[i], share_weight[i]);
@@ -1738,7 +1759,18 @@
     for (int i = 0; i < n; i++) begin
       int gets;
       gets = int'((window + warmup) * 1.3 / (share_weight[i] * inverse_sum)) + 12;
-      void'(add_transfer(share_flow[i], 200 + local_base + i, longint'(gets) * 4096));
+      if (short_len[i] == 0) begin
+        void'(add_transfer(share_flow[i], 200 + local_base + i, longint'(gets) * 4096));
+      end
+    end
+
+    // flows of short transfers queue enough of them for one frame in three
+    for (int k = 0; k < (window + warmup) / 3 + 12; k++) begin
+      for (int i = 0; i < n; i++) begin
+        if (short_len[i] != 0) begin
+          void'(add_transfer(share_flow[i], 200 + local_base + i, short_len[i]));
+        end
+      end
     end
     wait_share(20 * (window + warmup), what);
     for (int i = 0; i < n; i++) begin
@@ -1775,6 +1807,7 @@
     run_share_case(0, 0, 0, "weights 1, 2, 3 and 5");
     run_share_case(1, 1, 0, "weights 1 and 255");
     run_share_case(3, 2, 0, "four flows, weights 1, 2, 3 and 5");
+    run_share_case(4, 0, 100, "lengths 65 and 128 at weight 32 beside four flows of 4 KB gets");
 
     // a burst of one flow's descriptors against a long transfer
     give_credit(220, 64'h3F_FFFF);
@@ -1979,6 +2012,76 @@
     end
   endtask
 
+  // One get's charge, seen through the slot in which the flow's next transfer waits. Four
+  // reference flows of weight 1 with 128-byte transfers keep the current slot occupied for
+  // all 96 of their gets. A new flow takes one get of the case's length from that slot with
+  // its next transfer already waiting, so the next transfer is linked in the slot of the
+  // new finish time, charge x weight past the slot's start. Once that reaches the next slot,
+  // the transfer waits behind the references' gets.
+  task automatic test_flit_charge();
+    int lengths [6] = '{1, 63, 64, 65, 4095, 4096};
+    int weights [6] = '{64, 64, 63, 63, 1, 1};
+    int x;
+    int filler;
+    int y [4];
+    int first;
+    int second;
+    longint reference_start;
+    longint between;
+    bit next_slot;
+
+    give_credit(971, 64'h3F_FFFF);
+    wait_completions(200, "charge case credit");
+    for (int c = 0; c < 6; c++) begin
+      // A flow keeps up to one slot of lag, so a new flow whose finish time lies
+      // within a slot behind V would start early. Two gets of a filler flow at
+      // inverse weight 255 first move V 255 slots on.
+      filler = flow_in(0, 240 + c);
+      set_weight(filler, 255);
+      wait_done(add_transfer(filler, 971, 8192), 500, "filler of a charge case");
+      drain(1000, "filler of a charge case");
+      set_weight(filler, 1);
+      x = flow_in(0, 200 + 5 * c);
+      for (int j = 0; j < 4; j++) begin
+        y[j] = flow_in(0, 201 + 5 * c + j);
+      end
+      set_weight(x, weights[c]);
+      for (int j = 0; j < 4; j++) begin
+        void'(add_transfer(y[j], 971, 128));
+      end
+      first = add_transfer(x, 971, lengths[c]);
+      second = add_transfer(x, 971, 4096);
+      for (int k = 1; k < 24; k++) begin
+        for (int j = 0; j < 4; j++) begin
+          void'(add_transfer(y[j], 971, 128));
+        end
+      end
+      wait_done(first, 500, "first get of a charge case");
+      reference_start = 0;
+      for (int j = 0; j < 4; j++) begin
+        reference_start += flow_gets[y[j]];
+      end
+      wait_done(second, 1000, "second get of a charge case");
+      between = -reference_start;
+      for (int j = 0; j < 4; j++) begin
+        between += flow_gets[y[j]];
+      end
+      next_slot = charge(lengths[c]) * weights[c] >= 4096;
+      $display("note: get of %0d bytes at weight %0d (charge %0d): %0d reference gets before the next transfer's get",
+               lengths[c], weights[c], charge(lengths[c]), between);
+      if (next_slot && between < FLIT_NEXT_SLOT_GETS) begin
+        fail($sformatf("get of %0d bytes at weight %0d charges %0d, so the next transfer waits in the next slot, but only %0d reference gets of the current slot came first",
+                       lengths[c], weights[c], charge(lengths[c]), between));
+      end
+      if (!next_slot && between > FLIT_SAME_SLOT_GETS) begin
+        fail($sformatf("get of %0d bytes at weight %0d charges %0d, so the next transfer stays in the current slot, but %0d reference gets came first",
+                       lengths[c], weights[c], charge(lengths[c]), between));
+      end
+      drain(1000, "charge case");
+      set_weight(x, 1);
+    end
+  endtask
+
   task automatic test_idle();
     int heavy;
     int tid;
@@ -3879,7 +3982,7 @@
     wait (tests_started);
     if (test_name == "directed") begin
       wait (test_step == 3);
-      test_descriptor_rates();
+      test_flit_charge();
       test_step = 4;
     end
   end
@@ -3888,7 +3991,7 @@
     wait (tests_started);
     if (test_name == "directed") begin
       wait (test_step == 4);
-      test_joins_beside_chains();
+      test_descriptor_rates();
       test_step = 5;
     end
   end
@@ -3897,6 +4000,15 @@
     wait (tests_started);
     if (test_name == "directed") begin
       wait (test_step == 5);
+      test_joins_beside_chains();
+      test_step = 6;
+    end
+  end
+
+  initial begin
+    wait (tests_started);
+    if (test_name == "directed") begin
+      wait (test_step == 6);
       test_mixed_joins();
       tests_done = 1'b1;
     end
@@ -4054,6 +4166,7 @@
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
     end
+    flits = $test$plusargs("flits");
     rng = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 17) ^ longint'(seed);
     void'(rnd());
     load_cases();
diff -Nru a/tests/cases/shares.hex b/tests/cases/shares.hex
--- a/tests/cases/shares.hex	2026-12-25 00:48:31.344140640 +0000
+++ b/tests/cases/shares.hex	2026-12-25 00:48:31.351266267 +0000
@@ -30,3 +30,10 @@
 00000000000000020006100000004a53
 00000000000000030004100000003c38
 0000000000000005000260000000313e
+00000000000000060000012c00000020
+004100000000002000001595000001d0
+0080000000000020000016000000027a
+00000000000000010002c00000004f33
+00000000000000010002a000000050af
+00000000000000010002a000000050af
+00000000000000010002b000000040af
diff -Nru a/tests/cases/shares_flit.hex b/tests/cases/shares_flit.hex
--- a/tests/cases/shares_flit.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/shares_flit.hex	2026-12-25 00:48:31.351732639 +0000
@@ -0,0 +1,39 @@
+00000000000000080000012c00000030
+00000000000000010004a00000005326
+00000000000000020002500000003193
+00000000000000030001900000002bb8
+00000000000000050000e000000028c3
+00000000000000010004a00000005326
+00000000000000020002500000003193
+00000000000000030001900000002bb8
+00000000000000050000e000000028c3
+00000000000000080000012c00000020
+00000000000000010002c000000054f2
+00000000000000010002c000000054f2
+00000000000000010002b000000044f2
+00000000000000010002b000000044f2
+00000000000000010002a00000004f9c
+00000000000000010002a00000004f9c
+00000000000000010002a00000004f9c
+00000000000000ff00000000000012e3
+0000000000000008000000c800000020
+00000000000000010002500000005001
+00000000000000010002500000005001
+00000000000000030000d00000002aab
+00000000000000030000d00000002aab
+00000000000000010002500000005001
+00000000000000010002500000005001
+00000000000000030000d00000002aab
+00000000000000030000d00000002aab
+00000000000000040000012c00000020
+00000001000000010006400000002001
+00000000000000020006100000004a53
+00000000000000030004100000003c38
+0000000000000005000260000000313e
+00000000000000060000012c00000020
+004100000000002000000cf300000242
+00800000000000200000190000000201
+00000000000000010003100000005001
+00000000000000010003200000004001
+00000000000000010003200000004001
+00000000000000010003200000004001
