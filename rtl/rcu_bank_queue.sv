module rcu_bank_queue (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic         in_probe,
  input  logic [1:0]   in_opcode,
  input  logic [34:0]  in_addr,
  input  logic [7:0]   in_mask,
  input  logic [255:0] in_data,

  output logic         head_valid,
  output logic         head_probe,
  output logic [1:0]   head_opcode,
  output logic [34:0]  head_addr,
  output logic [2:0]   head_slot,
  output logic [7:0]   head_mask,
  output logic [255:0] head_data,
  input  logic         pop,
  input  logic         divert,
  input  logic [1:0]   divert_list,
  input  logic         park,
  input  logic         pick,
  input  logic [2:0]   pick_slot,
  input  logic         release_slot,
  input  logic         wait_pop,
  input  logic [1:0]   wait_list,

  output logic [2:0]   wait_valid,
  output logic [2:0]   wait_full,
  output logic [2:0]   wait_probe,
  output logic [5:0]   wait_sector,
  output logic [8:0]   wait_slot,

  output logic         credit_return
);

  // seven slots, one for each credit
  // a request keeps its slot from arrival until it leaves L, so a parked miss and the requests that follow it
  // keep theirs while the main list moves on
  logic         probe_store [7];
  logic [1:0]   opcode_store [7];
  logic [34:0]  addr_store [7];
  logic [7:0]   mask_store [7];
  logic [255:0] data_store [7];
  logic [6:0]   busy;
  logic [2:0]   write_slot;

  // slot numbers run from 0 to 6, and a 7 that only an unreachable state could hold reads slot 6, so that every
  // read of the storage has a value
  function automatic logic [2:0] slot_index(input logic [2:0] number);
    return (number == 3'd7) ? 3'd6 : number;
  endfunction

  always_comb begin
    write_slot = 3'd0;
    for (int slot = 6; slot >= 0; slot--) begin
      if (!busy[slot]) begin
        write_slot = 3'(slot);
      end
    end
  end

  // main list in arrival order
  logic [2:0] main_list [8];
  logic [2:0] main_read;
  logic [2:0] main_write;
  logic [2:0] main_next;
  logic [2:0] main_slot;
  logic       empty;
  logic       last;
  logic       bypass;
  logic       store;
  logic       advance;
  logic       keep;

  assign main_next = main_read + 3'd1;
  assign main_slot = main_list[main_read];
  assign empty = main_read == main_write;
  assign last = main_write == main_next;
  assign bypass = empty & pop;
  assign store = in_valid & ~bypass;
  assign advance = pop & ~empty;
  assign keep = divert | park;
  assign head_slot = empty ? write_slot : main_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_read <= 3'd0;
      main_write <= 3'd0;
      busy <= 7'd0;
    end else begin
      if (advance) begin
        main_read <= main_next;
      end
      if (store) begin
        main_write <= main_write + 3'd1;
      end
      for (int slot = 0; slot < 7; slot++) begin
        if ((store | (bypass & keep)) & (write_slot == 3'(slot))) begin
          busy[slot] <= 1'b1;
        end else if ((advance & ~keep & (main_slot == 3'(slot))) | (release_slot & (pick_slot == 3'(slot)))) begin
          busy[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      main_list[main_write] <= write_slot;
    end
  end

  // storage
  // every arriving transfer is written, and only the lists depend on the bypass, which keeps L's decision off these enables
  always_ff @(posedge clk) begin
    if (in_valid) begin
      probe_store[write_slot] <= in_probe;
      opcode_store[write_slot] <= in_opcode;
      addr_store[write_slot] <= in_addr;
      mask_store[write_slot] <= in_mask;
      data_store[write_slot] <= in_data;
    end
  end

  // copy of the main head's lookup fields
  // the fields that the tag lookup reads come from the front copy and its own empty flag, which keeps the slot
  // select and the list pointers off that path
  logic        front_empty;
  logic        front_probe;
  logic [1:0]  front_opcode;
  logic [34:0] front_addr;

  assign head_valid = empty ? in_valid : 1'b1;
  assign head_probe = front_empty ? in_probe : front_probe;
  assign head_opcode = front_empty ? in_opcode : front_opcode;
  assign head_addr = front_empty ? in_addr : front_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_empty <= 1'b1;
    end else begin
      front_empty <= (empty & ~store) | (advance & last & ~store);
    end
  end

  always_ff @(posedge clk) begin
    if (empty | (advance & last)) begin
      front_probe <= in_probe;
      front_opcode <= in_opcode;
      front_addr <= in_addr;
    end else if (advance) begin
      front_probe <= probe_store[slot_index(main_list[main_next])];
      front_opcode <= opcode_store[slot_index(main_list[main_next])];
      front_addr <= addr_store[slot_index(main_list[main_next])];
    end
  end

  // follower lists, one for each park
  // a follower is an update or a probe of the parked line, so only its slot, sector and kind are kept here
  logic [2:0] follow_list [3][4];
  logic [2:0] follow_read [3];
  logic [2:0] follow_write [3];
  logic [1:0] follow_sector [3];
  logic       follow_probe [3];

  always_ff @(posedge clk) begin
    for (int list = 0; list < 3; list++) begin
      if (!rst_n) begin
        follow_read[list] <= 3'd0;
        follow_write[list] <= 3'd0;
      end else begin
        if (divert & (divert_list == 2'(list))) begin
          follow_write[list] <= follow_write[list] + 3'd1;
        end
        if (wait_pop & (wait_list == 2'(list))) begin
          follow_read[list] <= follow_read[list] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int list = 0; list < 3; list++) begin
      if (divert & (divert_list == 2'(list))) begin
        follow_list[list][follow_write[list][1:0]] <= head_slot;
      end
    end
  end

  // a follower that joins an empty list comes from the main head, and a later one from its slot
  always_ff @(posedge clk) begin
    for (int list = 0; list < 3; list++) begin
      if (divert & (divert_list == 2'(list)) & ~wait_valid[list]) begin
        follow_sector[list] <= head_addr[1:0];
        follow_probe[list] <= head_probe;
      end else if (wait_pop & (wait_list == 2'(list))) begin
        follow_sector[list] <= addr_store[slot_index(follow_list[list][2'(follow_read[list][1:0] + 2'd1)])][1:0];
        follow_probe[list] <= probe_store[slot_index(follow_list[list][2'(follow_read[list][1:0] + 2'd1)])];
      end
    end
  end

  always_comb begin
    for (int list = 0; list < 3; list++) begin
      wait_valid[list] = follow_read[list] != follow_write[list];
      wait_full[list] = (follow_read[list][1:0] == follow_write[list][1:0]) & (follow_read[list][2] != follow_write[list][2]);
      wait_probe[list] = follow_probe[list];
      wait_sector[2*list +: 2] = follow_sector[list];
      wait_slot[3*list +: 3] = follow_list[list][follow_read[list][1:0]];
    end
  end

  // head data: the input register while the main list is empty, else the main head's or the picked slot
  logic [2:0] read_slot;

  assign read_slot = slot_index(pick ? pick_slot : main_slot);
  assign head_mask = (empty & ~pick) ? in_mask : mask_store[read_slot];
  assign head_data = (empty & ~pick) ? in_data : data_store[read_slot];

  // one credit for each request that leaves L, and none for one that parks or follows a parked miss
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= (pop & ~keep) | release_slot;
    end
  end

endmodule
