// Reset synchronizer
module fmu_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n
);

  logic released;

  fmu_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n_async),
    .d     (1'b1),
    .q     (released)
  );

  // Hand the reset to the scan controller in test mode
  assign rst_n = test_mode ? rst_n_async : released;

endmodule
