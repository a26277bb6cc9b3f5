// Spill bank arbiter
module fmu_spill_bank (
  input  logic        clk,
  input  logic        rst_n,

  // Write and refill engines of the four partitions
  input  logic        write_request [4],
  input  logic [8:0]  write_addr [4],
  input  logic [63:0] write_data [4],
  output logic        write_grant [4],
  input  logic        read_request [4],
  input  logic [8:0]  read_addr [4],
  input  logic [1:0]  read_head [4],
  output logic        read_grant [4],

  // Bank macro
  output logic        read,
  output logic        write,
  output logic [8:0]  addr,
  output logic [63:0] wdata,

  // Copy of the access, one edge later, for the slot allocator
  output logic        access_read,
  output logic        access_write,
  output logic [8:0]  access_addr,
  output logic [1:0]  access_part,

  // Owner of the read data in the capture register
  output logic        response_valid,
  output logic [1:0]  response_part,
  output logic [1:0]  response_head,

  output logic        busy
);

  logic [7:0] request;
  logic [2:0] last_winner;
  logic [2:0] winner;
  logic       found;
  logic [1:0] part;
  logic       reading;
  logic [2:0] flight_valid;
  logic [1:0] flight_part [3];
  logic [1:0] flight_head [3];

  // Requester 2p is the write engine of partition p, 2p+1 its refill engine
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      request[2*index] = write_request[index];
      request[2*index+1] = read_request[index];
    end
  end

  // Round-robin, starting after the last winner
  always_comb begin
    found = 1'b0;
    winner = last_winner;
    for (int step = 8; step >= 1; step--) begin
      logic [2:0] index;
      index = last_winner + 3'(step);
      if (request[index]) begin
        found = 1'b1;
        winner = index;
      end
    end
  end

  assign part = winner[2:1];
  assign reading = found && winner[0];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      write_grant[index] = found && !winner[0] && (part == 2'(index));
      read_grant[index] = found && winner[0] && (part == 2'(index));
    end
  end

  // Macro inputs, registered inside the wrapper
  assign read = reading;
  assign write = found && !winner[0];
  assign addr = reading ? read_addr[part] : write_addr[part];
  assign wdata = write_data[part];

  // Copy the access for the allocator
  // The allocator sees each access one edge after the wrapper took it, which keeps the slot
  // decode off the arbiter path. A slot therefore turns readable and free one edge later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access_read <= read;
      access_write <= write;
    end
  end

  always_ff @(posedge clk) begin
    access_addr <= addr;
    access_part <= part;
  end

  // Follow each read through the wrapper register, the macro and the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_winner <= '0;
      flight_valid <= '0;
    end else begin
      if (found)
        last_winner <= winner;
      flight_valid <= {flight_valid[1:0], reading};
    end
  end

  always_ff @(posedge clk) begin
    flight_part[0] <= part;
    flight_head[0] <= read_head[part];
    for (int stage = 1; stage < 3; stage++) begin
      flight_part[stage] <= flight_part[stage-1];
      flight_head[stage] <= flight_head[stage-1];
    end
  end

  assign response_valid = flight_valid[2];
  assign response_part = flight_part[2];
  assign response_head = flight_head[2];

  assign busy = (flight_valid != 0);

endmodule
