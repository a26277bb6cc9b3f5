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
  assign wanted = !next_bucket[5] && !waiting && !request_valid && fill <= FW'(WORDS - RUN_WORDS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 6'd32;
      request_valid <= 1'b0;
      request_bucket <= '0;
      request_slot <= '0;
      waiting <= 1'b0;
      waiting_bucket <= '0;
      words_due <= '0;
    end else if (start) begin
      position <= '0;
      request_valid <= 1'b0;
      waiting <= 1'b0;
    end else begin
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

  // Offer one record at a time, else a bound on what is still to come
  assign source_valid = fill != '0;
  assign source_key = upper ? words[read_index][59:30] : words[read_index][29:0];

  always_comb begin
    if (waiting)
      source_bound = {1'b0, waiting_bucket, 25'd0};
    else if (!next_bucket[5])
      source_bound = {1'b0, next_bucket[4:0], 25'd0};
    else
      source_bound = {1'b1, 30'd0};
  end

endmodule
