// Insertion sorter
module fmu_part_sorter
  import fmu_pkg::*;
#(
  parameter int DEPTH = BUCKET_DEPTH,
  parameter int WIDTH = 25
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic                   insert,
  input  logic [WIDTH-1:0]       key,
  output logic [DEPTH-1:0][WIDTH-1:0] entries
);

  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0] after_key;

  // Compare the new key with every entry
  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      after_key[i] = !filled[i] || (entries[i] > key);
  end

  // Grow the filled mask from entry 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      filled <= '0;
    else if (clear)
      filled <= DEPTH'(insert);
    else if (insert)
      filled <= {filled[DEPTH-2:0], 1'b1};
  end

  // Shift the larger entries up and drop the key into the gap
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    if (i == 0) begin : g_first
      always_ff @(posedge clk) begin
        if (insert && (clear || after_key[0]))
          entries[0] <= key;
      end
    end else begin : g_rest
      always_ff @(posedge clk) begin
        if (insert && !clear) begin
          if (after_key[i-1])
            entries[i] <= entries[i-1];
          else if (after_key[i])
            entries[i] <= key;
        end
      end
    end
  end

endmodule
