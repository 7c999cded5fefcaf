--- a/tb/txe_tb.sv
+++ b/tb/txe_tb.sv
@@ -216,6 +216,16 @@
   int        seen_queue;
   bit [31:0] local_random;
 
+  // Words held by the router per queue: received, less the credits owed for
+  // them that it has returned. Excess credits do not count as returned.
+  int        tx_start       [2];
+  int        tx_outstanding [2];
+  int        tx_peak        [2];
+
+  // Credits that the router does not owe, each on a channel at an edge
+  int        excess_channel [$];
+  longint    excess_edge    [$];
+
   // Words of an unchecked STORE are taken aside for the run to judge
   int        tx_capture     [2];
   bit [31:0] tx_captured    [2][$];
@@ -246,7 +256,13 @@
         else begin
           if (tx_credits[seen_queue] <= 0)
             error($sformatf("output queue %0d sent a word without a credit", seen_queue));
+          else if (tx_outstanding[seen_queue] >= tx_start[seen_queue])
+            error($sformatf("output queue %0d sent a word beyond its start value %0d, the router holds %0d of its words",
+                            seen_queue, tx_start[seen_queue], tx_outstanding[seen_queue] + 1));
           tx_credits[seen_queue]--;
+          tx_outstanding[seen_queue]++;
+          if (tx_outstanding[seen_queue] > tx_peak[seen_queue])
+            tx_peak[seen_queue] = tx_outstanding[seen_queue];
           if (tx_capture[seen_queue] > 0) begin
             tx_captured[seen_queue].push_back(rtr_tx_data[31:0]);
             tx_capture[seen_queue]--;
@@ -280,12 +296,24 @@
   // engine must ignore.
   int        stray_credits;
 
+  // An excess credit goes at its own edge, ahead of any credit owed, and
+  // counts for the queue that the element gives it to.
   always @(negedge clk) begin
     rtr_tx_credit = 1'b0;
-    if (rst_n && !tx_withhold && return_queue.size() != 0 && return_due[0] <= cycle) begin
+    if (rst_n && excess_edge.size() != 0 && excess_edge[0] <= cycle) begin
+      rtr_tx_credit         = 1'b1;
+      rtr_tx_credit_channel = 5'(excess_channel[0]);
+      if (excess_channel[0] == tx_channel[0])
+        tx_credits[0]++;
+      else if (excess_channel[0] == tx_channel[1])
+        tx_credits[1]++;
+      void'(excess_channel.pop_front());
+      void'(excess_edge.pop_front());
+    end else if (rst_n && !tx_withhold && return_queue.size() != 0 && return_due[0] <= cycle) begin
       rtr_tx_credit         = 1'b1;
       rtr_tx_credit_channel = 5'(tx_channel[return_queue[0]]);
       tx_credits[return_queue[0]]++;
+      tx_outstanding[return_queue[0]]--;
       tx_credit_edge[return_queue[0]].push_back(cycle);
       void'(return_queue.pop_front());
       void'(return_due.pop_front());
@@ -679,6 +707,10 @@
     tx_channel[1] = settings[5][4:0];
     tx_credits[0] = settings[6][2:0];
     tx_credits[1] = settings[7][2:0];
+    for (int queue = 0; queue < 2; queue++) begin
+      tx_start[queue]       = settings[6 + queue][2:0];
+      tx_outstanding[queue] = 0;
+    end
     core_settings = settings;
   endfunction
 
@@ -780,6 +812,8 @@
     owed_words = 0;
     return_queue.delete();
     return_due.delete();
+    excess_channel.delete();
+    excess_edge.delete();
     for (int channel = 0; channel < 32; channel++)
       rx_credits[channel] = 0;
     tx_capture = '{0, 0};
@@ -3278,6 +3312,360 @@
   endtask
 
   // ===========================================================================
+  // Run: excess output credits
+  // ===========================================================================
+  // The router model returns credits that it does not owe. An output queue's
+  // counter stops at its credit start value, so an excess credit that finds
+  // it there is dropped. One that comes while words are outstanding cannot
+  // be told from a credit owed and is taken, so the cases send excess
+  // credits only where the counter is at its start value.
+  function automatic void excess_credits(int channel, longint first_edge, int count, int step = 1);
+    for (int index = 0; index < count; index++) begin
+      excess_channel.push_back(channel);
+      excess_edge.push_back(first_edge + longint'(index * step));
+    end
+  endfunction
+
+  // The other queue gets another start value, so that a clamp at the wrong
+  // queue's value shows
+  function automatic void excess_settings(output bit [7:0] settings [8], input int queue, input int start);
+    default_settings(settings);
+    settings[6 + queue] = 8'(start);
+    settings[7 - queue] = 8'((start + 3) % 8);
+  endfunction
+
+  function automatic void store_rows(int queue, int rows);
+    stream.set_desc(0, 'h040, 1, rows, TARGET_MEMORY);
+    stream.set_desc(1, 0, 0, 0, TARGET_OUT0 | 3'(queue));
+    stream.store(0, 1);
+  endfunction
+
+  function automatic void clear_port_logs();
+    for (int queue = 0; queue < 2; queue++) begin
+      tx_word_edge[queue].delete();
+      tx_credit_edge[queue].delete();
+      tx_peak[queue] = 0;
+    end
+  endfunction
+
+  // Words that never leave are reported, and a core reset ends their STORE
+  task automatic wait_words(int limit);
+    int waited_cycles;
+    waited_cycles = 0;
+    while ((stream.pending.size() != 0 || stream.expect_word[0].size() != 0 || stream.expect_word[1].size() != 0) &&
+           waited_cycles < limit) begin
+      @(posedge clk);
+      waited_cycles++;
+    end
+    if (stream.expect_word[0].size() != 0 || stream.expect_word[1].size() != 0) begin
+      error($sformatf("%0d words of output queue 0 and %0d of queue 1 still due after %0d cycles",
+                      stream.expect_word[0].size(), stream.expect_word[1].size(), limit));
+      core_reset(0.5, 4);
+      wait_mapping();
+    end
+    wait_idle();
+  endtask
+
+  // With the credits owed withheld, a queue sends exactly its start value.
+  // The rest of the row then goes with each credit returned 3 cycles later
+  // than the start value, so that the router holds that many words. A counter
+  // that ignored credits would overrun it there, because a 4-bit counter that
+  // drifts returns to its value after every 16 words.
+  task automatic withheld_store(int queue);
+    int sent;
+    sent        = tx_received[queue];
+    tx_withhold = 1'b1;
+    store_rows(queue, 1);
+    repeat (60)
+      @(posedge clk);
+    if (tx_received[queue] - sent != tx_start[queue])
+      error($sformatf("output queue %0d sent %0d words on its credits, expected its start value %0d",
+                      queue, tx_received[queue] - sent, tx_start[queue]));
+    tx_delay_low  = tx_start[queue] + 3;
+    tx_delay_high = tx_delay_low;
+    tx_withhold   = 1'b0;
+    wait_words(400);
+    tx_delay_low  = 1;
+    tx_delay_high = 1;
+  endtask
+
+  // Edges of a pass with only the credits owed at which a credit would find
+  // the counter at its start value, with every word sent already credited
+  // and no credit on the pins. A word logged at edge w left the counter at
+  // edge w-1, and a credit sampled at edge n counts at edge n+1.
+  function automatic void edges_at_start(int queue, longint first, longint last, ref longint edges [$]);
+    int words;
+    int credits;
+    bit busy;
+    edges.delete();
+    for (longint n = first; n <= last; n++) begin
+      words   = 0;
+      credits = 0;
+      busy    = 1'b0;
+      foreach (tx_word_edge[queue][index])
+        if (tx_word_edge[queue][index] <= n + 1)
+          words++;
+      foreach (tx_credit_edge[queue][index])
+        if (tx_credit_edge[queue][index] <= n - 1)
+          credits++;
+      for (int other = 0; other < 2; other++)
+        foreach (tx_credit_edge[other][index])
+          if (tx_credit_edge[other][index] == n)
+            busy = 1'b1;
+      if (words == credits && !busy)
+        edges.push_back(n);
+    end
+  endfunction
+
+  // Excess credit edges, counted from the STORE's acceptance: the edge before
+  // the first word's send, the edge of that send, the first edge at the
+  // start value inside the stream, and the first after its last credit
+  task automatic choose_excess_edges(int queue, longint accept_edge, ref longint chosen [$]);
+    longint at_start [$];
+    longint first_word;
+    longint last_word;
+    string  offsets;
+
+    chosen.delete();
+    if (tx_word_edge[queue].size() != 64)
+      return;
+    first_word = tx_word_edge[queue][0];
+    last_word  = tx_word_edge[queue][63];
+    edges_at_start(queue, accept_edge + 2, last_word + 12, at_start);
+    foreach (at_start[slot])
+      if (at_start[slot] == first_word - 3 || at_start[slot] == first_word - 2)
+        chosen.push_back(at_start[slot] - accept_edge);
+    if (chosen.size() == 0 || chosen[chosen.size() - 1] != first_word - 2 - accept_edge)
+      error($sformatf("output queue %0d counter not at its start value at the edge of its first send", queue));
+    foreach (at_start[slot])
+      if (at_start[slot] > first_word - 2 && at_start[slot] < last_word - 1) begin
+        chosen.push_back(at_start[slot] - accept_edge);
+        break;
+      end
+    foreach (at_start[slot])
+      if (at_start[slot] >= last_word - 1) begin
+        chosen.push_back(at_start[slot] - accept_edge);
+        break;
+      end
+
+    offsets = "";
+    foreach (chosen[slot])
+      offsets = {offsets, $sformatf(" %0d", chosen[slot])};
+    note($sformatf("excess credits at edges%s after the STORE is accepted, words from %0d to %0d",
+                   offsets, first_word - accept_edge, last_word - accept_edge));
+  endtask
+
+  // Start values 1, 4 and 7 on alternate queues. A first pass sends four rows
+  // with only the credits owed, each returned 2 cycles less than the start
+  // value after its word, which keeps full rate while the router holds
+  // words. The second pass repeats it with excess credits at the chosen
+  // edges, and a STORE with withheld credits then shows the counter.
+  // At start value 1 the counter is 0 whenever a credit comes, and the
+  // credit sampled at edge n must let the next word out at edge n+2.
+  task automatic test_excess_credit_full();
+    bit [7:0] settings [8];
+    int       starts [3];
+    int       queue;
+    int       accepted;
+    int       late;
+    longint   accept_edge;
+    longint   chosen [$];
+
+    starts = '{1, 4, 7};
+    stream.load_rows('h040, 1, 4, 1, 2);
+    wait_idle();
+    foreach (starts[index]) begin
+      queue = index % 2;
+      excess_settings(settings, queue, starts[index]);
+      apply_mapping(settings);
+      chosen.delete();
+      tx_delay_low  = starts[index] > 3 ? starts[index] - 2 : 1;
+      tx_delay_high = tx_delay_low;
+      for (int pass = 0; pass < 2; pass++) begin
+        stream.set_desc(0, 'h040, 1, 4, TARGET_MEMORY);
+        stream.set_desc(1, 0, 0, 0, TARGET_OUT0 | 3'(queue));
+        wait_idle();
+        clear_port_logs();
+        accepted = accept_cycle.size();
+        stream.store(0, 1);
+        while (accept_cycle.size() == accepted)
+          @(posedge clk);
+        accept_edge = accept_cycle[accepted];
+        if (pass == 1)
+          foreach (chosen[slot])
+            excess_credits(tx_channel[queue], accept_edge + chosen[slot], 1);
+        wait_words(2000);
+        note($sformatf("start value %0d, pass %0d: %0d words, at most %0d held at the router",
+                       starts[index], pass, tx_word_edge[queue].size(), tx_peak[queue]));
+        if (pass == 1)
+          continue;
+        choose_excess_edges(queue, accept_edge, chosen);
+        late = 0;
+        if (starts[index] == 1)
+          for (int word = 1; word < tx_word_edge[queue].size(); word++)
+            if (tx_word_edge[queue][word] != tx_credit_edge[queue][word - 1] + 2)
+              late++;
+        if (late != 0)
+          error($sformatf("%0d words at start value 1 not sent two edges after the credit before them", late));
+      end
+      tx_delay_low  = 1;
+      tx_delay_high = 1;
+      withheld_store(queue);
+    end
+  endtask
+
+  // Start values 1, 4 and 7 on alternate queues. The idle queue takes 16
+  // minus its start value excess credits in a row, which would wrap its
+  // counter to 0, and must then send its start value and the rest.
+  task automatic test_excess_credit_idle();
+    bit [7:0] settings [8];
+    int       starts [3];
+    int       queue;
+
+    starts = '{1, 4, 7};
+    stream.load_rows('h040, 1, 1, 1, 2);
+    wait_idle();
+    foreach (starts[index]) begin
+      queue = index % 2;
+      excess_settings(settings, queue, starts[index]);
+      apply_mapping(settings);
+      excess_credits(tx_channel[queue], cycle + 2, 16 - starts[index]);
+      repeat (24 - starts[index])
+        @(posedge clk);
+      withheld_store(queue);
+    end
+  endtask
+
+  // Queue 0 at start value 0 holds its words whatever credits come, so its
+  // STORE never ends and the core reset of the default mapping ends it
+  task automatic test_excess_credit_zero();
+    bit [7:0] settings [8];
+    int       sent;
+
+    stream.load_rows('h040, 1, 1, 1, 2);
+    wait_idle();
+    excess_settings(settings, 0, 0);
+    apply_mapping(settings);
+    sent = tx_received[0];
+    excess_credits(tx_channel[0], cycle + 2, 3);
+    repeat (10)
+      @(posedge clk);
+    store_rows(0, 1);
+    repeat (40)
+      @(posedge clk);
+    excess_credits(tx_channel[0], cycle + 2, 8);
+    excess_credits(tx_channel[0], cycle + 14, 4, 5);
+    repeat (100)
+      @(posedge clk);
+    if (tx_received[0] != sent)
+      error($sformatf("output queue 0 sent %0d words at start value 0", tx_received[0] - sent));
+    if (ins_idle !== 1'b0)
+      error("ins_idle high while a STORE to queue 0 waits at start value 0");
+    default_settings(settings);
+    apply_mapping(settings);
+  endtask
+
+  // Words of a STORE wait in queue 0 while the ring is held in reset. In the
+  // mapping copy's cycle (map_load) the counter and channel still hold 0 and
+  // the start value is already loaded. The router cannot see that cycle. It
+  // falls three edges before the copy's first credit on rtr_rx_credit, and
+  // a first pass without faults gives its distance from the ring's release.
+  // The second pass sends credits on channel 0 at the five edges around it,
+  // as the clock phases of the two passes differ. The two before it break
+  // the rule against credits before the copy as well, and find the start
+  // value still 0.
+  task automatic test_excess_credit_map_load();
+    longint release_edge;
+    longint copy_edge;
+    longint copy_offset;
+
+    stream.load_rows('h040, 1, 1, 1, 2);
+    wait_idle();
+    copy_offset = 0;
+    for (int pass = 0; pass < 2; pass++) begin
+      @(posedge ring_clk);
+      #3.1;
+      ring_rst_n = 1'b0;
+      core_reset(0.5, 4);
+      clear_port_logs();
+      store_rows(0, 1);
+      repeat (300)
+        @(posedge clk);
+      if (tx_word_edge[0].size() + tx_word_edge[1].size() != 0)
+        error($sformatf("%0d words left before the mapping copy", tx_word_edge[0].size() + tx_word_edge[1].size()));
+      for (int channel = 0; channel < 32; channel++)
+        rx_credit_cycle[channel].delete();
+
+      @(negedge ring_clk);
+      ring_rst_n   = 1'b1;
+      release_edge = cycle;
+      if (pass == 1)
+        excess_credits(0, release_edge + copy_offset - 2, 5);
+      wait_mapping();
+      copy_edge = rx_credit_cycle[rx_channel[0]][0] - 3;
+      note($sformatf("pass %0d: mapping copy at edge %0d, %0d edges after the ring's release",
+                     pass, copy_edge, copy_edge - release_edge));
+      if (pass == 0)
+        copy_offset = copy_edge - release_edge;
+      else if (copy_edge - release_edge < copy_offset - 1 || copy_edge - release_edge > copy_offset + 1)
+        error($sformatf("mapping copy %0d edges after the ring's release against %0d in the first pass",
+                        copy_edge - release_edge, copy_offset));
+      wait_words(400);
+      if (tx_word_edge[0].size() != 16)
+        error($sformatf("output queue 0 sent %0d of its 16 words after the copy", tx_word_edge[0].size()));
+    end
+  endtask
+
+  // Both output queues on channel 18, queue 0 at start value 3 and queue 1
+  // at 6. Every credit on the channel goes to queue 0 and queue 1 never gets
+  // one, so queue 0 is driven alone and held to its own start value.
+  task automatic test_excess_credit_shared();
+    bit [7:0] settings [8];
+
+    stream.load_rows('h040, 1, 2, 1, 2);
+    wait_idle();
+    excess_settings(settings, 0, 3);
+    settings[4] = 8'h12;
+    settings[5] = 8'h12;
+    apply_mapping(settings);
+    excess_credits(18, cycle + 2, 5);
+    repeat (12)
+      @(posedge clk);
+    withheld_store(0);
+
+    // excess credits right after a stream's last credit
+    store_rows(0, 2);
+    wait_words(400);
+    excess_credits(18, cycle + 2, 9);
+    repeat (14)
+      @(posedge clk);
+    withheld_store(0);
+    default_settings(settings);
+    apply_mapping(settings);
+  endtask
+
+  // All five cases, each behind a core reset with the ring at its defaults
+  task automatic test_excess_credit();
+    string cases [5];
+    string run_name;
+    cases    = '{"full", "idle", "zero", "map_load", "shared"};
+    run_name = test_name;
+    foreach (cases[index]) begin
+      if (index > 0)
+        separate_tests();
+      test_name = {"excess_credit_", cases[index]};
+      case (cases[index])
+        "full":     test_excess_credit_full();
+        "idle":     test_excess_credit_idle();
+        "zero":     test_excess_credit_zero();
+        "map_load": test_excess_credit_map_load();
+        default:    test_excess_credit_shared();
+      endcase
+    end
+    test_name = run_name;
+  endtask
+
+  // ===========================================================================
   // Run: random instruction streams
   // ===========================================================================
   // The stream is written at once, and the pace of the router changes while it runs
@@ -3355,6 +3743,9 @@
     tx_delay_high     = 1;
     tx_received       = '{0, 0};
     tx_credits        = '{0, 0};
+    tx_start          = '{0, 0};
+    tx_outstanding    = '{0, 0};
+    tx_peak           = '{0, 0};
     ins_gap_percent   = 0;
     gap_left          = 0;
     alternate_valid   = 1'b0;
@@ -3435,6 +3826,12 @@
         "shared_channel": test_shared_channel();
         "full_pop":       test_full_pop();
         "both_queues":    test_both_queues();
+        "excess_credit":  test_excess_credit();
+        "excess_credit_full":     test_excess_credit_full();
+        "excess_credit_idle":     test_excess_credit_idle();
+        "excess_credit_zero":     test_excess_credit_zero();
+        "excess_credit_map_load": test_excess_credit_map_load();
+        "excess_credit_shared":   test_excess_credit_shared();
         default:          error($sformatf("no run named %s", test_name));
       endcase
     end
