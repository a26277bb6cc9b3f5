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
+  int               lists_ended [2] = '{0, 0};
+  int               lists_flagged [2] = '{0, 0};
+  int               lists_in_copy = 0;
+  int               lists_judged_off [2] = '{0, 0};
+  int               lists_judged_on [2] = '{0, 0};
+  int               lists_after_copy = 0;
+  int               hold_flagged_lane = -1;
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
+    else if (standing == THRESH_OFF)
+      lists_judged_off[entry.colmajor]++;
+    else if (entry.repair)
+      lists_judged_on[entry.colmajor]++;
+  endfunction
+
   function automatic void take_entry(input int part, input entry_t entry);
     fmu_pass pass;
     string   result;
@@ -351,6 +411,13 @@
         entry.pass_end = beat.pass_end[lane];
         entry.colmajor = beat.colmajor[lane];
         entries_taken++;
+        if (entry.last && entry.count > 0) begin
+          lists_ended[entry.colmajor]++;
+          if (entry.repair)
+            lists_flagged[entry.colmajor]++;
+          if (judge_lists)
+            judge_list(entry);
+        end
         if (cycle > measure_from && cycle <= measure_to) begin
           measured_entries++;
           measured_lane[lane]++;
@@ -436,6 +503,10 @@
     if (lockstep_watch && (took[0] != took[1] || took[0] != took[2] || took[0] != took[3]))
       lockstep_broken = 1;
 
+    // Note the edge that loaded a beat new to the port
+    if (ll_sample.valid && !ll_hold_pending)
+      ll_loaded_at = cycle - 1;
+
     // Check the line-list beat
     if (ll_hold_pending && ll_sample != ll_held)
       report_error("line-list outputs changed while ll_ready was 0");
@@ -465,6 +536,10 @@
       end
     end
     ll_ready = next_ll_ready();
+
+    // Hold a flagged beat while a step asks for it
+    if (hold_flagged_lane >= 0 && ll_valid && ll_repair[hold_flagged_lane])
+      ll_ready = 0;
   endfunction
 
   initial begin
@@ -572,6 +647,13 @@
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
@@ -1584,6 +1666,14 @@
       end
       set_thresholds(8, 8);
       exact_passes(2, "passes at threshold 8");
+
+      // Threshold 0xFF in each key order alone, in mid-pass and in a stall
+      threshold_off_alone();
+      threshold_off_in_pass();
+      threshold_off_in_stall(0);
+      threshold_off_in_stall(1);
+      set_thresholds(8, 8);
+      exact_passes(2, "passes at threshold 8 after 0xFF");
     endtask
 
     // Foreign-site records, empty passes and drop counts
@@ -1997,6 +2087,10 @@
       exact_passes(4, "passes at the default thresholds");
       check_drop_counts("ring reset");
       run_test_mode();
+
+      // Ring reset from THRESH_ROW at 0xFF
+      ring_reset_from_off();
+      exact_passes(2, "passes at the default thresholds after 0xFF");
     endtask
 
     // Test mode with scan_en low, entered and left in both resets
@@ -2241,6 +2335,235 @@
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
+    // Start judging each list by the threshold that stands when its last entry is loaded
+    static function automatic void start_judging();
+      for (int order = 0; order < 2; order++) begin
+        threshold_writes[order].delete();
+        threshold_writes[order].push_back('{cycle, threshold[order]});
+      end
+      lists_in_copy = 0;
+      lists_judged_off = '{0, 0};
+      lists_judged_on = '{0, 0};
+      lists_after_copy = 0;
+      judge_lists = 1;
+    endfunction
+
+    static function automatic string list_counts();
+      return $sformatf("row-major %0d of %0d lists flagged, column-major %0d of %0d", lists_flagged[0],
+                       lists_ended[0], lists_flagged[1], lists_ended[1]);
+    endfunction
+
+    // Require every list of an order flagged where its threshold is below every length, and none at 0xFF
+    static function automatic void check_orders(input int row, input int column);
+      for (int order = 0; order < 2; order++) begin
+        int    limit = order ? column : row;
+        int    expected = (limit == THRESH_OFF) ? 0 : lists_ended[order];
+        string name = order ? "column-major" : "row-major";
+        if (lists_ended[order] == 0)
+          report_error($sformatf("no %s list ended at threshold %02h", name, limit));
+        else if (lists_flagged[order] != expected)
+          report_error($sformatf("%0d of %0d %s lists flagged at threshold %02h, expected %0d", lists_flagged[order],
+                                 lists_ended[order], name, limit, expected));
+      end
+      lists_ended = '{0, 0};
+      lists_flagged = '{0, 0};
+    endfunction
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
+    // Each key order at 0xFF alone, with the other at 0x02 and every list long enough to be flagged there
+    static task automatic threshold_off_alone();
+      logic [15:0] pairs [2] = '{16'hFF02, 16'h02FF};
+
+      lists_ended = '{0, 0};
+      lists_flagged = '{0, 0};
+      foreach (pairs[i]) begin
+        int row = pairs[i][15:8];
+        int column = pairs[i][7:0];
+        set_thresholds(row, column);
+        for (int p = 0; p < partitions; p++)
+          for (int order = 0; order < 2; order++)
+            queue_line_pass(p, order, '{3, 4, random_range(3, 12), random_range(13, WINDOW_BUCKET_MAX)});
+        drain(20000, $sformatf("lines at thresholds %02h and %02h", row, column));
+        $display("[%0.0f ns] thresholds %02h and %02h: %s", $realtime, row, column, list_counts());
+        check_orders(row, column);
+      end
+    endtask
+
+    // Thresholds written to 0xFF and back to 0x02 while passes leave. Every list has 3 entries or more, so the
+    // two values flag it differently.
+    static task automatic threshold_off_in_pass();
+      set_thresholds(2, 2);
+      start_judging();
+      threshold_alternative = '{THRESH_OFF, THRESH_OFF};
+      for (int i = 0; i < 16; i++)
+        for (int p = 0; p < partitions; p++)
+          queue_line_pass(p, (i + p) % 2, '{WINDOW_BUCKET_MAX, 3, random_range(3, WINDOW_BUCKET_MAX),
+                                             random_range(3, 12)});
+      $display("[%0.0f ns] 16 passes queued on every partition at thresholds 02", $realtime);
+
+      for (int i = 0; i < 6; i++) begin
+        repeat (random_range(40, 120)) @(posedge core_clk);
+        switch_threshold(i % 3, THRESH_OFF);
+        repeat (random_range(40, 120)) @(posedge core_clk);
+        switch_threshold(i % 3, 2);
+      end
+      for (int p = 0; p < partitions; p++)
+        if (offer[p].size() == 0)
+          report_error($sformatf("partition %0d ran out of records before the last write", p));
+      drain(20000, "passes under thresholds written in mid-pass");
+      judge_lists = 0;
+      threshold_alternative = threshold;
+
+      // Require lists on both sides of the writes, and lists that the 6-edge bound decides
+      $display("[%0.0f ns] lists judged at %02h: %0d, at 02: %0d; %0d lists loaded within 6 edges of a write, %0d %s",
+               $realtime, THRESH_OFF, lists_judged_off[0] + lists_judged_off[1],
+               lists_judged_on[0] + lists_judged_on[1], lists_in_copy, lists_after_copy,
+               "loaded 7 to 20 edges after a write that changes their flag");
+      if (lists_judged_off[0] + lists_judged_off[1] == 0 || lists_judged_on[0] + lists_judged_on[1] == 0)
+        report_error("the writes left no list on one side of them");
+      if (lists_after_copy == 0)
+        report_error("no list was loaded just after the copy bound of a write");
+    endtask
+
+    // Hold a flagged beat at the port while the threshold of its key order is written to 0xFF. The beat stays
+    // more than 6 core edges after the write, so the lanes have taken 0xFF before it leaves.
+    static task automatic threshold_off_in_stall(input bit colmajor);
+      int               lane = colmajor;
+      string            name = colmajor ? "column-major" : "row-major";
+      longint           start;
+      longint           held_from;
+      int               count;
+      threshold_write_t write;
+
+      set_thresholds(2, 2);
+      start_judging();
+      threshold_alternative[colmajor] = THRESH_OFF;
+      ll_ready_percent = 100;
+      hold_flagged_lane = lane;
+      queue_line_pass(2 * lane, colmajor, '{5, 6, 7, 8});
+
+      // Wait for the stall on the first flagged beat
+      start = cycle;
+      do begin
+        @(posedge core_clk);
+        #2;
+      end while (!(ll_valid && ll_repair[lane] && !ll_ready) && cycle - start < 5000);
+      if (!(ll_valid && ll_repair[lane])) begin
+        report_error($sformatf("no flagged %s beat reached lane %0d", name, lane));
+        hold_flagged_lane = -1;
+        drain(5000, "stalled pass");
+        judge_lists = 0;
+        return;
+      end
+      held_from = cycle;
+      count = int'(ll_count[16 * lane +: 16]);
+
+      // Write 0xFF and keep the stall past the copy bound
+      switch_threshold(colmajor, THRESH_OFF);
+      write = threshold_writes[colmajor][threshold_writes[colmajor].size() - 1];
+      while (cycle < write.cycle + 12)
+        @(posedge core_clk);
+      #2;
+      $display("[%0.0f ns] %s list of %0d entries held on lane %0d from core edge %0d, %02h taken at edge %0d: %s",
+               $realtime, name, count, lane, held_from, THRESH_OFF, write.cycle,
+               $sformatf("ll_repair=%0d at edge %0d", ll_repair[lane], cycle));
+      if (!(ll_valid && ll_repair[lane] && !ll_ready))
+        report_error($sformatf("the held %s beat lost ll_repair while ll_ready was 0", name));
+      hold_flagged_lane = -1;
+      drain(5000, $sformatf("%s pass after the stall", name));
+      judge_lists = 0;
+      threshold[colmajor] = THRESH_OFF;
+      threshold_alternative = threshold;
+      ll_ready_percent = 85;
+    endtask
+
+    // Ring reset in traffic with THRESH_ROW at 0xFF. Every list has 9 entries or more, so the default 0x08
+    // flags it.
+    static task automatic ring_reset_from_off();
+      set_thresholds(THRESH_OFF, THRESH_DEFAULT);
+      start_judging();
+      threshold_alternative = '{THRESH_DEFAULT, THRESH_DEFAULT};
+      require_exact = 1;
+      ll_ready_percent = 80;
+      for (int i = 0; i < 12; i++)
+        for (int p = 0; p < partitions; p++)
+          queue_line_pass(p, (i + p) % 3 == 2, '{9, 9, random_range(9, WINDOW_BUCKET_MAX)});
+      $display("[%0.0f ns] 12 passes queued on every partition at thresholds %02h and %02h", $realtime, THRESH_OFF,
+               THRESH_DEFAULT);
+      repeat (250) @(posedge core_clk);
+
+      // Reset the ring alone, which returns THRESH_ROW to the default
+      @(posedge ring_clk);
+      #1;
+      ring_reset_assert();
+      threshold_writes[0].push_back('{cycle, THRESH_DEFAULT});
+      $display("[%0.0f ns] ring reset at core edge %0d with THRESH_ROW at %02h", $realtime, cycle, THRESH_OFF);
+      #(3 * ring_period);
+      @(posedge ring_clk);
+      #2.5;
+      ring_rst_n = 1;
+      repeat (ring_release_edges) @(posedge ring_clk);
+      #0.5;
+      ring_expect(RING_THRESH_ROW, THRESH_DEFAULT, "THRESH_ROW after the ring reset");
+      threshold = '{THRESH_DEFAULT, THRESH_DEFAULT};
+      drain(20000, "passes across the ring reset");
+      judge_lists = 0;
+
+      // Require row-major lists left clear before the reset and flagged after it
+      $display("[%0.0f ns] row-major lists clear at %02h before the reset: %0d, flagged at %02h after it: %0d", $realtime,
+               THRESH_OFF, lists_judged_off[0], THRESH_DEFAULT, lists_judged_on[0]);
+      if (lists_judged_off[0] == 0 || lists_judged_on[0] == 0)
+        report_error("the ring reset left no row-major list on one side of it");
+    endtask
+
   endclass
 
   initial begin
