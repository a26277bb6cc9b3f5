// Spill link end at the top, one per partition
module fmu_spill_link
  import fmu_pkg::*;
(
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,

  // Request channel from the partition
  input  logic        sp_req_valid,
  output logic        sp_req_ready,
  input  logic        sp_req_write,
  input  logic [SLOT_BITS-1:0] sp_req_slot,
  input  logic [1:0]  sp_req_head,
  input  logic [63:0] sp_req_data,

  // Response channel to the partition
  output logic        sp_rsp_valid,
  output logic [1:0]  sp_rsp_head,
  output logic [63:0] sp_rsp_data,
  output logic        sp_rsp_grant,
  output logic [SLOT_BITS-1:0] sp_rsp_slot,
  output logic        sp_rsp_noslot,

  // Write engine towards the banks
  output logic        write_request,
  output logic        write_bank,
  output logic [8:0]  write_addr,
  output logic [63:0] write_data,
  input  logic        write_grant,

  // Refill engine towards the banks
  output logic        read_request,
  output logic        read_bank,
  output logic [8:0]  read_addr,
  output logic [1:0]  read_head,
  input  logic        read_grant,

  // Token use and the written bit of the refill candidate
  output logic        token_spent,
  output logic [SLOT_BITS-1:0] candidate_slot,
  input  logic        candidate_written,

  // Token from the allocator
  input  logic        grant,
  input  logic [SLOT_BITS-1:0] grant_slot,
  input  logic        noslot,

  // Refill data from the banks, on the edge after the capture
  input  logic        response_valid,
  input  logic [1:0]  response_head,
  input  logic [63:0] response_data,

  output logic        busy
);

  localparam int QUEUE_DEPTH = CREDIT_ROOM;
  localparam int QUEUE_WIDTH = SLOT_BITS + 64;
  localparam int WORD_BITS = $clog2(SLOT_WORDS);
  localparam logic [WORD_BITS-1:0] LAST_WORD = WORD_BITS'(RUN_WORDS - 1);

  logic                 in_write;
  logic [SLOT_BITS-1:0] in_slot;
  logic [63:0]          in_data;
  logic [2:0]           pending;
  logic [SLOT_BITS-1:0] pending_slot [3];

  logic                 queue_valid;
  logic [QUEUE_WIDTH-1:0] queue_head;
  logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count;
  logic [31:0]          queue_next;
  logic [WORD_BITS-1:0] in_word;
  logic [WORD_BITS-1:0] out_word;

  logic                 write_load;
  logic                 read_valid;
  logic                 read_written;
  logic [SLOT_BITS-1:0] read_slot;
  logic [WORD_BITS-1:0] read_word;
  logic                 read_load;
  logic [1:0]           rotate;
  logic                 candidate_valid;
  logic [1:0]           candidate_index;

  // Port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_write <= 1'b0;
    else
      in_write <= sp_req_valid && sp_req_write;
  end

  // Load the data every edge, since it is used only with in_write
  always_ff @(posedge clk) begin
    in_slot <= sp_req_slot;
    in_data <= sp_req_data;
  end

  // Keep one refill request per head (heads 1 to 3)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int index = 0; index < 3; index++) begin
        if (sp_req_valid && !sp_req_write && sp_req_head == 2'(index + 1))
          pending[index] <= 1'b1;
        else if (read_load && candidate_index == 2'(index))
          pending[index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 3; index++) begin
      if (sp_req_valid && !sp_req_write && sp_req_head == 2'(index + 1))
        pending_slot[index] <= sp_req_slot;
    end
  end

  // Write beats wait in order for their bank
  fmu_reg_fifo #(
    .WIDTH(QUEUE_WIDTH),
    .DEPTH(QUEUE_DEPTH)
  ) u_write_queue (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .push       (in_write),
    .push_data  ({in_slot, in_data}),
    .pop        (write_load),
    .head_valid (queue_valid),
    .head_data  (queue_head),
    .count      (queue_count)
  );

  // Offer the queue head to its bank from a register
  // The arbiter then starts from flops, and only the grant crosses back to the queue within one
  // cycle. The offer refills on the edge of its grant, so a run still moves one word per edge.
  assign write_load = queue_valid && (!write_request || write_grant);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n)
      write_request <= 1'b0;
    else if (write_load)
      write_request <= 1'b1;
    else if (write_grant)
      write_request <= 1'b0;
  end

  // Word w of a slot lies in bank w[0] at {slot, w[WORD_BITS-1:1]}
  always_ff @(posedge gated_clk) begin
    if (write_load) begin
      write_bank <= out_word[0];
      write_addr <= {queue_head[64 +: SLOT_BITS], out_word[WORD_BITS-1:1]};
      write_data <= queue_head[63:0];
    end
  end

  // Spend a token at the first beat of a run
  assign token_spent = in_write && (in_word == '0);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_word <= '0;
      out_word <= '0;
    end else begin
      if (in_write)
        in_word <= (in_word == LAST_WORD) ? '0 : in_word + 1'b1;
      if (write_load)
        out_word <= (out_word == LAST_WORD) ? '0 : out_word + 1'b1;
    end
  end

  // Pick a pending refill, starting from the rotating head
  always_comb begin
    candidate_valid = 1'b0;
    candidate_index = rotate;
    for (int step = 2; step >= 0; step--) begin
      logic [1:0] index;
      index = (32'(rotate) + step >= 3) ? 2'(32'(rotate) + step - 3) : 2'(32'(rotate) + step);
      if (pending[index]) begin
        candidate_valid = 1'b1;
        candidate_index = index;
      end
    end
  end

  // Ask for the written bit of the waiting offer, else of the candidate
  assign candidate_slot = (read_valid && !read_written) ? read_slot : pending_slot[candidate_index];

  // Take the next refill when the offer is empty or its last word leaves
  assign read_load = candidate_valid && (!read_valid || (read_grant && read_word == LAST_WORD));

  // Offer one refill word at a time, and only once the slot is written
  // The written bit is sampled into a register, so a read reaches the bank at least one edge
  // after the write of the last word.
  assign read_request = read_valid && read_written;
  assign read_bank = read_word[0];
  assign read_addr = {read_slot, read_word[WORD_BITS-1:1]};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_written <= 1'b0;
      read_word <= '0;
      rotate <= '0;
    end else if (read_load) begin
      read_valid <= 1'b1;
      read_written <= candidate_written;
      read_word <= '0;
      rotate <= (candidate_index == 2'd2) ? 2'd0 : candidate_index + 2'd1;
    end else if (read_grant) begin
      read_valid <= (read_word != LAST_WORD);
      read_written <= (read_word != LAST_WORD);
      read_word <= read_word + 1'b1;
    end else if (read_valid) begin
      read_written <= read_written || candidate_written;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_load) begin
      read_head <= candidate_index + 2'd1;
      read_slot <= pending_slot[candidate_index];
    end
  end

  // Response registers
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sp_rsp_valid <= 1'b0;
      sp_rsp_grant <= 1'b0;
      sp_rsp_noslot <= 1'b0;
    end else begin
      sp_rsp_valid <= response_valid;
      sp_rsp_grant <= grant;
      sp_rsp_noslot <= noslot;
    end
  end

  always_ff @(posedge gated_clk) begin
    sp_rsp_head <= response_head;
    sp_rsp_data <= response_data;
    if (grant)
      sp_rsp_slot <= grant_slot;
  end

  // Credit ready
  // Ready is computed from the state after this edge. It stays 1 while the port register and the
  // write queue hold at most one beat, which leaves room for CREDIT_ROOM more. Refill requests
  // have a register per head and always fit.
  assign queue_next = 32'(queue_count) + 32'(in_write) - 32'(write_load);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sp_req_ready <= 1'b0;
    else
      sp_req_ready <= (queue_next + 32'(sp_req_valid && sp_req_write) <= QUEUE_DEPTH + 1 - CREDIT_ROOM);
  end

  assign busy = in_write || queue_valid || write_request || (pending != 0) || read_valid || sp_rsp_valid || sp_rsp_grant;

endmodule
