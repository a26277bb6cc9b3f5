// Line-list lanes and output stage for the ECO equivalence check
module eco_thresholds (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  input  logic [7:0] row_in,
  input  logic [7:0] col_in,
  output logic [7:0] thresh_row,
  output logic [7:0] thresh_col
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh_row <= fmu_pkg::THRESH_DEFAULT;
      thresh_col <= fmu_pkg::THRESH_DEFAULT;
    end else if (load) begin
      thresh_row <= row_in;
      thresh_col <= col_in;
    end
  end

endmodule

module eco_lanes (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        thresh_load,
  input  logic [7:0]  thresh_row_in,
  input  logic [7:0]  thresh_col_in,
  input  logic [1:0]  read_valid,
  input  logic [1:0]  read_queue,
  input  logic [63:0] read_data,
  input  logic [5:0]  read_attributes,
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

  logic [7:0]  thresh_row;
  logic [7:0]  thresh_col;
  logic        lane_valid [2];
  logic        lane_pop [2];
  logic [31:0] lane_data [2];
  logic        lane_end [2];
  logic [15:0] lane_count [2];
  logic        lane_repair [2];
  logic        lane_partial [2];
  logic        lane_pass_end [2];
  logic        lane_colmajor [2];

  eco_thresholds u_ring (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (thresh_load),
    .row_in     (thresh_row_in),
    .col_in     (thresh_col_in),
    .thresh_row (thresh_row),
    .thresh_col (thresh_col)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    fmu_ll_lane #(
      .LANE(1'(lane))
    ) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .read_valid      (read_valid[lane]),
      .read_queue      (read_queue[lane]),
      .read_data       (read_data[32*lane +: 32]),
      .read_attributes (read_attributes[3*lane +: 3]),
      .skid_count      (),
      .thresh_row      (thresh_row),
      .thresh_col      (thresh_col),
      .lane_valid      (lane_valid[lane]),
      .lane_pop        (lane_pop[lane]),
      .lane_data       (lane_data[lane]),
      .lane_end        (lane_end[lane]),
      .lane_count      (lane_count[lane]),
      .lane_repair     (lane_repair[lane]),
      .lane_partial    (lane_partial[lane]),
      .lane_pass_end   (lane_pass_end[lane]),
      .lane_colmajor   (lane_colmajor[lane])
    );
  end

  fmu_ll_output u_ll_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .lane_valid    (lane_valid),
    .lane_pop      (lane_pop),
    .lane_data     (lane_data),
    .lane_end      (lane_end),
    .lane_count    (lane_count),
    .lane_repair   (lane_repair),
    .lane_partial  (lane_partial),
    .lane_pass_end (lane_pass_end),
    .lane_colmajor (lane_colmajor),
    .ll_valid      (ll_valid),
    .ll_ready      (ll_ready),
    .ll_data       (ll_data),
    .ll_keep       (ll_keep),
    .ll_end        (ll_end),
    .ll_count      (ll_count),
    .ll_repair     (ll_repair),
    .ll_partial    (ll_partial),
    .ll_pass_end   (ll_pass_end),
    .ll_colmajor   (ll_colmajor)
  );

endmodule
