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
  output logic [8:0]  queue_count [2],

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

  logic [7:0] write_pointer [2];
  logic [7:0] read_pointer [2];
  logic       write_queue;
  logic       write_last;
  logic       read_last;
  logic       read_queue_next;
  logic       queue_filled [2];
  logic       queue_read [2];
  logic       read_issue;
  logic [2:0] flight_valid;
  logic [2:0] flight_queue;
  logic [2:0] in_flight;
  logic       read_window_end;

  // Pick the write queue round-robin
  always_comb begin
    if (entry_valid[0] && entry_valid[1])
      write_queue = !write_last;
    else
      write_queue = entry_valid[1];
  end

  assign a_write = entry_valid[0] || entry_valid[1];
  assign a_addr = {write_queue, write_pointer[write_queue]};
  assign a_wdata = entry_data[write_queue];
  assign entry_pop[0] = a_write && !write_queue;
  assign entry_pop[1] = a_write && write_queue;

  // Pick the read queue round-robin while the lane has room for the reads in flight
  assign queue_filled[0] = (queue_count[0] != 0);
  assign queue_filled[1] = (queue_count[1] != 0);
  assign in_flight = 3'(flight_valid[0]) + 3'(flight_valid[1]) + 3'(flight_valid[2]);
  assign read_issue = (queue_filled[0] || queue_filled[1])
                   && (32'(in_flight) + 32'(skid_count) < SKID_DEPTH);

  always_comb begin
    if (queue_filled[0] && queue_filled[1])
      read_queue_next = !read_last;
    else
      read_queue_next = queue_filled[1];
  end

  assign b_read = read_issue;
  assign b_addr = {read_queue_next, read_pointer[read_queue_next]};
  assign queue_read[0] = read_issue && !read_queue_next;
  assign queue_read[1] = read_issue && read_queue_next;

  // Pointers and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_last <= 1'b0;
      read_last <= 1'b0;
      for (int queue = 0; queue < 2; queue++) begin
        write_pointer[queue] <= '0;
        read_pointer[queue] <= '0;
        queue_count[queue] <= '0;
      end
    end else begin
      if (a_write)
        write_last <= write_queue;
      if (read_issue)
        read_last <= read_queue_next;
      for (int queue = 0; queue < 2; queue++) begin
        if (entry_pop[queue])
          write_pointer[queue] <= write_pointer[queue] + 1'b1;
        if (queue_read[queue])
          read_pointer[queue] <= read_pointer[queue] + 1'b1;
        if (entry_pop[queue] && !queue_read[queue])
          queue_count[queue] <= queue_count[queue] + 1'b1;
        else if (queue_read[queue] && !entry_pop[queue])
          queue_count[queue] <= queue_count[queue] - 1'b1;
      end
    end
  end

  // Track reads through the macro: wrapper register, read, capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_queue <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], read_issue};
      flight_queue <= {flight_queue[1:0], read_queue_next};
    end
  end

  // Take the window attributes as the entry returns, and pop them at its window end
  assign read_valid = flight_valid[2];
  assign read_queue = flight_queue[2];
  assign read_data = b_rdata;
  assign read_attributes = window_attributes[read_queue];
  assign read_window_end = read_data[31];
  assign window_pop[0] = read_valid && read_window_end && !read_queue;
  assign window_pop[1] = read_valid && read_window_end && read_queue;

  assign busy = queue_filled[0] || queue_filled[1] || (flight_valid != 0);

  // Queue overflow
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (!rst_n) !a_write || queue_count[write_queue] < 9'(QUEUE_ENTRIES))
  else $error("fmu_ll_buffer: write into a full queue");
  /* verilator lint_on SYNCASYNCNET */

endmodule
