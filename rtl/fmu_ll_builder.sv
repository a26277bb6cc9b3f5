// Line-list builder of one partition
module fmu_ll_builder
  import fmu_pkg::*;
(
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,

  // Merged stream of the partition
  input  logic        ms_valid,
  output logic        ms_ready,
  input  logic [31:0] ms_data,
  input  logic        ms_last,
  input  logic        ms_empty,
  input  logic        ms_partial,
  input  logic        ms_pass_end,
  input  logic        ms_colmajor,

  // Entries towards the buffer write port
  output logic        entry_valid,
  output logic [31:0] entry_data,
  input  logic        entry_pop,

  // Window attributes: partial, pass end, key order
  output logic [2:0]  window_attributes,
  input  logic        window_pop,

  input  logic [9:0]  queue_count,
  output logic        busy
);

  localparam int STAGE_DEPTH = 2 * CREDIT_ROOM;
  localparam int WINDOW_DEPTH = 2 * CREDIT_ROOM;
  localparam int BUFFER_ENTRIES = 2 * QUEUE_ENTRIES;

  // Code of an entry in the buffer
  localparam logic [1:0] CODE_MIDDLE = 2'd0;
  localparam logic [1:0] CODE_LIST_END = 2'd1;
  localparam logic [1:0] CODE_WINDOW_END = 2'd2;
  localparam logic [1:0] CODE_EMPTY = 2'd3;

  logic        in_valid;
  logic [31:0] in_key;
  logic        in_last;
  logic        in_empty;
  logic        in_partial;
  logic        in_pass_end;
  logic        in_colmajor;

  logic        held_valid;
  logic [31:0] held_key;
  logic        held_last;
  logic        held_empty;
  logic        held_colmajor;
  logic        window_open;

  logic        held_final;
  logic        line_changes;
  logic        emit;
  logic [1:0]  emit_code;
  logic [29:0] held_record;
  logic [31:0] emit_data;
  logic        window_push;
  logic        window_valid;

  logic [$clog2(STAGE_DEPTH+1)-1:0]  stage_count;
  logic [$clog2(WINDOW_DEPTH+1)-1:0] window_count;
  logic [10:0]                       pending;
  logic [31:0]                       stage_next;
  logic                              held_next;
  logic [31:0]                       window_next;

  // Port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= ms_valid;
  end

  // Load the beat every edge, since it is used only with in_valid
  always_ff @(posedge clk) begin
    in_key <= ms_data;
    in_last <= ms_last;
    in_empty <= ms_empty;
    in_partial <= ms_partial;
    in_pass_end <= ms_pass_end;
    in_colmajor <= ms_colmajor;
  end

  // Hold one entry until the next beat shows whether its line ends
  assign held_final = held_valid && (held_last || held_empty);
  assign emit = held_final || (held_valid && in_valid);

  always_comb begin
    if (held_colmajor)
      line_changes = (held_key[31:14] != in_key[31:14]);
    else
      line_changes = (held_key[31:10] != in_key[31:10]);
  end

  always_comb begin
    if (held_empty)
      emit_code = CODE_EMPTY;
    else if (held_last)
      emit_code = CODE_WINDOW_END;
    else if (line_changes)
      emit_code = CODE_LIST_END;
    else
      emit_code = CODE_MIDDLE;
  end

  // Store the record without its partition bits, which the queue implies
  assign held_record = 30'(key_to_record(held_key, held_colmajor));
  assign emit_data = held_empty ? {CODE_EMPTY, 30'b0} : {emit_code, held_record};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      window_open <= 1'b0;
    end else if (in_valid) begin
      held_valid <= 1'b1;
      window_open <= !in_last;
    end else if (emit) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      held_key <= in_key;
      held_last <= in_last;
      held_empty <= in_empty;
      held_colmajor <= in_colmajor;
    end
  end

  // Entries waiting for the buffer
  // The head comes from the stage registers, so that the buffer arbitration does not start
  // from the port register and the line compare.
  fmu_reg_fifo #(
    .WIDTH(32),
    .DEPTH(STAGE_DEPTH),
    .FALL_THROUGH(1'b0)
  ) u_stage (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .push       (emit),
    .push_data  (emit_data),
    .pop        (entry_pop),
    .head_valid (entry_valid),
    .head_data  (entry_data),
    .count      (stage_count)
  );

  // Window attributes, pushed at the first beat of a window
  assign window_push = in_valid && !window_open;

  fmu_reg_fifo #(
    .WIDTH(3),
    .DEPTH(WINDOW_DEPTH)
  ) u_windows (
    .clk        (gated_clk),
    .rst_n      (rst_n),
    .push       (window_push),
    .push_data  ({in_partial, in_pass_end, in_colmajor}),
    .pop        (window_pop),
    .head_valid (window_valid),
    .head_data  (window_attributes),
    .count      (window_count)
  );

  // Credit ready
  // The stage alone must take every beat in flight, because the buffer can leave a partition
  // unserved for many edges while the lane is stalled and the queue belongs to the other
  // partition. A held entry that closes its window moves into the stage without a new beat.
  // The count ignores a pop on this edge, which keeps the buffer arbitration off this path.
  assign stage_next = 32'(stage_count) + 32'(emit);
  assign held_next = in_valid || (held_valid && !held_final);
  assign window_next = 32'(window_count) + 32'(window_push) - 32'(window_pop);
  assign pending = {1'b0, queue_count} + 11'(stage_count) + 11'(held_valid) + 11'(in_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ms_ready <= 1'b0;
    else
      ms_ready <= (stage_next + 32'(held_next) + 32'(ms_valid) <= STAGE_DEPTH - CREDIT_ROOM)
               && (window_next + 32'(ms_valid) <= WINDOW_DEPTH - CREDIT_ROOM - 1)
               && (32'(pending) + 32'(ms_valid) <= BUFFER_ENTRIES - CREDIT_ROOM - 2);
  end

  assign busy = in_valid || (stage_count != 0) || held_final;

  // Window FIFO underflow
  /* verilator lint_off SYNCASYNCNET */
  // Check from the second edge, since the synchronized reset holds its power-up value at the first
  assert property (@(posedge gated_clk) disable iff (!rst_n) 1'b1 |=> (!window_pop || window_valid))
  else $error("fmu_ll_builder: window attributes popped while empty");
  /* verilator lint_on SYNCASYNCNET */

endmodule
