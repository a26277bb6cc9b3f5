// MBIST controller
module fmu_mbist_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,

  output logic       bist_valid,
  output logic       bist_port,
  output logic       bist_write,
  output logic [8:0] bist_addr,
  output logic       bist_data,

  output logic       done
);

  // Hold done back until the last compare has reached the fail OR at the top,
  // allowing two registers each way between the controller and a collar.
  localparam int DRAIN = 8;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAINING,
    FINISHED
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic       second;
  logic [3:0] drain_count;

  logic       two_ops;
  logic       down;
  logic       last_addr;
  logic       last_op;
  logic [2:0] next_element;
  logic       next_second;
  logic [8:0] next_addr;

  // March C-: up w0, up r0w1, up r1w0, down r0w1, down r1w0, up r0
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign last_addr = down ? (bist_addr == 9'd0) : (bist_addr == 9'd511);
  assign last_op = (element == 3'd5) && last_addr && bist_port;

  // Step to the next operation
  always_comb begin
    next_element = element;
    next_second = 1'b0;
    next_addr = bist_addr;
    if (two_ops && !second) begin
      next_second = 1'b1;
    end else if (!last_addr) begin
      next_addr = down ? bist_addr - 9'd1 : bist_addr + 9'd1;
    end else begin
      next_element = (element == 3'd5) ? 3'd0 : element + 3'd1;
      next_addr = ((next_element == 3'd3) || (next_element == 3'd4)) ? 9'd511 : 9'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      second <= 1'b0;
      drain_count <= 4'd0;
      bist_valid <= 1'b0;
      bist_port <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= 9'd0;
      bist_data <= 1'b0;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
            bist_valid <= 1'b1;
            bist_write <= 1'b1;
          end
        end

        RUN: begin
          if (last_op) begin
            state <= DRAINING;
            bist_valid <= 1'b0;
          end else begin
            element <= next_element;
            second <= next_second;
            bist_addr <= next_addr;
            if (last_addr && (element == 3'd5))
              bist_port <= 1'b1;
            bist_write <= (next_element == 3'd0) || next_second;
            case (next_element)
              3'd1, 3'd3: bist_data <= next_second;
              3'd2, 3'd4: bist_data <= ~next_second;
              default: bist_data <= 1'b0;
            endcase
          end
        end

        DRAINING: begin
          drain_count <= drain_count + 4'd1;
          if (drain_count == 4'(DRAIN - 1)) begin
            state <= FINISHED;
            done <= 1'b1;
          end
        end

        default: ;
      endcase
    end
  end

endmodule
