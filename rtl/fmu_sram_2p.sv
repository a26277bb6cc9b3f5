// Two-port 512x32 SRAM wrapper
module fmu_sram_2p (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        bist_en,

  input  logic        a_read,
  input  logic        a_write,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,

  input  logic        b_read,
  input  logic        b_write,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata,

  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [8:0]  bist_a_addr,
  input  logic [31:0] bist_a_din,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [8:0]  bist_b_addr,
  input  logic [31:0] bist_b_din
);

  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [8:0]  a_addr_pin;
  logic [31:0] a_din;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [8:0]  b_addr_pin;
  logic [31:0] b_din;
  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic        a_capture;
  logic        b_capture;

  // Register the functional inputs at the pins
  // The registers run on the gated clock. The macro stays on the ungated one,
  // where the partition's tree moves its clock pin up the buffer chain.
  always_ff @(posedge gated_clk) begin
    a_men <= a_read | a_write;
    a_wen <= a_write;
    a_ren <= a_read;
    a_addr_pin <= a_addr;
    a_din <= a_wdata;
    b_men <= b_read | b_write;
    b_wen <= b_write;
    b_ren <= b_read;
    b_addr_pin <= b_addr;
    b_din <= b_wdata;
  end

  // Note which port read at this edge
  always_ff @(posedge gated_clk) begin
    a_capture <= bist_en ? (bist_a_men & bist_a_ren) : (a_men & a_ren);
    b_capture <= bist_en ? (bist_b_men & bist_b_ren) : (b_men & b_ren);
  end

  // Capture read data against the macro outputs
  always_ff @(posedge gated_clk) begin
    if (a_capture)
      a_rdata <= a_dout;
    if (b_capture)
      b_rdata <= b_dout;
  end

  // Tie the bit masks high because every write is a whole word
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr_pin),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_men),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (bist_a_ren),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr_pin),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_men),
    .B_BIST_WEN  (bist_b_wen),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  (bist_b_din),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
