--- a/tb/cfu_tb_tests.svh
+++ b/tb/cfu_tb_tests.svh
@@ -1033,9 +1033,8 @@
       return;
     end
 
-    // The last round empties each queue, and the link edit that removes a
-    // queue from its ring takes a slot of its predecessor's bank, so the
-    // window ends with the burst before that round.
+    // The window ends with the burst before the last round, which empties
+    // each queue and whose pace arbitration_empty_rate checks.
     last = ar_log.size() - 1 - members.size();
     span = ar_log[last].cycle - ar_log[mark].cycle;
     note($sformatf("queues %s: AR handshakes %0.3f cycles apart over the first %0d of %0d", names,
@@ -1046,8 +1045,78 @@
     set_burst(2);
   endtask
 
+  // Urgent queues rung in number order, so that the ring picks them in that
+  // order, and each pick empties its queue. Beats are held back 3000 cycles
+  // while the first 32 bursts go out, which the 32-entry tracker takes
+  // without a stall, so the picks alone set the pace. No cycle is allowed
+  // for start-up.
+  task automatic arbitration_empty_rate(input int first, input int step, input int code, input int spacing);
+    int     members [$];
+    int     entries;
+    int     mark;
+    longint start;
+    int     gaps [$];
+    bit     uneven;
+    string  names;
+    string  pattern;
+    set_fetch_stop(1);
+    set_burst(code);
+    entries = model.burst_limit();
+    host_latency = 3000;
+
+    // one pick a queue, queues of an earlier call used again
+    for (int i = 0; i < 64; i++) begin
+      members.push_back(first + i * step);
+      if (!model.queues[members[i]].valid)
+        make_queue(members[i], 63, 0, i % 32);
+    end
+    foreach (members[i]) begin
+      fill(members[i], entries, 0);
+      ring(members[i]);
+    end
+    drain_doorbells();
+    floor_tails();
+    mark = ar_log.size();
+    set_fetch_stop(0);
+    start = cycle;
+    while (ar_log.size() < mark + 32 && cycle < start + allowance(2000))
+      @(bench_tick);
+    host_latency = 40;
+    names = $sformatf("queues %0d to %0d step %0d, bursts of %0d", members[0], members[$], step, entries);
+    if (ar_log.size() < mark + 32) begin
+      fail($sformatf("%s: %0d of 32 bursts issued", names, ar_log.size() - mark));
+      drain(8000);
+      set_burst(2);
+      return;
+    end
+
+    // gaps between the first 32 handshakes
+    for (int i = 0; i < 32; i++)
+      if (ar_log[mark + i].qid != members[i]) begin
+        fail($sformatf("%s: pick %0d is queue %0d, ring order expects %0d", names, i, ar_log[mark + i].qid,
+                       members[i]));
+        break;
+      end
+    uneven = 0;
+    for (int i = 1; i < 32; i++) begin
+      gaps.push_back(int'(ar_log[mark + i].cycle - ar_log[mark + i - 1].cycle));
+      if (gaps[$] != spacing)
+        uneven = 1;
+    end
+    pattern = $sformatf("%0d", gaps[0]);
+    for (int i = 1; i < 24; i++)
+      pattern = {pattern, $sformatf(" %0d", gaps[i])};
+    note($sformatf("%s: AR handshakes %0.3f cycles apart over the first 32", names,
+                   real'(ar_log[mark + 31].cycle - ar_log[mark].cycle) / 31.0));
+    if (uneven)
+      fail($sformatf("%s: AR handshakes %0.3f cycles apart over the first 32, expected every gap %0d, gaps %s ...",
+                     names, real'(ar_log[mark + 31].cycle - ar_log[mark].cycle) / 31.0, spacing, pattern));
+    drain(8000);
+    set_burst(2);
+  endtask
+
   task automatic test_arbitration();
-    watchdog_cycles = allowance(100000);
+    watchdog_cycles = allowance(150000);
     setup(40, 6);
     host_latency = 40;
     arbitration_weights();
@@ -1062,6 +1131,9 @@
     arbitration_rate('{644, 649, 654, 659}, 2);
     arbitration_rate('{660, 662}, 2);
     arbitration_rate('{664, 668, 672, 676}, 3);
+    arbitration_empty_rate(0, 1, 0, 2);
+    arbitration_empty_rate(0, 1, 2, 2);
+    arbitration_empty_rate(322, 4, 0, 3);
     final_checks();
   endtask
 
