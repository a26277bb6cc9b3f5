// Spill sorters and run sender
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
  input  logic [SLOT_BITS-1:0] start_slot,
  input  logic          mark,
  output logic          ready,
  output logic          busy,
  output logic          marked,
  output logic          table_busy,
  output logic          reading,
  output logic [4:0]    bucket,
  output logic [CW-1:0] read_count,
  output logic          table_read,
  output logic [8:0]    table_addr,
  input  logic [24:0]   table_rdata,
  output logic          beat_valid,
  output logic [SLOT_BITS-1:0] beat_slot,
  output logic [63:0]   beat_data,
  input  logic          beat_taken
);

  localparam int WW = $clog2(RUN_WORDS);

  logic                                read_lane;
  logic [2:0]                          read_pipe;
  logic [2:0]                          lane_pipe;
  logic                                key_valid;
  logic                                key_lane;
  logic [24:0]                         key;

  logic [1:0]                          lane_busy;
  logic [1:0]                          lane_marked;
  logic [1:0][4:0]                     lane_bucket;
  logic [1:0][SLOT_BITS-1:0]           lane_slot;
  logic [1:0][CW-1:0]                  sorted_count;
  logic [1:0]                          sorted;
  logic [1:0]                          clear;
  logic [1:0][BUCKET_DEPTH-1:0][24:0]  entries;
  logic                                older;
  logic                                idle_lane;
  logic [WW-1:0]                       word;
  logic                                last_word;
  logic                                finished;

  // Start a spill while no bucket is being read and a sorter is free.
  // Two sorters let the next bucket be read while the last run is sent.
  assign idle_lane = lane_busy[0] ? 1'b1 : 1'b0;
  assign ready = !reading && !(lane_busy[0] && lane_busy[1]);
  assign busy = lane_busy[0] || lane_busy[1];
  assign marked = lane_marked[0] || lane_marked[1];

  // The table is in use until the last read of a burst has been captured
  assign table_busy = reading || (read_pipe != '0);

  // Read the bucket, one slot an edge
  assign table_read = reading && read_count != CW'(BUCKET_DEPTH);
  assign table_addr = {bucket, 4'(read_count)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_lane <= 1'b0;
      bucket <= '0;
      read_count <= '0;
      read_pipe <= '0;
      lane_pipe <= '0;
      key_valid <= 1'b0;
      key_lane <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[1:0], table_read};
      lane_pipe <= {lane_pipe[1:0], read_lane};
      key_valid <= read_pipe[2];
      key_lane <= lane_pipe[2];
      if (start) begin
        reading <= 1'b1;
        read_lane <= idle_lane;
        bucket <= start_bucket;
        read_count <= '0;
      end else if (table_read) begin
        read_count <= read_count + CW'(1);
        if (read_count == CW'(BUCKET_DEPTH - 1))
          reading <= 1'b0;
      end
    end
  end

  // Register the read data before the sorters. Every record of the run has
  // the bucket in its upper key bits, so only the lower 25 bits are sorted.
  always_ff @(posedge sort_clk) begin
    if (read_pipe[2])
      key <= table_rdata;
  end

  // Track each sorter from its start to its last beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_busy <= '0;
      lane_bucket <= '0;
      lane_slot <= '0;
      sorted_count <= '0;
      older <= 1'b0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (start && idle_lane == 1'(lane)) begin
          lane_busy[lane] <= 1'b1;
          lane_bucket[lane] <= start_bucket;
          lane_slot[lane] <= start_slot;
          sorted_count[lane] <= '0;
        end else begin
          if (key_valid && key_lane == 1'(lane))
            sorted_count[lane] <= sorted_count[lane] + CW'(1);
          if (finished && older == 1'(lane))
            lane_busy[lane] <= 1'b0;
        end
      end
      if (start && !lane_busy[!idle_lane])
        older <= idle_lane;
      else if (finished)
        older <= !older;
    end
  end

  // Mark the runs that were under way at a table swap, until each has left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lane_marked <= '0;
    else
      lane_marked <= (lane_marked | (mark ? lane_busy : 2'b00)) & ~clear;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign sorted[lane] = lane_busy[lane] && sorted_count[lane] == CW'(BUCKET_DEPTH);
    assign clear[lane] = finished && older == 1'(lane);

    fmu_part_sorter #(
      .DEPTH(BUCKET_DEPTH),
      .WIDTH(25)
    ) u_sorter (
      .clk(sort_clk),
      .rst_n(rst_n),
      .clear(clear[lane]),
      .insert(key_valid && key_lane == 1'(lane)),
      .key(key),
      .entries(entries[lane])
    );
  end

  // Send the runs in the order they started, two records a beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      finished <= 1'b0;
    end else begin
      finished <= beat_taken && last_word;
      if (beat_taken)
        word <= word + WW'(1);
    end
  end

  assign last_word = word == WW'(RUN_WORDS - 1);
  assign beat_valid = sorted[older] && !finished;
  assign beat_slot = lane_slot[older];
  assign beat_data = {part_id, lane_bucket[older], entries[older][2 * word + 1],
                      part_id, lane_bucket[older], entries[older][2 * word]};

endmodule
