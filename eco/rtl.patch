--- a/rtl/rcu_bank_pipe.sv
+++ b/rtl/rcu_bank_pipe.sv
@@ -136,10 +136,16 @@
     end
   end
 
+  // an update carries its line's opcode into A1 as well, where it chooses between sum and maximum
+  always_ff @(posedge clk) begin
+    if (r_update | r_beat) begin
+      a1_opcode <= (r_update | r_present) ? line_opcode : 2'd0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (r_beat) begin
       a1_addr <= r_present ? {line_addr, r_row[1:0]} : {r_addr, 2'd0};
-      a1_opcode <= r_present ? line_opcode : 2'd0;
       a1_last <= r_last;
       a1_probe <= r_probe;
       a1_present <= r_present;
@@ -170,7 +176,8 @@
   end
 
   // operand and adder lanes
-  // a lane with no valid bit adds its request value to -0, which flushes it and makes a NaN canonical
+  // a lane with no valid bit adds its request value to -0, which flushes it and makes a NaN canonical, and under
+  // maximum takes the request value the same way
   logic [32*LANES-1:0] operand;
   logic                a2_update;
   logic [6:0]          a2_row;
@@ -185,6 +192,8 @@
     rcu_fp32_add u_add (
       .clk          (clk),
       .stage_enable ({a3_update & a3_mask[lane], a2_update & a2_mask[lane], a1_update & a1_mask[lane]}),
+      .maximum      (a1_opcode == 2'd1),
+      .take_b       (~a1_lane_valid[lane]),
       .operand_a    (operand[32*lane +: 32]),
       .operand_b    (a1_data[32*lane +: 32]),
       .sum          (w_result[32*lane +: 32])
--- a/rtl/rcu_bank_tags.sv
+++ b/rtl/rcu_bank_tags.sv
@@ -217,6 +217,8 @@
   logic        hit;
   logic        hazard;
   logic [1:0]  hit_way;
+  logic [3:0]  way_other;
+  logic        hit_other;
   logic [1:0]  free_way;
   logic [1:0]  victim_way;
 
@@ -236,12 +238,14 @@
       way_hazard[way] = (r_update & (r_row == {head_set, 2'(way), head_sector}))
                       | (a1_update & (a1_row == {head_set, 2'(way), head_sector}));
       way_oldest[way] = entry_rank[{lookup_set, 2'(way)}] == 2'd3;
+      way_other[way] = entry_opcode[{head_set, 2'(way)}][0] != head_opcode[0];
     end
   end
 
   assign hit = |way_hit;
   assign hazard = |(way_hit & way_hazard);
   assign hit_way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};
+  assign hit_other = |(way_hit & way_other);
 
   always_comb begin
     free_way = 2'd0;
@@ -265,11 +269,13 @@
   logic update_victim;
   logic probe_go;
   logic park_take;
+  logic opcode_change;
 
   assign lookup_slot = lookup_valid & ~drain_active & ~age_go & ~held;
-  assign lookup_update = ~lookup_probe & (lookup_opcode == 2'd0);
-  assign lookup_discard = ~lookup_probe & (lookup_opcode != 2'd0);
-  assign update_hit = lookup_update & hit & ~hazard;
+  assign lookup_update = ~lookup_probe & ~lookup_opcode[1];
+  assign lookup_discard = ~lookup_probe & lookup_opcode[1];
+  assign opcode_change = lookup_update & hit_other & ~fifo_full;
+  assign update_hit = lookup_update & hit & ~hit_other & ~hazard;
   assign update_allocate = lookup_update & ~hit & ~(&way_valid);
   assign update_victim = lookup_update & ~hit & (&way_valid) & ~(|way_marked) & ~fifo_full;
   assign park_take = ~park_valid & lookup_update & ~hit & (&way_valid) & ((|way_marked) | ~fifo_full);
@@ -291,9 +297,10 @@
   logic [4:0] mark_entry;
   logic       push;
 
-  assign mark = age_go | (lookup_slot & (update_victim | (probe_go & hit)));
-  assign mark_entry = age_go ? age_entry : {lookup_set, lookup_probe ? hit_way : victim_way};
-  assign push = age_go | (lookup_slot & (update_victim | probe_go));
+  // an update whose opcode differs from its open line's marks that line and opens a new one once a way is free
+  assign mark = age_go | (lookup_slot & (update_victim | opcode_change | (probe_go & hit)));
+  assign mark_entry = age_go ? age_entry : {lookup_set, (lookup_probe | hit) ? hit_way : victim_way};
+  assign push = age_go | (lookup_slot & (update_victim | opcode_change | probe_go));
 
   // issue into R
   assign issue_update = lookup_slot & (update_hit | update_allocate);
--- a/rtl/rcu_fp32_add.sv
+++ b/rtl/rcu_fp32_add.sv
@@ -1,6 +1,8 @@
 module rcu_fp32_add (
   input  logic        clk,
   input  logic [2:0]  stage_enable,
+  input  logic        maximum,
+  input  logic        take_b,
   input  logic [31:0] operand_a,
   input  logic [31:0] operand_b,
   output logic [31:0] sum
@@ -45,6 +47,14 @@
   assign difference_ba = exponent_b - exponent_a;
   assign difference = a_larger ? difference_ab : difference_ba;
 
+  // maximum
+  // the winner passes through the adder with a zero second operand, which leaves it exact and gives a zero its own sign
+  logic b_wins;
+  logic maximum_nan;
+
+  assign b_wins = take_b | nan_a | (~nan_b & ((operand_a[31] ^ operand_b[31]) ? operand_a[31] : ~(a_larger ^ operand_a[31])));
+  assign maximum_nan = take_b ? nan_b : (nan_a & nan_b);
+
   // stage 1 register
   logic [23:0] s1_large_mantissa;
   logic [23:0] s1_small_mantissa;
@@ -58,7 +68,18 @@
   logic        s1_infinity_sign;
 
   always_ff @(posedge clk) begin
-    if (stage_enable[0]) begin
+    if (stage_enable[0] & maximum) begin
+      s1_large_mantissa <= b_wins ? mantissa_b : mantissa_a;
+      s1_small_mantissa <= 24'd0;
+      s1_shift <= 5'd0;
+      s1_exponent <= b_wins ? exponent_b : exponent_a;
+      s1_sign <= b_wins ? operand_b[31] : operand_a[31];
+      s1_subtract <= 1'b0;
+      s1_zero_sign <= b_wins ? operand_b[31] : operand_a[31];
+      s1_nan <= maximum_nan;
+      s1_infinity <= b_wins ? infinity_b : infinity_a;
+      s1_infinity_sign <= b_wins ? operand_b[31] : operand_a[31];
+    end else if (stage_enable[0]) begin
       s1_large_mantissa <= a_larger ? mantissa_a : mantissa_b;
       s1_small_mantissa <= a_larger ? mantissa_b : mantissa_a;
       s1_shift <= (|difference[7:5]) ? 5'd31 : difference[4:0];
