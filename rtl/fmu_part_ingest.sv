// Fail port ingest
module fmu_part_ingest
  import fmu_pkg::*;
(
  input  logic        clk,
  input  logic        queue_clk,
  input  logic        rst_n,
  input  logic [1:0]  part_id,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_last,
  input  logic        in_colmajor,
  output logic        arriving,
  output logic        head_valid,
  output logic [29:0] head_key,
  output logic        head_foreign,
  output logic        head_last,
  output logic        head_colmajor,
  input  logic        head_pop,
  output logic [15:0] drop_count
);

  localparam int ENTRIES = 4;

  logic        port_valid;
  logic [31:0] port_data;
  logic        port_last;
  logic        port_colmajor;
  logic        started;
  logic [31:0] port_key;

  logic [2:0]  fill;
  logic [2:0]  room_needed;

  // Capture the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= in_valid && in_ready;
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      port_data <= in_data;
      port_last <= in_last;
      port_colmajor <= in_colmajor;
    end
  end

  assign port_key = record_to_key(port_data, port_colmajor);
  assign arriving = port_valid;

  // Queue the beats for the bucketer
  fmu_part_queue #(
    .WIDTH(33),
    .DEPTH(ENTRIES)
  ) u_queue (
    .clk(queue_clk),
    .rst_n(rst_n),
    .flush(1'b0),
    .push(port_valid),
    .push_data({port_key[29:0], port_key[31:30] != part_id, port_last, port_colmajor}),
    .pop(head_pop),
    .head_valid(head_valid),
    .head_data({head_key, head_foreign, head_last, head_colmajor}),
    .fill(fill)
  );

  // Offer ready only with room for the beat in the port register and one more.
  // Pops are left out so that ready depends on registers alone.
  assign room_needed = fill + 3'(port_valid) + 3'(in_ready) + 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      started <= 1'b1;
      in_ready <= started && (room_needed <= 3'(ENTRIES));
    end
  end

  // Count dropped records
  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n)
      drop_count <= '0;
    else if (head_pop && head_foreign && drop_count != 16'hFFFF)
      drop_count <= drop_count + 16'd1;
  end

endmodule
