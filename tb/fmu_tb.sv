// Fail-bitmap sort-merge testbench
`timescale 1ns/1ps

module fmu_tb;

  import fmu_pkg::*;
  import fmu_model_pkg::*;

  // Clocks
  real  core_period = 8.333;
  real  ring_period = 40.0;
  real  ring_phase = 3.71;
  logic core_clk = 0;
  logic ring_clk = 0;

  // Resets, test and MBIST
  logic        core_rst_n = 0;
  logic        ring_rst_n = 0;
  logic        mbist_mode = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic        mbist_done;
  logic        mbist_fail;

  // Fail ports
  logic        fail_valid [4];
  logic        fail_ready [4];
  logic [31:0] fail_data [4];
  logic        fail_last [4];
  logic        fail_colmajor [4];

  // Line-list port
  logic        ll_valid;
  logic        ll_ready = 0;
  logic [1:0]  ll_keep;
  logic [63:0] ll_data;
  logic [1:0]  ll_end;
  logic [31:0] ll_count;
  logic [1:0]  ll_repair;
  logic [1:0]  ll_partial;
  logic [1:0]  ll_pass_end;
  logic [1:0]  ll_colmajor;

  // Ring, which test mode puts on core_clk
  logic [7:0] ring_in_data = 0;
  logic       ring_in_frame = 0;
  logic [7:0] ring_out_data;
  logic       ring_out_frame;
  wire        ring_node_clk = test_mode ? core_clk : ring_clk;

  // Copy the resets and modes to the DUT in processes of this module. Verilator orders no
  // combinational logic after a write from a class task, so a gate that only these pins drive
  // (the test-mode reset bypass of a netlist) would keep its power-up value.
  logic       dut_core_rst_n = 0;
  logic       dut_ring_rst_n = 0;
  logic       dut_mbist_mode = 0;
  logic       dut_test_mode = 0;

  initial forever @(core_rst_n) dut_core_rst_n = core_rst_n;
  initial forever @(ring_rst_n) dut_ring_rst_n = ring_rst_n;
  initial forever @(mbist_mode) dut_mbist_mode = mbist_mode;
  initial forever @(test_mode) dut_test_mode = test_mode;

  fmu_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (dut_core_rst_n),
    .fail0_valid    (fail_valid[0]),
    .fail0_ready    (fail_ready[0]),
    .fail0_data     (fail_data[0]),
    .fail0_last     (fail_last[0]),
    .fail0_colmajor (fail_colmajor[0]),
    .fail1_valid    (fail_valid[1]),
    .fail1_ready    (fail_ready[1]),
    .fail1_data     (fail_data[1]),
    .fail1_last     (fail_last[1]),
    .fail1_colmajor (fail_colmajor[1]),
    .fail2_valid    (fail_valid[2]),
    .fail2_ready    (fail_ready[2]),
    .fail2_data     (fail_data[2]),
    .fail2_last     (fail_last[2]),
    .fail2_colmajor (fail_colmajor[2]),
    .fail3_valid    (fail_valid[3]),
    .fail3_ready    (fail_ready[3]),
    .fail3_data     (fail_data[3]),
    .fail3_last     (fail_last[3]),
    .fail3_colmajor (fail_colmajor[3]),
    .ll_valid       (ll_valid),
    .ll_ready       (ll_ready),
    .ll_keep        (ll_keep),
    .ll_data        (ll_data),
    .ll_end         (ll_end),
    .ll_count       (ll_count),
    .ll_repair      (ll_repair),
    .ll_partial     (ll_partial),
    .ll_pass_end    (ll_pass_end),
    .ll_colmajor    (ll_colmajor),
    .ring_clk       (ring_clk),
    .ring_rst_n     (dut_ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_mode      (dut_test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_mode     (dut_mbist_mode),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // Run bookkeeping

  string  test_name = "";
  int     errors = 0;
  longint cycle = 0;
  int     edges_after_release = 0;

  // Edges after the release of core_rst_n in which the fail ports stay closed, and the edge from which an
  // idle port is ready
  int     core_closed_edges = 4;
  int     core_open_edge = 4;

  // The same in test mode, where the reset synchronizers pass the reset through
  localparam int TEST_CLOSED_EDGES = 2;
  localparam int TEST_OPEN_EDGE = 3;
  localparam int TEST_RELEASE_EDGES = 1;
  longint watchdog_cycles = 200000;

  // Macros that +sram_fault gives a stuck cell, by macro number
  logic [11:0] faulty_macros = '0;

  function automatic int macro_number(input string name);
    for (int i = 0; i + 8 <= name.len(); i++) begin
      string word = name.substr(i, i + 7);
      int    index = int'(name.getc(i + 7)) - int'("0");
      if (word.substr(0, 6) == "u_spill" && (index == 0 || index == 1))
        return 8 + index;
      if (word.substr(0, 6) == "u_llbuf" && (index == 0 || index == 1))
        return 10 + index;
      if (word.substr(0, 6) == "u_table" && (index == 0 || index == 1))
        for (int j = 0; j + 7 <= i; j++)
          if (name.substr(j, j + 5) == "u_part" && name.getc(j + 6) >= "0" && name.getc(j + 6) <= "3")
            return 2 * (int'(name.getc(j + 6)) - int'("0")) + index;
    end
    return -1;
  endfunction

  // Read +sram_fault=INSTANCE:ADDRESS:BIT:VALUE[,...], which the SRAM models also read
  function automatic void read_faults();
    string faults;
    int    start = 0;
    if (!$value$plusargs("sram_fault=%s", faults))
      return;
    for (int i = 0; i <= faults.len(); i++)
      if (i == faults.len() || faults.getc(i) == ",") begin
        string fault = faults.substr(start, i - 1);
        int    number = macro_number(fault);
        if (number < 0)
          report_error($sformatf("fault '%s' names no macro", fault));
        else
          faulty_macros[number] = 1'b1;
        start = i + 1;
      end
    $display("faults in macros %03h", faulty_macros);
  endfunction

  function automatic void report_error(input string text);
    errors++;
    $display("[%0.0f ns] ERROR %s", $realtime, text);
    if (errors >= 20) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // xorshift, so that a seed gives the same run on every simulator
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // Clock generators
  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", core_period));
    high = core_period / 2.0;
    forever begin
      #(high) core_clk = 1;
      #(core_period - high) core_clk = 0;
    end
  end

  initial begin
    #(ring_phase);
    forever begin
      #(ring_period / 2.0) ring_clk = 1;
      #(ring_period / 2.0) ring_clk = 0;
    end
  end

  // Fail ports and model

  typedef struct {
    logic [31:0] data;
    bit          last;
    bit          colmajor;
    int          gap;
  } beat_t;

  beat_t         offer [4][$];
  bit            took [4];
  longint        accepted [4];
  fmu_part_model part_model [4];

  // Drops that the model holds when a snapshot is seen valid, and whether the fail ports take records in the
  // same cycles
  int            drops_at_valid [4];
  bit            lockstep_watch = 0;
  bit            lockstep_broken = 0;

  // Loops of the steps run to this variable, which Verilator cannot unroll
  int            partitions = 4;
  logic          ready_sample [4];

  initial begin
    for (int p = 0; p < 4; p++) begin
      fail_valid[p] = 0;
      fail_data[p] = '0;
      fail_last[p] = 0;
      fail_colmajor[p] = 0;
      took[p] = 0;
      accepted[p] = 0;
      part_model[p] = new(p);
    end
  end

  // Line-list port and checker

  typedef struct packed {
    logic        valid;
    logic [1:0]  keep;
    logic [63:0] data;
    logic [1:0]  last;
    logic [31:0] count;
    logic [1:0]  repair;
    logic [1:0]  partial;
    logic [1:0]  pass_end;
    logic [1:0]  colmajor;
  } ll_beat_t;

  ll_beat_t ll_sample;
  ll_beat_t ll_held;
  bit       ll_hold_pending = 0;
  int       ll_ready_percent = 100;
  int       ll_stall_left = 0;
  entry_t   leaving [4][$];
  int       threshold [2] = '{8, 8};
  int       threshold_alternative [2] = '{8, 8};
  bit       require_exact = 0;
  longint   entries_taken = 0;
  longint   measure_from = -1;
  longint   measure_to = -1;
  longint   measured_entries = 0;
  longint   measured_lane [2] = '{0, 0};
  longint   measured_records [4] = '{0, 0, 0, 0};
  int       passes_checked = 0;
  bit       discard_entries = 0;
  bit       passes_skipped = 0;
  int       passes_exact = 0;
  int       passes_partial = 0;
  int       empty_entries = 0;
  logic     done_sample;
  logic     fail_sample;

  // Refill latency, timed on the line-list port
  int       refill_bound = 9;
  int       refills_timed = 0;
  int       refill_worst = 0;
  int       timed_part = -1;
  longint   first_out [BUCKETS];

  // Threshold writes in the order the ring takes them, each with the core edges within which it reaches the lanes
  localparam int THRESH_WRITE_EDGES = 9;

  // Repeats in 1000 records of the hot bucket run at the edge of the stated region
  localparam int HOT_BUCKET_EDGE_PERMILLE = 230;
  localparam int THRESH_RESET_EDGES = 6;
  typedef struct {
    longint cycle;
    int     value;
    int     edges;
  } threshold_write_t;

  threshold_write_t threshold_writes [2][$];
  bit               judge_lists = 0;
  longint           ll_loaded_at = 0;
  int               lists_ended [2] = '{0, 0};
  int               lists_flagged [2] = '{0, 0};
  int               lists_in_copy = 0;
  int               lists_judged_off [2] = '{0, 0};
  int               lists_judged_on [2] = '{0, 0};
  int               lists_after_copy = 0;
  int               hold_flagged_lane = -1;
  bit               ll_single_take = 0;
  longint           ll_take_edge = -1;

  // Judge a list by the threshold that stood at the edge that loaded its last entry into the port registers.
  // The outputs hold while ll_ready is 0, so no later edge can change the flag. A write reaches the lanes
  // within 9 core edges and a ring reset within 6, so a list loaded at one of those edges may carry the old or
  // the new value.
  function automatic void judge_list(input entry_t entry);
    threshold_write_t writes [$] = threshold_writes[entry.colmajor];
    int               standing;
    int               values [$];
    bit               matched = 0;
    bit               in_copy = 0;
    string            allowed = "";

    if (writes.size() == 0) begin
      report_error("a list ended with no threshold to judge it by");
      return;
    end
    standing = writes[0].value;
    for (int i = 1; i < writes.size(); i++)
      if (ll_loaded_at > writes[i].cycle + writes[i].edges) begin
        standing = writes[i].value;
        if (ll_loaded_at <= writes[i].cycle + 20 &&
            must_repair(entry.count, writes[i].value) != must_repair(entry.count, writes[i - 1].value))
          lists_after_copy++;
      end else if (ll_loaded_at > writes[i].cycle) begin
        values.push_back(writes[i].value);
        in_copy = 1;
      end
    values.push_back(standing);

    foreach (values[i]) begin
      matched |= entry.repair == must_repair(entry.count, values[i]);
      allowed = {allowed, $sformatf(" %02h", values[i])};
    end
    if (!matched)
      report_error($sformatf("list of %0d entries loaded at core edge %0d has repair=%0d, against threshold%s (%s)",
                             entry.count, ll_loaded_at, entry.repair, allowed, entry_text(entry)));
    if (in_copy)
      lists_in_copy++;
    else if (standing == THRESH_OFF)
      lists_judged_off[entry.colmajor]++;
    else if (entry.repair)
      lists_judged_on[entry.colmajor]++;
  endfunction

  function automatic void take_entry(input int part, input entry_t entry);
    fmu_pass pass;
    string   result;

    leaving[part].push_back(entry);
    if (!entry.pass_end)
      return;

    // Check the whole pass at its pass-end mark
    if (part_model[part].closed.size() == 0) begin
      report_error($sformatf("part %0d: pass-end mark with no closed pass (%s)", part, entry_text(entry)));
      leaving[part].delete();
      return;
    end
    pass = part_model[part].closed.pop_front();
    result = check_pass(pass, leaving[part], threshold[pass.colmajor], threshold_alternative[pass.colmajor]);
    if (result != "")
      report_error(result);
    passes_checked++;
    if (!entry.partial)
      passes_exact++;
    else if (require_exact)
      report_error($sformatf("%s left as partial lists, so the run cannot compare it exactly", pass.name()));
    if (entry.partial)
      passes_partial++;
    if (pass.records.size() == 0)
      empty_entries++;
    leaving[part].delete();
  endfunction

  function automatic void check_lanes(input ll_beat_t beat);
    if (beat.valid != (beat.keep != 0))
      report_error($sformatf("ll_valid=%0d with ll_keep=%b", beat.valid, beat.keep));
    for (int lane = 0; lane < 2; lane++) begin
      if (!beat.keep[lane]) begin
        if (beat.data[32 * lane +: 32] != 0 || beat.last[lane] || beat.count[16 * lane +: 16] != 0 ||
            beat.repair[lane] || beat.partial[lane] || beat.pass_end[lane] || beat.colmajor[lane])
          report_error($sformatf("lane %0d fields not 0 while ll_keep is 0", lane));
      end else if (beat.data[32 * lane + 31] != lane[0]) begin
        report_error($sformatf("lane %0d carries an entry of partition %0d", lane, beat.data[32 * lane + 30 +: 2]));
      end
    end
  endfunction

  function automatic void take_beat(input ll_beat_t beat);
    for (int lane = 0; lane < 2; lane++)
      if (beat.keep[lane]) begin
        entry_t entry;
        entry.data = beat.data[32 * lane +: 32];
        entry.last = beat.last[lane];
        entry.count = int'(beat.count[16 * lane +: 16]);
        entry.repair = beat.repair[lane];
        entry.partial = beat.partial[lane];
        entry.pass_end = beat.pass_end[lane];
        entry.colmajor = beat.colmajor[lane];
        entries_taken++;
        if (entry.last && entry.count > 0) begin
          lists_ended[entry.colmajor]++;
          if (entry.repair)
            lists_flagged[entry.colmajor]++;
          if (judge_lists)
            judge_list(entry);
        end
        if (cycle > measure_from && cycle <= measure_to) begin
          measured_entries++;
          measured_lane[lane]++;
        end
        if (int'(entry.data[31:30]) == timed_part && first_out[bucket_of(entry.data)] < 0)
          first_out[bucket_of(entry.data)] = cycle;
        if (!discard_entries)
          take_entry(int'(entry.data[31:30]), entry);
      end
  endfunction

  function automatic bit next_ll_ready();
    if (ll_ready_percent >= 100)
      return 1;
    if (ll_stall_left > 0) begin
      ll_stall_left--;
      return 0;
    end
    if (random_range(0, 999) < 3)
      ll_stall_left = random_range(20, 120);
    return chance(ll_ready_percent);
  endfunction

  // Core clock: sample before the edge, act at the edge, drive after it
  always @(negedge core_clk) begin
    bit    blocked;
    string state;

    blocked = !core_rst_n || edges_after_release < core_closed_edges;
    state = $sformatf("%0d edges after core reset", edges_after_release);
    if (mbist_mode)
      state = "in MBIST mode";

    for (int p = 0; p < 4; p++)
      ready_sample[p] = fail_ready[p];
    ll_sample = '{ll_valid, ll_keep, ll_data, ll_end, ll_count, ll_repair, ll_partial, ll_pass_end, ll_colmajor};
    done_sample = mbist_done;
    fail_sample = mbist_fail;

    // Check what is closed in reset and MBIST, once the reset has had an edge to act
    if (cycle >= 2) begin
      for (int p = 0; p < 4; p++)
        if (fail_ready[p] && (blocked || mbist_mode))
          report_error($sformatf("fail%0d_ready is 1 %s", p, state));
      if (ll_valid && (blocked || mbist_mode))
        report_error($sformatf("ll_valid is 1 %s", state));
      if ((mbist_done || mbist_fail) && blocked)
        report_error("mbist_done or mbist_fail is 1 in core reset");
      if (mbist_done && !mbist_mode)
        report_error("mbist_done is 1 outside MBIST mode");
      if (mbist_fail && !mbist_mode)
        report_error("mbist_fail is 1 outside MBIST mode");
      if (mbist_fail && faulty_macros == 0)
        report_error("mbist_fail is 1 with no faulty macro");
      for (int p = 0; p < 4; p++)
        if (!fail_ready[p] && core_rst_n && !mbist_mode && edges_after_release == core_open_edge)
          report_error($sformatf("fail%0d_ready is still 0 %0d edges after core reset", p, core_open_edge));
    end
  end

  function automatic void core_edge();
    cycle++;
    if (cycle > watchdog_cycles) begin
      report_error($sformatf("watchdog: %0d core cycles", cycle));
      $display("BENCH FAIL");
      $finish;
    end
    if (!core_rst_n)
      return;
    if (edges_after_release < 1000000)
      edges_after_release++;

    // Take accepted records into the model
    for (int p = 0; p < 4; p++) begin
      took[p] = fail_valid[p] && ready_sample[p];
      if (took[p]) begin
        part_model[p].accept(fail_data[p], fail_last[p], fail_colmajor[p]);
        accepted[p]++;
        if (cycle > measure_from && cycle <= measure_to)
          measured_records[p]++;
      end
    end
    if (lockstep_watch && (took[0] != took[1] || took[0] != took[2] || took[0] != took[3]))
      lockstep_broken = 1;

    // Note the edge that loaded a beat new to the port
    if (ll_sample.valid && !ll_hold_pending)
      ll_loaded_at = cycle - 1;

    // Check the line-list beat
    if (ll_hold_pending && ll_sample != ll_held)
      report_error("line-list outputs changed while ll_ready was 0");
    ll_hold_pending = ll_sample.valid && !ll_ready;
    ll_held = ll_sample;
    check_lanes(ll_sample);
    if (ll_sample.valid && ll_ready)
      take_beat(ll_sample);
  endfunction

  function automatic void core_drive();
    for (int p = 0; p < 4; p++) begin
      if (took[p]) begin
        void'(offer[p].pop_front());
        fail_valid[p] = 0;
        took[p] = 0;
      end
      if (!fail_valid[p] && offer[p].size() > 0) begin
        if (offer[p][0].gap > 0) begin
          offer[p][0].gap--;
        end else begin
          fail_valid[p] = 1;
          fail_data[p] = offer[p][0].data;
          fail_last[p] = offer[p][0].last;
          fail_colmajor[p] = offer[p][0].colmajor;
        end
      end
    end
    ll_ready = next_ll_ready();

    // Hold a flagged beat while a step asks for it
    if (hold_flagged_lane >= 0 && ll_valid && ll_repair[hold_flagged_lane])
      ll_ready = 0;

    // Take a beat only at the chosen edge while a step asks for it
    if (ll_single_take)
      ll_ready = (cycle + 1 == ll_take_edge);
  endfunction

  initial begin
    forever begin
      @(posedge core_clk);
      core_edge();
      #1;
      core_drive();
    end
  end

  // Forget everything inside the core, as a core reset does
  function automatic void flush_core();
    for (int p = 0; p < 4; p++) begin
      part_model[p].clear();
      leaving[p].delete();
      offer[p].delete();
      took[p] = 0;
      fail_valid[p] = 0;
    end
    ll_hold_pending = 0;
    edges_after_release = 0;
  endfunction

  // Core copies of the thresholds, read inside the design
  // Only make ring-probe defines FMU_TB_PROBES. The sign-off runs
  // stay at the ports, and the netlists of gate-level simulation have other names.
  bit         watch_copies = 0;

`ifdef FMU_TB_PROBES
  logic [7:0] copy_row;
  logic [7:0] copy_col;
  logic       copy_toggle_taken;
  realtime    core_rise = 0;

  assign copy_row = dut.u_ring.thresh_row;
  assign copy_col = dut.u_ring.thresh_col;
  assign copy_toggle_taken = dut.u_ring.toggle_taken;

  always @(posedge core_clk)
    core_rise = $realtime;

  // Report a change of the copies away from a core edge
  always @(copy_row or copy_col or copy_toggle_taken)
    if (watch_copies && $realtime != core_rise)
      report_error($sformatf("core threshold copies changed to %02h %02h (toggle taken %0d) %0.3f ns after a core edge",
                             copy_row, copy_col, copy_toggle_taken, $realtime - core_rise));
`endif

  // Ring master

  typedef struct {
    bit         frame;
    logic [7:0] data;
    int         tag;
    longint     captured_at;
    bit         read_own;
    bit         dropped;
    bit         header_lost;
  } ring_byte_t;

  ring_byte_t ring_waiting [$];
  ring_byte_t ring_flight [$];
  ring_byte_t ring_current = '{0, 8'h00, -1, 0, 0, 0, 0};
  ring_byte_t ring_previous = '{0, 8'h00, -1, 0, 0, 0, 0};
  logic [7:0] ring_reply [int];
  bit         ring_lost [int];
  longint     ring_capture [int];
  longint     ring_edge = 0;
  int         ring_tags = 0;
  logic       ring_frame_sample;
  logic [7:0] ring_data_sample;
  logic [7:0] status_mbist = 8'h00;
  bit         ring_idle_random = 0;
  int         ring_edges_after_release = 0;

  // Edges after the release of ring_rst_n whose input bytes the block may ignore
  int         ring_release_edges = 2;

  function automatic void ring_flush();
    ring_edges_after_release = 0;
    foreach (ring_flight[i])
      ring_flight[i].dropped = 1;
    ring_previous.dropped = 1;
  endfunction

  always @(negedge ring_node_clk) begin
    ring_frame_sample = ring_out_frame;
    ring_data_sample = ring_out_data;
    if (!ring_rst_n && ring_edge > 1 && (ring_out_frame || ring_out_data != 0))
      report_error($sformatf("ring output %0d/%02h in ring reset", ring_out_frame, ring_out_data));
  end

  // Sample again when a ring reset clears the output between a falling edge and the next rising one
  always @(negedge ring_rst_n) begin
    #0.01;
    ring_frame_sample = ring_out_frame;
    ring_data_sample = ring_out_data;
  end

  // Compare the byte that leaves at this edge with the one captured two edges before
  function automatic void ring_check_output();
    ring_byte_t sent;
    bit         frame_expected;
    logic [7:0] data_expected;

    if (ring_flight.size() == 0 || ring_flight[0].captured_at != ring_edge - 2)
      return;
    sent = ring_flight.pop_front();
    frame_expected = sent.dropped ? 0 : sent.frame;
    data_expected = sent.dropped ? 8'h00 : sent.data;
    if (ring_frame_sample != frame_expected || ((sent.dropped || !sent.read_own) && ring_data_sample != data_expected))
      report_error($sformatf("ring byte of edge %0d left as %0d/%02h, expected %0d/%02h", sent.captured_at,
                             ring_frame_sample, ring_data_sample, frame_expected, data_expected));
    if (sent.tag >= 0 && !sent.frame) begin
      ring_reply[sent.tag] = ring_data_sample;
      ring_lost[sent.tag] = sent.dropped || sent.header_lost;
    end
  endfunction

  // Note the byte that this edge captures
  function automatic void ring_capture_input();
    ring_byte_t captured = ring_current;
    captured.captured_at = ring_edge;
    captured.dropped = !ring_rst_n || ring_edges_after_release <= ring_release_edges;
    if (!captured.frame) begin
      bit after_header = ring_previous.frame && !ring_previous.dropped;
      captured.read_own = after_header && !ring_previous.data[7] && ring_previous.data[6:0] < 7'h10;
      captured.header_lost = ring_previous.tag == captured.tag && !after_header;
      if (captured.tag >= 0)
        ring_capture[captured.tag] = ring_edge;
    end

    // Note a threshold write at the edge that takes it
    if (judge_lists && !captured.frame && !captured.dropped && ring_previous.frame && !ring_previous.dropped &&
        ring_previous.data[7] &&
        (ring_previous.data[6:0] == RING_THRESH_ROW || ring_previous.data[6:0] == RING_THRESH_COL))
      threshold_writes[ring_previous.data[6:0] == RING_THRESH_COL].push_back('{cycle, int'(captured.data),
                                                                          THRESH_WRITE_EDGES});

    ring_flight.push_back(captured);
    ring_previous = captured;
  endfunction

  function automatic void ring_drive();
    if (ring_waiting.size() > 0)
      ring_current = ring_waiting.pop_front();
    else
      ring_current = '{0, ring_idle_random ? 8'(random_word()) : 8'h00, -1, 0, 0, 0, 0};
    ring_in_frame = ring_current.frame;
    ring_in_data = ring_current.data;
  endfunction

  initial begin
    forever begin
      @(posedge ring_node_clk);
      ring_edge++;
      if (ring_rst_n && ring_edges_after_release < 1000000)
        ring_edges_after_release++;
      ring_check_output();
      ring_capture_input();
      #3;
      ring_drive();
    end
  end

  // Queue a frame; the reply is there once ring_reply holds the tag
  function automatic int ring_issue(input bit write, input logic [6:0] address, input logic [7:0] value);
    int tag = ring_tags++;
    ring_waiting.push_back('{1, {write, address}, tag, 0, 0, 0, 0});
    ring_waiting.push_back('{0, value, tag, 0, 0, 0, 0});
    return tag;
  endfunction

  // Pass recipe
  typedef struct {
    int records;
    bit colmajor;
    int duplicate_percent;
    int foreign_percent;
    int hot_lines;
    int hot_percent;
    int gap_percent;
    bit close_by_last;
  } recipe_t;

  // Timed steps are static tasks of a class, because Verilator copies a module task into
  // every caller and the bench would take minutes to compile.
  class steps;

    static function automatic logic [31:0] make_record(input int part, input int site, input int bank, input int row,
                                                       input int column, input int dq);
      return {part[1:0], site[1:0], bank[3:0], row[13:0], column[6:0], dq[2:0]};
    endfunction

    static function automatic logic [31:0] random_record(input int part);
      return {part[1:0], 30'(random_word())};
    endfunction

    // Record on a given line, with the fields that the line leaves free drawn at random
    static function automatic logic [31:0] line_record(input logic [31:0] line_seed, input bit colmajor);
      logic [31:0] record = random_word();
      if (colmajor)
        return {line_seed[31:24], record[23:10], line_seed[9:0]};
      return {line_seed[31:10], record[9:0]};
    endfunction

    static function automatic logic [31:0] foreign_record(input int part);
      int other = (part + random_range(1, 3)) % 4;
      return {other[1:0], 30'(random_word())};
    endfunction

    static function automatic recipe_t short_recipe(input bit colmajor);
      recipe_t recipe;
      recipe.records = random_range(1, 60);
      recipe.colmajor = colmajor;
      recipe.duplicate_percent = 10;
      recipe.foreign_percent = 3;
      recipe.hot_lines = random_range(1, 4);
      recipe.hot_percent = 60;
      recipe.gap_percent = 10;
      recipe.close_by_last = 1;
      return recipe;
    endfunction

    // True when the kept records of a pass leave as one window
    static function automatic bit fits(input int part, input logic [31:0] records [$]);
      fmu_pass pass = new(part, 0, 0);
      foreach (records[i])
        if (records[i][31:30] == part[1:0])
          pass.records.push_back(records[i]);
      return pass.fits_one_window();
    endfunction

    // Queue one pass on a fail port, drawn again while an exact run would need more than one window
    static function automatic void queue_pass(input int part, input recipe_t recipe);
      logic [31:0] hot [$];
      logic [31:0] recent [$];
      logic [31:0] records [$];

      do begin
        hot.delete();
        recent.delete();
        records.delete();
        for (int i = 0; i < recipe.hot_lines; i++)
          hot.push_back(random_record(part));
        for (int i = 0; i < recipe.records; i++) begin
          logic [31:0] record;
          if (recent.size() > 0 && chance(recipe.duplicate_percent))
            record = recent[random_range(0, recent.size() - 1)];
          else if (chance(recipe.foreign_percent))
            record = foreign_record(part);
          else if (hot.size() > 0 && chance(recipe.hot_percent))
            record = line_record(hot[random_range(0, hot.size() - 1)], recipe.colmajor);
          else
            record = random_record(part);
          recent.push_back(record);
          if (recent.size() > 32)
            void'(recent.pop_front());
          records.push_back(record);
        end
        recipe.records = recipe.records - recipe.records / 8;
      end while (require_exact && !fits(part, records));

      foreach (records[i])
        queue_beat(part, records[i], recipe.close_by_last && i == records.size() - 1, recipe.colmajor,
                   chance(recipe.gap_percent) ? random_range(1, 6) : 0);
    endfunction

    static function automatic void queue_beat(input int part, input logic [31:0] data, input bit last,
                                              input bit colmajor, input int gap);
      offer[part].push_back('{data, last, colmajor, gap});
    endfunction

    // Close passes that a stop left open
    static function automatic void close_open_passes();
      for (int p = 0; p < partitions; p++)
        if (part_model[p].open != null)
          queue_beat(p, foreign_record(p), 1, part_model[p].open.colmajor, 0);
    endfunction

    static function automatic bit all_drained();
      for (int p = 0; p < partitions; p++)
        if (offer[p].size() > 0 || fail_valid[p] || part_model[p].closed.size() > 0 || leaving[p].size() > 0)
          return 0;
      return 1;
    endfunction

    static task automatic core_reset_assert();
      core_rst_n = 0;
      flush_core();
    endtask

    static task automatic ring_reset_assert();
      ring_rst_n = 0;
      ring_flush();
    endtask

    static task automatic ring_wait(input int tag, output logic [7:0] reply, output bit lost);
      while (!ring_reply.exists(tag))
        @(posedge ring_node_clk);
      reply = ring_reply[tag];
      lost = ring_lost[tag];
    endtask

    static task automatic ring_write(input logic [6:0] address, input logic [7:0] value);
      logic [7:0] reply;
      bit         lost;
      ring_wait(ring_issue(1, address, value), reply, lost);
      if (lost)
        report_error($sformatf("ring write of %02h to %02h was lost", value, address));
    endtask

    static task automatic ring_read(input logic [6:0] address, output logic [7:0] value);
      bit lost;
      ring_wait(ring_issue(0, address, 8'(random_word())), value, lost);
      if (lost)
        report_error($sformatf("ring read of %02h was lost", address));
    endtask

    static task automatic ring_expect(input logic [6:0] address, input logic [7:0] expected, input string what);
      logic [7:0] value;
      ring_read(address, value);
      if (value != expected)
        report_error($sformatf("ring %s (%02h) reads %02h, expected %02h", what, address, value, expected));
    endtask

    // Read every block register against its reset value
    static task automatic check_ring_defaults(input string when);
      $display("[%0.0f ns] ring registers at their reset values (%s)", $realtime, when);
      ring_expect(RING_CONTROL, 8'h00, "CONTROL");
      ring_expect(RING_STATUS, 8'h00, "STATUS");
      ring_expect(RING_THRESH_ROW, THRESH_DEFAULT, "THRESH_ROW");
      ring_expect(RING_THRESH_COL, THRESH_DEFAULT, "THRESH_COL");
      ring_expect(RING_MBIST_LO, 8'h00, "MBIST_LO");
      ring_expect(RING_MBIST_HI, 8'h00, "MBIST_HI");
      ring_expect(7'h06, 8'h00, "unused 06");
      ring_expect(7'h07, 8'h00, "unused 07");
      for (int address = 8; address < 16; address++)
        ring_expect(7'(address), 8'h00, $sformatf("DROP%0d_%s", (address - 8) / 2, address[0] ? "HI" : "LO"));
    endtask

    // Write both thresholds and give the builder time to take them
    static task automatic set_thresholds(input int row, input int column);
      ring_write(RING_THRESH_ROW, 8'(row));
      ring_write(RING_THRESH_COL, 8'(column));
      ring_expect(RING_THRESH_ROW, 8'(row), "THRESH_ROW");
      ring_expect(RING_THRESH_COL, 8'(column), "THRESH_COL");
      repeat (8) @(posedge core_clk);
      threshold = '{row, column};
      threshold_alternative = '{row, column};
    endtask

    // Take a snapshot and read the four drop counters
    static task automatic snapshot(output int counts [4]);
      int         tag;
      logic [7:0] reply;
      logic [7:0] low;
      logic [7:0] high;
      bit         lost;

      tag = ring_issue(1, RING_CONTROL, 8'h01);
      ring_wait(tag, reply, lost);
      if (lost)
        report_error("snapshot request was lost");
      while (ring_edge < ring_capture[tag] + 11)
        @(posedge ring_node_clk);
      ring_expect(RING_STATUS, status_mbist | 8'h02, "STATUS 12 edges after the snapshot request");
      for (int p = 0; p < partitions; p++)
        drops_at_valid[p] = part_model[p].drops;
      ring_expect(RING_CONTROL, 8'h00, "CONTROL");
      for (int p = 0; p < partitions; p++) begin
        ring_read(7'(RING_DROP_BASE + 2 * p), low);
        ring_read(7'(RING_DROP_BASE + 2 * p + 1), high);
        counts[p] = int'({high, low});
      end
    endtask

    static task automatic check_drop_counts(input string when);
      int counts [4];
      snapshot(counts);
      for (int p = 0; p < partitions; p++)
        if (counts[p] != part_model[p].drops)
          report_error($sformatf("DROP%0d reads %0d after %s, expected %0d", p, counts[p], when, part_model[p].drops));
      $display("[%0.0f ns] drop counts %0d %0d %0d %0d (%s)", $realtime, counts[0], counts[1], counts[2], counts[3],
               when);
    endtask

    static function automatic void shuffle(ref logic [31:0] records [$]);
      for (int i = records.size() - 1; i > 0; i--) begin
        int          j = random_range(0, i);
        logic [31:0] swap = records[i];
        records[i] = records[j];
        records[j] = swap;
      end
    endfunction

    // Queue a pass whose lines hold one entry less, as many and one more than the threshold, where a window can
    // hold such lines
    static function automatic void queue_threshold_pass(input int part, input bit colmajor);
      int          limit = threshold[colmajor];
      int          lengths [$] = '{limit - 1, limit, limit + 1, random_range(1, 12)};
      logic [31:0] records [$];
      bit          taken [logic [31:0]];

      if (limit > WINDOW_BUCKET_MAX / 2)
        lengths = '{WINDOW_BUCKET_MAX / 2, random_range(1, 12)};

      do begin
        records.delete();
        taken.delete();
        foreach (lengths[i]) begin
          logic [31:0] line = random_record(part);
          int          length = 0;
          while (length < lengths[i]) begin
            logic [31:0] record = line_record(line, colmajor);
            if (!taken.exists(record)) begin
              taken[record] = 1;
              records.push_back(record);
              length++;
            end
          end
        end
        repeat (records.size() / 8)
          records.push_back(records[random_range(0, records.size() - 1)]);
      end while (!fits(part, records));

      shuffle(records);
      foreach (records[i])
        queue_beat(part, records[i], i == records.size() - 1, colmajor, 0);
    endfunction

    // Stop offering at once, between edges, and leave any pass open
    static task automatic stop_traffic();
      @(posedge core_clk);
      #1.5;
      for (int p = 0; p < partitions; p++) begin
        offer[p].delete();
        fail_valid[p] = 0;
      end
    endtask

    static task automatic drain(input int timeout_cycles, input string what);
      longint start = cycle;
      while (!all_drained()) begin
        if (cycle - start > timeout_cycles) begin
          for (int p = 0; p < partitions; p++)
            $display("  part %0d: %0d beats to offer, %0d passes closed, %0d entries of an open pass left", p,
                     offer[p].size(), part_model[p].closed.size(), leaving[p].size());
          report_error($sformatf("%s did not drain within %0d cycles", what, timeout_cycles));
          return;
        end
        @(posedge core_clk);
      end
      repeat (4) @(posedge core_clk);
      $display("[%0.0f ns] %s drained: %0d passes checked (%0d exact, %0d partial, %0d empty), %0d entries", $realtime,
               what, passes_checked, passes_exact, passes_partial, empty_entries, entries_taken);
    endtask

    static task automatic wait_ready();
      while (!core_rst_n || edges_after_release < 8)
        @(posedge core_clk);
    endtask

    // Power-up with both resets
    static task automatic start_up();
      core_rst_n = 0;
      ring_rst_n = 0;
      #(4 * ring_period);
      @(posedge ring_clk);
      #3 ring_rst_n = 1;
      repeat (3) @(posedge core_clk);
      #2 core_rst_n = 1;
      wait_ready();
      repeat (4) @(posedge ring_clk);
      ring_idle_random = 1;
    endtask

    // Short exact passes on every partition, checked against the model
    static task automatic exact_passes(input int passes, input string what);
      bit saved = require_exact;
      require_exact = 1;
      for (int i = 0; i < passes; i++)
        for (int p = 0; p < partitions; p++)
          if (i % 2 == 0)
            queue_threshold_pass(p, random_word() % 2);
          else
            queue_pass(p, short_recipe(random_word() % 2));
      drain(20000, what);
      require_exact = saved;
    endtask

    // Sustained load on all four partitions, measured at the output
    static task automatic run_workload();
      recipe_t recipe;
      real     rate;

      start_up();
      watchdog_cycles = 80000;
      ll_ready_percent = 100;
      for (int i = 0; i < 4; i++)
        for (int p = 0; p < partitions; p++) begin
          recipe.records = 3000;
          recipe.colmajor = (i + p) % 2;
          recipe.duplicate_percent = 10;
          recipe.foreign_percent = 0;
          recipe.hot_lines = 16;
          recipe.hot_percent = 15;
          recipe.gap_percent = 0;
          recipe.close_by_last = 1;
          queue_pass(p, recipe);
        end
      $display("[%0.0f ns] workload: 4 passes of 3000 records queued on every partition", $realtime);

      // Let the queues fill, then count entries over 10,000 cycles
      while (entries_taken == 0)
        @(posedge core_clk);
      repeat (1500) @(posedge core_clk);
      #0.5;
      measure_from = cycle;
      measure_to = cycle + 10000;
      $display("FIGURE workload_start_ns %0d", $realtime);
      while (cycle < measure_to)
        @(posedge core_clk);
      #0.5;
      $display("FIGURE workload_end_ns %0d", $realtime);
      for (int p = 0; p < partitions; p++)
        if (offer[p].size() == 0)
          report_error($sformatf("partition %0d ran out of records inside the measured window", p));
      rate = real'(measured_entries) / 10000.0;
      $display("[%0.0f ns] %0d entries left in 10000 cycles (lane 0 %0d, lane 1 %0d), records taken %0d %0d %0d %0d",
               $realtime, measured_entries, measured_lane[0], measured_lane[1], measured_records[0],
               measured_records[1], measured_records[2], measured_records[3]);
      $display("FIGURE ll_entries_per_cycle %0.4f", rate);
      drain(60000, "workload");
    endtask

    // MBIST entered from traffic through a core reset
    static task automatic run_mbist();
      int     waiting [4];
      longint done_edge;

      start_up();
      watchdog_cycles = 40000;
      ll_ready_percent = 90;
      for (int i = 0; i < 3; i++)
        for (int p = 0; p < partitions; p++)
          queue_pass(p, short_recipe(i % 2));

      // Leave the lists before the session unchecked when they pass through faulty macros
      discard_entries = faulty_macros != 0;
      repeat (150) @(posedge core_clk);

      // Enter MBIST mode in core reset
      $display("[%0.0f ns] core reset in traffic, mbist_mode set in reset", $realtime);
      @(posedge core_clk);
      #2;
      core_reset_assert();
      discard_entries = 0;
      repeat (2) @(posedge core_clk);
      #2 mbist_mode = 1;
      repeat (2) @(posedge core_clk);
      #2 core_rst_n = 1;

      // Offer records all through the session
      for (int p = 0; p < partitions; p++) begin
        queue_pass(p, short_recipe(0));
        waiting[p] = offer[p].size();
      end

      // Count from the controller start, 5 edges after the release
      wait_mbist_done(done_edge);
      if (done_edge < 0)
        return;
      $display("FIGURE mbist_cycles %0d", done_edge - 5);
      for (int p = 0; p < partitions; p++)
        if (offer[p].size() != waiting[p])
          report_error($sformatf("fail%0d took %0d records in MBIST mode", p, waiting[p] - offer[p].size()));

      // Assert the core reset before the first edge after mbist_done, since the ring already holds the results
      core_reset_assert();
      status_mbist = (faulty_macros != 0) ? 8'h0C : 8'h04;
      check_mbist_results("in the core reset right after mbist_done");

      // Start a second session and read the cleared results while it runs
      repeat (3) @(posedge core_clk);
      #2 core_rst_n = 1;
      $display("[%0.0f ns] second MBIST session", $realtime);
      for (int p = 0; p < partitions; p++) begin
        queue_pass(p, short_recipe(1));
        waiting[p] = offer[p].size();
      end
      repeat (200) @(posedge core_clk);
      status_mbist = 8'h00;
      check_mbist_results("while the second session runs");
      wait_mbist_done(done_edge);
      if (done_edge < 0)
        return;
      for (int p = 0; p < partitions; p++)
        if (offer[p].size() != waiting[p])
          report_error($sformatf("fail%0d took %0d records in the second session", p, waiting[p] - offer[p].size()));

      // Check that done and fail hold, and read the second result on the ring
      repeat (40) @(posedge core_clk);
      #0.5;
      if (!done_sample)
        report_error("mbist_done fell before core reset");
      if (fail_sample != (faulty_macros != 0))
        report_error("mbist_fail changed before core reset");
      status_mbist = (faulty_macros != 0) ? 8'h0C : 8'h04;
      check_mbist_results("after the second session");

      // Leave MBIST mode in core reset and check a pass
      @(posedge core_clk);
      #2;
      core_reset_assert();
      repeat (2) @(posedge core_clk);
      #2 mbist_mode = 0;
      repeat (2) @(posedge core_clk);
      #2 core_rst_n = 1;
      wait_ready();
      check_mbist_results("after the core reset that ends MBIST");
      if (faulty_macros == 0)
        exact_passes(3, "passes after MBIST");
      else
        passes_around_faults(3, "passes clear of the faulty macros");
    endtask

    // MBIST sessions with a faulty macro, each cut by a core reset at one core edge from 44 edges before the
    // edge of mbist_done that a whole session gives to 4 edges after it. After each cut MBIST_LO, MBIST_HI and
    // STATUS must give either cleared results or the session's, and the session's once mbist_done has risen.
    // A whole session ahead of the cuts also times the ring's capture after a ring reset alone.
    static task automatic run_mbist_cut();
      longint reference;
      longint done_edge;
      int     cleared = 0;
      int     held = 0;
      int     after_done = 0;

      start_up();
      passes_skipped = 1;
      if (faulty_macros == 0)
        report_error("the mbist_cut run needs a faulty macro (+sram_fault)");
      watchdog_cycles = 800000;
      mbist_session(-1, reference);
      if (reference < 0)
        return;
      ring_capture_after_reset();
      for (longint cut = reference - 44; cut <= reference + 4; cut++) begin
        mbist_session(cut, done_edge);
        if (done_edge >= 0)
          after_done++;
        if (status_mbist == 8'h00)
          cleared++;
        else
          held++;
      end
      $display("[%0.0f ns] %0d cut sessions around mbist_done at edge %0d: %0d left cleared, %0d holding %s, %0d %s",
               $realtime, cleared + held, reference, cleared, held, "the session's results", after_done,
               "cut after mbist_done");
      $display("FIGURE mbist_cut_sessions %0d", cleared + held);
      if (cleared == 0 || held == 0)
        report_error("the cuts gave only one outcome, so they did not reach both sides of the capture");
    endtask

    // One MBIST session from a core reset, cut by another core reset asserted 1 ns after the core edge whose
    // number after the release is cut (none for -1, which waits for mbist_done). The results are read on the
    // ring after the core leaves MBIST mode, and status_mbist keeps the outcome read.
    static task automatic mbist_session(input longint cut, output longint done_edge);
      logic [7:0] status;
      logic [7:0] low;
      logic [7:0] high;
      logic [11:0] results;

      repeat (random_range(0, 4)) @(posedge core_clk);
      #2;
      core_reset_assert();
      repeat (2) @(posedge core_clk);
      #2 mbist_mode = 1;
      repeat (2) @(posedge core_clk);
      #2 core_rst_n = 1;
      done_edge = -1;
      if (cut < 0) begin
        wait_mbist_done(done_edge);
        if (done_edge < 0)
          return;
        @(posedge core_clk);
      end else begin
        while (edges_after_release < cut) begin
          @(posedge core_clk);
          #0.5;
          if (mbist_done && done_edge < 0)
            done_edge = edges_after_release;
        end
      end
      #0.5;
      core_reset_assert();
      repeat (2) @(posedge core_clk);
      #2 mbist_mode = 0;
      repeat (2) @(posedge core_clk);
      #2 core_rst_n = 1;
      wait_ready();

      // Either cleared or the session's results, and the session's once mbist_done has risen
      ring_read(RING_STATUS, status);
      ring_read(RING_MBIST_LO, low);
      ring_read(RING_MBIST_HI, high);
      results = {high[3:0], low};
      if (status == 8'h0C && results == faulty_macros && high[7:4] == 4'h0)
        status_mbist = 8'h0C;
      else if (status == 8'h00 && results == 12'h000 && high[7:4] == 4'h0 && done_edge < 0)
        status_mbist = 8'h00;
      else
        report_error($sformatf("%s %0d: STATUS %02h, MBIST_HI %02h, MBIST_LO %02h, expected %s%s",
                               cut < 0 ? "whole session, core reset at edge" : "session cut at edge",
                               cut < 0 ? done_edge + 1 : cut, status, high, low,
                               done_edge < 0 ? "00, 00, 00 or " : "", $sformatf("0C, %02h, %02h", {4'h0,
                               faulty_macros[11:8]}, faulty_macros[7:0])));
      if (cut < 0)
        $display("[%0.0f ns] whole session: mbist_done at edge %0d, STATUS %02h", $realtime, done_edge, status);
    endtask

    // Reset the ring alone while mbist_done stands, and count the ring_clk edges after the release until STATUS
    // holds the results again. The results stand on the ring within 7 ring_clk edges of the release.
    static task automatic ring_capture_after_reset();
      logic [7:0] status;
      longint     release_edge;
      longint     read_edge;
      int         tag;
      bit         lost;

      // Back into a whole session, which leaves mbist_done standing
      repeat (random_range(0, 4)) @(posedge core_clk);
      #2;
      core_reset_assert();
      repeat (2) @(posedge core_clk);
      #2 mbist_mode = 1;
      repeat (2) @(posedge core_clk);
      #2 core_rst_n = 1;
      begin
        longint done_edge;
        wait_mbist_done(done_edge);
        if (done_edge < 0)
          return;
      end
      @(posedge ring_clk);
      #1;
      ring_reset_assert();
      #(3 * ring_period);
      @(posedge ring_clk);
      #2.5;
      ring_rst_n = 1;
      release_edge = ring_edge;
      repeat (ring_release_edges) @(posedge ring_clk);
      #0.5;
      status = 8'h00;
      while (status != 8'h0C && ring_edge < release_edge + 40) begin
        tag = ring_issue(0, RING_STATUS, 8'(random_word()));
        ring_wait(tag, status, lost);
        read_edge = ring_capture[tag];
      end
      $display("[%0.0f ns] STATUS %02h read by the frame that the ring takes %0d ring_clk edges after the release",
               $realtime, status, read_edge - release_edge);
      if (status != 8'h0C)
        report_error("the ring did not capture the results again after a ring reset alone");
      core_reset_assert();
      repeat (2) @(posedge core_clk);
      #2 mbist_mode = 0;
      repeat (2) @(posedge core_clk);
      #2 core_rst_n = 1;
      wait_ready();
    endtask

    // Wait for mbist_done and check mbist_fail with it. The edge is counted from the core release.
    static task automatic wait_mbist_done(output longint done_edge);
      done_edge = -1;
      while (done_edge < 0) begin
        @(negedge core_clk);
        #0.5;
        if (mbist_done)
          done_edge = edges_after_release;
        else if (edges_after_release > 25000) begin
          report_error("mbist_done did not rise within 25000 cycles");
          return;
        end
      end
      $display("[%0.0f ns] mbist_done after %0d edges", $realtime, done_edge);
      if (mbist_fail != (faulty_macros != 0))
        report_error($sformatf("mbist_fail is %0d at mbist_done with faults in macros %03h", mbist_fail,
                               faulty_macros));
    endtask

    // Read the MBIST results
    static task automatic check_mbist_results(input string when);
      logic [11:0] expected = status_mbist[2] ? faulty_macros : 12'h000;
      ring_expect(RING_MBIST_LO, expected[7:0], {"MBIST_LO ", when});
      ring_expect(RING_MBIST_HI, {4'h0, expected[11:8]}, {"MBIST_HI ", when});
      ring_expect(RING_STATUS, status_mbist, {"STATUS ", when});
    endtask

    // Exact passes on the partitions whose tables and line-list buffer are sound, without spills when a spill
    // macro is faulty
    static task automatic passes_around_faults(input int passes, input string what);
      bit saved = require_exact;
      int used = 0;

      require_exact = 1;
      for (int p = 0; p < partitions; p++)
        if (faulty_macros[2 * p +: 2] == 0 && !faulty_macros[10 + p / 2]) begin
          used++;
          for (int i = 0; i < passes; i++)
            if (faulty_macros[9:8] == 0)
              queue_pass(p, short_recipe(i % 2));
            else
              queue_unspilled_pass(p, i % 2);
        end
      if (used == 0) begin
        $display("[%0.0f ns] every partition passes through a faulty macro, so no pass follows MBIST", $realtime);
        passes_skipped = 1;
      end
      drain(20000, what);
      require_exact = saved;
    endtask

    // Queue a pass in which no bucket fills, so that nothing spills
    static function automatic void queue_unspilled_pass(input int part, input bit colmajor);
      logic [31:0] records [$];
      logic [31:0] hot = random_record(part);
      int          load [BUCKETS];
      int          count = random_range(10, 60);

      foreach (load[bucket])
        load[bucket] = 0;
      while (records.size() < count) begin
        logic [31:0] record = random_record(part);
        if (chance(30))
          record = line_record(hot, colmajor);
        else if (records.size() > 0 && chance(10))
          record = records[random_range(0, records.size() - 1)];
        if (load[bucket_of(record)] < BUCKET_DEPTH - 1) begin
          load[bucket_of(record)]++;
          records.push_back(record);
        end
      end
      foreach (records[i])
        queue_beat(part, records[i], i == records.size() - 1, colmajor, chance(10) ? random_range(1, 6) : 0);
    endfunction

    // Time the refills of one partition on the line-list port. A pass spills one run from each of several
    // low buckets and leaves its other records in higher buckets, so head 1 alone feeds the merge, one run
    // after another. Head 1 requests a run when the last word of the run before is written into its FIFO,
    // through its request register and the partition's output register (edge 1). The first entries of two
    // runs therefore leave the line-list port the refill latency plus 4 cycles apart: the 3 later words of
    // the run before, and the head's request register.
    // Without contention holds by construction, in the three places where the RTL can hold a refill back.
    // No other partition takes records, so no other write or read meets the refill at its bank. The
    // fillers end the pass at least 80 edges after the last spilled bucket fills, while a write beat is
    // granted within 50 edges even behind a full link queue, so every slot's written flag is set when
    // the link samples it. A run is requested only once the run before has returned its last word, so
    // the link's refill register is free.
    static task automatic time_refills(input int part, input int runs, input int fillers);
      logic [31:0] order [$];
      int          load [BUCKETS];
      int          saved_ready = ll_ready_percent;
      bit          saved_exact = require_exact;

      // Spilled buckets below 16, fillers above
      for (int bucket = 0; bucket < BUCKETS / 2; bucket++)
        order.push_back(bucket);
      shuffle(order);
      order = order[0:runs - 1];
      order.sort();
      foreach (order[i])
        for (int j = 0; j < BUCKET_DEPTH; j++)
          queue_beat(part, {part[1:0], order[i][4:0], 25'(random_word())}, 0, 0, 0);
      foreach (load[bucket])
        load[bucket] = 0;
      for (int i = 0; i < fillers; i++) begin
        int bucket;
        do
          bucket = random_range(BUCKETS / 2, BUCKETS - 1);
        while (load[bucket] >= BUCKET_DEPTH - 1);
        load[bucket]++;
        queue_beat(part, {part[1:0], 5'(bucket), 25'(random_word())}, i == fillers - 1, 0, 0);
      end

      // Note the first entry of every bucket on the port
      foreach (first_out[bucket])
        first_out[bucket] = -1;
      timed_part = part;
      ll_ready_percent = 100;
      require_exact = 1;
      drain(5000, $sformatf("%0d spilled runs on partition %0d", runs, part));
      timed_part = -1;
      ll_ready_percent = saved_ready;
      require_exact = saved_exact;

      for (int i = 1; i < runs; i++) begin
        int latency = int'(first_out[order[i]] - first_out[order[i - 1]]) - 4;
        if (first_out[order[i]] < 0 || first_out[order[i - 1]] < 0) begin
          report_error($sformatf("no entry of bucket %0d or %0d of partition %0d left", order[i - 1], order[i], part));
          return;
        end
        refills_timed++;
        if (latency > refill_worst)
          refill_worst = latency;
        if (latency > refill_bound)
          report_error($sformatf("refill of run %0d of partition %0d (bucket %0d) took %0d cycles, limit %0d", i + 1,
                                 part, order[i], latency, refill_bound));
      end
      $display("[%0.0f ns] %0d refills of partition %0d timed, worst so far %0d cycles", $realtime, runs - 1, part,
               refill_worst);
    endtask

    // Time a refill from slot 63, which the allocator hands out only while the slots below it are held.
    // After a core reset the eight tokens are slots 0, 255, 1, 254, 2, 253, 3 and 252, granted to partitions
    // 1, 2, 3, 0, 1, 2, 3 and 0, and every later grant that does not follow another one takes the lowest free
    // slot. Partition 1 spills 59 runs into an open pass, which holds slots 0 to 62. The first spill of
    // partition 0 then draws slot 63, and its third spill, which the timing covers, spends it.
    static task automatic refill_from_slot_63(input int fillers);
      $display("[%0.0f ns] core reset ahead of a refill from slot 63", $realtime);
      @(posedge core_clk);
      #2;
      core_reset_assert();
      repeat (3) @(posedge core_clk);
      #2 core_rst_n = 1;
      wait_ready();

      for (int i = 0; i < 59; i++)
        for (int j = 0; j < BUCKET_DEPTH; j++)
          queue_beat(1, {2'd1, 5'(i % BUCKETS), 25'(random_word())}, 0, 0, 0);
      while (offer[1].size() > 0)
        @(posedge core_clk);
      repeat (300) @(posedge core_clk);
      time_refills(0, 5, fillers);

      close_open_passes();
      drain(20000, "59 runs held in slots 0 to 62");
    endtask

    // Dead word line and hot bank in every partition
    static task automatic run_hotbank();
      logic [31:0] records [$];

      start_up();
      ll_ready_percent = 90;
      for (int p = 0; p < partitions; p++) begin
        int site = random_range(0, 3);
        int bank = random_range(0, 15);
        int row = random_range(0, 16383);
        int hot_bank = (bank + 2 * random_range(1, 7)) % 16;
        records.delete();

        // Collect the dead word line, a hot bank and a background
        for (int column = 0; column < 128; column++)
          for (int dq = 0; dq < 8; dq++)
            records.push_back(make_record(p, site, bank, row, column, dq));
        for (int i = 0; i < 300; i++)
          records.push_back(make_record(p, site, hot_bank, random_range(0, 23), random_range(0, 127),
                                        random_range(0, 7)));
        for (int i = 0; i < 150; i++)
          records.push_back(random_record(p));
        for (int i = 0; i < 80; i++)
          records.push_back(records[random_range(0, records.size() - 1)]);

        // Shuffle and queue as one row-major pass
        shuffle(records);
        foreach (records[i])
          queue_beat(p, records[i], i == records.size() - 1, 0, 0);
        $display("[%0.0f ns] part %0d: dead word line site %0d bank %0d row %0d, hot bank %0d, %0d records", $realtime,
                 p, 4 * p + site, bank, row, hot_bank, records.size());
      end
      drain(80000, "hot passes");
      if (passes_partial != 4)
        report_error($sformatf("%0d of 4 hot passes are marked partial", passes_partial));

      // A following pass is whole again
      exact_passes(2, "passes after the hot pass");

      // Three runs in every bucket of one half of the table, one partition at a time
      for (int p = 0; p < partitions; p++)
        for (int half = 0; half < 2; half++) begin
          queue_three_run_pass(p, 16 * half, p % 2);
          drain(8000, $sformatf("three runs in buckets %0d to %0d of partition %0d", 16 * half, 16 * half + 15, p));
        end
      if (passes_partial != 4)
        report_error($sformatf("%0d passes are marked partial, expected only the 4 hot passes", passes_partial));

      measure_dead_line_rate();
      measure_hot_bucket_rate(250, "hot_bucket_quarter");
      measure_hot_bucket_rate(100, "hot_bucket_tenth");

      // Three measurements at the duplicate share just inside the stated bound, each with new records
      for (int i = 1; i <= 3; i++)
        measure_hot_bucket_rate(HOT_BUCKET_EDGE_PERMILLE, $sformatf("hot_bucket_edge_%0d", i));
    endtask

    // The hot bucket measurement alone, for a probe of the bound that the specification states:
    // +repeat_permille sets the repeats in 1000 records and +measurements the count, each from a core reset
    // with new records
    static task automatic run_hot_bucket();
      int repeat_permille = HOT_BUCKET_EDGE_PERMILLE;
      int measurements = 1;

      void'($value$plusargs("repeat_permille=%d", repeat_permille));
      void'($value$plusargs("measurements=%d", measurements));
      start_up();
      passes_skipped = 1;
      for (int i = 1; i <= measurements; i++)
        measure_hot_bucket_rate(repeat_permille, $sformatf("hot_bucket_edge_%0d", i));
    endtask

    // Measure output rate on dead word lines
    static task automatic measure_dead_line_rate();
      localparam int WINDOW = 6000;
      longint first_entries;
      real    rate;

      ll_ready_percent = 100;
      for (int p = 0; p < partitions; p++)
        for (int pass = 0; pass < 8; pass++)
          queue_dead_line_pass(p);
      $display("[%0.0f ns] 8 dead word line passes queued on every partition", $realtime);

      // Let the queues fill, then count entries over the window
      first_entries = entries_taken;
      while (entries_taken == first_entries)
        @(posedge core_clk);
      repeat (500) @(posedge core_clk);
      #0.5;
      measured_entries = 0;
      measured_lane = '{0, 0};
      measure_from = cycle;
      measure_to = cycle + WINDOW;
      while (cycle < measure_to)
        @(posedge core_clk);
      #0.5;
      for (int p = 0; p < partitions; p++)
        if (offer[p].size() == 0)
          report_error($sformatf("partition %0d ran out of dead word line records inside the measured window", p));
      rate = real'(measured_entries) / real'(WINDOW);
      $display("[%0.0f ns] %0d entries left in %0d cycles (lane 0 %0d, lane 1 %0d), records taken %0d %0d %0d %0d",
               $realtime, measured_entries, WINDOW, measured_lane[0], measured_lane[1], measured_records[0],
               measured_records[1], measured_records[2], measured_records[3]);
      $display("FIGURE hotbank_entries_per_cycle %0.4f", rate);

      // Cut the rest and close the open passes
      stop_traffic();
      close_open_passes();
      drain(120000, "dead word line passes");
    endtask

    // Queue one row-major pass of a whole word line, all columns and DQs of one bank, with a quarter duplicates
    static function automatic void queue_dead_line_pass(input int part);
      logic [31:0] records [$];
      int          site = random_range(0, 3);
      int          bank = random_range(0, 15);
      int          row = random_range(0, 16383);

      for (int column = 0; column < 128; column++)
        for (int dq = 0; dq < 8; dq++)
          records.push_back(make_record(part, site, bank, row, column, dq));
      repeat (records.size() / 3)
        records.push_back(records[random_range(0, records.size() - 1)]);
      shuffle(records);
      foreach (records[i])
        queue_beat(part, records[i], i == records.size() - 1, 0, 0);
    endfunction

    // Measure output rate on one hot bucket in every partition, from a core reset. A repeat copies one of the
    // 8 records sent just before it, so that it falls in the same window and is dropped there.
    static task automatic measure_hot_bucket_rate(input int repeat_permille, input string name);
      localparam int SETTLE = 4000;
      localparam int WINDOW = 8000;
      real rate;
      real share;
      int  records;

      $display("[%0.0f ns] core reset ahead of a hot bucket, %0d repeats in 1000", $realtime, repeat_permille);
      @(posedge core_clk);
      #2;
      core_reset_assert();
      repeat (3) @(posedge core_clk);
      ll_ready_percent = 100;
      for (int p = 0; p < partitions; p++)
        queue_hot_bucket_pass(p, repeat_permille);
      #2 core_rst_n = 1;

      // Count entries over the window, from a fixed time after the release
      measured_entries = 0;
      measured_lane = '{0, 0};
      measured_records = '{0, 0, 0, 0};
      measure_from = cycle + SETTLE;
      measure_to = measure_from + WINDOW;
      while (cycle < measure_to)
        @(posedge core_clk);
      #0.5;
      for (int p = 0; p < partitions; p++)
        if (offer[p].size() == 0)
          report_error($sformatf("partition %0d ran out of hot bucket records inside the measured window", p));
      rate = real'(measured_entries) / real'(WINDOW);
      records = measured_records[0] + measured_records[1] + measured_records[2] + measured_records[3];
      share = (records > 0) ? 1.0 - real'(measured_entries) / real'(records) : 1.0;
      $display("[%0.0f ns] %0d entries left in %0d cycles (lane 0 %0d, lane 1 %0d), records taken %0d %0d %0d %0d",
               $realtime, measured_entries, WINDOW, measured_lane[0], measured_lane[1], measured_records[0],
               measured_records[1], measured_records[2], measured_records[3]);
      $display("FIGURE %s_entries_per_cycle %0.4f", name, rate);
      $display("FIGURE %s_duplicate_share %0.4f", name, share);
      if (measured_entries < 2 * WINDOW)
        report_error($sformatf("hot bucket with %0d repeats in 1000 gives %0.4f entries per clock, goal 2.0",
                               repeat_permille, rate));

      // Cut the rest and close the open passes
      stop_traffic();
      close_open_passes();
      drain(20000, $sformatf("hot bucket passes, %0d repeats in 1000", repeat_permille));
    endtask

    // Queue one row-major pass of 20,000 to 40,000 records in one bucket, site and bank[3:1] fixed
    static function automatic void queue_hot_bucket_pass(input int part, input int repeat_permille);
      logic [31:0] records [$];
      int          site = random_range(0, 3);
      int          bank_high = random_range(0, 7);
      int          count = random_range(20000, 40000);

      while (records.size() < count) begin
        logic [31:0] record = {part[1:0], site[1:0], bank_high[2:0], 25'(random_word())};
        if (records.size() > 0 && int'(random_word() % 1000) < repeat_permille)
          record = records[records.size() - random_range(1, records.size() < 8 ? records.size() : 8)];
        records.push_back(record);
      end
      foreach (records[i])
        queue_beat(part, records[i], i == records.size() - 1, 0, 0);
    endfunction

    // Queue a pass that spills three runs from each of 16 buckets and leaves a few records in the table
    static function automatic void queue_three_run_pass(input int part, input int first_bucket, input bit colmajor);
      logic [31:0] records [$];
      for (int bucket = first_bucket; bucket < first_bucket + 16; bucket++)
        repeat (RUNS_PER_BUCKET * BUCKET_DEPTH + random_range(1, BUCKET_DEPTH - 1))
          records.push_back({part[1:0], 5'(bucket), 25'(random_word())});
      shuffle(records);
      foreach (records[i])
        queue_beat(part, records[i], i == records.size() - 1, colmajor, 0);
    endfunction

    // Pass end at every cycle offset of a spill burst
    static task automatic run_spill_end();
      start_up();
      require_exact = 1;
      ll_ready_percent = 95;
      for (int offset = -1; offset < 24; offset++) begin
        for (int p = 0; p < partitions; p++) begin
          int bucket = random_range(0, 31);
          int fillers = (offset >= 12) ? offset - 12 : 0;
          int gap = (offset >= 12) ? 0 : offset;

          // Background in other buckets
          for (int i = 0; i < 12; i++) begin
            logic [31:0] record = random_record(p);
            if (bucket_of(record) != bucket)
              queue_beat(p, record, 0, offset % 2, 0);
          end

          // Fill the bucket so that it spills
          for (int i = 0; i < BUCKET_DEPTH; i++)
            queue_beat(p, {p[1:0], bucket[4:0], 3'(i), 22'(random_word())}, offset < 0 && i == BUCKET_DEPTH - 1,
                       offset % 2, 0);
          if (offset < 0)
            continue;

          // Put the pass end a chosen number of cycles behind
          for (int i = 0; i < fillers; i++)
            queue_beat(p, {p[1:0], 5'((bucket + 1 + i % 8) % 32), 25'(random_word())}, 0, offset % 2, 0);
          case (offset % 3)
            0: queue_beat(p, {p[1:0], 5'((bucket + 9) % 32), 25'(random_word())}, 1, offset % 2, gap);
            1: queue_beat(p, {p[1:0], bucket[4:0], 25'(random_word())}, 1, offset % 2, gap);
            default: queue_beat(p, foreign_record(p), 1, offset % 2, gap);
          endcase
        end
      end
      $display("[%0.0f ns] 25 offsets of pass end behind a spill queued on every partition", $realtime);
      drain(40000, "spill-end passes");

      // Many buckets full on consecutive beats, one partition at a time and then all together
      for (int p = 0; p < partitions; p++) begin
        queue_burst_pass(p, BUCKETS - 4 * p, p % 2);
        drain(5000, $sformatf("burst of %0d full buckets on partition %0d", BUCKETS - 4 * p, p));
      end
      for (int p = 0; p < partitions; p++)
        queue_burst_pass(p, 12, 0);
      drain(10000, "bursts of 12 full buckets on every partition");

      // Pass end on the beat that fills the lowest bucket last, so that its refill follows its own write beats
      // while the spill banks are loaded from all four partitions
      for (int i = 0; i < 6; i++) begin
        for (int p = 0; p < partitions; p++)
          queue_racing_pass(p, random_range(6, 16), i % 2);
        drain(10000, "pass ends on the last spill of every partition");
      end

      slot_exhaustion();

      // Slot 63 at both parities of the edge count from its last write to its refill
      refill_from_slot_63(80);
      refill_from_slot_63(81);
    endtask

    // Windows that close early for want of a slot. With ll_ready low no window drains past the output buffers,
    // so spilled runs keep their slots. Partition 0 takes two passes of three runs in every bucket, and then
    // the other three take the same at once, which together need more slots than the buffer has.
    static task automatic slot_exhaustion();
      int partial_before = passes_partial;
      int checked_before = passes_checked;

      require_exact = 0;
      ll_ready_percent = 0;
      for (int pass = 0; pass < 2; pass++)
        queue_full_table_pass(0, pass);
      $display("[%0.0f ns] two passes of 96 runs on partition 0 with ll_ready low", $realtime);
      wait_for_stall(0, 1);

      for (int p = 1; p < partitions; p++)
        for (int pass = 0; pass < 2; pass++)
          queue_full_table_pass(p, pass);
      $display("[%0.0f ns] two passes of 96 runs on partitions 1 to 3 with ll_ready low", $realtime);
      wait_for_stall(1, partitions);

      ll_ready_percent = 95;
      drain(60000, "passes short of slots");
      if (passes_checked - checked_before != 8)
        report_error($sformatf("%0d of 8 passes short of slots were checked", passes_checked - checked_before));
      if (passes_partial == partial_before)
        report_error("no pass short of slots closed a window early");
      $display("[%0.0f ns] %0d of 8 passes short of slots left as partial lists", $realtime,
               passes_partial - partial_before);
      require_exact = 1;
    endtask

    // Wait for the fail ports to stall
    static task automatic wait_for_stall(input int first, input int last);
      int     quiet = 0;
      longint start = cycle;
      while (quiet < 400 && cycle - start < 20000) begin
        bit moving = 0;
        @(posedge core_clk);
        #0.5;
        for (int p = first; p < last; p++)
          moving |= took[p] || (offer[p].size() > 0 && ready_sample[p]);
        quiet = moving ? 0 : quiet + 1;
      end
      for (int p = first; p < last; p++)
        $display("[%0.0f ns] part %0d: %0d beats still to offer after %0d cycles", $realtime, p, offer[p].size(),
                 cycle - start);
    endtask

    // Queue a pass of distinct records that fills every bucket three times and leaves a few in the table, so
    // that no bucket alone can close a window early
    static function automatic void queue_full_table_pass(input int part, input bit colmajor);
      logic [31:0] records [$];
      bit          taken [logic [31:0]];

      for (int bucket = 0; bucket < BUCKETS; bucket++) begin
        int count = RUNS_PER_BUCKET * BUCKET_DEPTH + random_range(1, BUCKET_DEPTH - 1);
        while (count > 0) begin
          logic [31:0] record = {part[1:0], 5'(bucket), 25'(random_word())};
          if (colmajor)
            record = key_to_record(record, 1);
          if (!taken.exists(record)) begin
            taken[record] = 1;
            records.push_back(record);
            count--;
          end
        end
      end
      shuffle(records);
      foreach (records[i])
        queue_beat(part, records[i], i == records.size() - 1, colmajor, 0);
    endfunction

    // Queue a pass that fills many buckets on consecutive beats, highest bucket first, and ends on the beat
    // that fills the lowest one
    static function automatic void queue_racing_pass(input int part, input int buckets, input bit colmajor);
      logic [31:0] order [$];
      logic [31:0] records [$];

      for (int bucket = 0; bucket < BUCKETS; bucket++)
        order.push_back(bucket);
      shuffle(order);
      order = order[0:buckets - 1];
      order.rsort();
      foreach (order[i])
        repeat (BUCKET_DEPTH - 1)
          records.push_back({part[1:0], order[i][4:0], 25'(random_word())});
      shuffle(records);
      foreach (records[i])
        queue_beat(part, records[i], 0, colmajor, 0);
      foreach (order[i])
        queue_beat(part, {part[1:0], order[i][4:0], 25'(random_word())}, i == buckets - 1, colmajor, 0);
    endfunction

    // Queue a pass that brings many buckets to one record short of full and then fills them on consecutive
    // beats, so that the spill queue holds most of them at once. One more record for each bucket follows,
    // which waits for ever behind a bucket that the queue lost.
    static function automatic void queue_burst_pass(input int part, input int buckets, input bit colmajor);
      logic [31:0] order [$];
      logic [31:0] records [$];
      logic [31:0] tail [$];

      for (int bucket = 0; bucket < BUCKETS; bucket++)
        order.push_back(bucket);
      shuffle(order);
      for (int i = 0; i < buckets; i++)
        repeat (BUCKET_DEPTH - 1)
          records.push_back({part[1:0], order[i][4:0], 25'(random_word())});
      shuffle(records);
      foreach (records[i])
        queue_beat(part, records[i], 0, colmajor, 0);
      for (int i = 0; i < buckets; i++) begin
        queue_beat(part, {part[1:0], order[i][4:0], 25'(random_word())}, 0, colmajor, 0);
        tail.push_back({part[1:0], order[i][4:0], 25'(random_word())});
      end
      shuffle(tail);
      foreach (tail[i])
        queue_beat(part, tail[i], i == tail.size() - 1, colmajor, 0);
    endfunction

    // Back-to-back short passes with alternating key order
    static task automatic run_passes();
      logic [7:0]  value;
      logic [15:0] sweep [$] = '{16'h0201, 16'h0503, 16'h0D10, 16'hC184};

      start_up();
      check_ring_defaults("after power-up");
      for (int address = 16; address < 128; address += 37)
        ring_read(7'(address), value);

      // Writes to read-only registers, and CONTROL without bit 0, change nothing
      ring_write(RING_CONTROL, 8'hFE);
      ring_write(RING_STATUS, 8'hFF);
      ring_write(RING_MBIST_LO, 8'hFF);
      ring_write(RING_MBIST_HI, 8'hFF);
      for (int address = 6; address < 16; address++)
        ring_write(7'(address), 8'hFF);
      repeat (16) @(posedge ring_clk);
      check_ring_defaults("after writes to read-only registers");

      ll_ready_percent = 85;
      require_exact = 1;
      for (int i = 0; i < 24; i++)
        for (int p = 0; p < partitions; p++) begin
          recipe_t recipe = short_recipe(i % 2);
          recipe.gap_percent = 0;
          recipe.close_by_last = (i % 4 != 1);
          queue_pass(p, recipe);
        end
      $display("[%0.0f ns] 24 passes with alternating key order queued on every partition", $realtime);

      // Hold the output until the queues back up into the fail ports
      ll_ready_percent = 0;
      repeat (1500) @(posedge core_clk);
      #0.5;
      for (int p = 0; p < partitions; p++)
        if (!fail_valid[p] || ready_sample[p])
          report_error($sformatf("fail%0d still takes records after 1500 cycles without ll_ready", p));
      ll_ready_percent = 85;
      drain(30000, "alternating passes");

      // One fail in both key orders with thresholds 0
      set_thresholds(0, 0);
      for (int p = 0; p < partitions; p++) begin
        logic [31:0] record = random_record(p);
        queue_beat(p, record, 1, 0, 0);
        queue_beat(p, record, 1, 1, 0);
      end
      drain(2000, "single fail in both orders");

      // Thresholds across their range
      foreach (sweep[i]) begin
        set_thresholds(sweep[i][7:0], sweep[i][15:8]);
        exact_passes(2, $sformatf("passes at thresholds %0d and %0d", sweep[i][7:0], sweep[i][15:8]));
      end
      set_thresholds(8, 8);
      exact_passes(2, "passes at threshold 8");

      // Threshold 0xFF in each key order alone, in mid-pass and in a stall
      threshold_off_alone();
      threshold_off_in_pass();
      threshold_off_in_stall(0);
      threshold_off_in_stall(1);
      set_thresholds(8, 8);
      exact_passes(2, "passes at threshold 8 after 0xFF");
    endtask

    // Foreign-site records, empty passes and drop counts
    static task automatic run_foreign();
      start_up();
      watchdog_cycles = 120000;
      ll_ready_percent = 100;
      require_exact = 1;

      // Bursts of foreign records inside passes
      for (int p = 0; p < partitions; p++)
        for (int i = 0; i < 6; i++) begin
          recipe_t recipe = short_recipe(i % 2);
          recipe.foreign_percent = 0;
          recipe.close_by_last = 0;
          queue_pass(p, recipe);
          repeat (random_range(20, 100))
            queue_beat(p, foreign_record(p), 0, i % 2, 0);
          queue_beat(p, random_record(p), 1, i % 2, 0);
        end

      // Foreign last ends a pass with records
      for (int p = 0; p < partitions; p++) begin
        recipe_t recipe = short_recipe(1);
        recipe.close_by_last = 0;
        queue_pass(p, recipe);
        queue_beat(p, foreign_record(p), 1, 1, 0);
      end

      // Foreign records only, in both orders
      for (int p = 0; p < partitions; p++) begin
        repeat (30)
          queue_beat(p, foreign_record(p), 0, 0, 0);
        queue_beat(p, foreign_record(p), 1, 0, 0);
        queue_beat(p, foreign_record(p), 1, 1, 0);
      end

      // Foreign last on a window with no record, right after a pass end
      for (int p = 0; p < partitions; p++) begin
        queue_pass(p, short_recipe(0));
        queue_beat(p, foreign_record(p), 1, 0, 0);
      end
      $display("[%0.0f ns] foreign bursts and empty passes queued on every partition", $realtime);
      drain(20000, "foreign passes");
      check_drop_counts("foreign bursts");

      // Counting carries on from the snapshot
      for (int p = 0; p < partitions; p++) begin
        repeat (p * 50 + 7)
          queue_beat(p, foreign_record(p), 0, 0, 0);
        queue_beat(p, random_record(p), 1, 0, 0);
      end
      drain(5000, "second foreign burst");
      check_drop_counts("second foreign burst");

      snapshots_in_drops();

      // Counters saturate at 0xFFFF
      for (int p = 0; p < partitions; p++) begin
        repeat (16'hFFFF + 20 - part_model[p].drops)
          queue_beat(p, foreign_record(p), 0, 0, 0);
        queue_beat(p, random_record(p), 1, 0, 0);
      end
      $display("[%0.0f ns] %0d foreign records queued on every partition", $realtime, offer[0].size());
      drain(80000, "foreign records past saturation");
      check_drop_counts("foreign records past saturation");
    endtask

    // Snapshots while foreign records arrive on all four ports in the same cycles. Each copy lies between the
    // last copy and the drops accepted before it was seen valid, and gives the same increase on every partition.
    static task automatic snapshots_in_drops();
      int counts [4];
      int previous [4];
      int start [4];
      int gap;

      snapshot(previous);
      for (int p = 0; p < partitions; p++)
        start[p] = previous[p];
      for (int i = 0; i < 1500; i++) begin
        gap = chance(30) ? random_range(1, 3) : 0;
        for (int p = 0; p < partitions; p++)
          queue_beat(p, foreign_record(p), 0, 0, gap);
      end
      lockstep_broken = 0;
      lockstep_watch = 1;
      $display("[%0.0f ns] snapshots while 1500 foreign records arrive on every partition", $realtime);
      repeat (random_range(2, 10)) @(posedge ring_node_clk);
      while (offer[0].size() > 200) begin
        snapshot(counts);
        for (int p = 0; p < partitions; p++) begin
          if (counts[p] < previous[p] || counts[p] > drops_at_valid[p])
            report_error($sformatf("DROP%0d reads %0d in traffic, outside %0d to %0d", p, counts[p], previous[p],
                                   drops_at_valid[p]));
          if (counts[p] - start[p] != counts[0] - start[0])
            report_error($sformatf("snapshot in traffic is torn: DROP%0d rose by %0d and DROP0 by %0d", p,
                                   counts[p] - start[p], counts[0] - start[0]));
          previous[p] = counts[p];
        end
        $display("[%0.0f ns] drop counts %0d %0d %0d %0d in traffic", $realtime, counts[0], counts[1], counts[2],
                 counts[3]);
        repeat (random_range(0, 7)) @(posedge ring_node_clk);
      end
      lockstep_watch = 0;
      if (lockstep_broken)
        report_error("the fail ports did not take the foreign records in the same cycles, so no copy was compared");
      for (int p = 0; p < partitions; p++)
        queue_beat(p, random_record(p), 1, 0, 0);
      drain(5000, "foreign records under snapshots");
      check_drop_counts("snapshots in traffic");
    endtask

    // Core reset alone in traffic
    static task automatic run_reset_core();
      int         tag;
      logic [7:0] value;
      logic [7:0] drop_low [4];
      longint     waited;
      longint     release_edge;
      bit         lost;

      start_up();
      set_thresholds(5, 3);
      for (int p = 0; p < partitions; p++) begin
        repeat (10 + p)
          queue_beat(p, foreign_record(p), 0, 0, 0);
        queue_beat(p, random_record(p), 1, 0, 0);
      end
      drain(2000, "foreign records before reset");
      check_drop_counts("foreign records before reset");

      // Traffic that the reset cuts
      ll_ready_percent = 80;
      for (int i = 0; i < 4; i++)
        for (int p = 0; p < partitions; p++) begin
          recipe_t recipe = short_recipe(i % 2);
          recipe.records = 200;
          queue_pass(p, recipe);
        end
      repeat (random_range(300, 800)) @(posedge core_clk);
      $display("[%0.0f ns] core reset in traffic", $realtime);
      @(posedge core_clk);
      #2;
      core_reset_assert();

      // Use the ring during the core reset
      ring_expect(RING_THRESH_ROW, 8'd5, "THRESH_ROW in core reset");
      ring_write(RING_THRESH_COL, 8'd6);
      ring_expect(RING_THRESH_COL, 8'd6, "THRESH_COL written in core reset");
      threshold = '{5, 6};
      threshold_alternative = '{5, 6};
      for (int p = 0; p < partitions; p++)
        ring_read(7'(RING_DROP_BASE + 2 * p), drop_low[p]);
      tag = ring_issue(1, RING_CONTROL, 8'h01);
      ring_wait(tag, value, lost);
      while (ring_edge < ring_capture[tag] + 14)
        @(posedge ring_clk);
      ring_read(RING_STATUS, value);
      if (!value[0])
        report_error($sformatf("STATUS reads %02h with a snapshot waiting for the core reset", value));
      for (int p = 0; p < partitions; p++)
        ring_expect(7'(RING_DROP_BASE + 2 * p), drop_low[p], "DROP_LO held in core reset");

      // Offer records and read the ring in the first cycle after the release
      for (int p = 0; p < partitions; p++) begin
        recipe_t recipe = short_recipe(p % 2);
        recipe.foreign_percent = 0;
        recipe.gap_percent = 0;
        queue_pass(p, recipe);
      end
      @(posedge ring_clk);
      #2.5;
      core_rst_n = 1;
      release_edge = ring_edge;
      tag = ring_issue(0, RING_THRESH_ROW, 8'h5A);
      ring_wait(tag, value, lost);
      if (lost || value != 8'd5)
        report_error($sformatf("THRESH_ROW read at the release gives %02h", value));
      if (ring_capture[tag] != release_edge + 2)
        report_error("ring read at the core release was not sent at the first ring edge");

      // The waiting snapshot completes with cleared counters
      waited = 0;
      value = 8'h01;
      while (value[0] && waited < 20) begin
        ring_read(RING_STATUS, value);
        waited++;
      end
      if (value != 8'h02)
        report_error($sformatf("STATUS after the core reset reads %02h, expected 02", value));
      for (int address = 8; address < 16; address++)
        ring_expect(7'(address), 8'h00, "drop count from the snapshot taken after core reset");

      // Thresholds survive and reach the builder
      ring_expect(RING_THRESH_ROW, 8'd5, "THRESH_ROW after core reset");
      require_exact = 1;
      drain(5000, "passes offered at the release");
      exact_passes(4, "passes after core reset");
      for (int p = 0; p < partitions; p++) begin
        repeat (5 * p + 3)
          queue_beat(p, foreign_record(p), 0, 1, 0);
        queue_beat(p, foreign_record(p), 1, 1, 0);
      end
      drain(2000, "foreign records after reset");
      check_drop_counts("foreign records after core reset");

      snapshots_around_reset();

      // Core resets while every partition sends runs back to back
      for (int i = 0; i < 4; i++) begin
        for (int p = 0; p < partitions; p++)
          queue_burst_pass(p, BUCKETS, i % 2);
        repeat (random_range(240, 340)) @(posedge core_clk);
        $display("[%0.0f ns] core reset while runs are sent", $realtime);
        @(posedge core_clk);
        #2;
        core_reset_assert();
        repeat (3) @(posedge core_clk);
        #2 core_rst_n = 1;
        wait_ready();
        exact_passes(1, "pass after a reset in a spill");
      end
    endtask

    // Core resets at every core edge of a snapshot, from the write to the copy. The copy must be wholly from
    // before the reset or wholly from after it, where the same drops reach all four partitions in the same cycles.
    // A long reset is read on the ring while it lasts, and a copy held by then must be the one from before it.
    static task automatic snapshots_around_reset();
      int         counts [4];
      int         counts_before [4];
      int         tag;
      int         waited;
      int         copies_before = 0;
      int         copies_after = 0;
      int         copies_in_reset = 0;
      real        phases [5] = '{0.0, 0.4, 2.0, 4.5, 7.9};
      logic [7:0] reply;
      bit         lost;
      bit         whole_before;
      bit         whole_after;
      string      outcome;

      for (int step = 0; step < 52; step++) begin
        int offset = step % 26;
        bit long_reset = step >= 26;

        // Give every partition its own count
        for (int p = 0; p < partitions; p++) begin
          repeat (20 + 7 * p + offset % 5)
            queue_beat(p, foreign_record(p), 0, 0, 0);
          queue_beat(p, foreign_record(p), 1, 0, 0);
        end
        drain(2000, "foreign records before a snapshot");
        for (int p = 0; p < partitions; p++)
          counts_before[p] = part_model[p].drops;

        // Request the snapshot and reset the core a chosen number of core edges after the write
        tag = ring_issue(1, RING_CONTROL, 8'h01);
        do begin
          @(posedge ring_clk);
          #1;
        end while (!ring_capture.exists(tag));
        repeat (offset) @(posedge core_clk);
        #(phases[offset % 5]);
        core_reset_assert();
        #(3.0 * core_period);

        // Read the ring in a long reset, once any copy taken before it would be held
        if (long_reset) begin
          while (ring_edge < ring_capture[tag] + 14)
            @(posedge ring_clk);
          ring_read(RING_STATUS, reply);
          if (reply[1]) begin
            read_drop_copy(counts);
            copies_in_reset++;
            if (counts != counts_before)
              report_error($sformatf("copy held in a core reset %0d edges after the write reads %0d %0d %0d %0d, %s",
                                     offset, counts[0], counts[1], counts[2], counts[3],
                                     "not the counts from before it"));
          end else if (reply != 8'h01) begin
            report_error($sformatf("STATUS reads %02h in a core reset %0d edges after a snapshot write", reply,
                                   offset));
          end
        end
        core_rst_n = 1;

        // Drops after the release arrive on all four ports in the same cycles
        for (int i = 0; i < 12; i++)
          for (int p = 0; p < partitions; p++)
            queue_beat(p, foreign_record(p), i == 11, 0, 0);
        lockstep_broken = 0;
        lockstep_watch = 1;

        // Wait for the copy
        ring_wait(tag, reply, lost);
        waited = 0;
        reply = 8'h01;
        while (reply[0] && waited < 40) begin
          ring_read(RING_STATUS, reply);
          waited++;
        end
        if (reply != 8'h02)
          report_error($sformatf("STATUS reads %02h after a core reset %0d edges into a snapshot", reply, offset));
        for (int p = 0; p < partitions; p++)
          drops_at_valid[p] = part_model[p].drops;
        read_drop_copy(counts);

        // Compare with the counts before the reset and with those after it
        whole_before = 1;
        whole_after = 1;
        for (int p = 0; p < partitions; p++) begin
          whole_before &= counts[p] == counts_before[p];
          whole_after &= counts[p] == counts[0] && counts[p] <= drops_at_valid[p];
        end
        outcome = "torn";
        if (whole_after)
          outcome = "after the reset";
        if (whole_before)
          outcome = "before the reset";
        $display("[%0.0f ns] %s core reset %0d core edges after the snapshot write: copy %0d %0d %0d %0d, %s",
                 $realtime, long_reset ? "long" : "short", offset, counts[0], counts[1], counts[2], counts[3],
                 outcome);
        if (whole_before)
          copies_before++;
        else if (whole_after)
          copies_after++;
        else
          report_error($sformatf("snapshot torn by a core reset %0d edges after the write: %0d %0d %0d %0d, %s",
                                 offset, counts[0], counts[1], counts[2], counts[3],
                                 $sformatf("counts before it %0d %0d %0d %0d", counts_before[0], counts_before[1],
                                           counts_before[2], counts_before[3])));
        drain(2000, "foreign records after the reset");
        lockstep_watch = 0;
        if (lockstep_broken)
          report_error("the fail ports did not take the drops after the reset in the same cycles");
      end
      $display("[%0.0f ns] snapshots around a core reset: %0d copies from before it (%0d held in the reset), %0d %s",
               $realtime, copies_before, copies_in_reset, copies_after, "from after it");
      if (copies_before == 0 || copies_after == 0 || copies_in_reset == 0)
        report_error("the resets did not fall on both sides of the copy");
    endtask

    // Read the four drop counters of the last copy
    static task automatic read_drop_copy(output int counts [4]);
      logic [7:0] low;
      logic [7:0] high;
      for (int p = 0; p < partitions; p++) begin
        ring_read(7'(RING_DROP_BASE + 2 * p), low);
        ring_read(7'(RING_DROP_BASE + 2 * p + 1), high);
        counts[p] = int'({high, low});
      end
    endtask

    // Ring reset alone in traffic and in the middle of a frame
    static task automatic run_reset_ring();
      int         tag;
      int         spare;
      logic [7:0] value;
      longint     release_edge;
      bit         lost;

      start_up();
      set_thresholds(4, 6);
      check_drop_counts("power-up");

      // Core traffic that runs through the ring reset
      require_exact = 1;
      ll_ready_percent = 80;
      for (int i = 0; i < 12; i++)
        for (int p = 0; p < partitions; p++)
          queue_pass(p, short_recipe(i % 2));
      repeat (200) @(posedge core_clk);

      // Reset between the header and the data byte of a write
      threshold_alternative = '{8, 8};
      tag = ring_issue(1, RING_THRESH_ROW, 8'd2);
      spare = ring_issue(0, RING_THRESH_COL, 8'h33);
      do begin
        @(posedge ring_clk);
        #1;
      end while (!(ring_previous.tag == tag && ring_previous.frame));
      $display("[%0.0f ns] ring reset between header and data", $realtime);
      ring_reset_assert();
      #1;
      if (ring_out_frame || ring_out_data != 0)
        report_error("ring output not cleared at once by ring reset");

      // Frames in the reset are ignored
      spare = ring_issue(1, RING_THRESH_COL, 8'd1);
      #(3 * ring_period);
      while (ring_waiting.size() > 0)
        @(posedge ring_clk);
      @(posedge ring_clk);
      #2.5;
      ring_rst_n = 1;
      release_edge = ring_edge;
      repeat (ring_release_edges) @(posedge ring_clk);
      #0.5;
      tag = ring_issue(0, RING_THRESH_ROW, 8'hC3);
      ring_wait(tag, value, lost);
      if (lost || value != THRESH_DEFAULT)
        report_error($sformatf("THRESH_ROW read at the ring release gives %02h (lost %0d)", value, lost));
      if (ring_capture[tag] != release_edge + ring_release_edges + 2)
        report_error("ring read at the ring release was not sent at the first ring edge");
      check_ring_defaults("after ring reset");

      // Core traffic carries on, and the builder takes the default thresholds
      threshold = '{8, 8};
      drain(20000, "passes across the ring reset");
      threshold_alternative = '{8, 8};
      exact_passes(4, "passes at the default thresholds");
      check_drop_counts("ring reset");
      run_test_mode();

      // Ring reset from THRESH_ROW at 0xFF
      ring_reset_from_off();
      exact_passes(2, "passes at the default thresholds after 0xFF");

      // Ring resets between core edges
      ring_resets_between_edges(4);
    endtask

    // Test mode with scan_en low, entered and left in both resets
    static task automatic run_test_mode();
      int         tag;
      logic [7:0] value;
      longint     release_edge;
      bit         lost;

      $display("[%0.0f ns] test mode set in both resets", $realtime);
      @(posedge core_clk);
      #2;
      core_reset_assert();
      ring_reset_assert();
      repeat (2) @(posedge core_clk);
      #2 test_mode = 1;
      core_closed_edges = TEST_CLOSED_EDGES;
      core_open_edge = TEST_OPEN_EDGE;
      ring_release_edges = TEST_RELEASE_EDGES;
      ring_idle_random = 0;
      repeat (3) @(posedge core_clk);

      // The ring takes the frame whose header comes at the second core_clk edge after the release. Idle bytes
      // are 0 here, because a byte at the first edge may pass or be ignored.
      #2.5;
      ring_rst_n = 1;
      core_rst_n = 1;
      release_edge = ring_edge;
      repeat (TEST_RELEASE_EDGES) @(posedge core_clk);
      #0.5;
      tag = ring_issue(0, RING_THRESH_ROW, 8'h96);
      ring_wait(tag, value, lost);
      if (lost || value != THRESH_DEFAULT)
        report_error($sformatf("THRESH_ROW read at the release in test mode gives %02h (lost %0d)", value, lost));
      if (ring_capture[tag] != release_edge + TEST_RELEASE_EDGES + 2)
        report_error("ring read at the release in test mode was not sent at the second edge");
      ring_idle_random = 1;
      threshold = '{8, 8};
      threshold_alternative = '{8, 8};
      check_ring_defaults("in test mode");

      // Passes, thresholds and drop counts with the ring on core_clk
      wait_ready();
      set_thresholds(3, 9);
      exact_passes(2, "passes in test mode");
      for (int p = 0; p < partitions; p++) begin
        repeat (3 * p + 2)
          queue_beat(p, foreign_record(p), 0, 0, 0);
        queue_beat(p, random_record(p), 1, 0, 0);
      end
      drain(2000, "foreign records in test mode");
      check_drop_counts("test mode");
      threshold_burst();

      // Leave test mode in both resets
      @(posedge core_clk);
      #2;
      core_reset_assert();
      ring_reset_assert();
      repeat (2) @(posedge core_clk);
      #2 test_mode = 0;
      core_closed_edges = 4;
      core_open_edge = 4;
      ring_release_edges = 2;
      status_mbist = 8'h00;
      threshold = '{8, 8};
      threshold_alternative = '{8, 8};
      start_up();
      check_ring_defaults("after test mode");
      exact_passes(1, "pass after test mode");
    endtask

    // Three threshold writes in back-to-back frames, with the ring on core_clk. The first list of a pass waits
    // at the port, and the second is loaded at the first edge past the copy bound of the first write, so it must
    // be judged by that write however many writes follow it.
    static task automatic threshold_burst();
      localparam int COLUMN_VALUE = 8'h05;
      int          bucket = random_range(0, BUCKETS - 2);
      logic [31:0] records [2];
      int          tags [3];
      longint      start;
      longint      ring_start;
      longint      data_edge;
      longint      take_edge;
      longint      write_edge;

      $display("[%0.0f ns] threshold writes in back-to-back frames", $realtime);
      set_thresholds(0, 0);
      start_judging();
      ll_single_take = 1;
      ll_take_edge = -1;

      // Queue two lists of one entry in adjacent buckets of partition 0
      records[0] = {2'd0, 5'(bucket), 25'(random_word())};
      records[1] = {2'd0, 5'(bucket + 1), 25'(random_word())};
      queue_beat(0, records[0], 0, 0, 0);
      queue_beat(0, records[1], 1, 0, 0);

      // Wait for the first list, held at the port
      start = cycle;
      do begin
        @(posedge core_clk);
        #2;
      end while (!(ll_valid && ll_keep[0]) && cycle - start < 2000);
      if (!(ll_valid && ll_keep[0] && ll_end[0] && ll_data[31:0] == records[0])) begin
        report_error($sformatf("the first list of bucket %0d did not reach lane 0 within 2000 cycles", bucket));
        ll_single_take = 0;
        drain(2000, "lists of the threshold burst");
        judge_lists = 0;
        return;
      end
      if (!ll_repair[0])
        report_error("the first list of one entry is not flagged at threshold 00");

      // Give the second list time to reach the lane behind it
      repeat (40) @(posedge core_clk);
      #2;
      while (ring_waiting.size() > 0) begin
        @(posedge core_clk);
        #2;
      end

      // Send three frames on consecutive core edges and take one beat at the 10th edge after the first data byte
      ring_start = ring_edge;
      data_edge = cycle + 2;
      take_edge = data_edge + THRESH_WRITE_EDGES + 1;
      ll_take_edge = take_edge;
      tags[0] = ring_issue(1, RING_THRESH_ROW, 8'(THRESH_OFF));
      tags[1] = ring_issue(1, RING_THRESH_COL, 8'(COLUMN_VALUE));
      tags[2] = ring_issue(1, RING_THRESH_COL, 8'(COLUMN_VALUE));
      $display("[%0.0f ns] THRESH_ROW to %02h, then THRESH_COL to %02h twice, data bytes from core edge %0d", $realtime,
               THRESH_OFF, COLUMN_VALUE, data_edge);

      while (cycle < take_edge)
        @(posedge core_clk);
      #2;

      // Check that the frames went out back to back and that the bench took the first write at its data byte
      for (int i = 0; i < 3; i++)
        if (!ring_capture.exists(tags[i]) || ring_capture[tags[i]] != ring_start + 2 * i + 2)
          report_error($sformatf("threshold write %0d of the burst did not take its data byte at ring edge %0d", i + 1,
                                 ring_start + 2 * i + 2));
      write_edge = threshold_writes[0][threshold_writes[0].size() - 1].cycle;
      if (write_edge != data_edge)
        report_error($sformatf("the bench noted the THRESH_ROW write at core edge %0d, its data byte came at %0d",
                               write_edge, data_edge));

      // Check the second list, loaded at the take edge
      if (!(ll_valid && ll_keep[0] && ll_end[0] && ll_data[31:0] == records[1]))
        report_error($sformatf("the second list was not loaded at core edge %0d", take_edge));
      else if (ll_repair[0])
        report_error($sformatf("list loaded %0d core edges after the data byte of THRESH_ROW %02h has ll_repair=1, %s",
                               take_edge - data_edge, THRESH_OFF, "with two more threshold writes in the next frames"));
      $display("[%0.0f ns] list loaded at core edge %0d, %0d edges after the first data byte: ll_repair=%0d", $realtime,
               take_edge, take_edge - data_edge, ll_repair[0]);

      // Let the pass leave under the new values
      threshold = '{THRESH_OFF, COLUMN_VALUE};
      threshold_alternative = '{0, COLUMN_VALUE};
      ll_single_take = 0;
      drain(2000, "lists of the threshold burst");
      judge_lists = 0;
      threshold_alternative = threshold;
      ring_expect(RING_THRESH_ROW, 8'(THRESH_OFF), "THRESH_ROW after the burst");
      ring_expect(RING_THRESH_COL, 8'(COLUMN_VALUE), "THRESH_COL after the burst");
    endtask

    // Both resets at their minimum length, alone and together, across clock-crossing transfers
    static task automatic run_reset_min();
      int seed_kind = 0;

      void'($value$plusargs("seed=%d", seed_kind));
      start_up();
      watchdog_cycles = 400000;
      for (int transfer = 0; transfer < 22; transfer++)
        for (int kind = 0; kind < 3; kind++)
          reset_iteration((kind + seed_kind) % 3, transfer < 14, transfer < 14 ? transfer : transfer - 14);
    endtask

    static task automatic reset_iteration(input int kind, input bit snapshot_transfer, input int offset);
      string       kind_name;
      string       transfer_name;
      string       clock_name;
      bit          core_hit = (kind != 1);
      bit          ring_hit = (kind != 0);
      int          drops_before [4];
      int          tag;
      int          value;
      logic [7:0]  reply;
      bit          lost;

      kind_name = (kind == 0) ? "core" : (kind == 1) ? "ring" : "both";
      transfer_name = "threshold";
      clock_name = "core";
      if (snapshot_transfer) begin
        transfer_name = "snapshot";
        clock_name = "ring";
      end

      // Random start state, in which a stalled partition may still hold a record that it counts later
      ll_ready_percent = random_range(50, 100);
      for (int p = 0; p < partitions; p++)
        repeat (random_range(1, 3)) begin
          recipe_t recipe = short_recipe(random_word() % 2);
          recipe.records = random_range(1, 150);
          queue_pass(p, recipe);
        end
      repeat (random_range(0, 300)) @(posedge core_clk);
      stop_traffic();
      if (!core_hit) begin
        close_open_passes();
        if (!snapshot_transfer)
          drain(20000, "traffic before the threshold write");
      end
      repeat (4) @(posedge core_clk);
      for (int p = 0; p < partitions; p++)
        drops_before[p] = part_model[p].drops;

      // Start the transfer and wait for the edge that takes it
      value = (threshold[0] % 6) + 1;
      tag = snapshot_transfer ? ring_issue(1, RING_CONTROL, 8'h01) : ring_issue(1, RING_THRESH_ROW, 8'(value));
      do begin
        @(posedge ring_clk);
        #1;
      end while (!ring_capture.exists(tag));
      if (snapshot_transfer)
        repeat (offset) @(posedge ring_clk);
      else
        repeat (offset) @(posedge core_clk);
      #1;
      $display("[%0.0f ns] %s reset %0d %s edges after the %s write", $realtime, kind_name, offset, clock_name,
               transfer_name);

      // Reset at minimum length
      if (ring_hit) begin
        threshold_alternative = threshold;
        threshold = '{8, 8};
      end
      if (core_hit)
        core_reset_assert();
      if (ring_hit)
        ring_reset_assert();
      for (int p = 0; p < partitions; p++) begin
        recipe_t recipe = short_recipe(random_word() % 2);
        recipe.foreign_percent = (snapshot_transfer && core_hit) ? 0 : 10;
        queue_pass(p, recipe);
      end
      if (core_hit) begin
        #(3.0 * core_period);
        core_rst_n = 1;
        if (ring_hit)
          #(3.0 * ring_period - 3.0 * core_period);
      end else begin
        #(3.0 * ring_period);
      end
      ring_rst_n = 1;

      // Ring state after the reset
      if (ring_hit) begin
        repeat (ring_release_edges) @(posedge ring_clk);
        threshold_alternative = core_hit ? threshold : threshold_alternative;
        status_mbist = 8'h00;
        check_ring_defaults({kind_name, " reset"});
        repeat (20) @(posedge ring_clk);
        ring_expect(RING_STATUS, 8'h00, "STATUS after an abandoned snapshot");
      end else if (snapshot_transfer) begin
        int waited = 0;
        reply = 8'h01;
        while (reply[0] && waited < 40) begin
          ring_read(RING_STATUS, reply);
          waited++;
        end
        if (reply != 8'h02)
          report_error($sformatf("STATUS after core reset in a snapshot reads %02h", reply));
        for (int p = 0; p < partitions; p++) begin
          logic [7:0] low;
          logic [7:0] high;
          ring_read(7'(RING_DROP_BASE + 2 * p), low);
          ring_read(7'(RING_DROP_BASE + 2 * p + 1), high);
          if (int'({high, low}) > drops_before[p])
            report_error($sformatf("DROP%0d reads %0d after a core reset in a snapshot, expected at most %0d", p,
                                   int'({high, low}), drops_before[p]));
        end
      end else begin
        ring_expect(RING_THRESH_ROW, 8'(value), "THRESH_ROW written before the core reset");
        threshold[0] = value;
        threshold_alternative[0] = value;
      end

      // A short pass must match the model
      drain(20000, {kind_name, " reset pass"});
      threshold_alternative = threshold;
      exact_passes(1, {kind_name, " reset check pass"});
      check_drop_counts({kind_name, " reset"});
    endtask

    // Idle with clocks running, then single records after long gaps
    static task automatic run_idle();
      start_up();
      exact_passes(1, "warm-up");

      // Clocks running, no records
      $display("FIGURE idle_start_ns %0.0f", $realtime);
      repeat (3000) @(posedge core_clk);
      $display("FIGURE idle_end_ns %0.0f", $realtime);
      $display("FIGURE idle_cycles 3000");

      // One record after the gap wakes the clock gates
      require_exact = 1;
      queue_beat(2, random_record(2), 1, 0, 0);
      drain(500, "one record after idle");
      repeat (2000) @(posedge core_clk);
      for (int p = 0; p < partitions; p++)
        queue_beat(p, random_record(p), 1, 1, 0);
      drain(500, "one record per partition after idle");

      // The same passes on every partition in the same cycles, after gaps, so that the four partitions and
      // their top logic go idle together
      ll_ready_percent = 100;
      for (int i = 0; i < 40; i++) begin
        queue_mirrored_pass(random_range(1, 3 * BUCKET_DEPTH), i % 2);
        if (i % 8 == 7) begin
          drain(5000, "mirrored passes");
          repeat (random_range(50, 400)) @(posedge core_clk);
        end
      end
      drain(5000, "mirrored passes");
    endtask

    // Queue one pass on every fail port, with the same records but for the partition bits and the same gaps
    static function automatic void queue_mirrored_pass(input int records, input bit colmajor);
      logic [31:0] line = random_record(0);
      for (int i = 0; i < records; i++) begin
        logic [29:0] record = chance(50) ? 30'(line_record(line, colmajor)) : 30'(random_word());
        int          gap = chance(20) ? random_range(1, 4) : 0;
        for (int p = 0; p < partitions; p++)
          queue_beat(p, {p[1:0], record}, i == records - 1, colmajor, gap);
      end
    endfunction

    // Queue an exact pass of whole lines of the given lengths, each line in a bucket of its own
    static function automatic void queue_line_pass(input int part, input bit colmajor, input int lengths [$]);
      logic [31:0] buckets [$];
      logic [31:0] records [$];
      bit          taken [logic [31:0]];

      for (int bucket = 0; bucket < BUCKETS; bucket++)
        buckets.push_back(bucket);
      shuffle(buckets);
      foreach (lengths[i]) begin
        logic [31:0] line = {part[1:0], buckets[i][4:0], 25'(random_word())};
        int          length = 0;
        while (length < lengths[i]) begin
          logic [31:0] record = line_record(line, colmajor);
          if (!taken.exists(record)) begin
            taken[record] = 1;
            records.push_back(record);
            length++;
          end
        end

        // Repeat a few records where the bucket has room
        if (lengths[i] <= WINDOW_BUCKET_MAX - 8)
          repeat (lengths[i] / 4)
            records.push_back(records[records.size() - 1 - random_range(0, lengths[i] - 1)]);
      end
      if (!fits(part, records))
        report_error($sformatf("part %0d: a pass of %0d lines does not fit one window", part, lengths.size()));

      shuffle(records);
      foreach (records[i])
        queue_beat(part, records[i], i == records.size() - 1, colmajor, 0);
    endfunction

    // Start judging each list by the threshold that stands when its last entry is loaded
    static function automatic void start_judging();
      for (int order = 0; order < 2; order++) begin
        threshold_writes[order].delete();
        threshold_writes[order].push_back('{cycle, threshold[order], 0});
      end
      lists_in_copy = 0;
      lists_judged_off = '{0, 0};
      lists_judged_on = '{0, 0};
      lists_after_copy = 0;
      judge_lists = 1;
    endfunction

    static function automatic string list_counts();
      return $sformatf("row-major %0d of %0d lists flagged, column-major %0d of %0d", lists_flagged[0],
                       lists_ended[0], lists_flagged[1], lists_ended[1]);
    endfunction

    // Require every list of an order flagged where its threshold is below every length, and none at 0xFF
    static function automatic void check_orders(input int row, input int column);
      for (int order = 0; order < 2; order++) begin
        int    limit = order ? column : row;
        int    expected = (limit == THRESH_OFF) ? 0 : lists_ended[order];
        string name = order ? "column-major" : "row-major";
        if (lists_ended[order] == 0)
          report_error($sformatf("no %s list ended at threshold %02h", name, limit));
        else if (lists_flagged[order] != expected)
          report_error($sformatf("%0d of %0d %s lists flagged at threshold %02h, expected %0d", lists_flagged[order],
                                 lists_ended[order], name, limit, expected));
      end
      lists_ended = '{0, 0};
      lists_flagged = '{0, 0};
    endfunction

    // Write a threshold and report the core edge at which the ring takes it
    static task automatic switch_threshold(input int target, input int value);
      string name = "THRESH_ROW and THRESH_COL";
      if (target == 0)
        name = "THRESH_ROW";
      else if (target == 1)
        name = "THRESH_COL";
      if (target != 1)
        ring_write(RING_THRESH_ROW, 8'(value));
      if (target != 0)
        ring_write(RING_THRESH_COL, 8'(value));
      $display("[%0.0f ns] %s to %02h, taken at core edge %0d", $realtime, name, value,
               threshold_writes[target == 1][threshold_writes[target == 1].size() - 1].cycle);
    endtask

    // Each key order at 0xFF alone, with the other at 0x02 and every list long enough to be flagged there
    static task automatic threshold_off_alone();
      logic [15:0] pairs [2] = '{16'hFF02, 16'h02FF};

      lists_ended = '{0, 0};
      lists_flagged = '{0, 0};
      foreach (pairs[i]) begin
        int row = pairs[i][15:8];
        int column = pairs[i][7:0];
        set_thresholds(row, column);
        for (int p = 0; p < partitions; p++)
          for (int order = 0; order < 2; order++)
            queue_line_pass(p, order, '{3, 4, random_range(3, 12), random_range(13, WINDOW_BUCKET_MAX)});
        drain(20000, $sformatf("lines at thresholds %02h and %02h", row, column));
        $display("[%0.0f ns] thresholds %02h and %02h: %s", $realtime, row, column, list_counts());
        check_orders(row, column);
      end
    endtask

    // Thresholds written to 0xFF and back to 0x02 while passes leave. Every list has 3 entries or more, so the
    // two values flag it differently.
    static task automatic threshold_off_in_pass();
      set_thresholds(2, 2);
      start_judging();
      threshold_alternative = '{THRESH_OFF, THRESH_OFF};
      for (int i = 0; i < 24; i++)
        for (int p = 0; p < partitions; p++)
          queue_line_pass(p, (i + p) % 2, '{WINDOW_BUCKET_MAX, 3, random_range(3, WINDOW_BUCKET_MAX),
                                             random_range(3, 12)});
      $display("[%0.0f ns] 24 passes queued on every partition at thresholds 02", $realtime);

      for (int i = 0; i < 6; i++) begin
        repeat (random_range(40, 120)) @(posedge core_clk);
        switch_threshold(i % 3, THRESH_OFF);
        repeat (random_range(40, 120)) @(posedge core_clk);
        switch_threshold(i % 3, 2);
      end
      for (int p = 0; p < partitions; p++)
        if (offer[p].size() == 0)
          report_error($sformatf("partition %0d ran out of records before the last write", p));
      drain(20000, "passes under thresholds written in mid-pass");
      judge_lists = 0;
      threshold_alternative = threshold;

      // Require lists on both sides of the writes, and lists that the 6-edge bound decides
      $display("[%0.0f ns] lists judged at %02h: %0d, at 02: %0d; %0d lists loaded within 6 edges of a write, %0d %s",
               $realtime, THRESH_OFF, lists_judged_off[0] + lists_judged_off[1],
               lists_judged_on[0] + lists_judged_on[1], lists_in_copy, lists_after_copy,
               "loaded 7 to 20 edges after a write that changes their flag");
      if (lists_judged_off[0] + lists_judged_off[1] == 0 || lists_judged_on[0] + lists_judged_on[1] == 0)
        report_error("the writes left no list on one side of them");
      if (lists_after_copy == 0)
        report_error("no list was loaded just after the copy bound of a write");
    endtask

    // Hold a flagged beat at the port while the threshold of its key order is written to 0xFF. The beat stays
    // more than 6 core edges after the write, so the lanes have taken 0xFF before it leaves.
    static task automatic threshold_off_in_stall(input bit colmajor);
      int               lane = colmajor;
      string            name = colmajor ? "column-major" : "row-major";
      longint           start;
      longint           held_from;
      int               count;
      threshold_write_t write;

      set_thresholds(2, 2);
      start_judging();
      threshold_alternative[colmajor] = THRESH_OFF;
      ll_ready_percent = 100;
      hold_flagged_lane = lane;
      queue_line_pass(2 * lane, colmajor, '{5, 6, 7, 8});

      // Wait for the stall on the first flagged beat
      start = cycle;
      do begin
        @(posedge core_clk);
        #2;
      end while (!(ll_valid && ll_repair[lane] && !ll_ready) && cycle - start < 5000);
      if (!(ll_valid && ll_repair[lane])) begin
        report_error($sformatf("no flagged %s beat reached lane %0d", name, lane));
        hold_flagged_lane = -1;
        drain(5000, "stalled pass");
        judge_lists = 0;
        return;
      end
      held_from = cycle;
      count = int'(ll_count[16 * lane +: 16]);

      // Write 0xFF and keep the stall past the copy bound
      switch_threshold(colmajor, THRESH_OFF);
      write = threshold_writes[colmajor][threshold_writes[colmajor].size() - 1];
      while (cycle < write.cycle + 12)
        @(posedge core_clk);
      #2;
      $display("[%0.0f ns] %s list of %0d entries held on lane %0d from core edge %0d, %02h taken at edge %0d: %s",
               $realtime, name, count, lane, held_from, THRESH_OFF, write.cycle,
               $sformatf("ll_repair=%0d at edge %0d", ll_repair[lane], cycle));
      if (!(ll_valid && ll_repair[lane] && !ll_ready))
        report_error($sformatf("the held %s beat lost ll_repair while ll_ready was 0", name));
      hold_flagged_lane = -1;
      drain(5000, $sformatf("%s pass after the stall", name));
      judge_lists = 0;
      threshold[colmajor] = THRESH_OFF;
      threshold_alternative = threshold;
      ll_ready_percent = 85;
    endtask

    // Ring reset in traffic with THRESH_ROW at 0xFF. Every list has 9 entries or more, so the default 0x08
    // flags it.
    static task automatic ring_reset_from_off();
      set_thresholds(THRESH_OFF, THRESH_DEFAULT);
      start_judging();
      threshold_alternative = '{THRESH_DEFAULT, THRESH_DEFAULT};
      require_exact = 1;
      ll_ready_percent = 80;
      for (int i = 0; i < 12; i++)
        for (int p = 0; p < partitions; p++)
          queue_line_pass(p, (i + p) % 3 == 2, '{9, 9, random_range(9, WINDOW_BUCKET_MAX)});
      $display("[%0.0f ns] 12 passes queued on every partition at thresholds %02h and %02h", $realtime, THRESH_OFF,
               THRESH_DEFAULT);
      repeat (250) @(posedge core_clk);

      // Reset the ring alone, which returns THRESH_ROW to the default
      @(posedge ring_clk);
      #1;
      ring_reset_assert();
      threshold_writes[0].push_back('{cycle, THRESH_DEFAULT, THRESH_RESET_EDGES});
      $display("[%0.0f ns] ring reset at core edge %0d with THRESH_ROW at %02h", $realtime, cycle, THRESH_OFF);
      #(3 * ring_period);
      @(posedge ring_clk);
      #2.5;
      ring_rst_n = 1;
      repeat (ring_release_edges) @(posedge ring_clk);
      #0.5;
      ring_expect(RING_THRESH_ROW, THRESH_DEFAULT, "THRESH_ROW after the ring reset");
      threshold = '{THRESH_DEFAULT, THRESH_DEFAULT};

      // Keep 0xFF as the other value for whole passes, since a pass can end after this point with its first lists
      // left clear before the reset. The judge still holds each list to the value at its own edge.
      threshold_alternative = '{THRESH_OFF, THRESH_DEFAULT};
      drain(20000, "passes across the ring reset");
      judge_lists = 0;
      threshold_alternative = threshold;

      // Require row-major lists left clear before the reset and flagged after it
      $display("[%0.0f ns] row-major lists clear at %02h before the reset: %0d, flagged at %02h after it: %0d", $realtime,
               THRESH_OFF, lists_judged_off[0], THRESH_DEFAULT, lists_judged_on[0]);
      if (lists_judged_off[0] == 0 || lists_judged_on[0] == 0)
        report_error("the ring reset left no row-major list on one side of it");
    endtask

    // Ring resets alone between core edges, in traffic
    static task automatic run_reset_ring_edge();
      start_up();
      ring_resets_between_edges(8);
      exact_passes(2, "passes after the ring resets");
    endtask

    // Assert ring_rst_n at random points between two core edges while lists leave at thresholds of 0x10. Lists
    // of 9 to 16 entries are flagged at the default and clear at 0x10, lists of 1 to 8 entries at neither.
    static task automatic ring_resets_between_edges(input int resets);
      localparam int RAISED = 8'h10;

      set_thresholds(RAISED, RAISED);
      start_judging();
      threshold_alternative = '{THRESH_DEFAULT, THRESH_DEFAULT};
      require_exact = 1;
      ll_ready_percent = 80;
      for (int i = 0; i < 6 * resets; i++)
        for (int p = 0; p < partitions; p++)
          queue_line_pass(p, (i + p) % 2, '{random_range(9, 16), random_range(1, 8), random_range(1, 8)});
      $display("[%0.0f ns] %0d passes queued on every partition at thresholds %02h", $realtime, 6 * resets, RAISED);
      watch_copies = 1;

      for (int i = 0; i < resets; i++) begin
        real offset;
        int  edges = 0;

        // Assert the ring reset between two core edges
        repeat (random_range(40, 120)) @(posedge core_clk);
        offset = 0.2 + (core_period - 0.4) * real'(random_range(0, 1000)) / 1000.0;
        #(offset);
`ifdef FMU_TB_PROBES
        if (copy_row != 8'(RAISED) || copy_col != 8'(RAISED))
          report_error($sformatf("core threshold copies are %02h %02h before the ring reset", copy_row, copy_col));
`endif
        ring_reset_assert();
        for (int order = 0; order < 2; order++)
          threshold_writes[order].push_back('{cycle, THRESH_DEFAULT, THRESH_RESET_EDGES});
        $display("[%0.0f ns] ring reset %0.3f ns after core edge %0d", $realtime, offset, cycle);

        // Count the core edges until the copies hold the default
`ifdef FMU_TB_PROBES
        #0.01;
        if (copy_row != 8'(RAISED) || copy_col != 8'(RAISED))
          report_error($sformatf("core threshold copies are %02h %02h right after the ring reset", copy_row, copy_col));
        while ((copy_row != THRESH_DEFAULT || copy_col != THRESH_DEFAULT) && edges < 8) begin
          @(posedge core_clk);
          #0.1;
          edges++;
        end
        $display("[%0.0f ns] core threshold copies at %02h %02h %0d core edges after the ring reset", $realtime,
                 copy_row, copy_col, edges);
        if (edges > 6)
          report_error($sformatf("core threshold copies not at the default %0d core edges after the ring reset",
                                 edges));
`endif

        // Release, read the defaults and raise the thresholds again
        #(3 * ring_period);
        @(posedge ring_clk);
        #2.5;
        ring_rst_n = 1;
        repeat (ring_release_edges) @(posedge ring_clk);
        #0.5;
        ring_expect(RING_THRESH_ROW, THRESH_DEFAULT, "THRESH_ROW after a ring reset");
        ring_expect(RING_THRESH_COL, THRESH_DEFAULT, "THRESH_COL after a ring reset");
        ring_write(RING_THRESH_ROW, 8'(RAISED));
        ring_write(RING_THRESH_COL, 8'(RAISED));
      end
      for (int p = 0; p < partitions; p++)
        if (offer[p].size() == 0)
          report_error($sformatf("partition %0d ran out of records before the last ring reset", p));
      drain(20000, "passes across ring resets between core edges");
      judge_lists = 0;
      watch_copies = 0;
      threshold = '{RAISED, RAISED};
      threshold_alternative = threshold;

      // Require lists that the default flags between a reset and the next write
      $display("[%0.0f ns] lists flagged at %02h after a ring reset: row-major %0d, column-major %0d; %0d %s", $realtime,
               THRESH_DEFAULT, lists_judged_on[0], lists_judged_on[1], lists_in_copy,
               "lists loaded within 6 edges of a reset or write");
      if (lists_judged_on[0] == 0 || lists_judged_on[1] == 0)
        report_error("no list of one key order was flagged between a ring reset and the next write");
    endtask

  endclass

  initial begin
    int seed = 1;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test= given");
      $display("BENCH FAIL");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    read_faults();
    void'($value$plusargs("refill_bound=%d", refill_bound));
    $display("fmu_tb: test %s, seed %0d, core period %0.3f ns, ring period %0.1f ns", test_name, seed, core_period,
             ring_period);

    case (test_name)
      "workload": steps::run_workload();
      "mbist": steps::run_mbist();
      "mbist_cut": steps::run_mbist_cut();
      "hotbank": steps::run_hotbank();
      "hot_bucket": steps::run_hot_bucket();
      "spill_end": steps::run_spill_end();
      "passes": steps::run_passes();
      "foreign": steps::run_foreign();
      "reset_core": steps::run_reset_core();
      "reset_ring": steps::run_reset_ring();
      "reset_ring_edge": steps::run_reset_ring_edge();
      "reset_min": steps::run_reset_min();
      "idle": steps::run_idle();
      default: report_error({"unknown test ", test_name});
    endcase

    // Time refills once the test has drained, unless its macros are faulty
    if (faulty_macros == 0)
      steps::time_refills(random_range(0, partitions - 1), 4, 80);

    // Nothing may be left behind
    for (int p = 0; p < 4; p++)
      if (part_model[p].open != null && part_model[p].open.records.size() > 0)
        report_error($sformatf("part %0d: run ended with an open pass", p));
    if (!steps::all_drained())
      report_error("run ended with entries still expected");
    if (passes_checked == 0 && !passes_skipped)
      report_error("no pass was checked");
    $display("FIGURE refills_timed %0d", refills_timed);
    if (refills_timed > 0)
      $display("FIGURE refill_worst_cycles %0d", refill_worst);
    else if (faulty_macros == 0)
      report_error("no refill was timed");
    $display("fmu_tb: %0d core cycles, %0d passes checked (%0d exact), %0d entries, %0d records accepted", cycle,
             passes_checked, passes_exact, entries_taken, accepted[0] + accepted[1] + accepted[2] + accepted[3]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
