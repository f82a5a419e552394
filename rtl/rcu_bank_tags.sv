module rcu_bank_tags (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        head_valid,
  input  logic        head_probe,
  input  logic [1:0]  head_opcode,
  input  logic [34:0] head_addr,
  input  logic [2:0]  head_slot,
  input  logic [2:0]  wait_valid,
  input  logic [2:0]  wait_full,
  input  logic [2:0]  wait_probe,
  input  logic [5:0]  wait_sector,
  input  logic [8:0]  wait_slot,
  output logic        pop,
  output logic        divert,
  output logic [1:0]  divert_list,
  output logic        park,
  output logic        pick,
  output logic [2:0]  pick_slot,
  output logic        release_slot,
  output logic        wait_pop,
  output logic [1:0]  wait_list,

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

  // parked misses
  // an update that needs a way of a full set leaves the main list for a park while the way's line drains, and
  // later updates of its line address and opcode follow it in the park's list, so that other requests go on;
  // a park stays active until its followers have gone, and an update of the other opcode to its line waits at
  // the main head as long
  // a probe of the line closes the park's list as its last follower, and until it has gone no other request
  // creates a drain item, so that items keep the acceptance order
  logic [2:0]  park_pending;
  logic [2:0]  park_armed;
  logic [34:0] park_addr [3];
  logic [2:0]  park_opcode;
  logic [2:0]  park_slot [3];
  logic [2:0]  park_older;
  logic [2:0]  park_closed;
  logic [2:0]  park_active;
  logic [2:0]  park_ready;
  logic [2:0]  wait_ready;
  logic        pick_park;
  logic        pick_wait;
  logic [1:0]  park_select;
  logic [1:0]  wait_select;
  logic [1:0]  select;
  logic        fence;

  // park numbers run from 0 to 2, and a 3 that no reachable state selects reads park 2, so that every read
  // of the park state has a value
  function automatic logic [1:0] park_index(input logic [1:0] number);
    return (number == 2'd3) ? 2'd2 : number;
  endfunction

  assign park_active = park_pending | wait_valid;
  assign park_ready = park_pending & park_armed;
  assign wait_ready = ~park_pending & wait_valid;
  assign pick_park = |park_ready;
  assign fence = |park_closed;

  // park_older holds 0 before 1, 0 before 2 and 1 before 2
  always_comb begin
    if (park_ready[0] & (~park_ready[1] | park_older[0]) & (~park_ready[2] | park_older[1])) begin
      park_select = 2'd0;
    end else if (park_ready[1] & (~park_ready[2] | park_older[2])) begin
      park_select = 2'd1;
    end else begin
      park_select = 2'd2;
    end
  end

  assign pick_wait = ~pick_park & (|wait_ready);
  assign wait_select = wait_ready[0] ? 2'd0 : wait_ready[1] ? 2'd1 : 2'd2;
  assign select = pick_park ? park_select : wait_select;
  assign pick = pick_park | pick_wait;
  assign pick_slot = pick_park ? park_slot[park_index(select)] : wait_slot[3*park_index(select) +: 3];
  assign wait_list = wait_select;

  // a park is looked up once a drain may have freed a way of its set, and its followers right after it
  logic        lookup_valid;
  logic        lookup_probe;
  logic [1:0]  lookup_opcode;
  logic [34:0] lookup_addr;

  assign lookup_valid = pick | head_valid;
  assign lookup_probe = pick ? pick_wait & wait_probe[park_index(select)] : head_probe;
  assign lookup_opcode = pick ? {1'b0, park_opcode[park_index(select)]} : head_opcode;
  assign lookup_addr = pick ? {park_addr[park_index(select)][34:2], pick_park ? park_addr[park_index(select)][1:0] : wait_sector[2*park_index(select) +: 2]}
                            : head_addr;

  // the main head against the active parks
  logic [2:0] match;
  logic       head_match;
  logic [1:0] match_select;
  logic       follow;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      match[slot] = park_active[slot] & (head_addr[34:2] == park_addr[slot][34:2]);
    end
  end

  assign head_match = |match;
  assign match_select = {match[2], match[1]};
  assign follow = head_match & ~head_opcode[1] & ~wait_full[park_index(match_select)] & ~park_closed[park_index(match_select)]
                & (head_probe ? ~fence : (head_opcode[0] == park_opcode[park_index(match_select)]));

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
    if (!rst_n || head_valid || (|park_active)) begin
      quiet_count <= 4'd0;
    end else if (!bank_quiet) begin
      quiet_count <= quiet_count + 4'd1;
    end
  end

  assign bank_quiet = &quiet_count;
  assign age_allowed = bank_quiet | (age_spacing >= 6'd16);
  assign age_urgent = age_spacing >= 6'd48;
  // no line is marked for age while followers wait for their line, which keeps that line open for them
  assign age_go = ~drain_active & age_any & ~fifo_full & age_allowed & (~lookup_valid | age_urgent) & ~(|wait_ready)
                & ~fence;


  // lookup
  logic [2:0]  lookup_set;
  logic [1:0]  lookup_sector;
  logic [29:0] lookup_tag;
  logic [3:0]  way_valid;
  logic [3:0]  way_marked;
  logic [3:0]  way_hit;
  logic [3:0]  way_hazard;
  logic        hit;
  logic        hazard;
  logic [1:0]  hit_way;
  logic [3:0]  way_other;
  logic        hit_other;
  logic [1:0]  free_way;
  logic [1:0]  victim_way;

  assign lookup_set = lookup_addr[6:4];
  assign lookup_sector = lookup_addr[1:0];
  assign lookup_tag = {lookup_addr[34:7], lookup_addr[3:2]};

  // a hazard is an update to the same row now in R or A1
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_valid[way] = entry_valid[{lookup_set, 2'(way)}];
      way_marked[way] = entry_marked[{lookup_set, 2'(way)}];
      way_hit[way] = way_valid[way] & ~way_marked[way] & (entry_tag[{lookup_set, 2'(way)}] == lookup_tag);
      way_hazard[way] = (r_update & (r_row == {lookup_set, 2'(way), lookup_sector}))
                      | (a1_update & (a1_row == {lookup_set, 2'(way), lookup_sector}));
      way_other[way] = entry_opcode[{lookup_set, 2'(way)}][0] != lookup_opcode[0];
    end
  end

  assign hit = |way_hit;
  assign hazard = |(way_hit & way_hazard);
  assign hit_way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};
  assign hit_other = |(way_hit & way_other);

  // the victim is the oldest line of the set that is not marked
  always_comb begin
    free_way = 2'd0;
    victim_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (!way_valid[way]) begin
        free_way = 2'(way);
      end
    end
    for (int rank = 0; rank < 4; rank++) begin
      for (int way = 3; way >= 0; way--) begin
        if (!way_marked[way] && entry_rank[{lookup_set, 2'(way)}] == 2'(rank)) begin
          victim_way = 2'(way);
        end
      end
    end
  end

  // each pending park of the set counts on one marked line, so a full-set miss marks a victim of its own unless
  // the set holds a marked line more
  logic [2:0] marked_count;
  logic [2:0] parked_count;
  logic       need_victim;

  always_comb begin
    marked_count = 3'd0;
    for (int way = 0; way < 4; way++) begin
      marked_count = marked_count + {2'd0, way_marked[way]};
    end
    parked_count = 3'd0;
    for (int slot = 0; slot < 3; slot++) begin
      parked_count = parked_count + {2'd0, park_pending[slot] & (park_addr[slot][6:4] == lookup_set)};
    end
  end

  assign need_victim = marked_count <= parked_count;

  // decisions for the looked-up request
  logic lookup_slot;
  logic lookup_update;
  logic lookup_discard;
  logic update_hit;
  logic update_allocate;
  logic update_victim;
  logic probe_go;
  logic update_full;
  logic park_take;
  logic opcode_change;
  logic main_act;
  logic pick_act;
  logic [1:0] park_free;
  logic park_pop;
  logic wait_probe_pop;

  assign lookup_slot = lookup_valid & ~drain_active & ~age_go;
  // a discard changes no line, so it passes a parked line address
  assign main_act = lookup_slot & ~pick & (~head_match | lookup_discard);
  assign pick_act = lookup_slot & pick;
  assign lookup_update = ~lookup_probe & ~lookup_opcode[1];
  assign lookup_discard = ~lookup_probe & lookup_opcode[1];
  assign update_full = lookup_update & ~hit & (&way_valid);
  assign opcode_change = lookup_update & hit_other & ~fifo_full & ~fence;
  assign update_hit = lookup_update & hit & ~hit_other & ~hazard;
  assign update_allocate = lookup_update & ~hit & ~(&way_valid);
  assign park_free = ~park_active[0] ? 2'd0 : ~park_active[1] ? 2'd1 : 2'd2;
  assign park_take = update_full & ~(&park_active) & (~need_victim | (~fifo_full & ~fence));
  assign update_victim = park_take & need_victim;
  assign probe_go = lookup_probe & ~fifo_full & (pick | ~fence);

  assign divert = lookup_slot & ~pick & follow;
  assign divert_list = match_select;
  assign park = main_act & park_take;
  assign pop = divert | park | (main_act & (lookup_discard | update_hit | update_allocate | probe_go));
  assign park_pop = pick_act & pick_park & update_allocate;
  assign wait_pop = pick_act & pick_wait & (update_hit | update_allocate | probe_go);
  assign wait_probe_pop = pick_act & pick_wait & probe_go;
  assign release_slot = park_pop | wait_pop;
  assign allocate = (main_act | pick_act) & update_allocate;
  assign allocate_entry = {lookup_set, free_way};

  // the tag, opcode and age of a free way carry no meaning, so they are written whenever the head could allocate it
  logic prepare;

  assign prepare = lookup_valid & ~(&way_valid);

  // marking
  logic       mark;
  logic [4:0] mark_entry;
  logic       push;

  // an update whose opcode differs from its open line's marks that line and opens a new one once a way is free
  assign mark = age_go | (main_act & (update_victim | opcode_change | (probe_go & hit))) | (wait_probe_pop & hit);
  assign mark_entry = age_go ? age_entry : {lookup_set, (lookup_probe | hit) ? hit_way : victim_way};
  assign push = age_go | (main_act & (update_victim | opcode_change | probe_go)) | wait_probe_pop;

  // issue into R
  assign issue_update = (main_act | pick_act) & (update_hit | update_allocate);
  assign issue_beat = drain_active;
  assign issue_read = issue_update | (drain_active & beat_present);
  assign issue_row = drain_active ? {beat_entry, beat_sector} : {lookup_set, hit ? hit_way : free_way, lookup_sector};
  assign issue_addr = fifo_addr[fifo_read];
  assign issue_last = drain_busy ? (drain_sector == 2'd3) : ~fifo_present[fifo_read];
  assign issue_probe = drain_busy ? drain_probe : fifo_probe[fifo_read];
  assign issue_present = beat_present;

  // park state
  // a pending park is armed by a drain that ends in its set and by another park taking a way of its set, and a
  // lookup that finds its set still full disarms it; of the ready parks the oldest goes first, which keeps each
  // set's opening order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_pending <= 3'd0;
      park_armed <= 3'd0;
      park_older <= 3'd0;
      park_closed <= 3'd0;
    end else begin
      for (int slot = 0; slot < 3; slot++) begin
        if (park & (park_free == 2'(slot))) begin
          park_pending[slot] <= 1'b1;
          park_armed[slot] <= 1'b0;
        end else if (park_pop & (select == 2'(slot))) begin
          park_pending[slot] <= 1'b0;
          park_armed[slot] <= 1'b0;
        end else if ((drain_free & (drain_entry[4:2] == park_addr[slot][6:4]))
                   | (park_pop & (park_addr[park_index(select)][6:4] == park_addr[slot][6:4]))) begin
          park_armed[slot] <= 1'b1;
        end else if (pick_act & pick_park & (select == 2'(slot))) begin
          park_armed[slot] <= 1'b0;
        end
        if (divert & head_probe & (divert_list == 2'(slot))) begin
          park_closed[slot] <= 1'b1;
        end else if (wait_probe_pop & (select == 2'(slot))) begin
          park_closed[slot] <= 1'b0;
        end
      end
      if (park) begin
        case (park_free)
          2'd0: park_older <= {park_older[2], 2'b00};
          2'd1: park_older <= {1'b0, park_older[1], 1'b1};
          default: park_older <= {1'b1, 1'b1, park_older[0]};
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (park & (park_free == 2'(slot))) begin
        park_addr[slot] <= head_addr;
        park_opcode[slot] <= head_opcode[0];
        park_slot[slot] <= head_slot;
      end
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
      fifo_addr[fifo_write] <= lookup_addr[34:2];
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
      evt_discard <= main_act & lookup_discard;
    end
  end

endmodule
