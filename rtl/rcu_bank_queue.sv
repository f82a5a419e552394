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

  output logic         credit_return
);

  logic [2:0]   count;
  logic [1:0]   read_pointer;
  logic [1:0]   write_pointer;
  logic         empty;
  logic         bypass;
  logic         store;
  logic         probe_store [4];
  logic [1:0]   opcode_store [4];
  logic [34:0]  addr_store [4];
  logic [7:0]   mask_store [4];
  logic [255:0] data_store [4];

  // head: the input register itself while the queue is empty
  assign empty = count == 3'd0;
  assign head_valid = empty ? in_valid : 1'b1;
  assign head_probe = empty ? in_probe : probe_store[read_pointer];
  assign head_opcode = empty ? in_opcode : opcode_store[read_pointer];
  assign head_addr = empty ? in_addr : addr_store[read_pointer];
  assign head_mask = empty ? in_mask : mask_store[read_pointer];
  assign head_data = empty ? in_data : data_store[read_pointer];

  assign bypass = empty & pop;
  assign store = in_valid & ~bypass;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
    end else begin
      count <= count + {2'd0, store} - {2'd0, pop & ~empty};
      if (pop & ~empty) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (store) begin
        write_pointer <= write_pointer + 2'd1;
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
  end

  // one credit per entry taken into L
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= pop;
    end
  end

endmodule
