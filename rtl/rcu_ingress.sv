module rcu_ingress (
  input  logic              clk,
  input  logic              rst_q1,
  input  logic              rst_q2,

  input  logic              req0_valid,
  output logic              req0_ready,
  input  logic [255:0]      req0_data,
  input  logic [7:0]        req0_mask,
  input  logic [39:5]       req0_addr,
  input  logic [1:0]        req0_opcode,

  input  logic              req1_valid,
  output logic              req1_ready,
  input  logic [255:0]      req1_data,
  input  logic [7:0]        req1_mask,
  input  logic [39:5]       req1_addr,
  input  logic [1:0]        req1_opcode,

  input  logic              probe_valid,
  output logic              probe_ready,
  input  logic [39:7]       probe_addr,

  output logic [3:0]        bank_valid,
  output logic [3:0]        bank_probe,
  output logic [3:0][1:0]   bank_opcode,
  output logic [3:0][34:0]  bank_addr,
  output logic [3:0][7:0]   bank_mask,
  output logic [3:0][255:0] bank_data,
  input  logic [3:0]        credit_return,

  output logic              req0_accepted,
  output logic              req1_accepted,
  output logic              probe_accepted
);

  // entries 0 to 3 hold req0, 4 to 7 req1, 8 and 9 the probe port
  localparam int SLOTS = 8;
  localparam int ENTRIES = 10;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  function automatic int pair_index(int first, int second);
    return first * (2 * ENTRIES - first - 1) / 2 + second - first - 1;
  endfunction

  // one-hot bank of addr[10:7]
  function automatic logic [3:0] bank_of(logic [3:0] line_bits);
    return 4'b0001 << (line_bits[1:0] ^ line_bits[3:2]);
  endfunction

  logic [1:0]              request_valid;
  logic [1:0][255:0]       request_data;
  logic [1:0][7:0]         request_mask;
  logic [1:0][34:0]        request_addr;
  logic [1:0][1:0]         request_opcode;

  logic [1:0]              request_ready_q;
  logic [1:0][3:0]         request_slot_q;
  logic                    probe_ready_q;
  logic [1:0]              probe_slot_q;

  logic [ENTRIES-1:0]      entry_valid_q;
  logic [ENTRIES-1:0][3:0] entry_bank_q;
  logic [PAIRS-1:0]        entry_age_q;
  logic [SLOTS-1:0][255:0] slot_data_q;
  logic [SLOTS-1:0][7:0]   slot_mask_q;
  logic [SLOTS-1:0][34:0]  slot_addr_q;
  logic [SLOTS-1:0][1:0]   slot_opcode_q;
  logic [1:0][32:0]        probe_line_q;

  logic [3:0][3:0]         credit_count_q;
  logic [3:0]              credit_return_q;

  logic [1:0]              request_push;
  logic                    probe_push;
  logic [ENTRIES-1:0]      entry_push;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [ENTRIES-1:0]      blocked;
  logic [3:0]              credit_ok;
  logic [3:0][ENTRIES-1:0] select;
  logic [3:0]              bank_send;
  logic [ENTRIES-1:0]      entry_pop;

  logic [3:0]              probe_next;
  logic [3:0][1:0]         opcode_next;
  logic [3:0][34:0]        addr_next;
  logic [3:0][7:0]         mask_next;
  logic [3:0][255:0]       data_next;

  logic [1:0][3:0]         request_keep;
  logic [1:0][3:0]         request_keep_pushed;
  logic [1:0]              request_ready_next;
  logic [1:0][3:0]         request_slot_next;
  logic [1:0]              probe_keep;
  logic [1:0]              probe_keep_pushed;
  logic                    probe_ready_next;
  logic [1:0]              probe_slot_next;

  assign request_valid = {req1_valid, req0_valid};
  assign request_data = {req1_data, req0_data};
  assign request_mask = {req1_mask, req0_mask};
  assign request_addr = {req1_addr, req0_addr};
  assign request_opcode = {req1_opcode, req0_opcode};

  assign req0_ready = request_ready_q[0];
  assign req1_ready = request_ready_q[1];
  assign probe_ready = probe_ready_q;

  // acceptance
  assign request_push = request_valid & request_ready_q;
  assign probe_push = probe_valid & probe_ready_q;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      entry_push[i] = request_push[i / 4] & request_slot_q[i / 4][i % 4];
    end
    for (int i = 0; i < 2; i++) begin
      entry_push[SLOTS + i] = probe_push & probe_slot_q[i];
    end
  end

  // older[j][i] is set when entry j was accepted first
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (j < i)
          older[j][i] = entry_age_q[pair_index(j, i)];
        else if (j > i)
          older[j][i] = ~entry_age_q[pair_index(i, j)];
        else
          older[j][i] = 1'b0;
      end
    end
  end

  // oldest entry per bank
  // any buffered entry may leave once no older entry waits for its bank, so a port keeps feeding the other banks
  // while one bank is busy
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      blocked[i] = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        blocked[i] = blocked[i] | (entry_valid_q[j] & older[j][i] & |(entry_bank_q[j] & entry_bank_q[i]));
      end
    end
  end

  // bank bus selection
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      credit_ok[b] = (credit_count_q[b] != 4'd0) | credit_return_q[b];
      for (int i = 0; i < ENTRIES; i++) begin
        select[b][i] = entry_valid_q[i] & entry_bank_q[i][b] & ~blocked[i] & credit_ok[b];
      end
      bank_send[b] = |select[b];
    end
    for (int i = 0; i < ENTRIES; i++) begin
      entry_pop[i] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        entry_pop[i] = entry_pop[i] | select[b][i];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      probe_next[b] = select[b][SLOTS] | select[b][SLOTS + 1];
      opcode_next[b] = '0;
      addr_next[b] = '0;
      mask_next[b] = '0;
      data_next[b] = '0;
      for (int i = 0; i < SLOTS; i++) begin
        opcode_next[b] = opcode_next[b] | ({2{select[b][i]}} & slot_opcode_q[i]);
        addr_next[b] = addr_next[b] | ({35{select[b][i]}} & slot_addr_q[i]);
        mask_next[b] = mask_next[b] | ({8{select[b][i]}} & slot_mask_q[i]);
        data_next[b] = data_next[b] | ({256{select[b][i]}} & slot_data_q[i]);
      end
      for (int i = 0; i < 2; i++) begin
        addr_next[b] = addr_next[b] | ({35{select[b][SLOTS + i]}} & {probe_line_q[i], 2'b00});
      end
    end
  end

  // port buffer occupancy, ready and next free slot
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      request_keep[p] = entry_valid_q[p * 4 +: 4] & ~entry_pop[p * 4 +: 4];
      request_keep_pushed[p] = request_keep[p] | request_slot_q[p];
      if (request_push[p]) begin
        request_ready_next[p] = ~&request_keep_pushed[p];
        request_slot_next[p] = ~request_keep_pushed[p] & (request_keep_pushed[p] + 4'd1);
      end else begin
        request_ready_next[p] = ~&request_keep[p];
        request_slot_next[p] = ~request_keep[p] & (request_keep[p] + 4'd1);
      end
    end
    probe_keep = entry_valid_q[SLOTS +: 2] & ~entry_pop[SLOTS +: 2];
    probe_keep_pushed = probe_keep | probe_slot_q;
    if (probe_push) begin
      probe_ready_next = ~&probe_keep_pushed;
      probe_slot_next = ~probe_keep_pushed & (probe_keep_pushed + 2'd1);
    end else begin
      probe_ready_next = ~&probe_keep;
      probe_slot_next = ~probe_keep & (probe_keep + 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q1) begin
      request_ready_q <= '0;
      probe_ready_q <= 1'b0;
    end else begin
      // the buffers count as empty while rst_q2 clears them, so the readies rise with the rest of the logic
      request_ready_q <= request_ready_next | {2{~rst_q2}};
      probe_ready_q <= probe_ready_next | ~rst_q2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      request_slot_q <= {4'b0001, 4'b0001};
      probe_slot_q <= 2'b01;
      entry_valid_q <= '0;
    end else begin
      request_slot_q <= request_slot_next;
      probe_slot_q <= probe_slot_next;
      entry_valid_q <= (entry_valid_q & ~entry_pop) | entry_push;
    end
  end

  // entry contents
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (entry_push[i] | entry_push[j])
          entry_age_q[pair_index(i, j)] <= entry_push[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (entry_push[i]) begin
        slot_data_q[i] <= request_data[i / 4];
        slot_mask_q[i] <= request_mask[i / 4];
        slot_addr_q[i] <= request_addr[i / 4];
        slot_opcode_q[i] <= request_opcode[i / 4];
        entry_bank_q[i] <= bank_of(request_addr[i / 4][5:2]);
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (entry_push[SLOTS + i]) begin
        probe_line_q[i] <= probe_addr;
        entry_bank_q[SLOTS + i] <= bank_of(probe_addr[10:7]);
      end
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      credit_return_q <= '0;
      credit_count_q <= {4{4'd7}};
    end else begin
      credit_return_q <= credit_return;
      for (int b = 0; b < 4; b++) begin
        if (bank_send[b])
          credit_count_q[b] <= credit_count_q[b] + 4'(credit_return_q[b]) - 4'd1;
        else
          credit_count_q[b] <= credit_count_q[b] + 4'(credit_return_q[b]);
      end
    end
  end

  // bank bus registers
  always_ff @(posedge clk) begin
    if (!rst_q2)
      bank_valid <= '0;
    else
      bank_valid <= bank_send;
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (bank_send[b]) begin
        bank_probe[b] <= probe_next[b];
        bank_opcode[b] <= opcode_next[b];
        bank_addr[b] <= addr_next[b];
        bank_mask[b] <= mask_next[b];
        bank_data[b] <= data_next[b];
      end
    end
  end

  // accepted transfers for the event counters
  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      req0_accepted <= 1'b0;
      req1_accepted <= 1'b0;
      probe_accepted <= 1'b0;
    end else begin
      req0_accepted <= request_push[0];
      req1_accepted <= request_push[1];
      probe_accepted <= probe_push;
    end
  end

endmodule
