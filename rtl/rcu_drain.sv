module rcu_drain (
  input  logic              clk,
  input  logic              rst_q1,
  input  logic              rst_q2,

  input  logic [3:0]        drain_request,
  output logic [3:0]        drain_grant,
  input  logic [3:0]        bank_out_valid,
  input  logic [3:0][255:0] bank_out_data,
  input  logic [3:0][7:0]   bank_out_mask,
  input  logic [3:0][34:0]  bank_out_addr,
  input  logic [3:0][1:0]   bank_out_opcode,
  input  logic [3:0]        bank_out_probe,
  input  logic [3:0]        bank_out_present,

  output logic              drain_valid,
  input  logic              drain_ready,
  output logic [255:0]      drain_data,
  output logic [7:0]        drain_mask,
  output logic [39:0]       drain_addr,
  output logic [1:0]        drain_opcode,
  output logic              drain_last,
  output logic              drain_probe,
  output logic              drain_present,

  output logic              line_sent
);

  logic [3:0]        grant_delay1_q;
  logic [3:0]        grant_delay2_q;
  logic [3:0]        grant_delay3_q;
  logic [3:0]        source_q;
  logic [1:0]        priority_q;
  logic [4:0]        free_slots_q;
  logic              grant_allowed;
  logic [3:0]        grant_next;
  logic [1:0]        grant_bank;
  logic [3:0][3:0]   ahead;

  logic              input_valid_next;
  logic [255:0]      input_data_next;
  logic [7:0]        input_mask_next;
  logic [34:0]       input_addr_next;
  logic [1:0]        input_opcode_next;
  logic              input_probe_next;
  logic              input_present_next;

  logic              input_valid_q;
  logic [255:0]      input_data_q;
  logic [7:0]        input_mask_q;
  logic [34:0]       input_addr_q;
  logic [1:0]        input_opcode_q;
  logic              input_probe_q;
  logic              input_present_q;

  logic [6:0]        rows_q;
  logic [3:0]        write_slot_q;
  logic              line_open_q;
  logic [3:0]        read_slot_q;
  logic [1:0]        read_sector_q;
  logic              read_fresh_q;
  logic              fetch_valid_q;
  logic [3:0]        fetch_slot_q;
  logic [1:0]        fetch_sector_q;

  logic [15:0][32:0] slot_line_q;
  logic [15:0][1:0]  slot_opcode_q;
  logic [15:0]       slot_probe_q;
  logic [15:0]       slot_present_q;
  logic [15:0][1:0]  slot_first_q;
  logic [63:0][7:0]  row_mask_q;

  logic              prefetch_valid_q;
  logic [255:0]      prefetch_data_q;
  logic [7:0]        prefetch_mask_q;
  logic [34:0]       prefetch_addr_q;
  logic [1:0]        prefetch_opcode_q;
  logic              prefetch_last_q;
  logic              prefetch_probe_q;
  logic              prefetch_present_q;

  logic [34:0]       output_addr_q;

  logic              input_last;

  logic [5:0]        write_row;
  logic [1:0]        read_sector;
  logic [5:0]        read_row;
  logic              read_last;
  logic [5:0]        fetch_row;
  logic [255:0]      fetch_data;
  logic [7:0]        fetch_mask;
  logic [34:0]       fetch_addr;
  logic [1:0]        fetch_opcode;
  logic              fetch_last;
  logic              fetch_probe;
  logic              fetch_present;

  logic              output_take;
  logic              stream_input;
  logic              output_load;
  logic              release_fetch_last;
  logic              release_input_last;
  logic [1:0]        input_to_stream;
  logic [1:0]        fifo_write;
  logic [1:0]        fetch_leave;
  logic [1:0]        read_enable;
  logic [1:0]        prefetch_valid_next;
  logic [1:0]        prefetch_load;
  logic [1:0]        prefetch_from_fetch;
  logic [1:0]        fetch_valid_next;
  logic [1:0][6:0]   rows_next;
  logic [1:0][4:0]   free_slots_next;
  logic [1:0]        line_open_next;
  logic [1:0][3:0]   write_slot_next;

  // round robin with one grant in four cycles, and only against a free line slot
  assign grant_allowed = (free_slots_q != 5'd0) & ~|drain_grant & ~|grant_delay1_q & ~|grant_delay2_q;

  // drain_request arrives from the far banks, so it only meets a mask made from the priority register
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 4; j++) begin
        ahead[k][j] = 2'(j - int'(priority_q)) < 2'(k - int'(priority_q));
      end
      grant_next[k] = grant_allowed & drain_request[k] & ~|(drain_request & ahead[k]);
    end
  end

  always_comb begin
    grant_bank = '0;
    for (int k = 0; k < 4; k++) begin
      if (grant_next[k])
        grant_bank = 2'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      drain_grant <= '0;
      grant_delay1_q <= '0;
      grant_delay2_q <= '0;
      grant_delay3_q <= '0;
      source_q <= '0;
      priority_q <= '0;
    end else begin
      drain_grant <= grant_next;
      grant_delay1_q <= drain_grant;
      grant_delay2_q <= grant_delay1_q;
      grant_delay3_q <= grant_delay2_q;
      if (|grant_delay3_q)
        source_q <= grant_delay3_q;
      if (|grant_next)
        priority_q <= grant_bank + 2'd1;
    end
  end

  // input register, fed by the bank granted four cycles earlier
  always_comb begin
    input_valid_next = |(source_q & bank_out_valid);
    input_data_next = '0;
    input_mask_next = '0;
    input_addr_next = '0;
    input_opcode_next = '0;
    input_probe_next = 1'b0;
    input_present_next = 1'b0;
    for (int b = 0; b < 4; b++) begin
      input_data_next = input_data_next | ({256{source_q[b]}} & bank_out_data[b]);
      input_mask_next = input_mask_next | ({8{source_q[b]}} & bank_out_mask[b]);
      input_addr_next = input_addr_next | ({35{source_q[b]}} & bank_out_addr[b]);
      input_opcode_next = input_opcode_next | ({2{source_q[b]}} & bank_out_opcode[b]);
      input_probe_next = input_probe_next | (source_q[b] & bank_out_probe[b]);
      input_present_next = input_present_next | (source_q[b] & bank_out_present[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q2)
      input_valid_q <= 1'b0;
    else
      input_valid_q <= input_valid_next;
  end

  always_ff @(posedge clk) begin
    if (input_valid_next) begin
      input_data_q <= input_data_next;
      input_mask_q <= input_mask_next;
      input_addr_q <= input_addr_next;
      input_opcode_q <= input_opcode_next;
      input_probe_q <= input_probe_next;
      input_present_q <= input_present_next;
    end
  end

  // a line ends on sector 3, a probe-miss reply after its one beat
  assign input_last = (input_addr_q[1:0] == 2'd3) | ~input_present_q;

  // beats move in order from the input register through the staging rows, the macro outputs and the prefetch
  // register to the output register
  // each next state is built for a stalled output register (index 0) and a free or draining one (index 1),
  // so the late drain_ready only selects between them and drives register enables
  assign output_take = ~drain_valid | drain_ready;
  assign stream_input = input_valid_q & (rows_q == 7'd0) & ~line_open_q;
  assign output_load = output_take & (prefetch_valid_q | fetch_valid_q | stream_input);
  // a slot is given back when its last beat leaves the macros or bypasses them
  assign release_fetch_last = fetch_valid_q & fetch_last;
  assign release_input_last = stream_input & input_last;

  always_comb begin
    input_to_stream[0] = stream_input & ~prefetch_valid_q & ~fetch_valid_q;
    input_to_stream[1] = stream_input & ~(prefetch_valid_q & fetch_valid_q);
    fetch_leave[0] = fetch_valid_q & ~prefetch_valid_q;
    fetch_leave[1] = fetch_valid_q;
    prefetch_valid_next[0] = prefetch_valid_q | fetch_valid_q | stream_input;
    prefetch_valid_next[1] = prefetch_valid_q ? (fetch_valid_q | stream_input) : (fetch_valid_q & stream_input);
    prefetch_load[0] = ~prefetch_valid_q & (fetch_valid_q | stream_input);
    prefetch_load[1] = prefetch_valid_next[1];
    prefetch_from_fetch[0] = fetch_valid_q;
    prefetch_from_fetch[1] = fetch_valid_q & prefetch_valid_q;
    for (int take = 0; take < 2; take++) begin
      fifo_write[take] = input_valid_q & ~input_to_stream[take];
      read_enable[take] = (rows_q != 7'd0) & (~fetch_valid_q | fetch_leave[take]);
      fetch_valid_next[take] = read_enable[take] | (fetch_valid_q & ~fetch_leave[take]);
      rows_next[take] = rows_q + 7'(fifo_write[take]) - 7'(read_enable[take]);
      free_slots_next[take] = free_slots_q - 5'(|grant_next) + 5'(release_fetch_last & fetch_leave[take]) + 5'(release_input_last & input_to_stream[take]);
      if (fifo_write[take]) begin
        line_open_next[take] = ~input_last;
        write_slot_next[take] = write_slot_q + 4'(input_last);
      end else begin
        line_open_next[take] = line_open_q;
        write_slot_next[take] = write_slot_q;
      end
    end
  end

  // staging row {write_slot, sector}
  // every arriving beat is written, because its row is free even when the beat bypasses, and this keeps
  // drain_ready off the macro write port
  assign write_row = {write_slot_q, input_addr_q[1:0]};

  always_ff @(posedge clk) begin
    if (input_valid_q) begin
      row_mask_q[write_row] <= input_mask_q;
    end
    if (input_valid_q & ~line_open_q) begin
      slot_line_q[write_slot_q] <= input_addr_q[34:2];
      slot_opcode_q[write_slot_q] <= input_opcode_q;
      slot_probe_q[write_slot_q] <= input_probe_q;
      slot_present_q[write_slot_q] <= input_present_q;
      slot_first_q[write_slot_q] <= input_addr_q[1:0];
    end
  end

  assign read_sector = read_fresh_q ? slot_first_q[read_slot_q] : read_sector_q;
  assign read_row = {read_slot_q, read_sector};
  assign read_last = (read_sector == 2'd3) | ~slot_present_q[read_slot_q];

  assign fetch_row = {fetch_slot_q, fetch_sector_q};
  assign fetch_mask = row_mask_q[fetch_row];
  assign fetch_addr = {slot_line_q[fetch_slot_q], fetch_sector_q};
  assign fetch_opcode = slot_opcode_q[fetch_slot_q];
  assign fetch_last = (fetch_sector_q == 2'd3) | ~slot_present_q[fetch_slot_q];
  assign fetch_probe = slot_probe_q[fetch_slot_q];
  assign fetch_present = slot_present_q[fetch_slot_q];

  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      free_slots_q <= 5'd16;
      rows_q <= '0;
      write_slot_q <= '0;
      line_open_q <= 1'b0;
      read_slot_q <= '0;
      read_sector_q <= '0;
      read_fresh_q <= 1'b1;
      fetch_valid_q <= 1'b0;
    end else begin
      free_slots_q <= free_slots_next[output_take];
      rows_q <= rows_next[output_take];
      line_open_q <= line_open_next[output_take];
      write_slot_q <= write_slot_next[output_take];
      fetch_valid_q <= fetch_valid_next[output_take];
      if (read_enable[output_take]) begin
        read_slot_q <= read_slot_q + 4'(read_last);
        read_sector_q <= read_sector + 2'd1;
        read_fresh_q <= read_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable[output_take]) begin
      fetch_slot_q <= read_slot_q;
      fetch_sector_q <= read_sector;
    end
  end

  rcu_sram_64x64 u_sram0 (
    .clk           (clk),
    .read_enable   (read_enable[output_take]),
    .read_address  (read_row),
    .read_data     (fetch_data[63:0]),
    .write_enable  (input_valid_q),
    .write_address (write_row),
    .write_data    (input_data_q[63:0])
  );

  rcu_sram_64x64 u_sram1 (
    .clk           (clk),
    .read_enable   (read_enable[output_take]),
    .read_address  (read_row),
    .read_data     (fetch_data[127:64]),
    .write_enable  (input_valid_q),
    .write_address (write_row),
    .write_data    (input_data_q[127:64])
  );

  rcu_sram_64x64 u_sram2 (
    .clk           (clk),
    .read_enable   (read_enable[output_take]),
    .read_address  (read_row),
    .read_data     (fetch_data[191:128]),
    .write_enable  (input_valid_q),
    .write_address (write_row),
    .write_data    (input_data_q[191:128])
  );

  rcu_sram_64x64 u_sram3 (
    .clk           (clk),
    .read_enable   (read_enable[output_take]),
    .read_address  (read_row),
    .read_data     (fetch_data[255:192]),
    .write_enable  (input_valid_q),
    .write_address (write_row),
    .write_data    (input_data_q[255:192])
  );

  // prefetch register
  always_ff @(posedge clk) begin
    if (!rst_q2)
      prefetch_valid_q <= 1'b0;
    else
      prefetch_valid_q <= prefetch_valid_next[output_take];
  end

  always_ff @(posedge clk) begin
    if (prefetch_load[output_take]) begin
      if (prefetch_from_fetch[output_take]) begin
        prefetch_data_q <= fetch_data;
        prefetch_mask_q <= fetch_mask;
        prefetch_addr_q <= fetch_addr;
        prefetch_opcode_q <= fetch_opcode;
        prefetch_last_q <= fetch_last;
        prefetch_probe_q <= fetch_probe;
        prefetch_present_q <= fetch_present;
      end else begin
        prefetch_data_q <= input_data_q;
        prefetch_mask_q <= input_mask_q;
        prefetch_addr_q <= input_addr_q;
        prefetch_opcode_q <= input_opcode_q;
        prefetch_last_q <= input_last;
        prefetch_probe_q <= input_probe_q;
        prefetch_present_q <= input_present_q;
      end
    end
  end

  // east output register
  always_ff @(posedge clk) begin
    if (!rst_q1 || !rst_q2)
      drain_valid <= 1'b0;
    else if (output_take)
      drain_valid <= prefetch_valid_q | fetch_valid_q | stream_input;
  end

  always_ff @(posedge clk) begin
    if (!rst_q2) begin
      drain_last <= 1'b0;
      drain_probe <= 1'b0;
      drain_present <= 1'b0;
    end else if (output_load) begin
      if (prefetch_valid_q) begin
        drain_last <= prefetch_last_q;
        drain_probe <= prefetch_probe_q;
        drain_present <= prefetch_present_q;
      end else if (fetch_valid_q) begin
        drain_last <= fetch_last;
        drain_probe <= fetch_probe;
        drain_present <= fetch_present;
      end else begin
        drain_last <= input_last;
        drain_probe <= input_probe_q;
        drain_present <= input_present_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      if (prefetch_valid_q) begin
        drain_data <= prefetch_data_q;
        drain_mask <= prefetch_mask_q;
        output_addr_q <= prefetch_addr_q;
        drain_opcode <= prefetch_opcode_q;
      end else if (fetch_valid_q) begin
        drain_data <= fetch_data;
        drain_mask <= fetch_mask;
        output_addr_q <= fetch_addr;
        drain_opcode <= fetch_opcode;
      end else begin
        drain_data <= input_data_q;
        drain_mask <= input_mask_q;
        output_addr_q <= input_addr_q;
        drain_opcode <= input_opcode_q;
      end
    end
  end

  assign drain_addr = {output_addr_q, 5'b00000};

  always_ff @(posedge clk) begin
    if (!rst_q2)
      line_sent <= 1'b0;
    else
      line_sent <= drain_valid & drain_ready & drain_last;
  end

endmodule
