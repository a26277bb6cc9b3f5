// MBIST collar
module fmu_mbist_collar #(
  parameter int WIDTH = 32,
  parameter bit TWO_PORT = 1
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             bist_valid,
  input  logic             bist_port,
  input  logic             bist_write,
  input  logic [8:0]       bist_addr,
  input  logic             bist_data,

  input  logic [WIDTH-1:0] a_rdata,
  input  logic [WIDTH-1:0] b_rdata,

  output logic             bist_a_men,
  output logic             bist_a_wen,
  output logic             bist_a_ren,
  output logic [8:0]       bist_a_addr,
  output logic [WIDTH-1:0] bist_a_din,
  output logic             bist_b_men,
  output logic             bist_b_wen,
  output logic             bist_b_ren,
  output logic [8:0]       bist_b_addr,
  output logic [WIDTH-1:0] bist_b_din,

  output logic             fail
);

  logic       a_men;
  logic       b_men;
  logic       write;
  logic       read;
  logic [8:0] addr;
  logic       data;
  logic       check_a_pin;
  logic       check_b_pin;
  logic       check_a;
  logic       check_b;
  logic       expect_pin;
  logic       expect_data;
  logic       a_wrong;
  logic       b_wrong;

  // Register the command at the BIST pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men <= 1'b0;
      b_men <= 1'b0;
    end else begin
      a_men <= bist_valid & ~bist_port;
      b_men <= bist_valid & bist_port & TWO_PORT;
    end
  end

  always_ff @(posedge clk) begin
    write <= bist_write;
    read <= ~bist_write;
    addr <= bist_addr;
    data <= bist_data;
  end

  assign bist_a_men = a_men;
  assign bist_a_wen = write;
  assign bist_a_ren = read;
  assign bist_a_addr = addr;
  assign bist_a_din = {WIDTH{data}};
  assign bist_b_men = b_men;
  assign bist_b_wen = write & TWO_PORT;
  assign bist_b_ren = read & TWO_PORT;
  assign bist_b_addr = addr & {9{TWO_PORT}};
  assign bist_b_din = {WIDTH{data & TWO_PORT}};

  // Delay the expected background to the captured read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_a_pin <= 1'b0;
      check_b_pin <= 1'b0;
      check_a <= 1'b0;
      check_b <= 1'b0;
    end else begin
      check_a_pin <= a_men & read;
      check_b_pin <= b_men & read;
      check_a <= check_a_pin;
      check_b <= check_b_pin;
    end
  end

  always_ff @(posedge clk) begin
    expect_pin <= data;
    expect_data <= expect_pin;
  end

  // Compare the whole word against the background
  assign a_wrong = expect_data ? ~&a_rdata : |a_rdata;
  assign b_wrong = expect_data ? ~&b_rdata : |b_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fail <= 1'b0;
    else if ((check_a & a_wrong) | (check_b & b_wrong))
      fail <= 1'b1;
  end

endmodule
