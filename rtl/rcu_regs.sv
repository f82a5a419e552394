module rcu_regs (
  input  logic        clk,
  input  logic        rst_q2,
  input  logic        aclk,
  input  logic        arst_q1,
  input  logic        arst_q2,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [7:0]  s_axi_wdata,
  input  logic        s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        cfg_age_enable,
  output logic [7:0]  cfg_age_threshold,

  input  logic        req0_accepted,
  input  logic        req1_accepted,
  input  logic        probe_accepted,
  input  logic        line_sent,
  input  logic [3:0]  discard
);

  // byte offsets
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] AGE_THRESHOLD = 8'h04;
  localparam logic [7:0] REQUESTS = 8'h10;
  localparam logic [7:0] PROBES = 8'h14;
  localparam logic [7:0] LINES = 8'h18;
  localparam logic [7:0] DISCARDS = 8'h1C;

  logic [31:0] requests_q;
  logic [31:0] probes_q;
  logic [31:0] lines_q;
  logic [31:0] discards_q;
  logic [3:0]  discard_q;
  logic [1:0]  request_q;
  logic        probe_q;
  logic        line_q;
  logic [2:0]  discard_count;

  logic        write_address_held_q;
  logic [7:0]  write_address_q;
  logic        write_data_held_q;
  logic [7:0]  write_data_q;
  logic        write_strobe_q;
  logic        write_address_fire;
  logic        write_data_fire;
  logic        write_commit;
  logic        write_address_held_next;
  logic        write_data_held_next;
  logic        write_response_next;
  logic        read_fire;
  logic        read_response_next;
  logic [31:0] read_data;
  logic        read_mapped;
  logic        write_mapped;
  logic        write_error_q;
  logic        read_error_q;

  // event counters in the clk domain
  // the event pulses are registered here first because their sources are far away
  always_comb begin
    discard_count = '0;
    for (int b = 0; b < 4; b++) begin
      discard_count = discard_count + 3'(discard_q[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      discard_q <= '0;
      request_q <= '0;
      probe_q <= 1'b0;
      line_q <= 1'b0;
      requests_q <= '0;
      probes_q <= '0;
      lines_q <= '0;
      discards_q <= '0;
    end else begin
      discard_q <= discard;
      request_q <= {req1_accepted, req0_accepted};
      probe_q <= probe_accepted;
      line_q <= line_sent;
      requests_q <= requests_q + 32'(request_q[0]) + 32'(request_q[1]);
      probes_q <= probes_q + 32'(probe_q);
      lines_q <= lines_q + 32'(line_q);
      discards_q <= discards_q + 32'(discard_count);
    end
  end

  // write channel, one outstanding write, address and data in either order
  assign write_address_fire = s_axi_awvalid & s_axi_awready;
  assign write_data_fire = s_axi_wvalid & s_axi_wready;
  assign write_commit = write_address_held_q & write_data_held_q;
  assign write_address_held_next = (write_address_held_q | write_address_fire) & ~write_commit;
  assign write_data_held_next = (write_data_held_q | write_data_fire) & ~write_commit;
  assign write_response_next = write_commit | (s_axi_bvalid & ~s_axi_bready);
  assign write_mapped = (write_address_q inside {CTRL, AGE_THRESHOLD, REQUESTS, PROBES, LINES, DISCARDS});

  always_ff @(posedge aclk) begin
    if (!arst_q1) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
    end else begin
      // the write state counts as idle while arst_q2 clears it
      s_axi_awready <= ~arst_q2 | (~write_address_held_next & ~write_response_next);
      s_axi_wready <= ~arst_q2 | (~write_data_held_next & ~write_response_next);
    end
  end

  always_ff @(posedge aclk) begin
    if (!arst_q1 || !arst_q2)
      s_axi_bvalid <= 1'b0;
    else
      s_axi_bvalid <= write_response_next;
  end

  always_ff @(posedge aclk) begin
    if (!arst_q2) begin
      write_address_held_q <= 1'b0;
      write_data_held_q <= 1'b0;
      write_error_q <= 1'b0;
    end else begin
      write_address_held_q <= write_address_held_next;
      write_data_held_q <= write_data_held_next;
      if (write_commit)
        write_error_q <= ~write_mapped;
    end
  end

  // OKAY or SLVERR
  assign s_axi_bresp = {write_error_q, 1'b0};

  always_ff @(posedge aclk) begin
    if (write_address_fire)
      write_address_q <= s_axi_awaddr;
    if (write_data_fire) begin
      write_data_q <= s_axi_wdata;
      write_strobe_q <= s_axi_wstrb;
    end
  end

  // configuration registers, all in byte 0
  always_ff @(posedge aclk) begin
    if (!arst_q2) begin
      cfg_age_enable <= 1'b1;
      cfg_age_threshold <= 8'h40;
    end else if (write_commit & write_strobe_q) begin
      if (write_address_q == CTRL)
        cfg_age_enable <= write_data_q[0];
      if (write_address_q == AGE_THRESHOLD)
        cfg_age_threshold <= write_data_q;
    end
  end

  // read channel
  // the read data is taken at the address handshake, and the counters reach it on a timed clk to aclk path
  assign read_fire = s_axi_arvalid & s_axi_arready;
  assign read_response_next = read_fire | (s_axi_rvalid & ~s_axi_rready);

  always_comb begin
    read_mapped = 1'b1;
    case (s_axi_araddr)
      CTRL: read_data = {31'd0, cfg_age_enable};
      AGE_THRESHOLD: read_data = {24'd0, cfg_age_threshold};
      REQUESTS: read_data = requests_q;
      PROBES: read_data = probes_q;
      LINES: read_data = lines_q;
      DISCARDS: read_data = discards_q;
      default: begin
        read_data = '0;
        read_mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge aclk) begin
    if (!arst_q1)
      s_axi_arready <= 1'b0;
    else
      s_axi_arready <= ~read_response_next;
  end

  always_ff @(posedge aclk) begin
    if (!arst_q1 || !arst_q2)
      s_axi_rvalid <= 1'b0;
    else
      s_axi_rvalid <= read_response_next;
  end

  always_ff @(posedge aclk) begin
    if (!arst_q2)
      read_error_q <= 1'b0;
    else if (read_fire)
      read_error_q <= ~read_mapped;
  end

  assign s_axi_rresp = {read_error_q, 1'b0};

  always_ff @(posedge aclk) begin
    if (read_fire)
      s_axi_rdata <= read_data;
  end

endmodule
