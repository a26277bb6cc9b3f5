// Bucketer and window control
module fmu_part_bucketer
  import fmu_pkg::*;
#(
  localparam int CW = $clog2(BUCKET_DEPTH + 1)
) (
  input  logic                                       clk,
  input  logic                                       tables_clk,
  input  logic                                       rst_n,
  output logic                                       tables_awake,
  input  logic [1:0]                                 part_id,

  input  logic                                       arriving,
  input  logic                                       head_valid,
  input  logic [29:0]                                head_key,
  input  logic                                       head_foreign,
  input  logic                                       head_last,
  input  logic                                       head_colmajor,
  output logic                                       head_pop,

  input  logic                                       grant,
  input  logic [SLOT_BITS-1:0]                       grant_slot,
  input  logic                                       noslot,

  input  logic                                       spill_busy,
  input  logic                                       spill_marked,
  input  logic                                       spill_table_busy,
  input  logic                                       spill_ready,
  input  logic                                       spill_reading,
  input  logic [4:0]                                 spill_bucket,
  input  logic [CW-1:0]                              spill_read_count,
  output logic                                       spill_start,
  output logic [4:0]                                 spill_start_bucket,
  output logic [SLOT_BITS-1:0]                       spill_start_slot,

  output logic                                       swap,
  output logic                                       fill_select,
  output logic                                       table_write,
  output logic [8:0]                                 table_addr,
  output logic [31:0]                                table_data,

  output logic                                       drain_start,
  output logic [BUCKETS-1:0][CW-1:0]                 drain_count,
  output logic [BUCKETS-1:0][1:0]                    drain_runs,
  output logic [BUCKETS-1:0][RUNS_PER_BUCKET-1:0][SLOT_BITS-1:0] drain_slots,
  output logic                                       drain_partial,
  output logic                                       drain_pass_end,
  output logic                                       drain_colmajor,
  output logic                                       window_busy,
  input  logic                                       drain_free,
  input  logic                                       merge_queued,
  input  logic                                       window_done
);

  logic [BUCKETS-1:0][CW-1:0]                   fill_count;
  logic [BUCKETS-1:0][1:0]                      fill_runs;
  logic [BUCKETS-1:0][RUNS_PER_BUCKET-1:0][SLOT_BITS-1:0] fill_slots;

  logic [4:0]         bucket;
  logic [BUCKETS-1:0] full_flags;
  logic [BUCKETS-1:0] almost_flags;
  logic [BUCKETS-1:0] spent_flags;
  logic               full;
  logic               almost;
  logic               runs_spent;
  logic               spill_slot_free;
  logic               slot_read;
  logic               no_token;
  logic               started;
  logic               order_change;
  logic               write;
  logic               close;
  logic               early;

  logic               win_records;
  logic               win_colmajor;
  logic               pass_early;
  logic               closed;
  logic               closed_partial;
  logic               closed_pass_end;
  logic               closed_colmajor;
  logic               drain_waiting;
  logic               launch;
  logic [1:0]         windows;

  logic               queue_push;
  logic               queue_pushed;
  logic [4:0]         queue_bucket;
  logic               queue_valid;
  logic [5:0]         queue_fill;

  logic [1:0][SLOT_BITS-1:0] tokens;
  logic [1:0]         token_count;

  // Compare every bucket at once so that the head record only selects a flag
  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      full_flags[b] = fill_count[b] == CW'(BUCKET_DEPTH);
      almost_flags[b] = fill_count[b] == CW'(BUCKET_DEPTH - 1);
      spent_flags[b] = fill_runs[b] == 2'(RUNS_PER_BUCKET);
    end
  end

  // Look up the head record's bucket
  assign bucket = head_key[29:25];
  assign full = full_flags[bucket];
  assign almost = almost_flags[bucket];
  assign runs_spent = spent_flags[bucket];
  assign no_token = token_count == 2'd0 && noslot;

  // The spill must have read a slot before the slot is written again
  assign spill_slot_free = fill_count[spill_bucket] < spill_read_count;
  assign slot_read = !spill_reading || spill_bucket != bucket || spill_slot_free;

  assign started = win_records || pass_early;
  assign order_change = started && head_colmajor != win_colmajor;

  // Decide on the head record
  always_comb begin
    head_pop = 1'b0;
    write = 1'b0;
    close = 1'b0;
    early = 1'b0;
    if (head_valid && !closed) begin
      if (order_change) begin
        close = 1'b1;
      end else if (head_foreign) begin
        head_pop = 1'b1;
        close = head_last;
      end else if (full && (runs_spent || no_token)) begin
        close = 1'b1;
        early = 1'b1;
      end else if (!full && slot_read) begin
        head_pop = 1'b1;
        write = 1'b1;
        close = head_last;
      end
    end
  end

  assign table_write = write;
  assign table_addr = {bucket, 4'(fill_count[bucket])};
  assign table_data = {part_id, head_key};

  // Track the window and its pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_records <= 1'b0;
      win_colmajor <= 1'b0;
      pass_early <= 1'b0;
      closed <= 1'b0;
      closed_partial <= 1'b0;
      closed_pass_end <= 1'b0;
      closed_colmajor <= 1'b0;
    end else begin
      if (head_pop && !started)
        win_colmajor <= head_colmajor;
      if (close) begin
        closed <= 1'b1;
        closed_partial <= early || pass_early;
        closed_pass_end <= !early;
        closed_colmajor <= (order_change || early) ? win_colmajor : head_colmajor;
        pass_early <= early;
        win_records <= 1'b0;
      end else begin
        if (write)
          win_records <= 1'b1;
        if (swap)
          closed <= 1'b0;
      end
    end
  end

  // Swap the tables once the spill bursts have read the closed table and the
  // drain has taken every count, run and slot of the last window. The last
  // window may still be merging, but no other window may wait behind it.
  assign swap = closed && !spill_table_busy && !drain_waiting && !drain_start && drain_free && !merge_queued;

  // Start the drain once every spill of the window has left the partition
  assign launch = swap ? !spill_busy : (drain_waiting && !spill_marked);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_select <= 1'b0;
      drain_waiting <= 1'b0;
      drain_start <= 1'b0;
      drain_partial <= 1'b0;
      drain_pass_end <= 1'b0;
      drain_colmajor <= 1'b0;
    end else begin
      drain_start <= launch;
      if (swap) begin
        fill_select <= !fill_select;
        drain_waiting <= !launch;
        drain_partial <= closed_partial;
        drain_pass_end <= closed_pass_end;
        drain_colmajor <= closed_colmajor;
      end else if (launch) begin
        drain_waiting <= 1'b0;
      end
    end
  end

  // Count the windows from the swap to their last beat on ms_*
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      windows <= '0;
    else if (swap && !window_done)
      windows <= windows + 2'd1;
    else if (window_done && !swap)
      windows <= windows - 2'd1;
  end

  assign window_busy = windows != 2'd0;

  // Check that at most three windows lie between their swap and last beat
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) 1'b1 |=> (!(swap && !window_done && windows == 2'd3)))
  else $error("fmu_part_bucketer: a fourth window swapped");
  /* verilator lint_on SYNCASYNCNET */

  // Clock the bucket tables only while records arrive or a window is open
  // for spills and swaps. Every change below comes one edge after one of
  // these conditions, which the enable register covers.
  // The enable is set in reset so that the table registers are cleared even
  // when the synchronized reset powers up low and never falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tables_awake <= 1'b1;
    else
      tables_awake <= arriving || head_valid || queue_pushed || queue_valid || spill_busy || closed;
  end

  // Count records per bucket
  for (genvar b = 0; b < BUCKETS; b++) begin : g_bucket
    always_ff @(posedge tables_clk or negedge rst_n) begin
      if (!rst_n) begin
        fill_count[b] <= '0;
        fill_runs[b] <= '0;
        drain_count[b] <= '0;
        drain_runs[b] <= '0;
      end else if (swap) begin
        fill_count[b] <= '0;
        fill_runs[b] <= '0;
        drain_count[b] <= fill_count[b];
        drain_runs[b] <= fill_runs[b];
      end else if (spill_start && spill_start_bucket == 5'(b)) begin
        fill_count[b] <= '0;
        fill_runs[b] <= fill_runs[b] + 2'd1;
      end else if (write && bucket == 5'(b)) begin
        fill_count[b] <= fill_count[b] + CW'(1);
      end
    end

    always_ff @(posedge tables_clk) begin
      if (swap)
        drain_slots[b] <= fill_slots[b];
      if (spill_start && spill_start_bucket == 5'(b))
        fill_slots[b][fill_runs[b]] <= spill_start_slot;
    end
  end

  // Queue full buckets in the order they filled. A close drops the queued
  // spills, since their records drain from the table. The push is registered
  // to keep the queue off the ingest decision path.
  assign queue_push = write && almost && !runs_spent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      queue_pushed <= 1'b0;
    else
      queue_pushed <= queue_push && !close;
  end

  always_ff @(posedge tables_clk) begin
    if (queue_push)
      queue_bucket <= bucket;
  end

  fmu_part_queue #(
    .WIDTH(5),
    .DEPTH(BUCKETS)
  ) u_queue (
    .clk(tables_clk),
    .rst_n(rst_n),
    .flush(close),
    .push(queue_pushed),
    .push_data(queue_bucket),
    .pop(spill_start),
    .head_valid(queue_valid),
    .head_data(spill_start_bucket),
    .fill(queue_fill)
  );

  // Each bucket can wait only once, so the queue never overflows. The check
  // starts one edge late because the synchronized reset still holds its
  // power-up value at the first edge.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) 1'b1 |=> (!(queue_pushed && queue_fill == 6'(BUCKETS))));
  /* verilator lint_on SYNCASYNCNET */

  // Start a spill when a bucket waits and a token is held
  assign spill_start = !closed && queue_valid && token_count != 2'd0 && spill_ready;
  assign spill_start_slot = tokens[0];

  // Hold the slot tokens, oldest first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_count <= '0;
    end else if (grant && !spill_start && token_count != 2'd2) begin
      token_count <= token_count + 2'd1;
    end else if (spill_start && !grant) begin
      token_count <= token_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (spill_start) begin
      tokens[0] <= (grant && token_count == 2'd1) ? grant_slot : tokens[1];
      if (grant)
        tokens[1] <= grant_slot;
    end else if (grant) begin
      if (token_count == 2'd0)
        tokens[0] <= grant_slot;
      else if (token_count == 2'd1)
        tokens[1] <= grant_slot;
    end
  end

endmodule
