// Single-port 512x64 SRAM wrapper
module fmu_sram_1p (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        bist_en,

  input  logic        read,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din
);

  logic        men;
  logic        wen;
  logic        ren;
  logic [8:0]  addr_pin;
  logic [63:0] din;
  logic [63:0] dout;
  logic        capture;

  // Register the functional inputs at the pins
  // The registers run on the gated clock. The macro stays on the ungated one,
  // where the partition's tree moves its clock pin up the buffer chain.
  always_ff @(posedge gated_clk) begin
    men <= read | write;
    wen <= write;
    ren <= read;
    addr_pin <= addr;
    din <= wdata;
  end

  // Note a read at this edge
  always_ff @(posedge gated_clk) begin
    capture <= bist_en ? (bist_men & bist_ren) : (men & ren);
  end

  // Capture read data against the macro outputs
  always_ff @(posedge gated_clk) begin
    if (capture)
      rdata <= dout;
  end

  // Tie the bit masks high because every write is a whole word
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr_pin),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
