// Spill head with prefetch FIFO
module fmu_part_head
  import fmu_pkg::*;
#(
  parameter int RUN = 1,
  parameter int SPARE = 4
) (
  input  logic                       clk,
  input  logic                       fifo_clk,
  input  logic                       rst_n,
  input  logic                       start,
  input  logic                       ahead,
  input  logic                       window_end,
  output logic                       fetched,
  input  logic [BUCKETS-1:0][1:0]    runs,
  input  logic [BUCKETS-1:0][SLOT_BITS-1:0] slots,
  output logic                       request_valid,
  output logic [SLOT_BITS-1:0]       request_slot,
  input  logic                       request_taken,
  input  logic                       response_valid,
  input  logic [59:0]                response_data,
  output logic                       source_valid,
  output logic [29:0]                source_key,
  output logic [30:0]                source_bound,
  input  logic                       source_pop
);

  // Room for one whole run plus the words still unread when it is requested
  localparam int WORDS = RUN_WORDS + SPARE;
  localparam int AW = $clog2(WORDS);
  localparam int FW = $clog2(WORDS + 1);
  localparam int RW = $clog2(RUN_WORDS + 1);

  logic [31:0]               present;
  logic [5:0]                position;
  logic [5:0]                next_bucket;
  logic                      wanted;
  logic [4:0]                request_bucket;
  logic                      waiting;
  logic [4:0]                waiting_bucket;
  logic [RW-1:0]             words_due;
  logic                      walked;
  logic [FW-1:0]             ahead_fill;

  logic [WORDS-1:0][59:0]    words;
  logic [AW-1:0]             write_index;
  logic [AW-1:0]             read_index;
  logic [FW-1:0]             fill;
  logic                      upper;
  logic                      word_pop;

  // Find the next bucket with this run
  always_comb begin
    for (int b = 0; b < BUCKETS; b++)
      present[b] = runs[b] >= 2'(RUN);
  end

  fmu_part_first u_first (
    .bits(present),
    .from(position),
    .index(next_bucket)
  );

  // Ask for the run once the FIFO can hold all of it. The request is held in
  // registers, so that the link arbiter sees no find-first logic.
  assign wanted = !next_bucket[5] && !walked && !waiting && !request_valid && fill <= FW'(WORDS - RUN_WORDS);

  // Note the end of the walk over the window's runs. The runs and slots of the
  // next window may arrive after it, so no request is made until the next start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      walked <= 1'b1;
    else if (start)
      walked <= 1'b0;
    else if (next_bucket[5] && !request_valid)
      walked <= 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 6'd32;
      request_valid <= 1'b0;
      request_bucket <= '0;
      request_slot <= '0;
      waiting <= 1'b0;
      waiting_bucket <= '0;
      words_due <= '0;
    end else begin
      if (start)
        position <= '0;
      if (wanted) begin
        request_valid <= 1'b1;
        request_bucket <= next_bucket[4:0];
        request_slot <= slots[next_bucket[4:0]];
      end
      if (request_taken) begin
        request_valid <= 1'b0;
        position <= {1'b0, request_bucket} + 6'd1;
        waiting <= 1'b1;
        waiting_bucket <= request_bucket;
        words_due <= RW'(RUN_WORDS);
      end else if (response_valid) begin
        words_due <= words_due - RW'(1);
        if (words_due == RW'(1))
          waiting <= 1'b0;
      end
    end
  end

  // Every run of the window has been read back, so its slots are free
  assign fetched = walked && !waiting;

  // Count the words that belong to the window after the merging one. The
  // tables swap only once every run of the merging window has been read
  // back, so every word that arrives while the next window waits is its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ahead_fill <= '0;
    else if (window_end)
      ahead_fill <= '0;
    else if (response_valid && ahead)
      ahead_fill <= ahead_fill + FW'(1);
  end

  // Check that a start finds no run outstanding
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) 1'b1 |=> (!(start && waiting)))
  else $error("fmu_part_head: start with a run outstanding");
  /* verilator lint_on SYNCASYNCNET */

  // Store the returned words
  always_ff @(posedge fifo_clk) begin
    if (response_valid)
      words[write_index] <= response_data;
  end

  assign word_pop = source_pop && upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      fill <= '0;
      upper <= 1'b0;
    end else begin
      if (response_valid)
        write_index <= (write_index == AW'(WORDS - 1)) ? '0 : write_index + AW'(1);
      if (word_pop)
        read_index <= (read_index == AW'(WORDS - 1)) ? '0 : read_index + AW'(1);
      if (source_pop)
        upper <= !upper;
      fill <= fill + FW'(response_valid) - FW'(word_pop);
    end
  end

  // Offer one record of the merging window at a time, else a bound on what
  // is still to come in it
  assign source_valid = fill != ahead_fill;
  assign source_key = upper ? words[read_index][59:30] : words[read_index][29:0];

  always_comb begin
    if (ahead)
      source_bound = {1'b1, 30'd0};
    else if (waiting)
      source_bound = {1'b0, waiting_bucket, 25'd0};
    else if (!next_bucket[5] && !walked)
      source_bound = {1'b0, next_bucket[4:0], 25'd0};
    else
      source_bound = {1'b1, 30'd0};
  end

endmodule
