// Clock gate cells for netlist simulation

// The kit's Liberty gives these two cells as state tables, which the model
// generator skips, so they are written out here. The latch is open while CLK
// is low, so the enable is taken before the rising edge that it gates.

module sg13g2_slgcp_1 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);

  logic enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

module sg13g2_lgcp_1 (
  input  wire GATE,
  input  wire CLK,
  output wire GCLK
);

  logic enable;

  always_latch
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;

endmodule
