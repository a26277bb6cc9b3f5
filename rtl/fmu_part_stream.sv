// Duplicate drop and merged-stream sender
module fmu_part_stream (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic [1:0]  part_id,
  input  logic        emit_valid,
  input  logic [29:0] emit_key,
  input  logic        window_end,
  input  logic        partial,
  input  logic        pass_end,
  input  logic        colmajor,
  output logic        go,
  output logic        window_done,
  output logic        ms_valid,
  input  logic        ms_ready,
  output logic [31:0] ms_data,
  output logic        ms_last,
  output logic        ms_empty,
  output logic        ms_partial,
  output logic        ms_pass_end,
  output logic        ms_colmajor
);

  logic        merged_valid;
  logic        merged_end;
  logic [29:0] merged_key;
  logic        merged_partial;
  logic        merged_pass_end;
  logic        merged_colmajor;
  logic        held;
  logic [29:0] held_key;
  logic        send;
  logic        send_last;

  // Keep the registered copy of the credit ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      go <= 1'b0;
    else
      go <= ms_ready;
  end

  // Register the merge output with the marks of its window, since the marks
  // of the next window are loaded when the merge ends this one
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
      merged_end <= 1'b0;
      merged_partial <= 1'b0;
      merged_pass_end <= 1'b0;
      merged_colmajor <= 1'b0;
    end else if (go) begin
      merged_valid <= emit_valid;
      merged_end <= window_end;
      merged_partial <= partial;
      merged_pass_end <= pass_end;
      merged_colmajor <= colmajor;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (go && emit_valid)
      merged_key <= emit_key;
  end

  // Hold one record back so that the window's last beat can be marked, and
  // drop a record equal to the one held
  assign send = go && ((merged_valid && held && merged_key != held_key) || merged_end);
  assign send_last = merged_end;
  assign window_done = send && send_last;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (go) begin
      if (merged_valid)
        held <= 1'b1;
      else if (merged_end)
        held <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (go && merged_valid)
      held_key <= merged_key;
  end

  // Drive the port
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ms_valid <= 1'b0;
      ms_data <= '0;
      ms_last <= 1'b0;
      ms_empty <= 1'b0;
      ms_partial <= 1'b0;
      ms_pass_end <= 1'b0;
      ms_colmajor <= 1'b0;
    end else begin
      ms_valid <= send;
      if (send) begin
        ms_data <= {part_id, held ? held_key : 30'd0};
        ms_last <= send_last;
        ms_empty <= !held;
      end
      ms_partial <= merged_partial;
      ms_pass_end <= merged_pass_end;
      ms_colmajor <= merged_colmajor;
    end
  end

endmodule
