diff --git a/rtl/ec_count_unit.sv b/rtl/ec_count_unit.sv
index a0a3e48..7abde1e 100644
--- a/rtl/ec_count_unit.sv
+++ b/rtl/ec_count_unit.sv
@@ -23,6 +23,7 @@ module ec_count_unit (
 );
 
   logic [39:0] old_pair;
+  logic [5:0]  old_upper;
   logic [19:0] pair_zero;
   logic [19:0] pair_one;
   logic [31:0] word_zero;
@@ -30,10 +31,13 @@ module ec_count_unit (
   logic [7:0]  clear_addr;
   logic        engine_access;
 
-  // In-row pair {ct1, ct0} of probability prob_index
+  // In-row pair {ct1, ct0} of probability prob_index. Each count is 23 bits,
+  // the low 20 here and the upper 3 in bits 249:226. The low part wraps to 0
+  // on a carry, and the slot merge adds that carry to the upper bits in S4.
   assign old_pair  = row[64 + 40*prob_index +: 40];
-  assign pair_zero = (&old_pair[19:0])  ? old_pair[19:0]  : old_pair[19:0] + 20'd1;
-  assign pair_one  = (&old_pair[39:20]) ? old_pair[39:20] : old_pair[39:20] + 20'd1;
+  assign old_upper = row[226 + 6*prob_index +: 6];
+  assign pair_zero = (&{old_upper[2:0], old_pair[19:0]})  ? old_pair[19:0]  : old_pair[19:0] + 20'd1;
+  assign pair_one  = (&{old_upper[5:3], old_pair[39:20]}) ? old_pair[39:20] : old_pair[39:20] + 20'd1;
   assign pair      = bit_value ? {pair_one, old_pair[19:0]} : {old_pair[39:20], pair_zero};
 
   // Count word {ct1, ct0}, read in S2 and present in S3
diff --git a/rtl/ec_engine.sv b/rtl/ec_engine.sv
index d9cf19f..e37fc71 100644
--- a/rtl/ec_engine.sv
+++ b/rtl/ec_engine.sv
@@ -731,8 +731,8 @@ module ec_engine #(
         acc_one[0]  <= acc_one[0] + {3'd0, ret_q[63:32]};
       end else if (beat_odd) begin
         for (int j = 0; j < 4; j++) begin
-          acc_zero[j] <= acc_zero[j] + {15'd0, full_row[64 + 40*j +: 20]};
-          acc_one[j]  <= acc_one[j] + {15'd0, full_row[84 + 40*j +: 20]};
+          acc_zero[j] <= acc_zero[j] + {12'd0, full_row[226 + 6*j +: 3], full_row[64 + 40*j +: 20]};
+          acc_one[j]  <= acc_one[j] + {12'd0, full_row[229 + 6*j +: 3], full_row[84 + 40*j +: 20]};
         end
       end
     end
diff --git a/rtl/ec_lane.sv b/rtl/ec_lane.sv
index 7f7312a..390f0c9 100644
--- a/rtl/ec_lane.sv
+++ b/rtl/ec_lane.sv
@@ -286,7 +286,8 @@ module ec_lane #(
     load_row = bc_data;
     if (vp9) begin
       if (bc_row[8:4] != 5'b11111) begin
-        load_row[223:64] = '0;
+        load_row[223:64]  = '0;
+        load_row[249:226] = '0;
       end
     end else begin
       for (int f = 0; f < 16; f++) begin
diff --git a/rtl/ec_slot_merge.sv b/rtl/ec_slot_merge.sv
index be6f123..cf8bfcc 100644
--- a/rtl/ec_slot_merge.sv
+++ b/rtl/ec_slot_merge.sv
@@ -28,6 +28,8 @@ module ec_slot_merge (
   logic [15:0] count_select_q;
   logic [3:0]  pair_select_q;
   logic [39:0] pair_q;
+  logic [3:0]  carry_zero;
+  logic [3:0]  carry_one;
 
   // Selects, decoded in S3 so that S4 is a plain mux
   assign span[1] = (size[3:2] == 2'd0) && size[1];
@@ -84,6 +86,15 @@ module ec_slot_merge (
     end
   end
 
+  // Carry into the upper count bits: the low part went from all ones to 0.
+  // The row register still holds the op's row in S4.
+  always_comb begin
+    for (int j = 0; j < 4; j++) begin
+      carry_zero[j] = (&row[64 + 40*j +: 20]) && (pair_q[19:0] == '0);
+      carry_one[j]  = (&row[84 + 40*j +: 20]) && (pair_q[39:20] == '0);
+    end
+  end
+
   always_comb begin
     merged = row;
     for (int f = 0; f < 16; f++) begin
@@ -96,6 +107,8 @@ module ec_slot_merge (
     for (int j = 0; j < 4; j++) begin
       if (pair_select_q[j]) begin
         merged[64 + 40*j +: 40] = pair_q;
+        merged[226 + 6*j +: 3]  = row[226 + 6*j +: 3] + {2'd0, carry_zero[j]};
+        merged[229 + 6*j +: 3]  = row[229 + 6*j +: 3] + {2'd0, carry_one[j]};
       end
     end
   end
