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
--- /dev/null
+++ b/tb/fmu_ll_lane_tb.sv
@@ -0,0 +1,327 @@
+// Line-list lane test
+module fmu_ll_lane_tb;
+
+  import fmu_model_pkg::*;
+
+  localparam int SKID_DEPTH = 4;
+  localparam logic [1:0] CODE_MIDDLE = 2'd0;
+  localparam logic [1:0] CODE_LIST_END = 2'd1;
+  localparam logic [1:0] CODE_WINDOW_END = 2'd2;
+
+  logic clk = 0;
+  logic rst_n = 0;
+
+  initial forever #4.1665 clk = ~clk;
+
+  // Lanes and output stage
+  logic        read_valid [2];
+  logic        read_queue [2];
+  logic [31:0] read_data [2];
+  logic [2:0]  read_attributes [2];
+  logic [$clog2(SKID_DEPTH+1)-1:0] skid_count [2];
+  logic [7:0]  thresh_row = 8'h08;
+  logic [7:0]  thresh_col = 8'h08;
+
+  logic        lane_valid [2];
+  logic        lane_pop [2];
+  logic [31:0] lane_data [2];
+  logic        lane_end [2];
+  logic [15:0] lane_count [2];
+  logic        lane_repair [2];
+  logic        lane_partial [2];
+  logic        lane_pass_end [2];
+  logic        lane_colmajor [2];
+
+  logic        ll_valid;
+  logic        ll_ready = 0;
+  logic [63:0] ll_data;
+  logic [1:0]  ll_keep;
+  logic [1:0]  ll_end;
+  logic [31:0] ll_count;
+  logic [1:0]  ll_repair;
+  logic [1:0]  ll_partial;
+  logic [1:0]  ll_pass_end;
+  logic [1:0]  ll_colmajor;
+
+  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
+    fmu_ll_lane #(
+      .LANE(1'(lane)),
+      .SKID_DEPTH(SKID_DEPTH)
+    ) u_lane (
+      .clk             (clk),
+      .rst_n           (rst_n),
+      .read_valid      (read_valid[lane]),
+      .read_queue      (read_queue[lane]),
+      .read_data       (read_data[lane]),
+      .read_attributes (read_attributes[lane]),
+      .skid_count      (skid_count[lane]),
+      .thresh_row      (thresh_row),
+      .thresh_col      (thresh_col),
+      .lane_valid      (lane_valid[lane]),
+      .lane_pop        (lane_pop[lane]),
+      .lane_data       (lane_data[lane]),
+      .lane_end        (lane_end[lane]),
+      .lane_count      (lane_count[lane]),
+      .lane_repair     (lane_repair[lane]),
+      .lane_partial    (lane_partial[lane]),
+      .lane_pass_end   (lane_pass_end[lane]),
+      .lane_colmajor   (lane_colmajor[lane])
+    );
+  end
+
+  // The output stage is connected by name, so that a patch that also gives it the thresholds still builds
+  fmu_ll_output u_output (.*);
+
+  // Random numbers that repeat from run to run
+  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;
+
+  function automatic int unsigned random_word();
+    random_state ^= random_state << 13;
+    random_state ^= random_state >> 7;
+    random_state ^= random_state << 17;
+    return random_state[31:0];
+  endfunction
+
+  function automatic int random_range(input int low, input int high);
+    return low + int'(random_word() % (high - low + 1));
+  endfunction
+
+  function automatic void shuffle(ref int values [$]);
+    for (int i = values.size() - 1; i > 0; i--) begin
+      int j = random_range(0, i);
+      int swap = values[i];
+      values[i] = values[j];
+      values[j] = swap;
+    end
+  endfunction
+
+  // Entries to feed and entries expected, for each lane and queue
+  typedef struct {
+    logic [31:0] data;
+    logic [2:0]  attributes;
+  } feed_t;
+
+  typedef struct {
+    logic [29:0] data;
+    bit          last;
+    int          count;
+    bit          repair;
+    bit          pass_end;
+    bit          colmajor;
+  } expected_t;
+
+  feed_t     feed [2][2][$];
+  expected_t expected [2][2][$];
+  int        errors = 0;
+  longint    cycle = 0;
+  int        list_number = 0;
+  int        lists_ended [2];
+  int        lists_flagged [2];
+  int        lists_expected [2];
+
+  function automatic void report_error(input string text);
+    errors++;
+    if (errors <= 20)
+      $display("[%0d] ERROR %s", cycle, text);
+  endfunction
+
+  // Queue the lists of one queue of a lane, all in one key order, the last one ending the pass
+  function automatic void queue_lists(input int lane, input int queue, input bit colmajor, input int lengths [$]);
+    int limit = colmajor ? int'(thresh_col) : int'(thresh_row);
+
+    foreach (lengths[i]) begin
+      bit          window_end = (i == lengths.size() - 1);
+      logic [13:0] number = 14'(list_number++);
+      for (int index = 0; index < lengths[i]; index++) begin
+        bit          last = (index == lengths[i] - 1);
+        logic [1:0]  code = !last ? CODE_MIDDLE : window_end ? CODE_WINDOW_END : CODE_LIST_END;
+        logic [29:0] data = {number, 16'(index)};
+        feed[lane][queue].push_back('{{code, data}, {1'b0, 1'b1, colmajor}});
+        expected[lane][queue].push_back('{data, last, last ? lengths[i] : 0,
+                                          last && must_repair(lengths[i], limit), last && window_end, colmajor});
+      end
+    end
+  endfunction
+
+  // Feed one entry per lane and edge where the prefetch FIFO has room
+  initial begin
+    for (int lane = 0; lane < 2; lane++) begin
+      read_valid[lane] = 0;
+      read_queue[lane] = 0;
+      read_data[lane] = '0;
+      read_attributes[lane] = '0;
+    end
+    forever begin
+      @(posedge clk);
+      #1;
+      for (int lane = 0; lane < 2; lane++) begin
+        int    queue;
+        feed_t entry;
+        queue = random_range(0, 1);
+        read_valid[lane] = 0;
+        if (feed[lane][queue].size() == 0)
+          queue = 1 - queue;
+        if (rst_n && int'(skid_count[lane]) < SKID_DEPTH && feed[lane][queue].size() > 0 && random_range(0, 99) < 85) begin
+          entry = feed[lane][queue].pop_front();
+          read_valid[lane] = 1;
+          read_queue[lane] = queue[0];
+          read_data[lane] = entry.data;
+          read_attributes[lane] = entry.attributes;
+        end
+      end
+    end
+  end
+
+  // Take beats with random stalls
+  int stall_left = 0;
+
+  initial begin
+    forever begin
+      @(posedge clk);
+      #1;
+      if (stall_left > 0) begin
+        stall_left--;
+        ll_ready = 0;
+      end else begin
+        if (random_range(0, 99) < 2)
+          stall_left = random_range(5, 40);
+        ll_ready = random_range(0, 99) < 75;
+      end
+    end
+  end
+
+  // Check every beat against the model
+  logic [108:0] held;
+  bit           holding = 0;
+
+  always @(posedge clk) begin
+    logic [108:0] beat;
+    beat = {ll_valid, ll_keep, ll_data, ll_end, ll_count, ll_repair, ll_partial, ll_pass_end, ll_colmajor};
+    cycle++;
+    if (holding && beat != held)
+      report_error("outputs changed while ll_ready was 0");
+    holding = rst_n && ll_valid && !ll_ready;
+    held = beat;
+
+    if (rst_n && ll_valid && ll_ready)
+      for (int lane = 0; lane < 2; lane++)
+        if (ll_keep[lane]) begin
+          int        queue;
+          int        count;
+          string     order;
+          expected_t entry;
+          queue = int'(ll_data[32 * lane + 30]);
+          count = int'(ll_count[16 * lane +: 16]);
+          if (ll_data[32 * lane + 31] != lane[0] || expected[lane][queue].size() == 0) begin
+            report_error($sformatf("lane %0d gave %08h, which is not expected", lane, ll_data[32 * lane +: 32]));
+            continue;
+          end
+          entry = expected[lane][queue].pop_front();
+          if (ll_data[32 * lane +: 30] != entry.data || ll_end[lane] != entry.last || count != entry.count ||
+              ll_partial[lane] || ll_pass_end[lane] != entry.pass_end || ll_colmajor[lane] != entry.colmajor)
+            report_error($sformatf("lane %0d queue %0d gave %08h end %0d count %0d pass_end %0d colmajor %0d, %s",
+                                   lane, queue, ll_data[32 * lane +: 32], ll_end[lane], count, ll_pass_end[lane],
+                                   ll_colmajor[lane], $sformatf("expected %08h end %0d count %0d pass_end %0d",
+                                   {lane[0], queue[0], entry.data}, entry.last, entry.count, entry.pass_end)));
+          order = entry.colmajor ? "column-major" : "row-major";
+          if (ll_repair[lane] != entry.repair)
+            report_error($sformatf("lane %0d: %s list of %0d entries has ll_repair %0d at thresholds %02h and %02h",
+                                   lane, order, entry.count, ll_repair[lane], thresh_row, thresh_col));
+          if (entry.last) begin
+            lists_ended[entry.colmajor]++;
+            lists_flagged[entry.colmajor] += ll_repair[lane];
+            lists_expected[entry.colmajor] += entry.repair;
+          end
+        end
+  end
+
+  function automatic bit drained();
+    for (int lane = 0; lane < 2; lane++)
+      for (int queue = 0; queue < 2; queue++)
+        if (feed[lane][queue].size() > 0 || expected[lane][queue].size() > 0)
+          return 0;
+    return 1;
+  endfunction
+
+  // Run both lanes with row-major lists on queue 0 and column-major lists on queue 1
+  task automatic run_stage(input logic [7:0] row, input logic [7:0] column, input int row_lengths [$],
+                           input int column_lengths [$]);
+    longint start = cycle;
+    int     errors_before = errors;
+
+    thresh_row = row;
+    thresh_col = column;
+    lists_ended = '{0, 0};
+    lists_flagged = '{0, 0};
+    lists_expected = '{0, 0};
+    for (int lane = 0; lane < 2; lane++) begin
+      int lengths [$] = row_lengths;
+      shuffle(lengths);
+      queue_lists(lane, 0, 0, lengths);
+      lengths = column_lengths;
+      shuffle(lengths);
+      queue_lists(lane, 1, 1, lengths);
+    end
+
+    while (!drained() && cycle - start < 50000)
+      @(posedge clk);
+    if (!drained())
+      report_error($sformatf("thresholds %02h and %02h: the lists did not drain within 50000 cycles", row, column));
+    repeat (4) @(posedge clk);
+    $display("[%0d] thresholds %02h and %02h: row-major %0d of %0d lists flagged (model %0d), %s, %0d errors", cycle,
+             row, column, lists_flagged[0], lists_ended[0], lists_expected[0],
+             $sformatf("column-major %0d of %0d (model %0d)", lists_flagged[1], lists_ended[1], lists_expected[1]),
+             errors - errors_before);
+  endtask
+
+  // Lengths on both sides of a threshold, with one entry and the longest list
+  function automatic void boundary_lengths(input int limit, ref int lengths [$]);
+    lengths = '{1, 300};
+    for (int length = limit - 1; length <= limit + 1; length++)
+      if (length > 1 && length < 300)
+        lengths.push_back(length);
+  endfunction
+
+  initial begin
+    int          long_lengths [$];
+    int          row_lengths [$];
+    int          column_lengths [$];
+    logic [15:0] base_pairs [$];
+
+    long_lengths = '{1, 32, 254, 255, 256, 300};
+    base_pairs = '{16'h0001, 16'h081F, 16'h7F80, 16'hFD00, 16'h20FE};
+    $display("fmu_ll_lane_tb: two lanes and the output stage, lists of up to 300 entries");
+    repeat (3) @(posedge clk);
+    #2 rst_n = 1;
+    repeat (2) @(posedge clk);
+
+    // Threshold 0xFF in one key order with 0xFE in the other, then both alike
+    run_stage(8'hFF, 8'hFE, long_lengths, long_lengths);
+    run_stage(8'hFE, 8'hFF, long_lengths, long_lengths);
+    run_stage(8'hFF, 8'hFF, long_lengths, long_lengths);
+    run_stage(8'hFE, 8'hFE, long_lengths, long_lengths);
+
+    // The rule of other values
+    foreach (base_pairs[i]) begin
+      boundary_lengths(int'(base_pairs[i][15:8]), row_lengths);
+      boundary_lengths(int'(base_pairs[i][7:0]), column_lengths);
+      run_stage(base_pairs[i][15:8], base_pairs[i][7:0], row_lengths, column_lengths);
+    end
+
+    $display("fmu_ll_lane_tb: %0d cycles, %0d errors", cycle, errors);
+    if (errors == 0)
+      $display("LANE TEST PASS");
+    else
+      $display("LANE TEST FAIL");
+    $finish;
+  end
+
+  // Stop a run that hangs
+  initial begin
+    #(8.333 * 400000);
+    report_error("watchdog: 400000 cycles");
+    $display("LANE TEST FAIL");
+    $finish;
+  end
+
+endmodule
