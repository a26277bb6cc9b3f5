// Spill sorter and run sender
module fmu_part_spill
  import fmu_pkg::*;
#(
  localparam int CW = $clog2(BUCKET_DEPTH + 1)
) (
  input  logic          clk,
  input  logic          sort_clk,
  input  logic          rst_n,
  input  logic [1:0]    part_id,
  input  logic          start,
  input  logic [4:0]    start_bucket,
  input  logic [6:0]    start_slot,
  output logic          busy,
  output logic [4:0]    bucket,
  output logic [CW-1:0] read_count,
  output logic          table_read,
  output logic [8:0]    table_addr,
  input  logic [24:0]   table_rdata,
  output logic          beat_valid,
  output logic [6:0]    beat_slot,
  output logic [63:0]   beat_data,
  input  logic          beat_taken
);

  localparam int WW = $clog2(RUN_WORDS);

  logic [2:0]                     read_pipe;
  logic                           key_valid;
  logic [24:0]                    key;
  logic [CW-1:0]                  sorted_count;
  logic                           sending;
  logic [WW-1:0]                  word;
  logic                           last_word;
  logic                           finished;
  logic [BUCKET_DEPTH-1:0][24:0]  entries;

  // Read the bucket, one slot an edge
  assign table_read = busy && read_count != CW'(BUCKET_DEPTH);
  assign table_addr = {bucket, 4'(read_count)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      bucket <= '0;
      beat_slot <= '0;
      read_count <= '0;
      read_pipe <= '0;
      key_valid <= 1'b0;
      sorted_count <= '0;
      sending <= 1'b0;
      finished <= 1'b0;
      word <= '0;
    end else begin
      finished <= beat_taken && last_word;
      read_pipe <= {read_pipe[1:0], table_read};
      key_valid <= read_pipe[2];
      if (start) begin
        busy <= 1'b1;
        bucket <= start_bucket;
        beat_slot <= start_slot;
        read_count <= '0;
        sorted_count <= '0;
        word <= '0;
      end else begin
        if (table_read)
          read_count <= read_count + CW'(1);
        if (key_valid)
          sorted_count <= sorted_count + CW'(1);
        if (key_valid && sorted_count == CW'(BUCKET_DEPTH - 1))
          sending <= 1'b1;
        if (beat_taken) begin
          word <= word + WW'(1);
          if (last_word)
            sending <= 1'b0;
        end
        if (finished)
          busy <= 1'b0;
      end
    end
  end

  // Register the read data before the sorter. Every record of the run has
  // the bucket in its upper key bits, so only the lower 25 bits are sorted.
  always_ff @(posedge sort_clk) begin
    if (read_pipe[2])
      key <= table_rdata;
  end

  fmu_part_sorter #(
    .DEPTH(BUCKET_DEPTH),
    .WIDTH(25)
  ) u_sorter (
    .clk(sort_clk),
    .rst_n(rst_n),
    .clear(finished),
    .insert(key_valid),
    .key(key),
    .entries(entries)
  );

  // Send the run, two records a beat
  assign last_word = word == WW'(RUN_WORDS - 1);
  assign beat_valid = sending;
  assign beat_data = {part_id, bucket, entries[2 * word + 1], part_id, bucket, entries[2 * word]};

endmodule
