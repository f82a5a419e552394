module rcu_bank #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  // verilator lint_off UNUSEDSIGNAL
  // scan ports are connected when the chains are stitched after synthesis
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out,

  input  logic         in_valid,
  input  logic         in_probe,
  input  logic [1:0]   in_opcode,
  input  logic [34:0]  in_addr,
  input  logic [7:0]   in_mask,
  input  logic [255:0] in_data,
  output logic         credit_return,

  output logic         drain_req,
  input  logic         drain_grant,

  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [7:0]   out_mask,
  output logic [34:0]  out_addr,
  output logic [1:0]   out_opcode,
  output logic         out_last,
  output logic         out_probe,
  output logic         out_present,

  input  logic         cfg_age_enable,
  input  logic [7:0]   cfg_age_threshold,
  output logic         evt_discard
);

  // four lanes would take a sector in two cycles through a different pipeline, which is not built
  // any other value stops elaboration at an instance of a module that does not exist
  if (LANES != 8) begin : unsupported_lanes
    rcu_bank_lanes_must_be_8 u_stop ();
  end

  assign scan_out = 8'd0;

  // pin registers
  logic         reset_n;
  logic         in_valid_q;
  logic         in_probe_q;
  logic [1:0]   in_opcode_q;
  logic [34:0]  in_addr_q;
  logic [7:0]   in_mask_q;
  logic [255:0] in_data_q;
  logic         grant_q;
  logic         age_enable_q;
  logic [7:0]   age_threshold_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    age_enable_q <= cfg_age_enable;
    age_threshold_q <= cfg_age_threshold;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid_q <= 1'b0;
      grant_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      grant_q <= drain_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      in_probe_q <= in_probe;
      in_opcode_q <= in_opcode;
      in_addr_q <= in_addr;
      in_mask_q <= in_mask;
      in_data_q <= in_data;
    end
  end

  // input queue
  logic         head_valid;
  logic         head_probe;
  logic [1:0]   head_opcode;
  logic [34:0]  head_addr;
  logic [2:0]   head_slot;
  logic [7:0]   head_mask;
  logic [255:0] head_data;
  logic         pop;
  logic         divert;
  logic [1:0]   divert_list;
  logic         park;
  logic         pick;
  logic [2:0]   pick_slot;
  logic         release_slot;
  logic         wait_pop;
  logic [1:0]   wait_list;
  logic [2:0]   wait_valid;
  logic [2:0]   wait_full;
  logic [2:0]   wait_probe;
  logic [5:0]   wait_sector;
  logic [8:0]   wait_slot;

  rcu_bank_queue u_queue (
    .clk           (clk),
    .rst_n         (reset_n),
    .in_valid      (in_valid_q),
    .in_probe      (in_probe_q),
    .in_opcode     (in_opcode_q),
    .in_addr       (in_addr_q),
    .in_mask       (in_mask_q),
    .in_data       (in_data_q),
    .head_valid    (head_valid),
    .head_probe    (head_probe),
    .head_opcode   (head_opcode),
    .head_addr     (head_addr),
    .head_slot     (head_slot),
    .head_mask     (head_mask),
    .head_data     (head_data),
    .pop           (pop),
    .divert        (divert),
    .divert_list   (divert_list),
    .park          (park),
    .pick          (pick),
    .pick_slot     (pick_slot),
    .release_slot  (release_slot),
    .wait_pop      (wait_pop),
    .wait_list     (wait_list),
    .wait_valid    (wait_valid),
    .wait_full     (wait_full),
    .wait_probe    (wait_probe),
    .wait_sector   (wait_sector),
    .wait_slot     (wait_slot),
    .credit_return (credit_return)
  );

  // tags and L stage
  logic         r_update;
  logic [6:0]   r_row;
  logic [7:0]   r_mask;
  logic         a1_update;
  logic [6:0]   a1_row;
  logic [7:0]   lane_valid;
  logic         issue_update;
  logic         issue_beat;
  logic         issue_read;
  logic [6:0]   issue_row;
  logic [32:0]  issue_addr;
  logic [32:0]  line_addr;
  logic [1:0]   line_opcode;
  logic         issue_last;
  logic         issue_probe;
  logic         issue_present;

  rcu_bank_tags u_tags (
    .clk           (clk),
    .rst_n         (reset_n),
    .head_valid    (head_valid),
    .head_probe    (head_probe),
    .head_opcode   (head_opcode),
    .head_addr     (head_addr),
    .head_slot     (head_slot),
    .wait_valid    (wait_valid),
    .wait_full     (wait_full),
    .wait_probe    (wait_probe),
    .wait_sector   (wait_sector),
    .wait_slot     (wait_slot),
    .pop           (pop),
    .divert        (divert),
    .divert_list   (divert_list),
    .park          (park),
    .pick          (pick),
    .pick_slot     (pick_slot),
    .release_slot  (release_slot),
    .wait_pop      (wait_pop),
    .wait_list     (wait_list),
    .grant         (grant_q),
    .age_enable    (age_enable_q),
    .age_threshold (age_threshold_q),
    .r_update      (r_update),
    .r_row         (r_row),
    .r_mask        (r_mask),
    .a1_update     (a1_update),
    .a1_row        (a1_row),
    .lane_valid    (lane_valid),
    .line_addr     (line_addr),
    .line_opcode   (line_opcode),
    .issue_update  (issue_update),
    .issue_beat    (issue_beat),
    .issue_read    (issue_read),
    .issue_row     (issue_row),
    .issue_addr    (issue_addr),
    .issue_last    (issue_last),
    .issue_probe   (issue_probe),
    .issue_present (issue_present),
    .drain_req     (drain_req),
    .evt_discard   (evt_discard)
  );

  // data pipeline
  rcu_bank_pipe #(
    .LANES (LANES)
  ) u_pipe (
    .clk           (clk),
    .rst_n         (reset_n),
    .issue_load    (head_valid | pick),
    .issue_update  (issue_update),
    .issue_beat    (issue_beat),
    .issue_read    (issue_read),
    .issue_row     (issue_row),
    .issue_mask    (head_mask),
    .issue_data    (head_data),
    .issue_addr    (issue_addr),
    .issue_last    (issue_last),
    .issue_probe   (issue_probe),
    .issue_present (issue_present),
    .r_update      (r_update),
    .r_row         (r_row),
    .r_mask        (r_mask),
    .a1_update     (a1_update),
    .a1_row        (a1_row),
    .lane_valid    (lane_valid),
    .line_addr     (line_addr),
    .line_opcode   (line_opcode),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_mask      (out_mask),
    .out_addr      (out_addr),
    .out_opcode    (out_opcode),
    .out_last      (out_last),
    .out_probe     (out_probe),
    .out_present   (out_present)
  );

endmodule
