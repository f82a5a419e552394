module rcu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aclk,
  input  logic         arst_n,

  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [255:0] req0_data,
  input  logic [7:0]   req0_mask,
  // verilator lint_off UNUSEDSIGNAL
  // byte offset bits [4:0] are not read
  input  logic [39:0]  req0_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]   req0_opcode,

  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [255:0] req1_data,
  input  logic [7:0]   req1_mask,
  // verilator lint_off UNUSEDSIGNAL
  // byte offset bits [4:0] are not read
  input  logic [39:0]  req1_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]   req1_opcode,

  input  logic         probe_valid,
  output logic         probe_ready,
  // verilator lint_off UNUSEDSIGNAL
  // a probe names a line, so bits [6:0] are not read
  input  logic [39:0]  probe_addr,
  // verilator lint_on UNUSEDSIGNAL

  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [255:0] drain_data,
  output logic [7:0]   drain_mask,
  output logic [39:0]  drain_addr,
  output logic [1:0]   drain_opcode,
  output logic         drain_last,
  output logic         drain_probe,
  output logic         drain_present,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  // verilator lint_off UNUSEDSIGNAL
  // every writable register field lies in byte 0
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // the aclk chain is connected when the chains are stitched
  input  logic [8:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]   scan_out
);

  logic               rst_q1;
  logic               rst_q2;
  logic               arst_q1;
  logic               arst_q2;

  logic [3:0]         bus_valid;
  logic [3:0]         bus_probe;
  logic [3:0][1:0]    bus_opcode;
  logic [3:0][34:0]   bus_addr;
  logic [3:0][7:0]    bus_mask;
  logic [3:0][255:0]  bus_data;
  logic [3:0]         credit_return;

  logic [3:0]         drain_request;
  logic [3:0]         drain_grant;
  logic [3:0]         bank_out_valid;
  logic [3:0][255:0]  bank_out_data;
  logic [3:0][7:0]    bank_out_mask;
  logic [3:0][34:0]   bank_out_addr;
  logic [3:0][1:0]    bank_out_opcode;
  // verilator lint_off UNUSEDSIGNAL
  // the drain unit takes the end of a line from the beat's sector and present flag
  logic [3:0]         bank_out_last;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]         bank_out_probe;
  logic [3:0]         bank_out_present;
  logic [3:0]         evt_discard;

  logic               cfg_age_enable;
  logic [7:0]         cfg_age_threshold;
  logic               req0_accepted;
  logic               req1_accepted;
  logic               probe_accepted;
  logic               line_sent;

  // verilator lint_off UNUSEDSIGNAL
  // chain outputs of u_bank3 reach scan_out once the chains are stitched
  logic [3:0][7:0]    bank_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  // reset registers
  always_ff @(posedge clk) begin
    rst_q1 <= rst_n;
    rst_q2 <= rst_q1;
  end

  always_ff @(posedge aclk) begin
    arst_q1 <= arst_n;
    arst_q2 <= arst_q1;
  end

  rcu_ingress u_ingress (
    .clk            (clk),
    .rst_q1         (rst_q1),
    .rst_q2         (rst_q2),
    .req0_valid     (req0_valid),
    .req0_ready     (req0_ready),
    .req0_data      (req0_data),
    .req0_mask      (req0_mask),
    .req0_addr      (req0_addr[39:5]),
    .req0_opcode    (req0_opcode),
    .req1_valid     (req1_valid),
    .req1_ready     (req1_ready),
    .req1_data      (req1_data),
    .req1_mask      (req1_mask),
    .req1_addr      (req1_addr[39:5]),
    .req1_opcode    (req1_opcode),
    .probe_valid    (probe_valid),
    .probe_ready    (probe_ready),
    .probe_addr     (probe_addr[39:7]),
    .bank_valid     (bus_valid),
    .bank_probe     (bus_probe),
    .bank_opcode    (bus_opcode),
    .bank_addr      (bus_addr),
    .bank_mask      (bus_mask),
    .bank_data      (bus_data),
    .credit_return  (credit_return),
    .req0_accepted  (req0_accepted),
    .req1_accepted  (req1_accepted),
    .probe_accepted (probe_accepted)
  );

  rcu_drain u_drain (
    .clk              (clk),
    .rst_q1           (rst_q1),
    .rst_q2           (rst_q2),
    .drain_request    (drain_request),
    .drain_grant      (drain_grant),
    .bank_out_valid   (bank_out_valid),
    .bank_out_data    (bank_out_data),
    .bank_out_mask    (bank_out_mask),
    .bank_out_addr    (bank_out_addr),
    .bank_out_opcode  (bank_out_opcode),
    .bank_out_probe   (bank_out_probe),
    .bank_out_present (bank_out_present),
    .drain_valid      (drain_valid),
    .drain_ready      (drain_ready),
    .drain_data       (drain_data),
    .drain_mask       (drain_mask),
    .drain_addr       (drain_addr),
    .drain_opcode     (drain_opcode),
    .drain_last       (drain_last),
    .drain_probe      (drain_probe),
    .drain_present    (drain_present),
    .line_sent        (line_sent)
  );

  rcu_regs u_regs (
    .clk               (clk),
    .rst_q2            (rst_q2),
    .aclk              (aclk),
    .arst_q1           (arst_q1),
    .arst_q2           (arst_q2),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata[7:0]),
    .s_axi_wstrb       (s_axi_wstrb[0]),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .cfg_age_enable    (cfg_age_enable),
    .cfg_age_threshold (cfg_age_threshold),
    .req0_accepted     (req0_accepted),
    .req1_accepted     (req1_accepted),
    .probe_accepted    (probe_accepted),
    .line_sent         (line_sent),
    .discard           (evt_discard)
  );

  // banks, with scan chain k running through u_bank0 to u_bank3 in turn
  // the top's own flip-flops are put in front of each chain when it is stitched
  // u_bank0 takes its chain inputs through a gate that holds them low outside shift, so that
  // the bank's inputs are the same in functional mode before and after the stitch puts the
  // top's flip-flops in front of them, and stay quiet in mission mode
  logic [7:0] bank0_scan_in;
  assign bank0_scan_in = scan_in[7:0] & {8{scan_en}};

  rcu_bank u_bank0 (
    .clk               (clk),
    .rst_n             (rst_q1),
    .scan_en           (scan_en),
    .scan_in           (bank0_scan_in),
    .scan_out          (bank_scan_out[0]),
    .in_valid          (bus_valid[0]),
    .in_probe          (bus_probe[0]),
    .in_opcode         (bus_opcode[0]),
    .in_addr           (bus_addr[0]),
    .in_mask           (bus_mask[0]),
    .in_data           (bus_data[0]),
    .credit_return     (credit_return[0]),
    .drain_req         (drain_request[0]),
    .drain_grant       (drain_grant[0]),
    .out_valid         (bank_out_valid[0]),
    .out_data          (bank_out_data[0]),
    .out_mask          (bank_out_mask[0]),
    .out_addr          (bank_out_addr[0]),
    .out_opcode        (bank_out_opcode[0]),
    .out_last          (bank_out_last[0]),
    .out_probe         (bank_out_probe[0]),
    .out_present       (bank_out_present[0]),
    .cfg_age_enable    (cfg_age_enable),
    .cfg_age_threshold (cfg_age_threshold),
    .evt_discard       (evt_discard[0])
  );

  rcu_bank u_bank1 (
    .clk               (clk),
    .rst_n             (rst_q1),
    .scan_en           (scan_en),
    .scan_in           (bank_scan_out[0]),
    .scan_out          (bank_scan_out[1]),
    .in_valid          (bus_valid[1]),
    .in_probe          (bus_probe[1]),
    .in_opcode         (bus_opcode[1]),
    .in_addr           (bus_addr[1]),
    .in_mask           (bus_mask[1]),
    .in_data           (bus_data[1]),
    .credit_return     (credit_return[1]),
    .drain_req         (drain_request[1]),
    .drain_grant       (drain_grant[1]),
    .out_valid         (bank_out_valid[1]),
    .out_data          (bank_out_data[1]),
    .out_mask          (bank_out_mask[1]),
    .out_addr          (bank_out_addr[1]),
    .out_opcode        (bank_out_opcode[1]),
    .out_last          (bank_out_last[1]),
    .out_probe         (bank_out_probe[1]),
    .out_present       (bank_out_present[1]),
    .cfg_age_enable    (cfg_age_enable),
    .cfg_age_threshold (cfg_age_threshold),
    .evt_discard       (evt_discard[1])
  );

  rcu_bank u_bank2 (
    .clk               (clk),
    .rst_n             (rst_q1),
    .scan_en           (scan_en),
    .scan_in           (bank_scan_out[1]),
    .scan_out          (bank_scan_out[2]),
    .in_valid          (bus_valid[2]),
    .in_probe          (bus_probe[2]),
    .in_opcode         (bus_opcode[2]),
    .in_addr           (bus_addr[2]),
    .in_mask           (bus_mask[2]),
    .in_data           (bus_data[2]),
    .credit_return     (credit_return[2]),
    .drain_req         (drain_request[2]),
    .drain_grant       (drain_grant[2]),
    .out_valid         (bank_out_valid[2]),
    .out_data          (bank_out_data[2]),
    .out_mask          (bank_out_mask[2]),
    .out_addr          (bank_out_addr[2]),
    .out_opcode        (bank_out_opcode[2]),
    .out_last          (bank_out_last[2]),
    .out_probe         (bank_out_probe[2]),
    .out_present       (bank_out_present[2]),
    .cfg_age_enable    (cfg_age_enable),
    .cfg_age_threshold (cfg_age_threshold),
    .evt_discard       (evt_discard[2])
  );

  rcu_bank u_bank3 (
    .clk               (clk),
    .rst_n             (rst_q1),
    .scan_en           (scan_en),
    .scan_in           (bank_scan_out[2]),
    .scan_out          (bank_scan_out[3]),
    .in_valid          (bus_valid[3]),
    .in_probe          (bus_probe[3]),
    .in_opcode         (bus_opcode[3]),
    .in_addr           (bus_addr[3]),
    .in_mask           (bus_mask[3]),
    .in_data           (bus_data[3]),
    .credit_return     (credit_return[3]),
    .drain_req         (drain_request[3]),
    .drain_grant       (drain_grant[3]),
    .out_valid         (bank_out_valid[3]),
    .out_data          (bank_out_data[3]),
    .out_mask          (bank_out_mask[3]),
    .out_addr          (bank_out_addr[3]),
    .out_opcode        (bank_out_opcode[3]),
    .out_last          (bank_out_last[3]),
    .out_probe         (bank_out_probe[3]),
    .out_present       (bank_out_present[3]),
    .cfg_age_enable    (cfg_age_enable),
    .cfg_age_threshold (cfg_age_threshold),
    .evt_discard       (evt_discard[3])
  );

  assign scan_out = '0;

endmodule
