diff --git a/tb/cfu_tb.sv b/tb/cfu_tb.sv
--- a/tb/cfu_tb.sv
+++ b/tb/cfu_tb.sv
@@ -454,6 +454,7 @@ module cfu_tb;
     r_presenting = 0;
     ar_prev_stall = 0;
     command_arrival.delete();
+    release_order_reset();
   endfunction
 
   function automatic void host_release(int qid, int ordinal);
@@ -582,8 +583,10 @@ module cfu_tb;
       if (fault_pause > 0)
         bursts[i].due = cycle + fault_pause;
     end
-    if (beat % 2 == 1)
+    if (beat % 2 == 1) begin
       command_arrival[b.seq[beat / 2]] = cycle;
+      note_arrival(b.seq[beat / 2], b.id);
+    end
     bursts[i].next_beat++;
     if (bursts[i].next_beat == b.beats) begin
       id_busy[b.id] = 0;
@@ -749,6 +752,7 @@ module cfu_tb;
       tag_identified[s.tag] = 0;
       dte_queue.push_back(int'(s.tag));
       commands_out++;
+      note_leave(int'(s.tag));
       last_first_cycle = cycle;
       subrequests_before_last_first = subrequests_out - 1;
       if (record_first_times)
@@ -869,6 +873,7 @@ module cfu_tb;
     tag_command[tag]    = f;
     tag_status[tag]     = status;
     tag_identified[tag] = 1;
+    check_release(tag, f);
     cid_status[int'(cmd_cid(f.data))] = data[220:213];
     model.last_context[tag]  = expected;
     model.context_known[tag] = 1;
@@ -1100,6 +1105,67 @@ module cfu_tb;
     end
   endtask
 
+  // ==========================================================================
+  // Release order
+  // ==========================================================================
+
+  // A command is free to go once both its beats are in and the one before it
+  // in its queue has left on the sub-request port. Each mark is the count of
+  // commands out at that point. Commands are identified in the order they
+  // left, so the mark of the one before is known when a command is checked.
+  longint arrival_mark [longint];
+  int     arrival_id [longint];
+  longint queue_left [1024];
+  longint tag_left [256];
+  int     release_checks = 0;
+  int     release_ahead_most = 0;
+
+  // A free command starts its staged read before TRACKER_DEPTH (32) staged
+  // reads of other entries have started, and a read dropped on a stalled
+  // parse starts again at once, so at most 31 other commands go ahead of it
+  // from staging. Up to eight more are past that choice already: two staged
+  // reads in flight, a bypass holding its first beat, the command register,
+  // parse's two stages, split and the port register. Two more reads can
+  // start while its last beat passes the port register into staging. Staged
+  // reads win over R beats, so no bypass starts while it waits.
+  localparam int RELEASE_AHEAD_LIMIT = 31 + 8 + 2;
+
+  function automatic void release_order_reset();
+    arrival_mark.delete();
+    arrival_id.delete();
+    for (int q = 0; q < 1024; q++)
+      queue_left[q] = 0;
+  endfunction
+
+  function automatic void note_arrival(longint seq, int id);
+    arrival_mark[seq] = commands_out;
+    arrival_id[seq]   = id;
+  endfunction
+
+  function automatic void note_leave(int tag);
+    tag_left[tag] = commands_out;
+  endfunction
+
+  function automatic void check_release(int tag, fetched_t f);
+    longint free_mark;
+    int     ahead;
+    free_mark = queue_left[f.qid];
+    queue_left[f.qid] = tag_left[tag];
+    if (!arrival_mark.exists(f.seq))
+      return;
+    if (arrival_mark[f.seq] > free_mark)
+      free_mark = arrival_mark[f.seq];
+    arrival_mark.delete(f.seq);
+    arrival_id.delete(f.seq);
+    ahead = int'(tag_left[tag] - 1 - free_mark);
+    release_checks++;
+    if (ahead > release_ahead_most)
+      release_ahead_most = ahead;
+    if (ahead > RELEASE_AHEAD_LIMIT)
+      fail($sformatf("queue %0d entry %0d left after %0d commands of other queues went ahead of it, limit %0d",
+                     f.qid, f.index, ahead, RELEASE_AHEAD_LIMIT));
+  endfunction
+
   // ==========================================================================
   // Idle tracking
   // ==========================================================================
@@ -1652,6 +1718,8 @@ module cfu_tb;
   task automatic finish_run();
     $display("summary: %0d cycles, %0d bursts, %0d commands out, %0d sub-requests, %0d discarded, %0d doorbells, %0d context reads",
              cycle, ar_count, commands_out, subrequests_out, model.commands_discarded, db_accepted, ctx_reads);
+    $display("release order: %0d commands checked, at most %0d of other queues ahead of a free one",
+             release_checks, release_ahead_most);
     if ($test$plusargs("digests"))
       print_digests();
     if (errors == 0)
diff --git a/tb/cfu_tb_tests.svh b/tb/cfu_tb_tests.svh
--- a/tb/cfu_tb_tests.svh
+++ b/tb/cfu_tb_tests.svh
@@ -998,6 +998,54 @@
     set_burst(2);
   endtask
 
+  // Urgent queues of 60 single-entry bursts each, let go together by
+  // FETCH_STOP. Reads return 12 cycles after their AR and sub-requests are
+  // taken at once, so the tracker never fills and the picks set the pace.
+  // No cycle is allowed for start-up.
+  task automatic arbitration_rate(input int members [$], input int spacing);
+    int     mark;
+    int     count;
+    int     last;
+    longint span;
+    string  names;
+    set_fetch_stop(1);
+    set_burst(0);
+    host_latency = 13;
+
+    // 60 commands of one sub-request each
+    foreach (members[i]) begin
+      make_queue(members[i], 4095, 0, i);
+      fill(members[i], 60, 0);
+      ring(members[i]);
+    end
+    drain_doorbells();
+    floor_tails();
+    mark = ar_log.size();
+    set_fetch_stop(0);
+    drain(4000);
+    host_latency = 40;
+    names = $sformatf("%0d", members[0]);
+    for (int i = 1; i < members.size(); i++)
+      names = {names, $sformatf(",%0d", members[i])};
+    count = ar_log.size() - mark;
+    if (count != 60 * members.size()) begin
+      fail($sformatf("queues %s: %0d bursts, expected %0d", names, count, 60 * members.size()));
+      return;
+    end
+
+    // The last round empties each queue, and the link edit that removes a
+    // queue from its ring takes a slot of its predecessor's bank, so the
+    // window ends with the burst before that round.
+    last = ar_log.size() - 1 - members.size();
+    span = ar_log[last].cycle - ar_log[mark].cycle;
+    note($sformatf("queues %s: AR handshakes %0.3f cycles apart over the first %0d of %0d", names,
+                   real'(span) / real'(last - mark), last - mark + 1, count));
+    if (span != longint'(spacing) * (last - mark))
+      fail($sformatf("queues %s: AR handshakes %0.3f cycles apart over the first %0d, expected %0d", names,
+                     real'(span) / real'(last - mark), last - mark + 1, spacing));
+    set_burst(2);
+  endtask
+
   task automatic test_arbitration();
     watchdog_cycles = allowance(100000);
     setup(40, 6);
@@ -1010,6 +1058,10 @@
     arbitration_ring_delete();
     arbitration_model_cases();
     arbitration_walk_edit();
+    arbitration_rate('{640, 641, 642, 643}, 2);
+    arbitration_rate('{644, 649, 654, 659}, 2);
+    arbitration_rate('{660, 662}, 2);
+    arbitration_rate('{664, 668, 672, 676}, 3);
     final_checks();
   endtask
 
@@ -1873,9 +1925,176 @@
     end
   endtask
 
+  // Read of one or two sub-requests in namespace 0
+  function automatic logic [511:0] load_command();
+    logic [63:0] slba;
+    int          nlb;
+    logic [63:0] prp1;
+    logic [63:0] prp2;
+    logic [63:0] filler;
+    slba   = 64'(sequence_random.below(1 << 20));
+    nlb    = sequence_random.below(32);
+    prp1   = sequence_random.word64();
+    prp2   = sequence_random.word64();
+    filler = sequence_random.word64();
+    cid_counter++;
+    return make_command(8'h02, 16'(cid_counter), 32'd1, slba, 16'(nlb), prp1, prp2, 0, 0, filler);
+  endfunction
+
+  function automatic int bursts_of(int qid);
+    int count;
+    count = 0;
+    foreach (bursts[i])
+      if (bursts[i].qid == qid)
+        count++;
+    return count;
+  endfunction
+
+  // The queue whose next command has been free to go longest. Among those
+  // waiting past the release bound, the highest ARID goes first, because an
+  // order fixed by entry number would serve that entry last.
+  function automatic int longest_waiting(ref int queues [$]);
+    int     chosen;
+    int     chosen_id;
+    int     qid;
+    int     id;
+    longint free_mark;
+    longint least;
+    chosen    = -1;
+    chosen_id = -1;
+    least     = commands_out;
+    foreach (queues[i]) begin
+      qid = queues[i];
+      if (model.fetched[qid].size() > 0 && arrival_mark.exists(model.fetched[qid][0].seq)) begin
+        free_mark = arrival_mark[model.fetched[qid][0].seq];
+        id        = arrival_id[model.fetched[qid][0].seq];
+        if (queue_left[qid] > free_mark)
+          free_mark = queue_left[qid];
+        if (commands_out - free_mark <= RELEASE_AHEAD_LIMIT)
+          id = -1;
+        if (id > chosen_id || (id == chosen_id && free_mark < least)) begin
+          least     = free_mark;
+          chosen_id = id;
+          chosen    = qid;
+        end
+      end
+    end
+    return chosen;
+  endfunction
+
+  function automatic bit doorbell_waiting(int qid);
+    if (db_valid && int'(db_qid) == qid)
+      return 1;
+    foreach (db_list[i])
+      if (db_list[i].qid == qid)
+        return 1;
+    return 0;
+  endfunction
+
+  // Sixty-four urgent queues of 16 entries, topped up all along, keep fetch
+  // far ahead of parse, so every tracker entry holds staged commands. The
+  // queue that has waited longest is fed no more and, once its beats are
+  // all in, deleted under the load. Each of its commands leaves within the
+  // release bound, which bounds the commands of other queues that can leave
+  // while the delete is pending.
+  task automatic config_delete_load();
+    int          load [$];
+    int          victim;
+    int          next;
+    int          qid;
+    int          remaining;
+    int          limit;
+    int          ahead;
+    int          delivered;
+    longint      start_cycle;
+    longint      start_out;
+    bit          loading;
+    bit          pending;
+    logic [31:0] data;
+    for (int i = 0; i < 64; i++) begin
+      create_queue(320 + i, ring_base(320 + i), 15, 0, 9, 77);
+      load.push_back(320 + i);
+    end
+    set_burst(2);
+    host_latency     = 24;
+    arready_percent  = 70;
+    sr_ready_percent = 15;
+
+    // load
+    victim  = -1;
+    next    = 0;
+    loading = 1;
+    pending = 0;
+    fork
+      while (loading) begin
+        @(bench_tick);
+        qid = load[next % load.size()];
+        next++;
+        if (qid != victim && room(qid) >= 4 && db_list.size() < 8) begin
+          repeat (4)
+            submit(qid, load_command());
+          ring(qid);
+        end
+      end
+      begin
+        // victim
+        wait_cycles(3000);
+        while (victim < 0) begin
+          @(bench_tick);
+          victim = longest_waiting(load);
+        end
+        while (model.queues[victim].tail != model.queues[victim].host_tail || doorbell_waiting(victim) ||
+               model.queues[victim].fetch_ptr != model.queues[victim].tail || bursts_of(victim) > 0)
+          @(bench_tick);
+
+        // The limit adds two DELETE_STATUS reads of 7 APB cycles after the
+        // delete completes, in which parse passes one command every two cycles.
+        remaining = model.fetched[victim].size();
+        limit     = remaining * RELEASE_AHEAD_LIMIT + int'($ceil(7.0 * apb_period_ns / period_ns));
+
+        // delete, then DELETE_STATUS polled
+        reg_write(REG_QUEUE_CMD, {14'h0, 2'(OP_DELETE), 6'h0, 10'(victim)});
+        model.queue_cmd = {7'h0, 1'b0, 6'h0, 2'(OP_DELETE), 6'h0, 10'(victim)};
+        model.queues[victim].valid    = 0;
+        model.queues[victim].deleting = 1;
+        start_cycle = cycle;
+        start_out   = commands_out;
+        delivered   = model.queues[victim].delivered;
+        pending     = 1;
+        while (pending) begin
+          reg_read(REG_DELETE_STATUS, data);
+          pending = data[31];
+          if (data[9:0] !== 10'(victim))
+            fail($sformatf("DELETE_STATUS %h names another queue than %0d", data, victim));
+          ahead = int'(commands_out - start_out) - (model.queues[victim].delivered - delivered);
+          if (pending && ahead > limit) begin
+            fail($sformatf("delete of queue %0d pending while %0d commands of other queues left, limit %0d",
+                           victim, ahead, limit));
+            break;
+          end
+        end
+        note($sformatf("delete under load: queue %0d with %0d staged commands, pending %0d cycles while %0d commands of other queues left (limit %0d)",
+                       victim, remaining, cycle - start_cycle, ahead, limit));
+        wait_cycles(2000);
+        loading = 0;
+      end
+    join
+    drain(20000);
+    if (pending) begin
+      wait_delete(victim, 100);
+    end else begin
+      model.queues[victim].deleting = 0;
+      model.queues[victim].gone     = 1;
+    end
+    reg_check(REG_QUEUE_CMD);
+    host_latency     = 60;
+    arready_percent  = 100;
+    sr_ready_percent = 100;
+  endtask
+
   task automatic test_config();
     int list [$];
-    watchdog_cycles = allowance(60000);
+    watchdog_cycles = allowance(120000);
     setup(40, 6);
     host_latency = 60;
     config_registers();
@@ -1888,6 +2107,7 @@
     config_namespaces();
     config_protect();
     config_protect_stall();
+    config_delete_load();
     final_checks();
   endtask
 
@@ -2118,15 +2338,72 @@
     check_statuses(2000);
   endtask
 
+  // Reads of a known pattern, each cut by a core reset one core cycle later
+  // than the last, from the edge that raises PSEL to past the end of the
+  // access. Each ends with the whole answer and no error, or with an error
+  // and no data.
+  task automatic reset_read_sweep();
+    logic [31:0] pattern;
+    logic [31:0] data;
+    bit          slverr;
+    bit          done;
+    int          answered;
+    int          refused;
+    int          first_answer;
+    int          last_error;
+    answered     = 0;
+    refused      = 0;
+    first_answer = -1;
+    last_error   = -1;
+    for (int k = 0; k < 84; k++) begin
+      // pattern, then the read and the reset
+      pattern = 32'hA5C3_0000 | 32'(k * 257 + 1);
+      reg_write(REG_QUEUE_BASE_HI, pattern);
+      fork
+        apb_access(0, REG_QUEUE_BASE_HI, 32'h0, data, slverr, done);
+        begin
+          @(posedge apb_clk);
+          repeat (k) @(bench_tick);
+          #(period_ns * 0.3);
+          core_reset_assert();
+          repeat (32) @(bench_tick);
+          #(period_ns * 0.4);
+          core_reset_release();
+        end
+      join
+
+      // answer at the ports
+      if (!done)
+        fail($sformatf("read cut by a core reset %0d cycles into it never ended", k));
+      else if (slverr === 1'b0 && data !== pattern)
+        fail($sformatf("read cut by a core reset %0d cycles into it: %h without error, expected %h", k, data,
+                       pattern));
+      else if (slverr === 1'b1 && data !== 32'h0)
+        fail($sformatf("read cut by a core reset %0d cycles into it: %h with error", k, data));
+      else if (slverr) begin
+        refused++;
+        last_error = k;
+      end else begin
+        answered++;
+        if (first_answer < 0)
+          first_answer = k;
+      end
+      wait_core_ready();
+    end
+    note($sformatf("reads cut by a core reset: %0d answered, %0d with error, first answer at %0d cycles, last error at %0d",
+                   answered, refused, first_answer, last_error));
+  endtask
+
   task automatic test_reset_core();
     int list [$];
     logic [31:0] data;
     bit slverr;
     bit done;
-    watchdog_cycles = allowance(60000);
+    watchdog_cycles = allowance(100000);
     standard_protect = 3'b010;
     setup(32, 4);
     check_reset_values();
+    reset_read_sweep();
 
     // mid-traffic, at the minimum length, from the port's random phase
     for (int trial = 0; trial < 3; trial++) begin
