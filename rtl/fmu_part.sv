// Sort partition
module fmu_part
  import fmu_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [1:0]  part_id,
  input  logic        test_mode,
  // Scan is inserted after synthesis, so the RTL leaves these ports open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,
  input  logic        mbist_mode,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_last,
  input  logic        in_colmajor,
  output logic        sp_req_valid,
  input  logic        sp_req_ready,
  output logic        sp_req_write,
  output logic [SLOT_BITS-1:0] sp_req_slot,
  output logic [1:0]  sp_req_head,
  output logic [63:0] sp_req_data,
  input  logic        sp_rsp_valid,
  input  logic [1:0]  sp_rsp_head,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] sp_rsp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        sp_rsp_grant,
  input  logic [SLOT_BITS-1:0] sp_rsp_slot,
  input  logic        sp_rsp_noslot,
  output logic        ms_valid,
  input  logic        ms_ready,
  output logic [31:0] ms_data,
  output logic        ms_last,
  output logic        ms_empty,
  output logic        ms_partial,
  output logic        ms_pass_end,
  output logic        ms_colmajor,
  input  logic        bist_valid,
  input  logic        bist_port,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  output logic [1:0]  bist_fail,
  output logic [15:0] drop_count
);

  localparam int CW = $clog2(BUCKET_DEPTH + 1);

  // Head 1 replays the first run of every spilled bucket, so it gets the
  // deepest prefetch. Heads 2 and 3 serve hot buckets only.
  localparam int FIRST_HEAD_SPARE = 4;
  localparam int HEAD_SPARE = 2;

  logic       rst_n;
  /* verilator lint_off SYNCASYNCNET */
  logic       func_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic [1:0] part;

  logic        rsp_valid;
  logic [1:0]  rsp_head;
  logic [59:0] rsp_data;
  logic        grant;
  logic [SLOT_BITS-1:0] grant_slot;
  logic        noslot;

  logic       test_valid;
  logic       test_port;
  logic       test_write;
  logic [8:0] test_addr;
  logic       test_data;

  logic        arriving;
  logic        head_valid;
  logic [29:0] head_key;
  logic        head_foreign;
  logic        head_last;
  logic        head_colmajor;
  logic        head_pop;

  logic          spill_start;
  logic [4:0]    spill_start_bucket;
  logic [SLOT_BITS-1:0] spill_start_slot;
  logic          spill_busy;
  logic          spill_marked;
  logic          spill_table_busy;
  logic          spill_ready;
  logic          spill_reading;
  logic [4:0]    spill_bucket;
  logic [CW-1:0] spill_read_count;
  logic          spill_read;
  logic [8:0]    spill_addr;
  logic [24:0]   spill_rdata;
  logic          beat_valid;
  logic [SLOT_BITS-1:0] beat_slot;
  logic [63:0]   beat_data;
  logic          beat_taken;

  logic        swap;
  logic        fill_select;
  logic        table_write;
  logic [8:0]  table_addr;
  logic [31:0] table_data;

  logic                                         drain_start;
  logic [BUCKETS-1:0][CW-1:0]                   drain_count;
  logic [BUCKETS-1:0][1:0]                      drain_runs;
  logic [BUCKETS-1:0][RUNS_PER_BUCKET-1:0][SLOT_BITS-1:0] drain_slots;
  logic                                         drain_partial;
  logic                                         drain_pass_end;
  logic                                         drain_colmajor;
  logic                                         drain_read;
  logic [8:0]                                   drain_addr;
  logic [24:0]                                  drain_rdata;

  logic            merge_active;
  logic            merge_queued;
  logic            merge_start;
  logic            merge_partial;
  logic            merge_pass_end;
  logic            merge_colmajor;
  logic            drain_loaded;
  logic [3:1]      fetched;
  logic            drain_free;
  logic            go;
  logic            window_end;
  logic            window_done;
  logic [3:0]      source_valid;
  logic [3:0][29:0] source_key;
  logic [3:0][30:0] source_bound;
  logic [3:0]      source_pop;
  logic            emit_valid;
  logic [29:0]     emit_key;

  logic [3:1]      request_valid;
  logic [3:1][SLOT_BITS-1:0] request_slot;
  logic [3:1]      request_taken;

  logic window_busy;
  logic ingest_awake;
  logic window_awake;
  logic tables_awake;
  logic spill_awake;
  logic merge_awake;
  logic ingest_clk;
  logic window_clk;
  logic [1:0] table_clk;
  logic tables_clk;
  logic spill_clk;
  logic drain_clk;
  logic heads_clk;
  logic merge_clk;

  logic [1:0]       table_a_write;
  logic [1:0]       table_b_read;
  logic [1:0][8:0]  table_b_addr;
  logic [1:0][31:0] table_a_rdata;
  logic [1:0][31:0] table_b_rdata;

  logic [1:0]       collar_a_men;
  logic [1:0]       collar_a_wen;
  logic [1:0]       collar_a_ren;
  logic [1:0][8:0]  collar_a_addr;
  logic [1:0][31:0] collar_a_din;
  logic [1:0]       collar_b_men;
  logic [1:0]       collar_b_wen;
  logic [1:0]       collar_b_ren;
  logic [1:0][8:0]  collar_b_addr;
  logic [1:0][31:0] collar_b_din;

  // Drive the scan outputs until the chains are stitched
  assign scan_out = '0;

  // Synchronize the reset and hold the function in reset during MBIST
  fmu_reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_n_async(core_rst_n),
    .test_mode(test_mode),
    .rst_n(rst_n)
  );

  assign func_rst_n = rst_n && !mbist_mode;

  // Register the static and link inputs
  always_ff @(posedge core_clk) begin
    part <= part_id;
  end

  always_ff @(posedge core_clk or negedge func_rst_n) begin
    if (!func_rst_n) begin
      rsp_valid <= 1'b0;
      rsp_head <= '0;
      grant <= 1'b0;
      grant_slot <= '0;
      noslot <= 1'b0;
    end else begin
      rsp_valid <= sp_rsp_valid;
      rsp_head <= sp_rsp_head;
      grant <= sp_rsp_grant;
      grant_slot <= sp_rsp_slot;
      noslot <= sp_rsp_noslot;
    end
  end

  // The part bits of a returned record are known, so only the key bits are kept
  always_ff @(posedge core_clk) begin
    if (sp_rsp_valid)
      rsp_data <= {sp_rsp_data[61:32], sp_rsp_data[29:0]};
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      test_valid <= 1'b0;
      test_port <= 1'b0;
      test_write <= 1'b0;
      test_addr <= '0;
      test_data <= 1'b0;
    end else begin
      test_valid <= bist_valid;
      test_port <= bist_port;
      test_write <= bist_write;
      test_addr <= bist_addr;
      test_data <= bist_data;
    end
  end

  // Ingest
  // The queue enable samples in_valid itself, because a beat reaches the queue
  // one edge after the port register takes it, and the gate needs that edge
  // of warning.
  always_ff @(posedge core_clk or negedge func_rst_n) begin
    if (!func_rst_n)
      ingest_awake <= 1'b1;
    else
      ingest_awake <= in_valid || arriving || head_valid;
  end

  fmu_clock_gate u_gate_ingest (
    .clk(core_clk),
    .enable(ingest_awake),
    .test_enable(test_mode),
    .gated_clk(ingest_clk)
  );

  fmu_part_ingest u_ingest (
    .clk(core_clk),
    .queue_clk(ingest_clk),
    .rst_n(func_rst_n),
    .part_id(part),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .in_colmajor(in_colmajor),
    .arriving(arriving),
    .head_valid(head_valid),
    .head_key(head_key),
    .head_foreign(head_foreign),
    .head_last(head_last),
    .head_colmajor(head_colmajor),
    .head_pop(head_pop),
    .drop_count(drop_count)
  );

  // Bucketer and window control
  fmu_clock_gate u_gate_tables (
    .clk(core_clk),
    .enable(tables_awake),
    .test_enable(test_mode),
    .gated_clk(tables_clk)
  );

  fmu_part_bucketer u_bucketer (
    .clk(core_clk),
    .tables_clk(tables_clk),
    .rst_n(func_rst_n),
    .tables_awake(tables_awake),
    .part_id(part),
    .arriving(arriving),
    .head_valid(head_valid),
    .head_key(head_key),
    .head_foreign(head_foreign),
    .head_last(head_last),
    .head_colmajor(head_colmajor),
    .head_pop(head_pop),
    .grant(grant),
    .grant_slot(grant_slot),
    .noslot(noslot),
    .spill_busy(spill_busy),
    .spill_marked(spill_marked),
    .spill_table_busy(spill_table_busy),
    .spill_ready(spill_ready),
    .spill_reading(spill_reading),
    .spill_bucket(spill_bucket),
    .spill_read_count(spill_read_count),
    .spill_start(spill_start),
    .spill_start_bucket(spill_start_bucket),
    .spill_start_slot(spill_start_slot),
    .swap(swap),
    .fill_select(fill_select),
    .table_write(table_write),
    .table_addr(table_addr),
    .table_data(table_data),
    .drain_start(drain_start),
    .drain_count(drain_count),
    .drain_runs(drain_runs),
    .drain_slots(drain_slots),
    .drain_partial(drain_partial),
    .drain_pass_end(drain_pass_end),
    .drain_colmajor(drain_colmajor),
    .window_busy(window_busy),
    .drain_free(drain_free),
    .merge_queued(merge_queued),
    .window_done(window_done)
  );

  // Window clock for the table port registers, the collars and the control of
  // the spill, drain, heads, link and merged stream
  // Every term rises at least an edge before the work that it covers, from a
  // beat entering the queue to the last beat of a window on ms_*. The
  // functional reset holds the gate open in MBIST.
  always_ff @(posedge core_clk or negedge func_rst_n) begin
    if (!func_rst_n)
      window_awake <= 1'b1;
    else
      window_awake <= arriving || head_valid || tables_awake || spill_start || spill_busy || window_busy;
  end

  fmu_clock_gate u_gate_window (
    .clk(core_clk),
    .enable(window_awake),
    .test_enable(test_mode),
    .gated_clk(window_clk)
  );

  // Spill sorter
  // The gate enables below are set in reset, so that every gated register is
  // clocked while the reset is asserted. A synchronized reset that powers up
  // low gives no falling edge to clear them otherwise.
  always_ff @(posedge core_clk or negedge func_rst_n) begin
    if (!func_rst_n)
      spill_awake <= 1'b1;
    else
      spill_awake <= spill_start || spill_busy;
  end

  fmu_clock_gate u_gate_spill (
    .clk(core_clk),
    .enable(spill_awake),
    .test_enable(test_mode),
    .gated_clk(spill_clk)
  );

  fmu_part_spill u_spill (
    .clk(window_clk),
    .sort_clk(spill_clk),
    .rst_n(func_rst_n),
    .part_id(part),
    .start(spill_start),
    .start_bucket(spill_start_bucket),
    .start_slot(spill_start_slot),
    .mark(swap),
    .ready(spill_ready),
    .busy(spill_busy),
    .marked(spill_marked),
    .table_busy(spill_table_busy),
    .reading(spill_reading),
    .bucket(spill_bucket),
    .read_count(spill_read_count),
    .table_read(spill_read),
    .table_addr(spill_addr),
    .table_rdata(spill_rdata),
    .beat_valid(beat_valid),
    .beat_slot(beat_slot),
    .beat_data(beat_data),
    .beat_taken(beat_taken)
  );

  // Run tables: port A takes the ingest writes, port B the spill and drain reads
  assign table_a_write[0] = table_write && !fill_select;
  assign table_a_write[1] = table_write && fill_select;
  assign table_b_read[0] = fill_select ? drain_read : spill_read;
  assign table_b_read[1] = fill_select ? spill_read : drain_read;
  assign table_b_addr[0] = fill_select ? drain_addr : spill_addr;
  assign table_b_addr[1] = fill_select ? spill_addr : drain_addr;
  assign spill_rdata = fill_select ? table_b_rdata[1][24:0] : table_b_rdata[0][24:0];
  assign drain_rdata = fill_select ? table_b_rdata[0][24:0] : table_b_rdata[1][24:0];

  // Gate each table's port registers and collar
  for (genvar t = 0; t < 2; t++) begin : g_table_gate
    fmu_clock_gate u_gate (
      .clk(core_clk),
      .enable(window_awake),
      .test_enable(test_mode),
      .gated_clk(table_clk[t])
    );
  end

  fmu_sram_2p u_table0 (
    .clk(core_clk),
    .gated_clk(table_clk[0]),
    .bist_en(mbist_mode),
    .a_read(1'b0),
    .a_write(table_a_write[0]),
    .a_addr(table_addr),
    .a_wdata(table_data),
    .a_rdata(table_a_rdata[0]),
    .b_read(table_b_read[0]),
    .b_write(1'b0),
    .b_addr(table_b_addr[0]),
    .b_wdata('0),
    .b_rdata(table_b_rdata[0]),
    .bist_a_men(collar_a_men[0]),
    .bist_a_wen(collar_a_wen[0]),
    .bist_a_ren(collar_a_ren[0]),
    .bist_a_addr(collar_a_addr[0]),
    .bist_a_din(collar_a_din[0]),
    .bist_b_men(collar_b_men[0]),
    .bist_b_wen(collar_b_wen[0]),
    .bist_b_ren(collar_b_ren[0]),
    .bist_b_addr(collar_b_addr[0]),
    .bist_b_din(collar_b_din[0])
  );

  fmu_sram_2p u_table1 (
    .clk(core_clk),
    .gated_clk(table_clk[1]),
    .bist_en(mbist_mode),
    .a_read(1'b0),
    .a_write(table_a_write[1]),
    .a_addr(table_addr),
    .a_wdata(table_data),
    .a_rdata(table_a_rdata[1]),
    .b_read(table_b_read[1]),
    .b_write(1'b0),
    .b_addr(table_b_addr[1]),
    .b_wdata('0),
    .b_rdata(table_b_rdata[1]),
    .bist_a_men(collar_a_men[1]),
    .bist_a_wen(collar_a_wen[1]),
    .bist_a_ren(collar_a_ren[1]),
    .bist_a_addr(collar_a_addr[1]),
    .bist_a_din(collar_a_din[1]),
    .bist_b_men(collar_b_men[1]),
    .bist_b_wen(collar_b_wen[1]),
    .bist_b_ren(collar_b_ren[1]),
    .bist_b_addr(collar_b_addr[1]),
    .bist_b_din(collar_b_din[1])
  );

  // Table MBIST collars
  fmu_mbist_collar #(
    .WIDTH(32),
    .TWO_PORT(1)
  ) u_collar0 (
    .clk(table_clk[0]),
    .rst_n(rst_n),
    .bist_valid(test_valid),
    .bist_port(test_port),
    .bist_write(test_write),
    .bist_addr(test_addr),
    .bist_data(test_data),
    .a_rdata(table_a_rdata[0]),
    .b_rdata(table_b_rdata[0]),
    .bist_a_men(collar_a_men[0]),
    .bist_a_wen(collar_a_wen[0]),
    .bist_a_ren(collar_a_ren[0]),
    .bist_a_addr(collar_a_addr[0]),
    .bist_a_din(collar_a_din[0]),
    .bist_b_men(collar_b_men[0]),
    .bist_b_wen(collar_b_wen[0]),
    .bist_b_ren(collar_b_ren[0]),
    .bist_b_addr(collar_b_addr[0]),
    .bist_b_din(collar_b_din[0]),
    .fail(bist_fail[0])
  );

  fmu_mbist_collar #(
    .WIDTH(32),
    .TWO_PORT(1)
  ) u_collar1 (
    .clk(table_clk[1]),
    .rst_n(rst_n),
    .bist_valid(test_valid),
    .bist_port(test_port),
    .bist_write(test_write),
    .bist_addr(test_addr),
    .bist_data(test_data),
    .a_rdata(table_a_rdata[1]),
    .b_rdata(table_b_rdata[1]),
    .bist_a_men(collar_a_men[1]),
    .bist_a_wen(collar_a_wen[1]),
    .bist_a_ren(collar_a_ren[1]),
    .bist_a_addr(collar_a_addr[1]),
    .bist_a_din(collar_a_din[1]),
    .bist_b_men(collar_b_men[1]),
    .bist_b_wen(collar_b_wen[1]),
    .bist_b_ren(collar_b_ren[1]),
    .bist_b_addr(collar_b_addr[1]),
    .bist_b_din(collar_b_din[1]),
    .fail(bist_fail[1])
  );

  // Window drain
  // A drain may start while the merge still takes the last window. The new
  // window then waits in the sorter and heads and is merged once the last
  // one has ended.
  always_ff @(posedge core_clk or negedge func_rst_n) begin
    if (!func_rst_n) begin
      merge_active <= 1'b0;
      merge_queued <= 1'b0;
    end else if (window_end) begin
      merge_active <= merge_queued || drain_start;
      merge_queued <= 1'b0;
    end else if (drain_start) begin
      merge_active <= 1'b1;
      merge_queued <= merge_active;
    end
  end

  assign merge_start = (drain_start && (!merge_active || window_end)) || (window_end && merge_queued);

  // Hold the marks of the merging window
  always_ff @(posedge core_clk or negedge func_rst_n) begin
    if (!func_rst_n) begin
      merge_partial <= 1'b0;
      merge_pass_end <= 1'b0;
      merge_colmajor <= 1'b0;
    end else if (merge_start) begin
      merge_partial <= drain_partial;
      merge_pass_end <= drain_pass_end;
      merge_colmajor <= drain_colmajor;
    end
  end

  // The tables may swap again once the drain has read every bucket and each
  // head has read back every run of the last window, so that a partition
  // holds the slots of two windows at most
  assign drain_free = drain_loaded && (&fetched);

  always_ff @(posedge core_clk or negedge func_rst_n) begin
    if (!func_rst_n)
      merge_awake <= 1'b1;
    else
      merge_awake <= drain_start || merge_queued || (merge_active && !window_end);
  end

  fmu_clock_gate u_gate_drain (
    .clk(core_clk),
    .enable(merge_awake),
    .test_enable(test_mode),
    .gated_clk(drain_clk)
  );

  fmu_part_drain u_drain (
    .clk(window_clk),
    .sort_clk(drain_clk),
    .rst_n(func_rst_n),
    .start(drain_start),
    .ahead(merge_queued),
    .loaded(drain_loaded),
    .counts(drain_count),
    .table_read(drain_read),
    .table_addr(drain_addr),
    .table_rdata(drain_rdata),
    .source_valid(source_valid[0]),
    .source_key(source_key[0]),
    .source_bound(source_bound[0]),
    .source_pop(source_pop[0])
  );

  // Spill heads
  fmu_clock_gate u_gate_heads (
    .clk(core_clk),
    .enable(merge_awake),
    .test_enable(test_mode),
    .gated_clk(heads_clk)
  );

  for (genvar h = 1; h <= RUNS_PER_BUCKET; h++) begin : g_head
    logic [BUCKETS-1:0][SLOT_BITS-1:0] slots;

    for (genvar b = 0; b < BUCKETS; b++) begin : g_slot
      assign slots[b] = drain_slots[b][h-1];
    end

    fmu_part_head #(
      .RUN(h),
      .SPARE(h == 1 ? FIRST_HEAD_SPARE : HEAD_SPARE)
    ) u_head (
      .clk(window_clk),
      .fifo_clk(heads_clk),
      .rst_n(func_rst_n),
      .start(drain_start),
      .ahead(merge_queued),
      .window_end(window_end),
      .fetched(fetched[h]),
      .runs(drain_runs),
      .slots(slots),
      .request_valid(request_valid[h]),
      .request_slot(request_slot[h]),
      .request_taken(request_taken[h]),
      .response_valid(rsp_valid && rsp_head == 2'(h)),
      .response_data(rsp_data),
      .source_valid(source_valid[h]),
      .source_key(source_key[h]),
      .source_bound(source_bound[h]),
      .source_pop(source_pop[h])
    );
  end

  // Merge
  fmu_clock_gate u_gate_merge (
    .clk(core_clk),
    .enable(merge_awake),
    .test_enable(test_mode),
    .gated_clk(merge_clk)
  );

  fmu_part_merge u_merge (
    .clk(merge_clk),
    .rst_n(func_rst_n),
    .active(merge_active),
    .go(go),
    .source_valid(source_valid),
    .source_key(source_key),
    .source_bound(source_bound),
    .source_pop(source_pop),
    .emit_valid(emit_valid),
    .emit_key(emit_key),
    .window_end(window_end)
  );

  // Merged stream
  fmu_part_stream u_stream (
    .clk(core_clk),
    .gated_clk(window_clk),
    .rst_n(func_rst_n),
    .part_id(part),
    .emit_valid(emit_valid),
    .emit_key(emit_key),
    .window_end(window_end),
    .partial(merge_partial),
    .pass_end(merge_pass_end),
    .colmajor(merge_colmajor),
    .go(go),
    .window_done(window_done),
    .ms_valid(ms_valid),
    .ms_ready(ms_ready),
    .ms_data(ms_data),
    .ms_last(ms_last),
    .ms_empty(ms_empty),
    .ms_partial(ms_partial),
    .ms_pass_end(ms_pass_end),
    .ms_colmajor(ms_colmajor)
  );

  // Spill link
  fmu_part_link u_link (
    .clk(core_clk),
    .gated_clk(window_clk),
    .rst_n(func_rst_n),
    .request_valid(request_valid),
    .request_slot(request_slot),
    .request_taken(request_taken),
    .beat_valid(beat_valid),
    .beat_slot(beat_slot),
    .beat_data(beat_data),
    .beat_taken(beat_taken),
    .sp_req_valid(sp_req_valid),
    .sp_req_ready(sp_req_ready),
    .sp_req_write(sp_req_write),
    .sp_req_slot(sp_req_slot),
    .sp_req_head(sp_req_head),
    .sp_req_data(sp_req_data)
  );

endmodule
