module rcu_bank_tags (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        head_valid,
  input  logic        head_probe,
  input  logic [1:0]  head_opcode,
  input  logic [34:0] head_addr,
  output logic        pop,
  output logic        park,
  output logic        park_pick,
  output logic        park_clear,

  input  logic        grant,
  input  logic        age_enable,
  input  logic [7:0]  age_threshold,

  input  logic        r_update,
  input  logic [6:0]  r_row,
  input  logic [7:0]  r_mask,
  input  logic        a1_update,
  input  logic [6:0]  a1_row,
  output logic [7:0]  lane_valid,
  output logic [32:0] line_addr,
  output logic [1:0]  line_opcode,

  output logic        issue_update,
  output logic        issue_beat,
  output logic        issue_read,
  output logic [6:0]  issue_row,
  output logic [32:0] issue_addr,
  output logic        issue_last,
  output logic        issue_probe,
  output logic        issue_present,

  output logic        drain_req,
  output logic        evt_discard
);

  // entry state
  logic        entry_valid [32];
  logic        entry_marked [32];
  logic [29:0] entry_tag [32];
  logic [1:0]  entry_opcode [32];
  logic [1:0]  entry_rank [32];
  logic [7:0]  entry_age [32];
  logic [7:0]  lane_bits [128];

  // drain-order fifo state
  logic [32:0] fifo_addr [8];
  logic [4:0]  fifo_entry [8];
  logic        fifo_probe [8];
  logic        fifo_present [8];
  logic [2:0]  fifo_read;
  logic [2:0]  fifo_write;
  logic [3:0]  fifo_count;
  logic        fifo_full;

  assign fifo_full = fifo_count[3];

  // drain sequence
  // the grant starts sector 0 from the fifo head, and sectors 1 to 3 follow from the drain register
  logic        drain_busy;
  logic [1:0]  drain_sector;
  logic [4:0]  drain_entry;
  logic        drain_probe;
  logic        drain_active;
  logic [4:0]  beat_entry;
  logic [1:0]  beat_sector;
  logic        beat_present;
  logic        drain_start_line;
  logic        drain_free;

  assign drain_active = grant | drain_busy;
  assign beat_entry = drain_busy ? drain_entry : fifo_entry[fifo_read];
  assign beat_sector = drain_busy ? drain_sector : 2'd0;
  assign beat_present = drain_busy | fifo_present[fifo_read];
  assign drain_start_line = grant & fifo_present[fifo_read];
  assign drain_free = drain_busy & (drain_sector == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_busy <= 1'b0;
    end else if (drain_start_line) begin
      drain_busy <= 1'b1;
    end else if (drain_free) begin
      drain_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start_line) begin
      drain_sector <= 2'd1;
      drain_entry <= fifo_entry[fifo_read];
      drain_probe <= fifo_probe[fifo_read];
    end else if (drain_busy) begin
      drain_sector <= drain_sector + 2'd1;
    end
  end

  // parked miss
  // a miss in a full set leaves the queue for this register while its victim drains, so that requests to other
  // lines keep flowing; a request to the parked line waits behind it, which keeps the order of each sector
  logic        park_valid;
  logic [34:0] park_addr;
  logic        park_opcode;
  logic        park_free_q;
  logic        held;

  // the parked miss is looked up in place of the queue head once its set has a free way
  // it cannot hit, so the tag compare always takes the head's tag, and only the set, sector, opcode and the tag
  // written at allocation choose between the two
  logic        lookup_valid;
  logic        lookup_probe;
  logic [1:0]  lookup_opcode;

  assign park_pick = park_free_q;
  assign lookup_valid = park_pick | head_valid;
  assign lookup_probe = ~park_pick & head_probe;
  assign lookup_opcode = park_pick ? {1'b0, park_opcode} : head_opcode;
  assign held = ~park_pick & park_valid & (head_addr[34:2] == park_addr[34:2]);

  // age tick every 16 cycles, phase set by reset
  logic [3:0] tick_count;
  logic       tick;

  assign tick = &tick_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= 4'd0;
    end else begin
      tick_count <= tick_count + 4'd1;
    end
  end

  // age mark candidates
  // candidates are registered a cycle ahead and checked again in L against the state then
  // a line allocated under threshold 0 is entered directly, so that it is marked in the next free L slot
  logic [31:0] age_candidate;
  logic [31:0] age_ready;
  logic        age_any;
  logic [4:0]  age_entry;
  logic        age_go;
  logic        allocate;
  logic [4:0]  allocate_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_candidate <= 32'd0;
    end else begin
      for (int entry = 0; entry < 32; entry++) begin
        age_candidate[entry] <= age_enable & ((entry_valid[entry] & (entry_age[entry] >= age_threshold))
                                            | (allocate & (allocate_entry == 5'(entry)) & (age_threshold == 8'd0)));
      end
    end
  end

  always_comb begin
    age_any = 1'b0;
    age_entry = 5'd0;
    for (int entry = 31; entry >= 0; entry--) begin
      age_ready[entry] = age_candidate[entry] & entry_valid[entry] & ~entry_marked[entry];
      if (age_ready[entry]) begin
        age_any = 1'b1;
        age_entry = 5'(entry);
      end
    end
  end

  // age mark pacing
  // lines that pass their threshold on one tick would otherwise take L and the drain unit in one burst, so while
  // requests arrive a mark waits 16 cycles after the previous one and then for a free slot, or 48 cycles for any
  // slot, and a bank whose queue has been empty for 16 cycles marks at every free slot
  logic [5:0] age_spacing;
  logic [3:0] quiet_count;
  logic       age_allowed;
  logic       age_urgent;
  logic       bank_quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_spacing <= 6'd0;
    end else if (age_go) begin
      age_spacing <= 6'd0;
    end else if (!age_urgent) begin
      age_spacing <= age_spacing + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || head_valid || park_valid) begin
      quiet_count <= 4'd0;
    end else if (!bank_quiet) begin
      quiet_count <= quiet_count + 4'd1;
    end
  end

  assign bank_quiet = &quiet_count;
  assign age_allowed = bank_quiet | (age_spacing >= 6'd16);
  assign age_urgent = age_spacing >= 6'd48;
  assign age_go = ~drain_active & age_any & ~fifo_full & age_allowed & (~lookup_valid | age_urgent);


  // lookup
  logic [2:0]  head_set;
  logic [1:0]  head_sector;
  logic [29:0] head_tag;
  logic [2:0]  lookup_set;
  logic [1:0]  lookup_sector;
  logic [29:0] lookup_tag;
  logic [3:0]  way_valid;
  logic [3:0]  way_marked;
  logic [3:0]  way_hit;
  logic [3:0]  way_hazard;
  logic [3:0]  way_oldest;
  logic        hit;
  logic        hazard;
  logic [1:0]  hit_way;
  logic [3:0]  way_other;
  logic        hit_other;
  logic [1:0]  free_way;
  logic [1:0]  victim_way;

  assign head_set = head_addr[6:4];
  assign head_sector = head_addr[1:0];
  assign head_tag = {head_addr[34:7], head_addr[3:2]};
  assign lookup_set = park_pick ? park_addr[6:4] : head_set;
  assign lookup_sector = park_pick ? park_addr[1:0] : head_sector;
  assign lookup_tag = park_pick ? {park_addr[34:7], park_addr[3:2]} : head_tag;

  // a hazard is an update to the same row now in R or A1
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_valid[way] = entry_valid[{lookup_set, 2'(way)}];
      way_marked[way] = entry_marked[{lookup_set, 2'(way)}];
      way_hit[way] = ~park_pick & way_valid[way] & ~way_marked[way] & (entry_tag[{head_set, 2'(way)}] == head_tag);
      way_hazard[way] = (r_update & (r_row == {head_set, 2'(way), head_sector}))
                      | (a1_update & (a1_row == {head_set, 2'(way), head_sector}));
      way_oldest[way] = entry_rank[{lookup_set, 2'(way)}] == 2'd3;
      way_other[way] = entry_opcode[{head_set, 2'(way)}][0] != head_opcode[0];
    end
  end

  assign hit = |way_hit;
  assign hazard = |(way_hit & way_hazard);
  assign hit_way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};
  assign hit_other = |(way_hit & way_other);

  always_comb begin
    free_way = 2'd0;
    victim_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (!way_valid[way]) begin
        free_way = 2'(way);
      end
      if (way_oldest[way]) begin
        victim_way = 2'(way);
      end
    end
  end

  // decisions for the looked-up request
  logic lookup_slot;
  logic lookup_update;
  logic lookup_discard;
  logic update_hit;
  logic update_allocate;
  logic update_victim;
  logic probe_go;
  logic park_take;
  logic opcode_change;

  assign lookup_slot = lookup_valid & ~drain_active & ~age_go & ~held;
  assign lookup_update = ~lookup_probe & ~lookup_opcode[1];
  assign lookup_discard = ~lookup_probe & lookup_opcode[1];
  assign opcode_change = lookup_update & hit_other & ~fifo_full;
  assign update_hit = lookup_update & hit & ~hit_other & ~hazard;
  assign update_allocate = lookup_update & ~hit & ~(&way_valid);
  assign update_victim = lookup_update & ~hit & (&way_valid) & ~(|way_marked) & ~fifo_full;
  assign park_take = ~park_valid & lookup_update & ~hit & (&way_valid) & ((|way_marked) | ~fifo_full);
  assign probe_go = lookup_probe & ~fifo_full;

  assign pop = lookup_slot & ~park_pick & (lookup_discard | update_hit | update_allocate | probe_go | park_take);
  assign park = lookup_slot & ~park_pick & park_take;
  assign park_clear = lookup_slot & park_pick;
  assign allocate = lookup_slot & update_allocate;
  assign allocate_entry = {lookup_set, free_way};

  // the tag, opcode and age of a free way carry no meaning, so they are written whenever the head could allocate it
  logic prepare;

  assign prepare = lookup_valid & ~(&way_valid);

  // marking
  logic       mark;
  logic [4:0] mark_entry;
  logic       push;

  // an update whose opcode differs from its open line's marks that line and opens a new one once a way is free
  assign mark = age_go | (lookup_slot & (update_victim | opcode_change | (probe_go & hit)));
  assign mark_entry = age_go ? age_entry : {lookup_set, (lookup_probe | hit) ? hit_way : victim_way};
  assign push = age_go | (lookup_slot & (update_victim | opcode_change | probe_go));

  // issue into R
  assign issue_update = lookup_slot & (update_hit | update_allocate);
  assign issue_beat = drain_active;
  assign issue_read = issue_update | (drain_active & beat_present);
  assign issue_row = drain_active ? {beat_entry, beat_sector} : {lookup_set, hit ? hit_way : free_way, lookup_sector};
  assign issue_addr = fifo_addr[fifo_read];
  assign issue_last = drain_busy ? (drain_sector == 2'd3) : ~fifo_present[fifo_read];
  assign issue_probe = drain_busy ? drain_probe : fifo_probe[fifo_read];
  assign issue_present = beat_present;

  // the parked set gains a free way only when one of its lines finishes draining, and keeps it until the parked
  // miss takes it, because the parked miss is the only candidate while that way is free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= 1'b0;
      park_free_q <= 1'b0;
    end else begin
      park_valid <= park | (park_valid & ~park_clear);
      park_free_q <= (park_free_q & ~park_clear)
                   | (park_valid & ~park_clear & drain_free & (drain_entry[4:2] == park_addr[6:4]))
                   | (park & drain_free & (drain_entry[4:2] == lookup_set));
    end
  end

  always_ff @(posedge clk) begin
    if (park) begin
      park_addr <= head_addr;
      park_opcode <= head_opcode[0];
    end
  end

  // entry updates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 32; entry++) begin
        entry_valid[entry] <= 1'b0;
        entry_marked[entry] <= 1'b0;
      end
    end else begin
      for (int entry = 0; entry < 32; entry++) begin
        if (allocate & (allocate_entry == 5'(entry))) begin
          entry_valid[entry] <= 1'b1;
        end else if (drain_free & (drain_entry == 5'(entry))) begin
          entry_valid[entry] <= 1'b0;
        end
        if (mark & (mark_entry == 5'(entry))) begin
          entry_marked[entry] <= 1'b1;
        end else if (drain_free & (drain_entry == 5'(entry))) begin
          entry_marked[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 32; entry++) begin
      if (prepare & (allocate_entry == 5'(entry))) begin
        entry_tag[entry] <= lookup_tag;
        entry_opcode[entry] <= lookup_opcode;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 32; entry++) begin
      if (prepare & (allocate_entry == 5'(entry))) begin
        entry_age[entry] <= 8'd0;
      end else if (tick & entry_valid[entry] & ~(&entry_age[entry])) begin
        entry_age[entry] <= entry_age[entry] + 8'd1;
      end
    end
  end

  // allocation order within a set, rank 3 is the oldest of four
  logic [1:0] free_rank;

  assign free_rank = entry_rank[drain_entry];

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 32; entry++) begin
      if (allocate & (allocate_entry == 5'(entry))) begin
        entry_rank[entry] <= 2'd0;
      end else if (allocate & (allocate_entry[4:2] == 3'(entry / 4)) & entry_valid[entry]) begin
        entry_rank[entry] <= entry_rank[entry] + 2'd1;
      end else if (drain_free & (drain_entry[4:2] == 3'(entry / 4)) & entry_valid[entry] & (entry_rank[entry] > free_rank)) begin
        entry_rank[entry] <= entry_rank[entry] - 2'd1;
      end
    end
  end

  // lane valid bits, read and written in R
  // a new line clears its bits when its first update passes R, which keeps the allocation decision off these 1,024 registers
  // reading and setting in R is safe because a second update to the row waits in L until the first has left A1
  logic r_allocated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_allocated <= 1'b0;
    end else begin
      r_allocated <= allocate;
    end
  end

  assign lane_valid = r_allocated ? 8'd0 : lane_bits[r_row];

  // beat address and opcode of a line, read in R
  // the entry is freed when its last read leaves L, but a new tag can only land at the end of that read's R cycle
  assign line_addr = {entry_tag[r_row[6:2]][29:2], r_row[6:4], entry_tag[r_row[6:2]][1:0]};
  assign line_opcode = entry_opcode[r_row[6:2]];

  always_ff @(posedge clk) begin
    for (int row = 0; row < 128; row++) begin
      if (r_allocated & (r_row[6:2] == 5'(row / 4))) begin
        lane_bits[row] <= (r_row[1:0] == 2'(row % 4)) ? r_mask : 8'd0;
      end else if (r_update & (r_row == 7'(row))) begin
        lane_bits[row] <= lane_bits[row] | r_mask;
      end
    end
  end

  // drain-order fifo
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_read <= 3'd0;
      fifo_write <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      fifo_count <= fifo_count + {3'd0, push} - {3'd0, grant};
      if (push) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (grant) begin
        fifo_read <= fifo_read + 3'd1;
      end
    end
  end

  // the free slot is written in every cycle that could push, so that only the pointer waits for L's decision
  always_ff @(posedge clk) begin
    if (~fifo_full & (lookup_valid | age_any)) begin
      fifo_addr[fifo_write] <= head_addr[34:2];
      fifo_entry[fifo_write] <= mark_entry;
      fifo_probe[fifo_write] <= ~age_go & lookup_probe;
      fifo_present[fifo_write] <= age_go | ~lookup_probe | hit;
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_req <= 1'b0;
      evt_discard <= 1'b0;
    end else begin
      drain_req <= (fifo_count + {3'd0, push} - {3'd0, grant}) != 4'd0;
      evt_discard <= lookup_slot & lookup_discard;
    end
  end

endmodule
