// Line-list output registers
module fmu_ll_output (
  input  logic        clk,
  input  logic        rst_n,

  // Next entry of each lane
  input  logic        lane_valid [2],
  output logic        lane_pop [2],
  input  logic [31:0] lane_data [2],
  input  logic        lane_end [2],
  input  logic [15:0] lane_count [2],
  input  logic        lane_repair [2],
  input  logic        lane_partial [2],
  input  logic        lane_pass_end [2],
  input  logic        lane_colmajor [2],

  // Output port
  output logic        ll_valid,
  input  logic        ll_ready,
  output logic [63:0] ll_data,
  output logic [1:0]  ll_keep,
  output logic [1:0]  ll_end,
  output logic [31:0] ll_count,
  output logic [1:0]  ll_repair,
  output logic [1:0]  ll_partial,
  output logic [1:0]  ll_pass_end,
  output logic [1:0]  ll_colmajor
);

  logic load;

  // Load a new beat when the register is empty or its beat is taken
  assign load = !ll_valid || ll_ready;
  assign lane_pop[0] = load && lane_valid[0];
  assign lane_pop[1] = load && lane_valid[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ll_valid <= 1'b0;
      ll_keep <= '0;
      ll_data <= '0;
      ll_end <= '0;
      ll_count <= '0;
      ll_repair <= '0;
      ll_partial <= '0;
      ll_pass_end <= '0;
      ll_colmajor <= '0;
    end else if (load) begin
      ll_valid <= lane_valid[0] || lane_valid[1];
      for (int lane = 0; lane < 2; lane++) begin
        ll_keep[lane] <= lane_valid[lane];
        ll_data[32*lane +: 32] <= lane_valid[lane] ? lane_data[lane] : '0;
        ll_end[lane] <= lane_valid[lane] && lane_end[lane];
        ll_count[16*lane +: 16] <= lane_valid[lane] ? lane_count[lane] : '0;
        ll_repair[lane] <= lane_valid[lane] && lane_repair[lane];
        ll_partial[lane] <= lane_valid[lane] && lane_partial[lane];
        ll_pass_end[lane] <= lane_valid[lane] && lane_pass_end[lane];
        ll_colmajor[lane] <= lane_valid[lane] && lane_colmajor[lane];
      end
    end
  end

endmodule
