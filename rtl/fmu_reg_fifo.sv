// Register FIFO
module fmu_reg_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8,
  parameter bit FALL_THROUGH = 1'b1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  input  logic                         pop,
  output logic                         head_valid,
  output logic [WIDTH-1:0]             head_data,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  // DEPTH must be a power of two, since the pointers wrap by overflow
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    empty;
  logic                    store;
  logic                    remove;

  // Offer an entry pushed into an empty FIFO at once, unless the head must come from a register
  // Every push is stored, even one that is popped on the same edge, so that the storage enables
  // do not wait for the pop. The pointers then pass over that entry together.
  assign empty = (count == 0);
  assign head_valid = !empty || (FALL_THROUGH && push);
  assign head_data = (FALL_THROUGH && empty) ? push_data : storage[read_pointer];
  assign store = push;
  assign remove = pop && head_valid;

  // Pointers and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (store)
        write_pointer <= write_pointer + 1'b1;
      if (remove)
        read_pointer <= read_pointer + 1'b1;
      if (store && !remove)
        count <= count + 1'b1;
      else if (remove && !store)
        count <= count - 1'b1;
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (store)
      storage[write_pointer] <= push_data;
  end

  // Overflow
  /* verilator lint_off SYNCASYNCNET */
  // Check from the second edge, since the synchronized reset holds its power-up value at the first
  assert property (@(posedge clk) disable iff (!rst_n) 1'b1 |=> (!(store && !remove && count == COUNT_BITS'(DEPTH))))
  else $error("fmu_reg_fifo: push into a full FIFO");
  /* verilator lint_on SYNCASYNCNET */

endmodule
