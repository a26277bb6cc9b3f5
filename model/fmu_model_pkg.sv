// Line-list reference model
package fmu_model_pkg;

  import fmu_pkg::*;

  // One entry as seen at a lane of ll_*
  typedef struct packed {
    logic [31:0] data;
    bit          last;
    int          count;
    bit          repair;
    bit          partial;
    bit          pass_end;
    bit          colmajor;
  } entry_t;

  // Records that a window can take without an early close
  localparam int WINDOW_BUCKET_MAX = BUCKET_DEPTH * (RUNS_PER_BUCKET + 1);

  // Runs per window that keep two windows in flight and the unspent tokens below the guaranteed slots,
  // so that no shortage of slots can close a window early
  localparam int WINDOW_RUNS_MAX = (SLOTS_GUARANTEED - TOKENS_MAX - 1) / 2;

  function automatic logic [21:0] line_of(input logic [31:0] key, input bit colmajor);
    if (colmajor)
      return {4'b0, key[31:14]};
    return key[31:10];
  endfunction

  // Spare threshold that turns must-repair off for its key order
  localparam int THRESH_OFF = 8'hFF;

  function automatic bit must_repair(input int count, input int threshold);
    if (threshold == THRESH_OFF)
      return 0;
    return count > threshold;
  endfunction

  function automatic int bucket_of(input logic [31:0] record);
    return int'(record[29:25]);
  endfunction

  function automatic string entry_text(input entry_t entry);
    return $sformatf("data=%08h end=%0d count=%0d repair=%0d partial=%0d pass_end=%0d colmajor=%0d",
                     entry.data, entry.last, entry.count, entry.repair, entry.partial, entry.pass_end,
                     entry.colmajor);
  endfunction

  // One pass of one partition, as accepted at its fail port
  class fmu_pass;
    int          part;
    int          number;
    bit          colmajor;
    logic [31:0] records[$];
    int          dropped;

    function new(input int part, input int number, input bit colmajor);
      this.part = part;
      this.number = number;
      this.colmajor = colmajor;
      dropped = 0;
    endfunction

    function int bucket_load(input int bucket);
      int load = 0;
      foreach (records[i])
        if (bucket_of(records[i]) == bucket)
          load++;
      return load;
    endfunction

    // True when the pass cannot close a window early, so the output is known exactly
    function bit fits_one_window();
      int runs = 0;
      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        int load = bucket_load(bucket);
        if (load > WINDOW_BUCKET_MAX)
          return 0;
        runs += (load / BUCKET_DEPTH > RUNS_PER_BUCKET) ? RUNS_PER_BUCKET : load / BUCKET_DEPTH;
      end
      return runs <= WINDOW_RUNS_MAX;
    endfunction

    // True when one bucket holds more than a window can take
    function bit must_close_early();
      for (int bucket = 0; bucket < BUCKETS; bucket++)
        if (bucket_load(bucket) > WINDOW_BUCKET_MAX)
          return 1;
      return 0;
    endfunction

    function string name();
      string order = "row-major";
      if (colmajor)
        order = "column-major";
      return $sformatf("part %0d pass %0d (%0d kept, %0d dropped, %s)", part, number, records.size(), dropped, order);
    endfunction
  endclass

  // Expected entries of a pass that leaves as one window
  function automatic void expected_entries(input fmu_pass pass, input int threshold, ref entry_t expected[$]);
    logic [31:0] keys[$];
    bit          seen[logic [31:0]];
    int          first;

    expected.delete();

    // Give the empty entry for a pass without records
    if (pass.records.size() == 0) begin
      entry_t empty;
      empty.data = {pass.part[1:0], 30'b0};
      empty.last = 1;
      empty.count = 0;
      empty.repair = 0;
      empty.partial = 0;
      empty.pass_end = 1;
      empty.colmajor = pass.colmajor;
      expected.push_back(empty);
      return;
    end

    // Sort the distinct keys
    foreach (pass.records[i]) begin
      logic [31:0] key = record_to_key(pass.records[i], pass.colmajor);
      if (!seen.exists(key)) begin
        seen[key] = 1;
        keys.push_back(key);
      end
    end
    keys.sort();

    // Cut into lines
    first = 0;
    for (int i = 0; i < keys.size(); i++) begin
      bit line_ends = (i == keys.size() - 1) ||
                      (line_of(keys[i + 1], pass.colmajor) != line_of(keys[i], pass.colmajor));
      entry_t entry;
      entry.data = key_to_record(keys[i], pass.colmajor);
      entry.last = line_ends;
      entry.count = line_ends ? i - first + 1 : 0;
      entry.repair = line_ends && must_repair(i - first + 1, threshold);
      entry.partial = 0;
      entry.pass_end = (i == keys.size() - 1);
      entry.colmajor = pass.colmajor;
      expected.push_back(entry);
      if (line_ends)
        first = i + 1;
    end
  endfunction

  // Check the entries that left for a pass; returns an empty string when they are correct
  function automatic string check_pass(input fmu_pass pass, input entry_t observed[$], input int threshold,
                                       input int threshold_alternative);
    string       where = pass.name();
    int          lists = 0;
    int          partial_lists = 0;
    int          list_start = 0;
    int          segments = 1;
    int          sent[logic [31:0]];
    int          left[logic [31:0]];
    logic [31:0] key;
    logic [31:0] previous_key;

    if (observed.size() == 0)
      return {where, ": no entry left"};

    // Check the pass-end mark
    foreach (observed[i]) begin
      if (observed[i].pass_end != (i == observed.size() - 1))
        return $sformatf("%s: entry %0d has pass_end=%0d", where, i, observed[i].pass_end);
      if (observed[i].colmajor != pass.colmajor)
        return $sformatf("%s: entry %0d has colmajor=%0d", where, i, observed[i].colmajor);
      if (observed[i].data[31:30] != pass.part[1:0])
        return $sformatf("%s: entry %0d from partition %0d", where, i, observed[i].data[31:30]);
    end
    if (!observed[observed.size() - 1].last)
      return {where, ": the pass-end entry does not end its list"};

    // Check the empty entry
    if (pass.records.size() == 0) begin
      entry_t expected[$];
      expected_entries(pass, threshold, expected);
      if (observed.size() != 1 || observed[0] != expected[0])
        return $sformatf("%s: expected one empty entry (%s), got %0d entries, first %s", where,
                         entry_text(expected[0]), observed.size(), entry_text(observed[0]));
      return "";
    end

    // Check each list
    foreach (observed[i]) begin
      key = record_to_key(observed[i].data, pass.colmajor);
      if (i > list_start) begin
        if (key <= previous_key)
          return $sformatf("%s: list %0d entry %0d key %08h after %08h", where, lists, i - list_start, key,
                           previous_key);
        if (line_of(key, pass.colmajor) != line_of(previous_key, pass.colmajor))
          return $sformatf("%s: list %0d entry %0d changes line (%08h after %08h)", where, lists,
                           i - list_start, key, previous_key);
      end else if (i > 0 && key <= previous_key) begin
        segments++;
      end
      if (!observed[i].last) begin
        if (observed[i].count != 0 || observed[i].repair || observed[i].partial)
          return $sformatf("%s: list %0d entry %0d carries last-entry fields: %s", where, lists,
                           i - list_start, entry_text(observed[i]));
      end else begin
        int length = i - list_start + 1;
        bit repair = must_repair(length, threshold);
        bit repair_alternative = must_repair(length, threshold_alternative);
        if (observed[i].count != length)
          return $sformatf("%s: list %0d has %0d entries and count %0d", where, lists, length,
                           observed[i].count);
        if (observed[i].repair != repair && observed[i].repair != repair_alternative)
          return $sformatf("%s: list %0d count %0d repair %0d against threshold %0d", where, lists, length,
                           observed[i].repair, threshold);
        if (observed[i].partial)
          partial_lists++;
        lists++;
        list_start = i + 1;
      end
      previous_key = key;
    end

    // Compare the records that left with those that were sent
    foreach (pass.records[i])
      sent[pass.records[i]] = sent.exists(pass.records[i]) ? sent[pass.records[i]] + 1 : 1;
    foreach (observed[i])
      left[observed[i].data] = left.exists(observed[i].data) ? left[observed[i].data] + 1 : 1;
    foreach (left[record])
      if (!sent.exists(record))
        return $sformatf("%s: record %08h left but was never sent", where, record);
      else if (left[record] > sent[record])
        return $sformatf("%s: record %08h left %0d times, sent %0d times", where, record, left[record],
                         sent[record]);
    foreach (sent[record])
      if (!left.exists(record))
        return $sformatf("%s: record %08h was sent but never left", where, record);

    // Check partial marking
    if (partial_lists != 0 && partial_lists != lists)
      return $sformatf("%s: %0d of %0d lists are partial", where, partial_lists, lists);
    if (partial_lists == 0 && segments > 1)
      return $sformatf("%s: keys restart %0d times but no list is partial", where, segments - 1);
    if (partial_lists == 0 && pass.must_close_early())
      return $sformatf("%s: a bucket holds more than %0d records but no list is partial", where,
                       WINDOW_BUCKET_MAX);

    // Compare with the model, since a pass without partial lists left as one window
    if (pass.fits_one_window() && partial_lists != 0)
      return {where, ": lists are partial but the pass fits one window"};
    if (partial_lists == 0) begin
      entry_t expected[$];
      expected_entries(pass, threshold, expected);
      if (observed.size() != expected.size())
        return $sformatf("%s: %0d entries left, model gives %0d", where, observed.size(), expected.size());
      foreach (expected[i]) begin
        entry_t alternative = expected[i];
        alternative.repair = expected[i].last && must_repair(expected[i].count, threshold_alternative);
        if (observed[i] != expected[i] && observed[i] != alternative)
          return $sformatf("%s: entry %0d is %s, model gives %s", where, i, entry_text(observed[i]),
                           entry_text(expected[i]));
      end
    end

    return "";
  endfunction

  // Passes of one partition as its fail port accepts them
  class fmu_part_model;
    int     part;
    int     passes_opened;
    int     drops;
    fmu_pass open;
    fmu_pass closed[$];

    function new(input int part);
      this.part = part;
      clear();
    endfunction

    // Forget everything, as a core reset does
    function void clear();
      open = null;
      closed.delete();
      drops = 0;
    endfunction

    function void close_pass();
      closed.push_back(open);
      open = null;
    endfunction

    function void accept(input logic [31:0] data, input bit last, input bit colmajor);
      // A change of key order ends a pass that holds records
      if (open != null && open.colmajor != colmajor) begin
        if (open.records.size() > 0)
          close_pass();
        else
          open.colmajor = colmajor;
      end
      if (open == null) begin
        open = new(part, passes_opened, colmajor);
        passes_opened++;
      end

      // Keep own sites, count the others
      if (data[31:30] == part[1:0]) begin
        open.records.push_back(data);
      end else begin
        open.dropped++;
        if (drops < 16'hFFFF)
          drops++;
      end

      if (last)
        close_pass();
    endfunction
  endclass

endpackage
