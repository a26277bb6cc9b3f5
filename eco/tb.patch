--- a/tb/fmu_tb.sv
+++ b/tb/fmu_tb.sv
@@ -295,6 +295,66 @@
   int       timed_part = -1;
   longint   first_out [BUCKETS];
 
+  // Threshold writes in the order the ring takes them
+  typedef struct {
+    longint cycle;
+    int     value;
+  } threshold_write_t;
+
+  threshold_write_t threshold_writes [2][$];
+  bit               judge_lists = 0;
+  longint           ll_loaded_at = 0;
+  int               longest_list = 0;
+  int               lists_ended [2] = '{0, 0};
+  int               lists_flagged [2] = '{0, 0};
+  int               lists_in_copy = 0;
+  int               lists_judged_off = 0;
+  int               lists_judged_on = 0;
+  int               lists_after_copy = 0;
+
+  // Judge a list by the threshold that stood at the edge that loaded its last entry into the port registers.
+  // The outputs hold while ll_ready is 0, so no later edge can change the flag. A write reaches the lanes
+  // within 6 core edges, so a list loaded at one of those 6 edges may carry the old or the new value.
+  function automatic void judge_list(input entry_t entry);
+    threshold_write_t writes [$] = threshold_writes[entry.colmajor];
+    int               standing;
+    int               values [$];
+    bit               matched = 0;
+    bit               in_copy = 0;
+    string            allowed = "";
+
+    if (writes.size() == 0) begin
+      report_error("a list ended with no threshold to judge it by");
+      return;
+    end
+    standing = writes[0].value;
+    for (int i = 1; i < writes.size(); i++)
+      if (ll_loaded_at > writes[i].cycle + 6) begin
+        standing = writes[i].value;
+        if (ll_loaded_at <= writes[i].cycle + 20 &&
+            must_repair(entry.count, writes[i].value) != must_repair(entry.count, writes[i - 1].value))
+          lists_after_copy++;
+      end else if (ll_loaded_at > writes[i].cycle) begin
+        values.push_back(writes[i].value);
+        in_copy = 1;
+      end
+    values.push_back(standing);
+
+    foreach (values[i]) begin
+      matched |= entry.repair == must_repair(entry.count, values[i]);
+      allowed = {allowed, $sformatf(" %02h", values[i])};
+    end
+    if (!matched)
+      report_error($sformatf("list of %0d entries loaded at core edge %0d has repair=%0d, against threshold%s (%s)",
+                             entry.count, ll_loaded_at, entry.repair, allowed, entry_text(entry)));
+    if (in_copy)
+      lists_in_copy++;
+    else if (entry.count > THRESH_DEFAULT && standing == THRESH_OFF)
+      lists_judged_off++;
+    else if (entry.count > THRESH_DEFAULT)
+      lists_judged_on++;
+  endfunction
+
   function automatic void take_entry(input int part, input entry_t entry);
     fmu_pass pass;
     string   result;
@@ -351,6 +411,15 @@
         entry.pass_end = beat.pass_end[lane];
         entry.colmajor = beat.colmajor[lane];
         entries_taken++;
+        if (entry.last && entry.count > 0) begin
+          if (entry.count > longest_list)
+            longest_list = entry.count;
+          lists_ended[entry.colmajor]++;
+          if (entry.repair)
+            lists_flagged[entry.colmajor]++;
+          if (judge_lists)
+            judge_list(entry);
+        end
         if (cycle > measure_from && cycle <= measure_to) begin
           measured_entries++;
           measured_lane[lane]++;
@@ -436,6 +505,10 @@
     if (lockstep_watch && (took[0] != took[1] || took[0] != took[2] || took[0] != took[3]))
       lockstep_broken = 1;
 
+    // Note the edge that loaded a beat new to the port
+    if (ll_sample.valid && !ll_hold_pending)
+      ll_loaded_at = cycle - 1;
+
     // Check the line-list beat
     if (ll_hold_pending && ll_sample != ll_held)
       report_error("line-list outputs changed while ll_ready was 0");
@@ -572,6 +645,13 @@
       if (captured.tag >= 0)
         ring_capture[captured.tag] = ring_edge;
     end
+
+    // Note a threshold write at the edge that takes it
+    if (judge_lists && !captured.frame && !captured.dropped && ring_previous.frame && !ring_previous.dropped &&
+        ring_previous.data[7] &&
+        (ring_previous.data[6:0] == RING_THRESH_ROW || ring_previous.data[6:0] == RING_THRESH_COL))
+      threshold_writes[ring_previous.data[6:0] == RING_THRESH_COL].push_back('{cycle, int'(captured.data)});
+
     ring_flight.push_back(captured);
     ring_previous = captured;
   endfunction
@@ -2241,6 +2321,215 @@
       end
     endfunction
 
+    // Queue an exact pass of whole lines of the given lengths, each line in a bucket of its own
+    static function automatic void queue_line_pass(input int part, input bit colmajor, input int lengths [$]);
+      logic [31:0] buckets [$];
+      logic [31:0] records [$];
+      bit          taken [logic [31:0]];
+
+      for (int bucket = 0; bucket < BUCKETS; bucket++)
+        buckets.push_back(bucket);
+      shuffle(buckets);
+      foreach (lengths[i]) begin
+        logic [31:0] line = {part[1:0], buckets[i][4:0], 25'(random_word())};
+        int          length = 0;
+        while (length < lengths[i]) begin
+          logic [31:0] record = line_record(line, colmajor);
+          if (!taken.exists(record)) begin
+            taken[record] = 1;
+            records.push_back(record);
+            length++;
+          end
+        end
+
+        // Repeat a few records where the bucket has room
+        if (lengths[i] <= WINDOW_BUCKET_MAX - 8)
+          repeat (lengths[i] / 4)
+            records.push_back(records[records.size() - 1 - random_range(0, lengths[i] - 1)]);
+      end
+      if (!fits(part, records))
+        report_error($sformatf("part %0d: a pass of %0d lines does not fit one window", part, lengths.size()));
+
+      shuffle(records);
+      foreach (records[i])
+        queue_beat(part, records[i], i == records.size() - 1, colmajor, 0);
+    endfunction
+
+    // Queue one line with many fails and some repeats, as a characterization pass collects it. A window holds
+    // at most 32 records of a bucket, so the line leaves as partial lists of up to 32 entries.
+    static function automatic void queue_long_line_pass(input int part, input bit colmajor, input int fails);
+      logic [31:0] line = random_record(part);
+      logic [31:0] records [$];
+      bit          taken [logic [31:0]];
+
+      while (records.size() < fails) begin
+        logic [31:0] record = line_record(line, colmajor);
+        if (!taken.exists(record)) begin
+          taken[record] = 1;
+          records.push_back(record);
+        end
+      end
+      repeat (fails / 4)
+        records.push_back(records[random_range(0, fails - 1)]);
+
+      shuffle(records);
+      foreach (records[i])
+        queue_beat(part, records[i], i == records.size() - 1, colmajor, 0);
+    endfunction
+
+    // Give list lengths on both sides of a threshold, as far as a list can reach
+    static function automatic void boundary_lengths(input int limit, ref int lengths [$]);
+      lengths.delete();
+      if (limit >= WINDOW_BUCKET_MAX) begin
+        lengths.push_back(WINDOW_BUCKET_MAX - 1);
+        lengths.push_back(WINDOW_BUCKET_MAX);
+      end else begin
+        for (int length = limit - 1; length <= limit + 1; length++)
+          if (length >= 1)
+            lengths.push_back(length);
+      end
+      lengths.push_back(random_range(1, WINDOW_BUCKET_MAX));
+    endfunction
+
+    static function automatic string list_counts();
+      return $sformatf("row-major %0d of %0d lists flagged, column-major %0d of %0d", lists_flagged[0],
+                       lists_ended[0], lists_flagged[1], lists_ended[1]);
+    endfunction
+
+    // Check that a stage ended lists in both key orders, and flagged some where its threshold can be exceeded
+    static function automatic void check_stage(input int row, input int column);
+      for (int order = 0; order < 2; order++) begin
+        int    limit = order ? column : row;
+        string name = order ? "column-major" : "row-major";
+        if (lists_ended[order] == 0)
+          report_error($sformatf("no %s list ended at threshold %02h", name, limit));
+        else if (limit == THRESH_OFF && lists_flagged[order] != 0)
+          report_error($sformatf("%0d %s lists flagged at threshold %02h", lists_flagged[order], name, limit));
+        else if (limit < WINDOW_BUCKET_MAX && lists_flagged[order] == 0)
+          report_error($sformatf("no %s list was long enough to be flagged at threshold %02h", name, limit));
+      end
+      lists_ended = '{0, 0};
+      lists_flagged = '{0, 0};
+    endfunction
+
+    // Long lines with a threshold of 0xFF in one key order and another value in the other, then the rule of
+    // every other value on both sides of its threshold
+    static task automatic run_thresh_off();
+      logic [15:0] off_pairs [$] = '{16'hFF08, 16'h08FF, 16'hFFFE, 16'hFEFF, 16'hFF00, 16'h00FF};
+      logic [15:0] base_pairs [$] = '{16'h0801, 16'h0108, 16'h001F, 16'h1F00, 16'hFE20, 16'h20FE, 16'h0808};
+      int          lengths [$];
+
+      start_up();
+      ll_ready_percent = 90;
+
+      // Run long lines and whole lines in both key orders
+      require_exact = 0;
+      foreach (off_pairs[i]) begin
+        int row = off_pairs[i][15:8];
+        int column = off_pairs[i][7:0];
+        set_thresholds(row, column);
+        for (int p = 0; p < partitions; p++)
+          for (int order = 0; order < 2; order++) begin
+            queue_long_line_pass(p, order, 300);
+            lengths = '{WINDOW_BUCKET_MAX, WINDOW_BUCKET_MAX - 1, THRESH_DEFAULT + 1, random_range(1, 8)};
+            queue_line_pass(p, order, lengths);
+          end
+        drain(20000, $sformatf("lines of 300 fails at thresholds %02h and %02h", row, column));
+        $display("[%0.0f ns] thresholds %02h and %02h: %s", $realtime, row, column, list_counts());
+        check_stage(row, column);
+      end
+
+      // Run exact passes on both sides of every other threshold
+      require_exact = 1;
+      foreach (base_pairs[i]) begin
+        int row = base_pairs[i][15:8];
+        int column = base_pairs[i][7:0];
+        set_thresholds(row, column);
+        for (int p = 0; p < partitions; p++)
+          for (int order = 0; order < 2; order++) begin
+            boundary_lengths(order ? column : row, lengths);
+            queue_line_pass(p, order, lengths);
+          end
+        drain(20000, $sformatf("lines beside thresholds %02h and %02h", row, column));
+        $display("[%0.0f ns] thresholds %02h and %02h: %s", $realtime, row, column, list_counts());
+        check_stage(row, column);
+      end
+
+      // A list never holds more than a window takes of one bucket, so thresholds 0xFE and 0xFF both leave
+      // must-repair clear on every list that the port can give
+      if (longest_list > WINDOW_BUCKET_MAX)
+        report_error($sformatf("a list of %0d entries left, but a window takes at most %0d records of a bucket",
+                               longest_list, WINDOW_BUCKET_MAX));
+      $display("[%0.0f ns] longest list %0d entries, so no list reached 255 entries and 0xFE left every list clear",
+               $realtime, longest_list);
+    endtask
+
+    // Write a threshold and report the core edge at which the ring takes it
+    static task automatic switch_threshold(input int target, input int value);
+      string name = "THRESH_ROW and THRESH_COL";
+      if (target == 0)
+        name = "THRESH_ROW";
+      else if (target == 1)
+        name = "THRESH_COL";
+      if (target != 1)
+        ring_write(RING_THRESH_ROW, 8'(value));
+      if (target != 0)
+        ring_write(RING_THRESH_COL, 8'(value));
+      $display("[%0.0f ns] %s to %02h, taken at core edge %0d", $realtime, name, value,
+               threshold_writes[target == 1][threshold_writes[target == 1].size() - 1].cycle);
+    endtask
+
+    // Thresholds switched to 0xFF and back while passes leave, with each list judged by the threshold that stood
+    // when its last entry left
+    static task automatic run_thresh_switch();
+      int lengths [$];
+
+      start_up();
+      set_thresholds(THRESH_DEFAULT, THRESH_DEFAULT);
+      for (int order = 0; order < 2; order++) begin
+        threshold_writes[order].delete();
+        threshold_writes[order].push_back('{cycle, THRESH_DEFAULT});
+      end
+      threshold_alternative = '{THRESH_OFF, THRESH_OFF};
+      judge_lists = 1;
+
+      // Queue long lines and whole lines in both key orders
+      ll_ready_percent = 90;
+      for (int i = 0; i < 24; i++)
+        for (int p = 0; p < partitions; p++)
+          if ((i + p) % 3 == 0) begin
+            queue_long_line_pass(p, (i + p) % 2, 120);
+          end else begin
+            lengths = '{WINDOW_BUCKET_MAX, THRESH_DEFAULT + 1, THRESH_DEFAULT, random_range(1, WINDOW_BUCKET_MAX)};
+            queue_line_pass(p, (i + p) % 2, lengths);
+          end
+      $display("[%0.0f ns] 24 passes queued on every partition at thresholds %02h", $realtime, THRESH_DEFAULT);
+
+      // Switch row, column and both to 0xFF and back while the passes leave
+      for (int i = 0; i < 9; i++) begin
+        repeat (random_range(100, 300)) @(posedge core_clk);
+        switch_threshold(i % 3, THRESH_OFF);
+        repeat (random_range(100, 300)) @(posedge core_clk);
+        switch_threshold(i % 3, THRESH_DEFAULT);
+      end
+      for (int p = 0; p < partitions; p++)
+        if (offer[p].size() == 0)
+          report_error($sformatf("partition %0d ran out of records before the last switch", p));
+      drain(40000, "passes under switched thresholds");
+      judge_lists = 0;
+      threshold_alternative = threshold;
+
+      // Require lists on each side of the switch, and lists that the 6-edge copy bound decides
+      $display("[%0.0f ns] lists of more than %0d entries judged at %02h: %0d, at %02h: %0d; %0d lists loaded %s, %0d %s",
+               $realtime, THRESH_DEFAULT, THRESH_OFF, lists_judged_off, THRESH_DEFAULT, lists_judged_on, lists_in_copy,
+               "within 6 edges of a write took either value", lists_after_copy,
+               "loaded 7 to 20 edges after a write had to take the new one");
+      if (lists_judged_off == 0 || lists_judged_on == 0)
+        report_error("the switches left no long list on one side of them");
+      if (lists_after_copy == 0)
+        report_error("no list was loaded just after the copy bound of a write");
+    endtask
+
   endclass
 
   initial begin
@@ -2269,6 +2558,8 @@
       "reset_ring": steps::run_reset_ring();
       "reset_min": steps::run_reset_min();
       "idle": steps::run_idle();
+      "thresh_off": steps::run_thresh_off();
+      "thresh_switch": steps::run_thresh_switch();
       default: report_error({"unknown test ", test_name});
     endcase
 
