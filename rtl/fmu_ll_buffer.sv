// Line-list buffer control of one lane
module fmu_ll_buffer
  import fmu_pkg::*;
#(
  parameter int SKID_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // Entries of the lane's two partitions
  input  logic        entry_valid [2],
  input  logic [31:0] entry_data [2],
  output logic        entry_pop [2],
  input  logic [2:0]  window_attributes [2],
  output logic        window_pop [2],
  output logic [9:0]  queue_count [2],

  // Buffer macro, port A writes and port B reads
  output logic        a_write,
  output logic [8:0]  a_addr,
  output logic [31:0] a_wdata,
  output logic        b_read,
  output logic [8:0]  b_addr,
  input  logic [31:0] b_rdata,

  // Entries read, on the edge after the capture
  output logic        read_valid,
  output logic        read_queue,
  output logic [31:0] read_data,
  output logic [2:0]  read_attributes,
  input  logic [$clog2(SKID_DEPTH+1)-1:0] skid_count,

  output logic        busy
);

  localparam int BUFFER_ENTRIES = 2 * QUEUE_ENTRIES;

  logic        queue_partition;
  logic [9:0]  queue_level;
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic        queue_empty;
  logic        queue_low;
  logic        queue_filled [2];
  logic        source_valid [2];
  logic [2:0]  in_flight;
  logic        issue;
  logic        issue_queue;
  logic        issue_last;
  logic        issue_bypass;
  logic        bypass_pop [2];
  logic        write_candidate [2];
  logic        write_queue;
  logic        write_last;
  logic [2:0]  flight_valid;
  logic [2:0]  flight_queue;
  logic [2:0]  flight_bypass;
  logic [31:0] flight_data [3];
  logic        read_window_end;

  // Show the queue level to the partition that holds the queue
  assign queue_empty = (queue_level == 0);
  assign queue_filled[0] = !queue_empty && !queue_partition;
  assign queue_filled[1] = !queue_empty && queue_partition;
  assign queue_count[0] = queue_partition ? '0 : queue_level;
  assign queue_count[1] = queue_partition ? queue_level : '0;

  // Offer each partition from the queue while it holds the queue, else from its builder
  assign source_valid[0] = queue_filled[0] || entry_valid[0];
  assign source_valid[1] = queue_filled[1] || entry_valid[1];

  // Issue one entry an edge while the lane has room for the entries in flight
  // Until the queue fills three quarters of the buffer a builder entry goes first, so that the
  // other partition can write on the same edge and the queue grows. Above that the partitions
  // take turns, so that the partition that holds the queue is not starved.
  assign in_flight = 3'(flight_valid[0]) + 3'(flight_valid[1]) + 3'(flight_valid[2]);
  assign issue = (source_valid[0] || source_valid[1])
              && (32'(in_flight) + 32'(skid_count) < SKID_DEPTH);
  assign queue_low = (queue_level < 10'(BUFFER_ENTRIES - BUFFER_ENTRIES / 4));

  always_comb begin
    if (queue_low && queue_filled[0] && entry_valid[1])
      issue_queue = 1'b1;
    else if (queue_low && queue_filled[1] && entry_valid[0])
      issue_queue = 1'b0;
    else if (source_valid[0] && source_valid[1])
      issue_queue = !issue_last;
    else
      issue_queue = source_valid[1];
  end

  assign issue_bypass = !queue_filled[issue_queue];
  assign b_read = issue && !issue_bypass;
  assign b_addr = read_pointer;
  assign bypass_pop[0] = issue && issue_bypass && !issue_queue;
  assign bypass_pop[1] = issue && issue_bypass && issue_queue;

  // Write the entries of the partition that holds the queue
  // The queue belongs to one partition at a time and passes to the other only when it is empty,
  // so that one edge can take an entry from each partition, one bypassed and one written.
  assign write_candidate[0] = entry_valid[0] && !bypass_pop[0] && (queue_empty || !queue_partition);
  assign write_candidate[1] = entry_valid[1] && !bypass_pop[1] && (queue_empty || queue_partition);

  always_comb begin
    if (write_candidate[0] && write_candidate[1])
      write_queue = !write_last;
    else
      write_queue = write_candidate[1];
  end

  assign a_write = write_candidate[0] || write_candidate[1];
  assign a_addr = write_pointer;
  assign a_wdata = entry_data[write_queue];
  assign entry_pop[0] = (a_write && !write_queue) || bypass_pop[0];
  assign entry_pop[1] = (a_write && write_queue) || bypass_pop[1];

  // Pointers, level and owner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_last <= 1'b0;
      issue_last <= 1'b0;
      queue_partition <= 1'b0;
      queue_level <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (a_write)
        write_last <= write_queue;
      if (issue)
        issue_last <= issue_queue;
      if (a_write)
        queue_partition <= write_queue;
      if (a_write)
        write_pointer <= write_pointer + 1'b1;
      if (b_read)
        read_pointer <= read_pointer + 1'b1;
      if (a_write && !b_read)
        queue_level <= queue_level + 1'b1;
      else if (b_read && !a_write)
        queue_level <= queue_level - 1'b1;
    end
  end

  // Track entries through the macro read: wrapper register, read, capture
  // A bypassed entry takes the same three edges in its own registers, so it stays behind every
  // read of its partition that was issued before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_queue <= '0;
      flight_bypass <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], issue};
      flight_queue <= {flight_queue[1:0], issue_queue};
      flight_bypass <= {flight_bypass[1:0], issue && issue_bypass};
    end
  end

  always_ff @(posedge clk) begin
    flight_data[0] <= entry_data[issue_queue];
    flight_data[1] <= flight_data[0];
    flight_data[2] <= flight_data[1];
  end

  // Take the window attributes as the entry returns, and pop them at its window end
  assign read_valid = flight_valid[2];
  assign read_queue = flight_queue[2];
  assign read_data = flight_bypass[2] ? flight_data[2] : b_rdata;
  assign read_attributes = window_attributes[read_queue];
  assign read_window_end = read_data[31];
  assign window_pop[0] = read_valid && read_window_end && !read_queue;
  assign window_pop[1] = read_valid && read_window_end && read_queue;

  assign busy = !queue_empty || (flight_valid != 0);

  // Queue overflow
  /* verilator lint_off SYNCASYNCNET */
  // Check from the second edge, since the synchronized reset holds its power-up value at the first
  assert property (@(posedge clk) disable iff (!rst_n) 1'b1 |=> (!a_write || queue_level < 10'(BUFFER_ENTRIES)))
  else $error("fmu_ll_buffer: write into a full queue");
  /* verilator lint_on SYNCASYNCNET */

endmodule
