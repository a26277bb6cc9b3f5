// Spill link sender
module fmu_part_link
  import fmu_pkg::*;
(
  input  logic            clk,
  input  logic            gated_clk,
  input  logic            rst_n,
  input  logic [3:1]      request_valid,
  input  logic [3:1][SLOT_BITS-1:0] request_slot,
  output logic [3:1]      request_taken,
  input  logic            beat_valid,
  input  logic [SLOT_BITS-1:0] beat_slot,
  input  logic [63:0]     beat_data,
  output logic            beat_taken,
  output logic            sp_req_valid,
  input  logic            sp_req_ready,
  output logic            sp_req_write,
  output logic [SLOT_BITS-1:0] sp_req_slot,
  output logic [1:0]      sp_req_head,
  output logic [63:0]     sp_req_data
);

  logic ready;

  // Keep the registered copy of the credit ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= sp_req_ready;
  end

  // Serve refill requests ahead of write beats, lowest head first
  always_comb begin
    request_taken = '0;
    beat_taken = 1'b0;
    if (ready) begin
      if (request_valid[1])
        request_taken[1] = 1'b1;
      else if (request_valid[2])
        request_taken[2] = 1'b1;
      else if (request_valid[3])
        request_taken[3] = 1'b1;
      else
        beat_taken = beat_valid;
    end
  end

  // Drive the port
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sp_req_valid <= 1'b0;
      sp_req_write <= 1'b0;
      sp_req_slot <= '0;
      sp_req_head <= '0;
      sp_req_data <= '0;
    end else begin
      sp_req_valid <= (|request_taken) || beat_taken;
      if (request_taken[1]) begin
        sp_req_write <= 1'b0;
        sp_req_slot <= request_slot[1];
        sp_req_head <= 2'd1;
      end else if (request_taken[2]) begin
        sp_req_write <= 1'b0;
        sp_req_slot <= request_slot[2];
        sp_req_head <= 2'd2;
      end else if (request_taken[3]) begin
        sp_req_write <= 1'b0;
        sp_req_slot <= request_slot[3];
        sp_req_head <= 2'd3;
      end else if (beat_taken) begin
        sp_req_write <= 1'b1;
        sp_req_slot <= beat_slot;
        sp_req_head <= 2'd0;
        sp_req_data <= beat_data;
      end
    end
  end

endmodule
