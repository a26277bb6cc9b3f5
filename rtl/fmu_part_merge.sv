// Merge-compare loop
module fmu_part_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             active,
  input  logic             go,
  input  logic [3:0]       source_valid,
  input  logic [3:0][29:0] source_key,
  input  logic [3:0][30:0] source_bound,
  output logic [3:0]       source_pop,
  output logic             emit_valid,
  output logic [29:0]      emit_key,
  output logic             window_end
);

  // A head value is {done, key}. A head that is not real holds a bound that
  // no later record of its source can go below, or done.
  logic [3:0][30:0] current;
  logic [3:0]       current_real;
  logic [3:0][30:0] upcoming;
  logic [3:0]       upcoming_real;

  // One bit for each pair i < j: head i is at most head j, so ties go to
  // the lower head
  logic [5:0]       wins;
  logic [3:0]       select;
  logic [3:0]       pop;
  logic [3:0]       advance;
  logic [3:0]       reload;
  logic [3:0]       done;
  logic             restart;

  function automatic int pair(input int i, input int j);
    return i * (7 - i) / 2 + j - i - 1;
  endfunction

  // Pick the head that beats the other three
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      select[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j > i)
          select[i] = select[i] && wins[pair(i, j)];
        else if (j < i)
          select[i] = select[i] && !wins[pair(j, i)];
      end
    end
  end

  // Pop a real record, and let heads without one take their next value
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      done[i] = current[i][30];
      pop[i] = active && go && select[i] && current_real[i];
      advance[i] = pop[i] || !current_real[i];
      reload[i] = advance[i] || !upcoming_real[i];
      source_pop[i] = !restart && reload[i] && source_valid[i];
    end
  end

  assign window_end = active && go && (&done);
  assign restart = !active || window_end;

  // Emit the popped record
  always_comb begin
    emit_key = '0;
    for (int i = 0; i < 4; i++)
      if (pop[i])
        emit_key = emit_key | current[i][29:0];
  end

  assign emit_valid = |pop;

  // Step each head and keep its upcoming value ready behind it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
      current_real <= '0;
      upcoming <= '0;
      upcoming_real <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (restart) begin
          current[i] <= '0;
          current_real[i] <= 1'b0;
          upcoming[i] <= '0;
          upcoming_real[i] <= 1'b0;
        end else begin
          if (advance[i]) begin
            current[i] <= upcoming[i];
            current_real[i] <= upcoming_real[i];
          end
          if (reload[i]) begin
            upcoming[i] <= source_valid[i] ? {1'b0, source_key[i]} : source_bound[i];
            upcoming_real[i] <= source_valid[i];
          end
        end
      end
    end
  end

  // Update the pairwise results with one comparator level. A head that
  // advances is compared by its upcoming value, which is already in a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wins <= '1;
    end else begin
      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          if (restart)
            wins[pair(i, j)] <= 1'b1;
          else if (advance[i] && advance[j])
            wins[pair(i, j)] <= (upcoming[i] <= upcoming[j]);
          else if (advance[i])
            wins[pair(i, j)] <= (upcoming[i] <= current[j]);
          else if (advance[j])
            wins[pair(i, j)] <= (current[i] <= upcoming[j]);
        end
      end
    end
  end

endmodule
