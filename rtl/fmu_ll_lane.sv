// Line-list lane prefetch and list counts
module fmu_ll_lane #(
  parameter logic LANE = 1'b0,
  parameter int   SKID_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // Entries read from the buffer
  input  logic        read_valid,
  input  logic        read_queue,
  input  logic [31:0] read_data,
  input  logic [2:0]  read_attributes,
  output logic [$clog2(SKID_DEPTH+1)-1:0] skid_count,

  // Spare thresholds
  input  logic [7:0]  thresh_row,
  input  logic [7:0]  thresh_col,

  // Next entry of the lane
  output logic        lane_valid,
  input  logic        lane_pop,
  output logic [31:0] lane_data,
  output logic        lane_end,
  output logic [15:0] lane_count,
  output logic        lane_repair,
  output logic        lane_partial,
  output logic        lane_pass_end,
  output logic        lane_colmajor
);

  logic [35:0] head;
  logic [1:0]  code;
  logic        queue;
  logic        partial;
  logic        pass_end;
  logic        colmajor;
  logic [15:0] list_count [2];
  logic [15:0] count;
  logic [7:0]  threshold;
  logic        repair_off;

  // Prefetch FIFO, bypassed while empty
  fmu_reg_fifo #(
    .WIDTH(36),
    .DEPTH(SKID_DEPTH)
  ) u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (read_valid),
    .push_data  ({read_queue, read_attributes, read_data}),
    .pop        (lane_pop),
    .head_valid (lane_valid),
    .head_data  (head),
    .count      (skid_count)
  );

  assign queue = head[35];
  assign partial = head[34];
  assign pass_end = head[33];
  assign colmajor = head[32];
  assign code = head[31:30];

  // Count the list as its entries leave, one count per partition
  assign count = list_count[queue] + 16'd1;
  assign threshold = colmajor ? thresh_col : thresh_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_count[0] <= '0;
      list_count[1] <= '0;
    end else if (lane_pop) begin
      if (code == 2'd0)
        list_count[queue] <= count;
      else
        list_count[queue] <= '0;
    end
  end

  // Turn must-repair off at a threshold of 0xFF, which characterization
  // passes write to collect whole lists without repair analysis
  assign repair_off = (threshold == 8'hFF);

  // Fields of the entry
  always_comb begin
    lane_data = {LANE, queue, head[29:0]};
    lane_end = (code != 2'd0);
    lane_count = '0;
    lane_repair = 1'b0;
    lane_partial = 1'b0;
    lane_pass_end = code[1] && pass_end;
    lane_colmajor = colmajor;
    if (code == 2'd1 || code == 2'd2) begin
      lane_count = count;
      lane_repair = (count > {8'b0, threshold}) && !repair_off;
      lane_partial = partial;
    end
  end

endmodule
