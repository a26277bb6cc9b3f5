// Line-list lane test
module fmu_ll_lane_tb;

  import fmu_model_pkg::*;

  localparam int SKID_DEPTH = 4;
  localparam logic [1:0] CODE_MIDDLE = 2'd0;
  localparam logic [1:0] CODE_LIST_END = 2'd1;
  localparam logic [1:0] CODE_WINDOW_END = 2'd2;

  logic clk = 0;
  logic rst_n = 0;

  initial forever #4.1665 clk = ~clk;

  // Lanes and output stage
  logic        read_valid [2];
  logic        read_queue [2];
  logic [31:0] read_data [2];
  logic [2:0]  read_attributes [2];
  logic [$clog2(SKID_DEPTH+1)-1:0] skid_count [2];
  logic [7:0]  thresh_row = 8'h08;
  logic [7:0]  thresh_col = 8'h08;

  logic        lane_valid [2];
  logic        lane_pop [2];
  logic [31:0] lane_data [2];
  logic        lane_end [2];
  logic [15:0] lane_count [2];
  logic        lane_repair [2];
  logic        lane_partial [2];
  logic        lane_pass_end [2];
  logic        lane_colmajor [2];

  logic        ll_valid;
  logic        ll_ready = 0;
  logic [63:0] ll_data;
  logic [1:0]  ll_keep;
  logic [1:0]  ll_end;
  logic [31:0] ll_count;
  logic [1:0]  ll_repair;
  logic [1:0]  ll_partial;
  logic [1:0]  ll_pass_end;
  logic [1:0]  ll_colmajor;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    fmu_ll_lane #(
      .LANE(1'(lane)),
      .SKID_DEPTH(SKID_DEPTH)
    ) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .read_valid      (read_valid[lane]),
      .read_queue      (read_queue[lane]),
      .read_data       (read_data[lane]),
      .read_attributes (read_attributes[lane]),
      .skid_count      (skid_count[lane]),
      .thresh_row      (thresh_row),
      .thresh_col      (thresh_col),
      .lane_valid      (lane_valid[lane]),
      .lane_pop        (lane_pop[lane]),
      .lane_data       (lane_data[lane]),
      .lane_end        (lane_end[lane]),
      .lane_count      (lane_count[lane]),
      .lane_repair     (lane_repair[lane]),
      .lane_partial    (lane_partial[lane]),
      .lane_pass_end   (lane_pass_end[lane]),
      .lane_colmajor   (lane_colmajor[lane])
    );
  end

  // The output stage is connected by name, so that a patch that also gives it the thresholds still builds
  fmu_ll_output u_output (.*);

  // Random numbers that repeat from run to run
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic void shuffle(ref int values [$]);
    for (int i = values.size() - 1; i > 0; i--) begin
      int j = random_range(0, i);
      int swap = values[i];
      values[i] = values[j];
      values[j] = swap;
    end
  endfunction

  // Entries to feed and entries expected, for each lane and queue
  typedef struct {
    logic [31:0] data;
    logic [2:0]  attributes;
  } feed_t;

  typedef struct {
    logic [29:0] data;
    bit          last;
    int          count;
    bit          repair;
    bit          pass_end;
    bit          colmajor;
  } expected_t;

  feed_t     feed [2][2][$];
  expected_t expected [2][2][$];
  int        errors = 0;
  longint    cycle = 0;
  int        list_number = 0;
  int        lists_ended [2];
  int        lists_flagged [2];
  int        lists_expected [2];

  function automatic void report_error(input string text);
    errors++;
    if (errors <= 20)
      $display("[%0d] ERROR %s", cycle, text);
  endfunction

  // Queue the lists of one queue of a lane, all in one key order, the last one ending the pass
  function automatic void queue_lists(input int lane, input int queue, input bit colmajor, input int lengths [$]);
    int limit = colmajor ? int'(thresh_col) : int'(thresh_row);

    foreach (lengths[i]) begin
      bit          window_end = (i == lengths.size() - 1);
      logic [13:0] number = 14'(list_number++);
      for (int index = 0; index < lengths[i]; index++) begin
        bit          last = (index == lengths[i] - 1);
        logic [1:0]  code = !last ? CODE_MIDDLE : window_end ? CODE_WINDOW_END : CODE_LIST_END;
        logic [29:0] data = {number, 16'(index)};
        feed[lane][queue].push_back('{{code, data}, {1'b0, 1'b1, colmajor}});
        expected[lane][queue].push_back('{data, last, last ? lengths[i] : 0,
                                          last && must_repair(lengths[i], limit), last && window_end, colmajor});
      end
    end
  endfunction

  // Feed one entry per lane and edge where the prefetch FIFO has room
  initial begin
    for (int lane = 0; lane < 2; lane++) begin
      read_valid[lane] = 0;
      read_queue[lane] = 0;
      read_data[lane] = '0;
      read_attributes[lane] = '0;
    end
    forever begin
      @(posedge clk);
      #1;
      for (int lane = 0; lane < 2; lane++) begin
        int    queue;
        feed_t entry;
        queue = random_range(0, 1);
        read_valid[lane] = 0;
        if (feed[lane][queue].size() == 0)
          queue = 1 - queue;
        if (rst_n && int'(skid_count[lane]) < SKID_DEPTH && feed[lane][queue].size() > 0 && random_range(0, 99) < 85) begin
          entry = feed[lane][queue].pop_front();
          read_valid[lane] = 1;
          read_queue[lane] = queue[0];
          read_data[lane] = entry.data;
          read_attributes[lane] = entry.attributes;
        end
      end
    end
  end

  // Take beats with random stalls
  int stall_left = 0;

  initial begin
    forever begin
      @(posedge clk);
      #1;
      if (stall_left > 0) begin
        stall_left--;
        ll_ready = 0;
      end else begin
        if (random_range(0, 99) < 2)
          stall_left = random_range(5, 40);
        ll_ready = random_range(0, 99) < 75;
      end
    end
  end

  // Check every beat against the model
  logic [108:0] held;
  bit           holding = 0;

  always @(posedge clk) begin
    logic [108:0] beat;
    beat = {ll_valid, ll_keep, ll_data, ll_end, ll_count, ll_repair, ll_partial, ll_pass_end, ll_colmajor};
    cycle++;
    if (holding && beat != held)
      report_error("outputs changed while ll_ready was 0");
    holding = rst_n && ll_valid && !ll_ready;
    held = beat;

    if (rst_n && ll_valid && ll_ready)
      for (int lane = 0; lane < 2; lane++)
        if (ll_keep[lane]) begin
          int        queue;
          int        count;
          string     order;
          expected_t entry;
          queue = int'(ll_data[32 * lane + 30]);
          count = int'(ll_count[16 * lane +: 16]);
          if (ll_data[32 * lane + 31] != lane[0] || expected[lane][queue].size() == 0) begin
            report_error($sformatf("lane %0d gave %08h, which is not expected", lane, ll_data[32 * lane +: 32]));
            continue;
          end
          entry = expected[lane][queue].pop_front();
          if (ll_data[32 * lane +: 30] != entry.data || ll_end[lane] != entry.last || count != entry.count ||
              ll_partial[lane] || ll_pass_end[lane] != entry.pass_end || ll_colmajor[lane] != entry.colmajor)
            report_error($sformatf("lane %0d queue %0d gave %08h end %0d count %0d pass_end %0d colmajor %0d, %s",
                                   lane, queue, ll_data[32 * lane +: 32], ll_end[lane], count, ll_pass_end[lane],
                                   ll_colmajor[lane], $sformatf("expected %08h end %0d count %0d pass_end %0d",
                                   {lane[0], queue[0], entry.data}, entry.last, entry.count, entry.pass_end)));
          order = entry.colmajor ? "column-major" : "row-major";
          if (ll_repair[lane] != entry.repair)
            report_error($sformatf("lane %0d: %s list of %0d entries has ll_repair %0d at thresholds %02h and %02h",
                                   lane, order, entry.count, ll_repair[lane], thresh_row, thresh_col));
          if (entry.last) begin
            lists_ended[entry.colmajor]++;
            lists_flagged[entry.colmajor] += ll_repair[lane];
            lists_expected[entry.colmajor] += entry.repair;
          end
        end
  end

  function automatic bit drained();
    for (int lane = 0; lane < 2; lane++)
      for (int queue = 0; queue < 2; queue++)
        if (feed[lane][queue].size() > 0 || expected[lane][queue].size() > 0)
          return 0;
    return 1;
  endfunction

  // Run both lanes with row-major lists on queue 0 and column-major lists on queue 1
  task automatic run_stage(input logic [7:0] row, input logic [7:0] column, input int row_lengths [$],
                           input int column_lengths [$]);
    longint start = cycle;
    int     errors_before = errors;

    thresh_row = row;
    thresh_col = column;
    lists_ended = '{0, 0};
    lists_flagged = '{0, 0};
    lists_expected = '{0, 0};
    for (int lane = 0; lane < 2; lane++) begin
      int lengths [$] = row_lengths;
      shuffle(lengths);
      queue_lists(lane, 0, 0, lengths);
      lengths = column_lengths;
      shuffle(lengths);
      queue_lists(lane, 1, 1, lengths);
    end

    while (!drained() && cycle - start < 50000)
      @(posedge clk);
    if (!drained())
      report_error($sformatf("thresholds %02h and %02h: the lists did not drain within 50000 cycles", row, column));
    repeat (4) @(posedge clk);
    $display("[%0d] thresholds %02h and %02h: row-major %0d of %0d lists flagged (model %0d), %s, %0d errors", cycle,
             row, column, lists_flagged[0], lists_ended[0], lists_expected[0],
             $sformatf("column-major %0d of %0d (model %0d)", lists_flagged[1], lists_ended[1], lists_expected[1]),
             errors - errors_before);
  endtask

  // Lengths on both sides of a threshold, with one entry and the longest list
  function automatic void boundary_lengths(input int limit, ref int lengths [$]);
    lengths = '{1, 300};
    for (int length = limit - 1; length <= limit + 1; length++)
      if (length > 1 && length < 300)
        lengths.push_back(length);
  endfunction

  initial begin
    int          long_lengths [$];
    int          row_lengths [$];
    int          column_lengths [$];
    logic [15:0] base_pairs [$];

    long_lengths = '{1, 32, 254, 255, 256, 300};
    base_pairs = '{16'h0001, 16'h081F, 16'h7F80, 16'hFD00, 16'h20FE};
    $display("fmu_ll_lane_tb: two lanes and the output stage, lists of up to 300 entries");
    repeat (3) @(posedge clk);
    #2 rst_n = 1;
    repeat (2) @(posedge clk);

    // Threshold 0xFF in one key order with 0xFE in the other, then both alike
    run_stage(8'hFF, 8'hFE, long_lengths, long_lengths);
    run_stage(8'hFE, 8'hFF, long_lengths, long_lengths);
    run_stage(8'hFF, 8'hFF, long_lengths, long_lengths);
    run_stage(8'hFE, 8'hFE, long_lengths, long_lengths);

    // The rule of other values
    foreach (base_pairs[i]) begin
      boundary_lengths(int'(base_pairs[i][15:8]), row_lengths);
      boundary_lengths(int'(base_pairs[i][7:0]), column_lengths);
      run_stage(base_pairs[i][15:8], base_pairs[i][7:0], row_lengths, column_lengths);
    end

    $display("fmu_ll_lane_tb: %0d cycles, %0d errors", cycle, errors);
    if (errors == 0)
      $display("LANE TEST PASS");
    else
      $display("LANE TEST FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(8.333 * 400000);
    report_error("watchdog: 400000 cycles");
    $display("LANE TEST FAIL");
    $finish;
  end

endmodule
