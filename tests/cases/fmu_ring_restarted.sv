// Ring node whose threshold take restarts on each write, kept to show that the test fails on it
module fmu_ring
  import fmu_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [63:0] drop_counts,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic [11:0] mbist_fails,
  output logic        mbist_held,
  output logic [7:0]  thresh_row,
  output logic [7:0]  thresh_col
);

  logic        ring_reset_n;
  logic        core_ring_reset_n;
  logic        core_ring_level_n;
  logic [7:0]  in_data;
  logic        in_frame;
  logic        header_ours;
  logic        write_frame;
  logic        read_frame;
  logic [7:0]  read_value;
  logic [7:0]  thresh_row_ring;
  logic [7:0]  thresh_col_ring;
  logic        thresh_toggle;
  logic        snapshot_request;
  logic        snapshot_busy;
  logic        snapshot_valid;
  logic [63:0] drop_copy;
  logic        done_seen;
  logic        running_seen;
  logic        mbist_captured;
  logic        mbist_ended;
  logic [11:0] mbist_result;
  logic [11:0] mbist_taken;
  logic [1:0]  mbist_age;
  logic        toggle_seen;
  logic        toggle_taken;
  logic [7:0]  taken_row;
  logic [7:0]  taken_col;
  logic [1:0]  taken_age;

  // Synchronize the ring reset into both domains
  fmu_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n       (ring_reset_n)
  );

  fmu_reset_sync u_core_ring_reset (
    .clk         (core_clk),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_ring_reset_n)
  );

  // Decode a frame addressed to the block. A write is decoded while its header
  // waits in in_data and the data byte is still on the pins. A read is decoded
  // one edge later, with the header in the output register.
  assign header_ours = (in_data[6:4] == 3'd0);
  assign write_frame = in_frame && !ring_in_frame && in_data[7] && header_ours;
  assign read_frame = ring_out_frame && !in_frame && !ring_out_data[7] && (ring_out_data[6:4] == 3'd0);

  // Select the read value
  always_comb begin
    read_value = 8'h00;
    case (ring_out_data[3:0])
      RING_STATUS[3:0]: read_value = {4'd0, |mbist_result, mbist_ended, snapshot_valid, snapshot_busy};
      RING_THRESH_ROW[3:0]: read_value = thresh_row_ring;
      RING_THRESH_COL[3:0]: read_value = thresh_col_ring;
      RING_MBIST_LO[3:0]: read_value = mbist_result[7:0];
      RING_MBIST_HI[3:0]: read_value = {4'd0, mbist_result[11:8]};
      default: begin
        if (ring_out_data[3])
          read_value = drop_copy[ring_out_data[2:0] * 8 +: 8];
      end
    endcase
  end

  // Pass bytes on, two edges from input to output
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      in_data <= 8'h00;
      in_frame <= 1'b0;
      ring_out_data <= 8'h00;
      ring_out_frame <= 1'b0;
    end else begin
      in_data <= ring_in_data;
      in_frame <= ring_in_frame;
      ring_out_data <= read_frame ? read_value : in_data;
      ring_out_frame <= in_frame;
    end
  end

  // Write registers as the data byte arrives
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      thresh_row_ring <= THRESH_DEFAULT;
      thresh_col_ring <= THRESH_DEFAULT;
      thresh_toggle <= 1'b0;
    end else if (write_frame) begin
      if (in_data[3:0] == RING_THRESH_ROW[3:0]) begin
        thresh_row_ring <= ring_in_data;
        thresh_toggle <= ~thresh_toggle;
      end
      if (in_data[3:0] == RING_THRESH_COL[3:0]) begin
        thresh_col_ring <= ring_in_data;
        thresh_toggle <= ~thresh_toggle;
      end
    end
  end

  assign snapshot_request = write_frame && (in_data[3:0] == RING_CONTROL[3:0]) && ring_in_data[0];

  // Snapshot of the drop counters
  fmu_ring_snapshot u_snapshot (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .request         (snapshot_request),
    .busy            (snapshot_busy),
    .valid           (snapshot_valid),
    .drop_copy       (drop_copy),
    .core_clk        (core_clk),
    .core_ring_rst_n (core_ring_reset_n),
    .core_rst_n      (core_rst_n),
    .drop_counts     (drop_counts)
  );

  // Capture the MBIST results when the session ends
  fmu_sync u_done_sync (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .d     (mbist_done),
    .q     (done_seen)
  );

  // Clear the last session's results when a new session runs
  fmu_sync u_running_sync (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .d     (mbist_running),
    .q     (running_seen)
  );

  // The core reset clears session_done and the fail bits asynchronously, at
  // any point of the ring cycle. The fail bits are therefore taken at the
  // first edge that sees the session's end, and they are held only if
  // session_done, sampled at the next edge, still stands three edges later:
  // the fail bits were then stable when they were taken. A core reset
  // between the two samples leaves the results cleared.
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      mbist_captured <= 1'b0;
      mbist_ended <= 1'b0;
      mbist_result <= 12'd0;
      mbist_taken <= 12'd0;
      mbist_age <= 2'd0;
    end else if (running_seen) begin
      mbist_captured <= 1'b0;
      mbist_ended <= 1'b0;
      mbist_result <= 12'd0;
      mbist_age <= 2'd0;
    end else if (!done_seen) begin
      mbist_captured <= 1'b0;
      mbist_age <= 2'd0;
    end else if (!mbist_captured) begin
      if (mbist_age == 2'd0)
        mbist_taken <= mbist_fails;
      if (mbist_age == 2'd3) begin
        mbist_captured <= 1'b1;
        mbist_ended <= 1'b1;
        mbist_result <= mbist_taken;
      end
      mbist_age <= mbist_age + 2'd1;
    end
  end

  // Tell the core domain that the results are held
  fmu_sync u_held_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (mbist_captured),
    .q     (mbist_held)
  );

  // Resample the core copy of the ring reset. It falls as soon as ring_rst_n
  // falls, while the threshold copies feed the lanes and ll_repair, which
  // that reset does not clear. The copies therefore take the default on a
  // core edge, three edges after the assertion.
  fmu_sync u_core_ring_level (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (core_ring_reset_n),
    .q     (core_ring_level_n)
  );

  // Copy the thresholds into the core domain. The toggle carries no
  // acknowledge: two threshold writes are at least two ring edges (80 ns)
  // apart, and the copy is taken within four core edges of the toggle.
  fmu_sync u_toggle_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (thresh_toggle),
    .q     (toggle_seen)
  );

  // The ring reset clears the ring-side thresholds asynchronously, at any
  // point of the core cycle. A taken value therefore reaches the copies only
  // if the resampled ring reset, sampled at the edge after the take, is still
  // released three edges later; the value was then stable when it was taken.
  // A ring reset between the two samples drops it, and the copies take the
  // default.
  always_ff @(posedge core_clk) begin
    if (!core_ring_level_n) begin
      toggle_taken <= toggle_seen;
      taken_age <= 2'd0;
      thresh_row <= THRESH_DEFAULT;
      thresh_col <= THRESH_DEFAULT;
    end else if (toggle_seen != toggle_taken) begin
      toggle_taken <= toggle_seen;
      taken_row <= thresh_row_ring;
      taken_col <= thresh_col_ring;
      taken_age <= 2'd1;
    end else if (taken_age == 2'd3) begin
      taken_age <= 2'd0;
      thresh_row <= taken_row;
      thresh_col <= taken_col;
    end else if (taken_age != 2'd0) begin
      taken_age <= taken_age + 2'd1;
    end
  end

endmodule
