// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int SHIFTS = 1600;
  parameter real PERIOD = 40.0;

  logic              core_clk = 1'b0;
  logic              reset_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [SHIFTS];
  logic [CHAINS-1:0] seen [SHIFTS];
  int                length [CHAINS];
  string             lengths_text;
  int                seed = 1;
  int                failed = 0;
  int                wrong;
  int                first;
  int                delay;

  scan_shift_dut dut (
    .core_clk (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .reset_n  (reset_n)
  );

  always #(PERIOD / 2) core_clk = ~core_clk;

  // Read the expected lengths, one a chain
  task automatic read_lengths();
    int chain = 0;
    int value = 0;
    for (int i = 0; i <= lengths_text.len(); i++)
      if (i == lengths_text.len() || lengths_text[i] == ",") begin
        if (chain < CHAINS)
          length[chain] = value;
        chain++;
        value = 0;
      end else
        value = value * 10 + (lengths_text[i] - "0");
    if (chain != CHAINS) begin
      $display("scan_shift_tb: %0d lengths given for %0d chains", chain, CHAINS);
      failed = 1;
    end
  endtask

  // Find the shift count after which a chain gives back its input, or -1
  function automatic int delay_of(input int chain);
    bit match;
    for (int shift = 0; shift + 32 < SHIFTS; shift++) begin
      match = 1;
      for (int step = shift; step < SHIFTS && match; step++)
        match = seen[step][chain] === sent[step - shift][chain];
      if (match)
        return shift;
    end
    return -1;
  endfunction

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_text)) begin
      $display("scan_shift_tb: +lengths= is needed");
      $display("SCAN FAIL");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed))
      $display("scan_shift_tb: seed %0d", seed);
    read_lengths();

    // Draw the patterns
    for (int step = 0; step < SHIFTS; step++)
      sent[step] = CHAINS'($random(seed));

    // Release the resets in test mode
    repeat (3) @(negedge core_clk);
    reset_n = 1'b1;
    repeat (2) @(negedge core_clk);
    $display("scan_shift_tb: shifting %0d bits into %0d chains", SHIFTS, CHAINS);

    // Shift, setting each bit up half a period before its edge
    for (int step = 0; step < SHIFTS; step++) begin
      scan_in = sent[step];
      @(posedge core_clk);
      @(negedge core_clk);
      seen[step] = scan_out;
      if (step % 500 == 499)
        $display("scan_shift_tb: %0d bits shifted", step + 1);
    end

    // Compare every chain at its length
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = 0;
      first = -1;
      for (int step = length[chain] - 1; step < SHIFTS; step++)
        if (length[chain] < 1 || seen[step][chain] !== sent[step - length[chain] + 1][chain]) begin
          wrong++;
          if (first < 0)
            first = step;
        end
      if (wrong == 0)
        $display("scan_shift_tb: chain %0d delivers the pattern after %0d shifts", chain, length[chain]);
      else begin
        delay = delay_of(chain);
        $display("scan_shift_tb: chain %0d of %0d flops: %0d wrong bits, the first at shift %0d", chain,
                 length[chain], wrong, first + 1);
        if (delay < 0)
          $display("scan_shift_tb: chain %0d never gives the pattern back", chain);
        else
          $display("scan_shift_tb: chain %0d gives the pattern back after %0d shifts", chain, delay + 1);
        failed = 1;
      end
    end
    if (failed)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
