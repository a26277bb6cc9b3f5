// Drain reader and double-buffered sorter
module fmu_part_drain
  import fmu_pkg::*;
#(
  localparam int CW = $clog2(BUCKET_DEPTH + 1)
) (
  input  logic                       clk,
  input  logic                       sort_clk,
  input  logic                       rst_n,
  input  logic                       start,
  input  logic                       ahead,
  output logic                       loaded,
  input  logic [BUCKETS-1:0][CW-1:0] counts,
  output logic                       table_read,
  output logic [8:0]                 table_addr,
  input  logic [24:0]                table_rdata,
  output logic                       source_valid,
  output logic [29:0]                source_key,
  output logic [30:0]                source_bound,
  input  logic                       source_pop
);

  localparam int SKID = 8;
  localparam int EW = $clog2(BUCKET_DEPTH);

  logic [31:0]   occupied;
  logic [5:0]    read_bucket;
  logic [5:0]    read_next;
  logic [CW-1:0] read_slot;
  logic          read_last;
  logic [5:0]    load_bucket;
  logic [5:0]    load_next;
  logic [5:0]    from_read;
  logic [5:0]    from_load;

  logic [2:0]    pipe_valid;
  logic [2:0]    pipe_last;
  logic          key_valid;
  logic          key_last;
  logic [24:0]   key;
  logic [3:0]    in_flight;

  logic                  skid_valid;
  logic [24:0]           skid_key;
  logic                  skid_last;
  logic [3:0]            skid_fill;
  logic                  skid_pop;

  logic                          load_done;
  logic [CW-1:0]                 load_count;
  logic                          copy;
  logic [BUCKET_DEPTH-1:0][24:0] sorted;
  logic [BUCKET_DEPTH-1:0][24:0] emit;
  logic [4:0]                    emit_bucket;
  logic [CW-1:0]                 emit_count;
  logic [EW-1:0]                 emit_index;

  // Find the buckets that hold records
  always_comb begin
    for (int b = 0; b < BUCKETS; b++)
      occupied[b] = counts[b] != '0;
  end

  assign from_read = read_bucket + 6'd1;
  assign from_load = load_bucket + 6'd1;

  fmu_part_first u_read_first (
    .bits(occupied),
    .from(start ? 6'd0 : from_read),
    .index(read_next)
  );

  fmu_part_first u_load_first (
    .bits(occupied),
    .from(start ? 6'd0 : from_load),
    .index(load_next)
  );

  // Read slots while the skid buffer has room for every read in flight
  assign in_flight = 4'(pipe_valid[0]) + 4'(pipe_valid[1]) + 4'(pipe_valid[2]) + 4'(key_valid);
  assign table_read = !read_bucket[5] && (in_flight + skid_fill) < 4'(SKID);
  assign table_addr = {read_bucket[4:0], 4'(read_slot)};
  assign read_last = read_slot == counts[read_bucket[4:0]] - CW'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bucket <= 6'd32;
      read_slot <= '0;
      pipe_valid <= '0;
      pipe_last <= '0;
      key_valid <= 1'b0;
      key_last <= 1'b0;
    end else begin
      if (start) begin
        read_bucket <= read_next;
        read_slot <= '0;
      end else if (table_read) begin
        if (read_last) begin
          read_bucket <= read_next;
          read_slot <= '0;
        end else begin
          read_slot <= read_slot + CW'(1);
        end
      end
      pipe_valid <= {pipe_valid[1:0], table_read};
      pipe_last <= {pipe_last[1:0], table_read && read_last};
      key_valid <= pipe_valid[2];
      key_last <= pipe_last[2];
    end
  end

  // Register the read data before the skid buffer. A bucket's records share
  // the bucket bits of the key, so only the lower 25 bits are kept.
  always_ff @(posedge sort_clk) begin
    if (pipe_valid[2])
      key <= table_rdata;
  end

  // Hold records while the sorter waits for the emit buffer
  fmu_part_queue #(
    .WIDTH(26),
    .DEPTH(SKID)
  ) u_skid (
    .clk(sort_clk),
    .rst_n(rst_n),
    .flush(1'b0),
    .push(key_valid),
    .push_data({key, key_last}),
    .pop(skid_pop),
    .head_valid(skid_valid),
    .head_data({skid_key, skid_last}),
    .fill(skid_fill)
  );

  // Keep a bucket of the next window in the sorter until the merge has ended
  // the last one
  assign copy = load_done && emit_count == '0 && !ahead;
  assign skid_pop = skid_valid && (!load_done || copy);

  // Load one bucket into the sorter
  fmu_part_sorter #(
    .DEPTH(BUCKET_DEPTH),
    .WIDTH(25)
  ) u_sorter (
    .clk(sort_clk),
    .rst_n(rst_n),
    .clear(copy),
    .insert(skid_pop),
    .key(skid_key),
    .entries(sorted)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_done <= 1'b0;
      load_count <= '0;
      load_bucket <= 6'd32;
    end else begin
      if (start)
        load_bucket <= load_next;
      else if (copy)
        load_bucket <= load_next;
      if (copy)
        load_count <= CW'(skid_pop);
      else if (skid_pop)
        load_count <= load_count + CW'(1);
      if (skid_pop)
        load_done <= skid_last;
      else if (copy)
        load_done <= 1'b0;
    end
  end

  // Move a whole bucket to the emit buffer
  always_ff @(posedge sort_clk) begin
    if (copy) begin
      emit <= sorted;
      emit_bucket <= load_bucket[4:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_count <= '0;
      emit_index <= '0;
    end else if (copy) begin
      emit_count <= load_count;
      emit_index <= '0;
    end else if (source_pop) begin
      emit_count <= emit_count - CW'(1);
      emit_index <= emit_index + EW'(1);
    end
  end

  // Offer the emit buffer to the merge, else a bound on what is still to come
  assign source_valid = emit_count != '0;
  assign source_key = {emit_bucket, emit[emit_index]};
  assign source_bound = (load_bucket[5] || ahead) ? {1'b1, 30'd0} : {1'b0, load_bucket[4:0], 25'd0};

  // Every bucket of the window has left the sorter, so the counts are free
  assign loaded = load_bucket[5];

endmodule
