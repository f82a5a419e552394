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
  output logic [7:0]   head_mask,
  output logic [255:0] head_data,
  input  logic         pop,
  input  logic         park,
  input  logic         park_pick,
  input  logic         late_credit,

  output logic         credit_return
);

  logic [3:0]   count;
  logic [2:0]   read_pointer;
  logic [2:0]   write_pointer;
  logic [2:0]   next_pointer;
  logic [2:0]   next_write;
  logic         empty;
  logic         bypass;
  logic         store;
  logic         advance;
  logic         probe_store [7];
  logic [1:0]   opcode_store [7];
  logic [34:0]  addr_store [7];
  logic [7:0]   mask_store [8];
  logic [255:0] data_store [8];
  logic [2:0]   read_slot;

  // copy of the stored head's lookup fields
  logic         front_empty;
  logic         front_probe;
  logic [1:0]   front_opcode;
  logic [34:0]  front_addr;

  // head: the input register itself while the queue is empty
  // the fields that the tag lookup reads come from the front copy and its own empty flag, which keeps the entry
  // select and the count off that path
  assign empty = count == 4'd0;
  assign head_valid = empty ? in_valid : 1'b1;
  assign head_probe = front_empty ? in_probe : front_probe;
  assign head_opcode = front_empty ? in_opcode : front_opcode;
  assign head_addr = front_empty ? in_addr : front_addr;
  assign head_mask = (empty & ~park_pick) ? in_mask : mask_store[read_slot];
  assign head_data = (empty & ~park_pick) ? in_data : data_store[read_slot];

  assign bypass = empty & pop;
  assign store = in_valid & ~bypass;
  assign advance = pop & ~empty;
  // seven entries in slots 0 to 6, and the bank's parked miss keeps its mask and data in slot 7 with its credit
  assign read_slot = park_pick ? 3'd7 : read_pointer;
  assign next_pointer = (read_pointer == 3'd6) ? 3'd0 : read_pointer + 3'd1;
  assign next_write = (write_pointer == 3'd6) ? 3'd0 : write_pointer + 3'd1;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'd0;
      front_empty <= 1'b1;
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
    end else begin
      count <= count + {3'd0, store} - {3'd0, advance};
      front_empty <= (empty & ~store) | (advance & (count == 4'd1) & ~store);
      if (advance) begin
        read_pointer <= next_pointer;
      end
      if (store) begin
        write_pointer <= next_write;
      end
    end
  end

  // storage
  // every arriving transfer is written, and only the pointers depend on the bypass, which keeps L's decision off these enables
  always_ff @(posedge clk) begin
    if (in_valid) begin
      probe_store[write_pointer] <= in_probe;
      opcode_store[write_pointer] <= in_opcode;
      addr_store[write_pointer] <= in_addr;
      mask_store[write_pointer] <= in_mask;
      data_store[write_pointer] <= in_data;
    end
    if (park) begin
      mask_store[7] <= head_mask;
      data_store[7] <= head_data;
    end
  end

  // front copy
  // an arrival into an empty queue becomes the front, and a pop moves it on to the next entry, which may be
  // arriving in the same cycle
  always_ff @(posedge clk) begin
    if (empty | (advance & (count == 4'd1))) begin
      front_probe <= in_probe;
      front_opcode <= in_opcode;
      front_addr <= in_addr;
    end else if (advance) begin
      front_probe <= probe_store[next_pointer];
      front_opcode <= opcode_store[next_pointer];
      front_addr <= addr_store[next_pointer];
    end
  end

  // one credit per entry taken into L
  // a parked request keeps its credit until it leaves the park
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= (pop & ~park) | late_credit;
    end
  end

endmodule
