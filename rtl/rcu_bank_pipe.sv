module rcu_bank_pipe #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  issue_load,
  input  logic                  issue_update,
  input  logic                  issue_beat,
  input  logic                  issue_read,
  input  logic [6:0]            issue_row,
  input  logic [LANES-1:0]      issue_mask,
  input  logic [32*LANES-1:0]   issue_data,
  input  logic [32:0]           issue_addr,
  input  logic                  issue_last,
  input  logic                  issue_probe,
  input  logic                  issue_present,

  output logic                  r_update,
  output logic [6:0]            r_row,
  output logic [LANES-1:0]      r_mask,
  output logic                  a1_update,
  output logic [6:0]            a1_row,
  input  logic [LANES-1:0]      lane_valid,
  input  logic [32:0]           line_addr,
  input  logic [1:0]            line_opcode,

  output logic                  out_valid,
  output logic [32*LANES-1:0]   out_data,
  output logic [LANES-1:0]      out_mask,
  output logic [34:0]           out_addr,
  output logic [1:0]            out_opcode,
  output logic                  out_last,
  output logic                  out_probe,
  output logic                  out_present
);

  // R stage
  logic                r_beat;
  logic                r_read;
  logic [32*LANES-1:0] r_data;
  logic [32:0]         r_addr;
  logic                r_last;
  logic                r_probe;
  logic                r_present;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_update <= 1'b0;
      r_beat <= 1'b0;
      r_read <= 1'b0;
    end else begin
      r_update <= issue_update;
      r_beat <= issue_beat;
      r_read <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_update | issue_beat) begin
      r_row <= issue_row;
    end
  end

  // request data is taken whenever the queue has a head, so the enable does not wait for L's decision
  always_ff @(posedge clk) begin
    if (issue_load) begin
      r_mask <= issue_mask;
      r_data <= issue_data;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_beat) begin
      r_addr <= issue_addr;
      r_last <= issue_last;
      r_probe <= issue_probe;
      r_present <= issue_present;
    end
  end

  // operand select for A1
  // the result register of A3 serves a row that entered L three cycles earlier, the W1 copy one that entered four cycles earlier
  logic                a3_update;
  logic [6:0]          a3_row;
  logic [LANES-1:0]    a3_mask;
  logic                w_write;
  logic [6:0]          w_row;
  logic [LANES-1:0]    w_mask;
  logic [LANES-1:0]    known;
  logic [LANES-1:0]    from_result;
  logic [LANES-1:0]    from_copy;

  assign known = lane_valid & {LANES{r_read}};
  assign from_result = a3_mask & {LANES{a3_update & (a3_row == r_row)}};
  assign from_copy = w_mask & {LANES{w_write & (w_row == r_row)}};

  // A1 stage
  logic                a1_beat;
  logic [LANES-1:0]    a1_mask;
  logic [32*LANES-1:0] a1_data;
  logic [LANES-1:0]    a1_lane_valid;
  logic [LANES-1:0]    a1_select_memory;
  logic [LANES-1:0]    a1_select_result;
  logic [LANES-1:0]    a1_select_copy;
  logic [34:0]         a1_addr;
  logic [1:0]          a1_opcode;
  logic                a1_last;
  logic                a1_probe;
  logic                a1_present;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_update <= 1'b0;
      a1_beat <= 1'b0;
    end else begin
      a1_update <= r_update;
      a1_beat <= r_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (r_update | r_beat) begin
      a1_row <= r_row;
      a1_lane_valid <= known;
      a1_select_memory <= known & ~from_result & ~from_copy;
      a1_select_result <= known & from_result;
      a1_select_copy <= known & ~from_result & from_copy;
    end
  end

  always_ff @(posedge clk) begin
    if (r_update) begin
      a1_mask <= r_mask;
      a1_data <= r_data;
    end
  end

  // an update carries its line's opcode into A1 as well, where it chooses between sum and maximum
  always_ff @(posedge clk) begin
    if (r_update | r_beat) begin
      a1_opcode <= (r_update | r_present) ? line_opcode : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (r_beat) begin
      a1_addr <= r_present ? {line_addr, r_row[1:0]} : {r_addr, 2'd0};
      a1_last <= r_last;
      a1_probe <= r_probe;
      a1_present <= r_present;
    end
  end

  // partial-sum memories, lanes 2k and 2k+1 in memory k
  logic [32*LANES-1:0] read_data;
  logic [32*LANES-1:0] w_result;
  logic [32*LANES-1:0] w1_result;
  logic [32*LANES-1:0] write_mask;

  for (genvar lane = 0; lane < LANES; lane++) begin : mask_lanes
    assign write_mask[32*lane +: 32] = {32{w_mask[lane]}};
  end

  for (genvar memory = 0; memory < LANES / 2; memory++) begin : memories
    rcu_sram_128x64 u_sram (
      .clk           (clk),
      .read_enable   (r_read),
      .read_address  (r_row),
      .read_data     (read_data[64*memory +: 64]),
      .write_enable  (w_write),
      .write_address (w_row),
      .write_data    (w_result[64*memory +: 64]),
      .write_mask    (write_mask[64*memory +: 64])
    );
  end

  // operand and adder lanes
  // a lane with no valid bit adds its request value to -0, which flushes it and makes a NaN canonical, and under
  // maximum takes the request value the same way
  logic [32*LANES-1:0] operand;
  logic                a2_update;
  logic [6:0]          a2_row;
  logic [LANES-1:0]    a2_mask;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    assign operand[32*lane +: 32] = ({32{a1_select_memory[lane]}} & read_data[32*lane +: 32])
                                  | ({32{a1_select_result[lane]}} & w_result[32*lane +: 32])
                                  | ({32{a1_select_copy[lane]}} & w1_result[32*lane +: 32])
                                  | {a1_update & ~a1_lane_valid[lane], 31'd0};

    rcu_fp32_add u_add (
      .clk          (clk),
      .stage_enable ({a3_update & a3_mask[lane], a2_update & a2_mask[lane], a1_update & a1_mask[lane]}),
      .maximum      (a1_opcode == 2'd1),
      .take_b       (~a1_lane_valid[lane]),
      .operand_a    (operand[32*lane +: 32]),
      .operand_b    (a1_data[32*lane +: 32]),
      .sum          (w_result[32*lane +: 32])
    );
  end

  // A2 and A3 stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a2_update <= 1'b0;
      a3_update <= 1'b0;
    end else begin
      a2_update <= a1_update;
      a3_update <= a2_update;
    end
  end

  always_ff @(posedge clk) begin
    if (a1_update) begin
      a2_row <= a1_row;
      a2_mask <= a1_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (a2_update) begin
      a3_row <= a2_row;
      a3_mask <= a2_mask;
    end
  end

  // W stage drives the memory write port from flip-flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_write <= 1'b0;
    end else begin
      w_write <= a3_update;
    end
  end

  always_ff @(posedge clk) begin
    if (a3_update) begin
      w_row <= a3_row;
      w_mask <= a3_mask;
    end
  end

  // W1 copy for forwarding
  for (genvar lane = 0; lane < LANES; lane++) begin : copies
    always_ff @(posedge clk) begin
      if (w_write & w_mask[lane]) begin
        w1_result[32*lane +: 32] <= w_result[32*lane +: 32];
      end
    end
  end

  // drain beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= a1_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (a1_beat) begin
      out_data <= operand;
      out_mask <= a1_lane_valid;
      out_addr <= a1_addr;
      out_opcode <= a1_opcode;
      out_last <= a1_last;
      out_probe <= a1_probe;
      out_present <= a1_present;
    end
  end

endmodule
