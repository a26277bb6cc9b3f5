// Shared sizes
package fmu_pkg;

  // Run tables
  parameter int BUCKET_DEPTH = 8;
  parameter int BUCKETS = 32;
  parameter int RUNS_PER_BUCKET = 3;
  parameter int RUN_WORDS = BUCKET_DEPTH / 2;

  // Spill buffer
  // A slot is exactly one run, so the two 512-word banks hold 1024 / RUN_WORDS runs.
  parameter int SPILL_WORDS = 1024;
  parameter int SLOT_WORDS = RUN_WORDS;
  parameter int SLOTS = SPILL_WORDS / SLOT_WORDS;
  parameter int SLOT_BITS = $clog2(SLOTS);
  parameter int SLOTS_GUARANTEED = SLOTS / 8;
  parameter int SLOTS_SHARED = SLOTS / 2;
  parameter int SLOTS_PER_PART_MAX = SLOTS_GUARANTEED + 3 * SLOTS / 8;
  parameter int TOKENS_MAX = 2;

  // Line-list buffer
  parameter int QUEUE_ENTRIES = 256;

  // Credit ready: room that the receiver keeps while ready is 1
  parameter int CREDIT_ROOM = 4;

  // Ring register addresses
  parameter logic [6:0] RING_CONTROL = 7'h00;
  parameter logic [6:0] RING_STATUS = 7'h01;
  parameter logic [6:0] RING_THRESH_ROW = 7'h02;
  parameter logic [6:0] RING_THRESH_COL = 7'h03;
  parameter logic [6:0] RING_MBIST_LO = 7'h04;
  parameter logic [6:0] RING_MBIST_HI = 7'h05;
  parameter logic [6:0] RING_DROP_BASE = 7'h08;
  parameter logic [7:0] THRESH_DEFAULT = 8'h08;

  // Key of a record
  function automatic logic [31:0] record_to_key(input logic [31:0] record, input logic colmajor);
    if (colmajor)
      return {record[31:24], record[9:3], record[2:0], record[23:10]};
    return record;
  endfunction

  // Record of a key
  function automatic logic [31:0] key_to_record(input logic [31:0] key, input logic colmajor);
    if (colmajor)
      return {key[31:24], key[13:0], key[23:17], key[16:14]};
    return key;
  endfunction

endpackage
