// Shift queue with registered head
module fmu_part_queue #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4,
  localparam int FW = $clog2(DEPTH + 1)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [FW-1:0]    fill
);

  logic [DEPTH-1:0][WIDTH-1:0] entries;

  // Shift toward the head on a pop, and write behind the last entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (pop) begin
        if (push && FW'(i + 1) == fill)
          entries[i] <= push_data;
        else if (i + 1 < DEPTH)
          entries[i] <= entries[(i + 1) % DEPTH];
      end else if (push && FW'(i) == fill) begin
        entries[i] <= push_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fill <= '0;
    else if (flush)
      fill <= '0;
    else
      fill <= fill + FW'(push) - FW'(pop);
  end

  assign head_valid = fill != '0;
  assign head_data = entries[0];

endmodule
