// Drop counter snapshot
module fmu_ring_snapshot (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        request,
  output logic        busy,
  output logic        valid,
  output logic [63:0] drop_copy,

  input  logic        core_clk,
  input  logic        core_ring_rst_n,
  input  logic        core_rst_n,
  input  logic [63:0] drop_counts
);

  logic        ring_request;
  logic        ring_ack;
  logic        core_request;
  logic        core_running;
  logic        core_ack;
  logic        copy_take;
  logic [1:0]  copy_age;
  logic [63:0] core_hold;

  // Request and collect the copy on the ring side
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      busy <= 1'b0;
      valid <= 1'b0;
      ring_request <= 1'b0;
    end else begin
      if (ring_request && ring_ack) begin
        busy <= 1'b0;
        valid <= 1'b1;
        ring_request <= 1'b0;
      end else if (busy && !ring_ack) begin
        ring_request <= 1'b1;
      end
      if (request && !busy) begin
        busy <= 1'b1;
        valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      drop_copy <= '0;
    else if (ring_request && ring_ack)
      drop_copy <= core_hold;
  end

  fmu_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_ack),
    .q     (ring_ack)
  );

  // Copy the counters on the core side. These registers are cleared by the
  // ring reset only, so that a core reset cannot drop an acknowledge while the
  // ring side is still reading the held copy.
  fmu_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_ring_rst_n),
    .d     (ring_request),
    .q     (core_request)
  );

  fmu_sync u_running_sync (
    .clk   (core_clk),
    .rst_n (core_ring_rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // Hold a copy for three edges before acknowledging it. The counters are
  // cleared asynchronously by the core reset, so a copy taken at the edge of
  // that reset can mix old and cleared bits. Such a reset has reached
  // core_running by the third edge, and the copy is then dropped and taken
  // again once the core runs.
  always_ff @(posedge core_clk or negedge core_ring_rst_n) begin
    if (!core_ring_rst_n) begin
      core_ack <= 1'b0;
      copy_age <= 2'd0;
    end else if (!core_request) begin
      core_ack <= 1'b0;
    end else if (!core_running) begin
      copy_age <= 2'd0;
    end else if (copy_age == 2'd3) begin
      copy_age <= 2'd0;
      core_ack <= 1'b1;
    end else if (copy_age != 2'd0 || !core_ack) begin
      copy_age <= copy_age + 2'd1;
    end
  end

  assign copy_take = core_request && core_running && !core_ack && (copy_age == 2'd0);

  always_ff @(posedge core_clk) begin
    if (copy_take)
      core_hold <= drop_counts;
  end

endmodule
