// Four-state reset check of the top
`timescale 1ns/1ps

module four_state_tb;

  // Clocks
  localparam real CORE_PERIOD = 8.333;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_PHASE = 3.71;

  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
  end

  // Ports
  reg          core_rst_n;
  reg          ring_rst_n;
  reg          test_mode;
  reg          scan_en;
  reg  [19:0]  scan_in;
  reg          mbist_mode;
  reg  [3:0]   fail_valid;
  reg  [127:0] fail_data;
  reg  [3:0]   fail_last;
  reg  [3:0]   fail_colmajor;
  reg          ll_ready;
  reg  [7:0]   ring_in_data;
  reg          ring_in_frame;

  wire [3:0]   fail_ready;
  wire         ll_valid;
  wire [63:0]  ll_data;
  wire [1:0]   ll_keep;
  wire [1:0]   ll_end;
  wire [31:0]  ll_count;
  wire [1:0]   ll_repair;
  wire [1:0]   ll_partial;
  wire [1:0]   ll_pass_end;
  wire [1:0]   ll_colmajor;
  wire [7:0]   ring_out_data;
  wire         ring_out_frame;
  wire [19:0]  scan_out;
  wire         mbist_done;
  wire         mbist_fail;

  fmu_top dut (
    .fail0_valid    (fail_valid[0]),
    .fail0_ready    (fail_ready[0]),
    .fail0_data     (fail_data[31:0]),
    .fail0_last     (fail_last[0]),
    .fail0_colmajor (fail_colmajor[0]),
    .fail1_valid    (fail_valid[1]),
    .fail1_ready    (fail_ready[1]),
    .fail1_data     (fail_data[63:32]),
    .fail1_last     (fail_last[1]),
    .fail1_colmajor (fail_colmajor[1]),
    .fail2_valid    (fail_valid[2]),
    .fail2_ready    (fail_ready[2]),
    .fail2_data     (fail_data[95:64]),
    .fail2_last     (fail_last[2]),
    .fail2_colmajor (fail_colmajor[2]),
    .fail3_valid    (fail_valid[3]),
    .fail3_ready    (fail_ready[3]),
    .fail3_data     (fail_data[127:96]),
    .fail3_last     (fail_last[3]),
    .fail3_colmajor (fail_colmajor[3]),
    .ll_valid       (ll_valid),
    .ll_ready       (ll_ready),
    .ll_data        (ll_data),
    .ll_keep        (ll_keep),
    .ll_end         (ll_end),
    .ll_count       (ll_count),
    .ll_repair      (ll_repair),
    .ll_partial     (ll_partial),
    .ll_pass_end    (ll_pass_end),
    .ll_colmajor    (ll_colmajor),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_mode     (mbist_mode),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // Run state
  integer errors = 0;
  integer checked_edges = 0;
  integer entries = 0;
  integer pass_ends = 0;
  integer accepted = 0;
  integer core_edges = 0;
  reg     checking = 1'b0;
  reg     traffic = 1'b0;
  reg     mbist_seen = 1'b0;
  reg     mbist_fail_seen = 1'b0;
  integer mbist_start = 0;
  reg [31:0] random_state = 32'h1234_5678;

  // Report an unknown output
  task report_unknown(input string name, input string value);
    begin
      errors = errors + 1;
      $display("[%0.0f ns] ERROR %0s is %0s (core_rst_n %b, ring_rst_n %b, mbist_mode %b)", $realtime, name, value,
               core_rst_n, ring_rst_n, mbist_mode);
      if (errors >= 20) begin
        $display("four_state_tb: stopping after %0d unknown outputs", errors);
        $display("FOUR STATE FAIL");
        $finish;
      end
    end
  endtask

  // Check the core-domain control outputs between core edges
  always @(negedge core_clk) begin
    core_edges = core_edges + 1;
    if (checking) begin
      checked_edges = checked_edges + 1;
      if (^fail_ready === 1'bx)
        report_unknown("fail_ready", $sformatf("%b", fail_ready));
      if (ll_valid !== 1'b0 && ll_valid !== 1'b1)
        report_unknown("ll_valid", $sformatf("%b", ll_valid));
      if (^ll_keep === 1'bx)
        report_unknown("ll_keep", $sformatf("%b", ll_keep));
      if (^ll_end === 1'bx)
        report_unknown("ll_end", $sformatf("%b", ll_end));
      if (^ll_repair === 1'bx)
        report_unknown("ll_repair", $sformatf("%b", ll_repair));
      if (^ll_partial === 1'bx)
        report_unknown("ll_partial", $sformatf("%b", ll_partial));
      if (^ll_pass_end === 1'bx)
        report_unknown("ll_pass_end", $sformatf("%b", ll_pass_end));
      if (^ll_colmajor === 1'bx)
        report_unknown("ll_colmajor", $sformatf("%b", ll_colmajor));
      if (mbist_done !== 1'b0 && mbist_done !== 1'b1)
        report_unknown("mbist_done", $sformatf("%b", mbist_done));
      if (mbist_fail !== 1'b0 && mbist_fail !== 1'b1)
        report_unknown("mbist_fail", $sformatf("%b", mbist_fail));
    end
  end

  // Check the ring-domain control output between ring edges
  always @(negedge ring_clk)
    if (checking && ring_out_frame !== 1'b0 && ring_out_frame !== 1'b1)
      report_unknown("ring_out_frame", $sformatf("%b", ring_out_frame));

  // Sample the handshakes between core edges
  reg [3:0] ready_sample = 4'b0;

  always @(negedge core_clk) begin
    ready_sample = fail_ready;
    if (ll_valid === 1'b1 && ll_ready) begin
      entries = entries + (ll_keep[0] === 1'b1) + (ll_keep[1] === 1'b1);
      pass_ends = pass_ends + (ll_pass_end[0] === 1'b1) + (ll_pass_end[1] === 1'b1);
    end
    if (mbist_done === 1'b1)
      mbist_seen = 1'b1;
    if (mbist_fail === 1'b1)
      mbist_fail_seen = 1'b1;
  end

  // Step a xorshift generator
  function [31:0] next_random(input [31:0] state);
    reg [31:0] value;
    begin
      value = state ^ (state << 13);
      value = value ^ (value >> 17);
      next_random = value ^ (value << 5);
    end
  endfunction

  // Make one record of a pass
  // Even records go to one bucket so that it fills and spills, and every
  // ninth record belongs to another partition and is dropped.
  function [31:0] make_record(input integer part, input integer pass, input integer index, input [31:0] noise);
    reg [1:0] site_part;
    begin
      site_part = part;
      if (index % 9 == 8)
        site_part = part + 1;
      if (index % 2 == 0)
        make_record = {site_part, 2'(pass), 4'b0110, 14'(index * 5 + pass), noise[6:0], noise[9:7]};
      else
        make_record = {site_part, noise[29:0]};
    end
  endfunction

  // Drive the fail ports
  // Each port sends passes of 40 records, alternating the key order, with a
  // gap now and then. A beat is held until it is taken, and a new one starts
  // only while traffic is 1.
  integer pass_number [0:3];
  integer record_index [0:3];
  reg     pass_open [0:3];
  integer pass_length = 40;

  genvar port;
  for (port = 0; port < 4; port = port + 1) begin : gen_port
    reg took;

    always @(posedge core_clk) begin
      random_state = next_random(random_state);
      took = fail_valid[port] && ready_sample[port] === 1'b1;
      if (took) begin
        accepted = accepted + 1;
        record_index[port] = record_index[port] + 1;
        pass_open[port] = !fail_last[port];
        if (fail_last[port]) begin
          pass_number[port] = pass_number[port] + 1;
          record_index[port] = 0;
        end
      end
      #1;
      if (took || !fail_valid[port]) begin
        fail_valid[port] = 1'b0;
        fail_last[port] = 1'b0;
        if (traffic && random_state[3:0] != 4'd0) begin
          fail_valid[port] = 1'b1;
          fail_data[32*port +: 32] = make_record(port, pass_number[port], record_index[port], random_state);
          fail_last[port] = record_index[port] >= pass_length - 1;
          fail_colmajor[port] = pass_number[port] % 2;
        end
      end
    end
  end

  // Stall the line-list port now and then
  always @(posedge core_clk) begin
    #1;
    ll_ready = random_state[6:4] != 3'd0;
  end

  // Send one ring frame
  task ring_frame(input write, input [6:0] address, input [7:0] value);
    begin
      @(posedge ring_clk);
      #1;
      ring_in_frame = 1'b1;
      ring_in_data = {write, address};
      @(posedge ring_clk);
      #1;
      ring_in_frame = 1'b0;
      ring_in_data = value;
      @(posedge ring_clk);
      #1;
      ring_in_data = 8'h00;
    end
  endtask

  // Wait for core edges
  task core_wait(input integer edges);
    begin
      repeat (edges) @(posedge core_clk);
      #2;
    end
  endtask

  // Pulse the core reset at its minimum length
  task core_reset(input next_mbist_mode);
    begin
      core_rst_n = 1'b0;
      traffic = 1'b0;
      fail_valid = 4'b0;
      fail_last = 4'b0;
      core_wait(1);
      mbist_mode = next_mbist_mode;
      core_wait(2);
      for (integer p = 0; p < 4; p = p + 1) begin
        pass_number[p] = 0;
        record_index[p] = 0;
        pass_open[p] = 1'b0;
      end
      core_rst_n = 1'b1;
    end
  endtask

  // Finish the passes that are open and let the output drain
  task finish_passes(input integer edges);
    integer waited;
    begin
      pass_length = 1;
      waited = 0;
      core_wait(2);
      while ((pass_open[0] || pass_open[1] || pass_open[2] || pass_open[3]) && waited < 5000) begin
        core_wait(1);
        waited = waited + 1;
      end
      traffic = 1'b0;
      core_wait(edges);
      pass_length = 40;
      if (waited >= 5000) begin
        errors = errors + 1;
        $display("[%0.0f ns] ERROR a pass stays open for 5000 edges", $realtime);
      end
    end
  endtask

  initial begin
    // Hold every input at a known value and both resets asserted
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 20'b0;
    mbist_mode = 1'b0;
    fail_valid = 4'b0;
    fail_data = 128'b0;
    fail_last = 4'b0;
    fail_colmajor = 4'b0;
    ll_ready = 1'b0;
    ring_in_data = 8'h00;
    ring_in_frame = 1'b0;
    for (integer p = 0; p < 4; p = p + 1) begin
      pass_number[p] = 0;
      record_index[p] = 0;
      pass_open[p] = 1'b0;
    end
    $display("four_state_tb: both resets asserted");

    // Check from the third core edge in reset on
    core_wait(2);
    checking = 1'b1;
    #(4 * RING_PERIOD);
    @(posedge ring_clk);
    #3 ring_rst_n = 1'b1;
    core_wait(3);
    core_rst_n = 1'b1;
    $display("[%0.0f ns] resets released", $realtime);

    // Passes on all four ports with ring traffic
    core_wait(8);
    traffic = 1'b1;
    ring_frame(1'b1, 7'h02, 8'd3);
    ring_frame(1'b0, 7'h01, 8'h00);
    ring_frame(1'b1, 7'h00, 8'h01);
    core_wait(600);
    ring_frame(1'b0, 7'h08, 8'h00);
    finish_passes(1500);
    $display("[%0.0f ns] traffic: %0d records accepted, %0d entries, %0d pass ends", $realtime, accepted, entries,
             pass_ends);

    // Core reset in traffic, then ring reset in a frame
    traffic = 1'b1;
    core_wait(150);
    core_reset(1'b0);
    $display("[%0.0f ns] core reset in traffic", $realtime);
    core_wait(5);
    traffic = 1'b1;
    ring_frame(1'b1, 7'h03, 8'd2);
    @(posedge ring_clk);
    #1 ring_in_frame = 1'b1;
    ring_in_data = 8'h82;
    @(posedge ring_clk);
    #1 ring_rst_n = 1'b0;
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
    #(3 * RING_PERIOD);
    ring_rst_n = 1'b1;
    $display("[%0.0f ns] ring reset in a frame", $realtime);
    core_wait(300);
    finish_passes(1500);
    $display("[%0.0f ns] traffic: %0d records accepted, %0d entries, %0d pass ends", $realtime, accepted, entries,
             pass_ends);

    // MBIST session, entered and left through the core reset
    core_reset(1'b1);
    $display("[%0.0f ns] MBIST session started", $realtime);
    mbist_start = core_edges;
    while (!mbist_seen && core_edges - mbist_start < 20000)
      core_wait(1);
    ring_frame(1'b0, 7'h01, 8'h00);
    $display("[%0.0f ns] MBIST done %b, fail %b", $realtime, mbist_done, mbist_fail);
    core_reset(1'b0);

    // Passes after MBIST
    core_wait(8);
    traffic = 1'b1;
    core_wait(300);
    finish_passes(1500);
    $display("[%0.0f ns] traffic: %0d records accepted, %0d entries, %0d pass ends", $realtime, accepted, entries,
             pass_ends);

    // Judge the run
    $display("four_state_tb: %0d core edges checked, %0d unknown outputs", checked_edges, errors);
    if (entries == 0 || pass_ends == 0)
      $display("four_state_tb: ERROR no entry reached the output, so the run proves little");
    if (!mbist_seen)
      $display("four_state_tb: ERROR the MBIST session did not end within 20000 edges");
    if (mbist_fail_seen)
      $display("four_state_tb: ERROR mbist_fail rose with fault-free macros");
    if (errors == 0 && entries > 0 && pass_ends > 0 && mbist_seen && !mbist_fail_seen)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
