diff --git a/rtl/ec_engine.sv b/rtl/ec_engine.sv
index b90b07c..144061b 100644
--- a/rtl/ec_engine.sv
+++ b/rtl/ec_engine.sv
@@ -33,6 +33,7 @@ module ec_engine #(
   output logic [255:0]           bc_data,
   output logic [LANES-1:0]       bc_take,
   output logic [LANES-1:0]       load_done,
+  output logic                   frame_counts_off,
 
   input  logic [LANES-1:0]       te_valid,
   input  logic [LANES-1:0]       te_last,
@@ -249,6 +250,10 @@ module ec_engine #(
         frame_mask <= begin_mask;
         frame_vp9  <= begin_vp9;
         frame_mode <= cfg_mode;
+        // A counts-off frame adapts no class at its merge
+        if (cfg_mode[6]) begin
+          frame_mode[5:2] <= 4'b0000;
+        end
       end
       if (frame_state == FINISH && frame_next == EMPTY) begin
         lane_done  <= '0;
@@ -648,6 +653,8 @@ module ec_engine #(
   // valid to keep it known from reset on.
   assign ctx_out_last  = out_valid && out_last;
 
+  assign frame_counts_off = frame_mode[6];
+
   // VP9 frame-end merge
 
   assign count_row     = (merge_row[8:4] == 5'b11111);
diff --git a/rtl/ec_lane.sv b/rtl/ec_lane.sv
index d5ebba3..18c49c4 100644
--- a/rtl/ec_lane.sv
+++ b/rtl/ec_lane.sv
@@ -45,6 +45,7 @@ module ec_lane #(
   input  logic [255:0]      bc_data,
   input  logic              bc_take,
   input  logic              load_done,
+  input  logic              frame_counts_off,
   output logic              te_valid,
   output logic              te_last,
   output logic              te_update,
@@ -98,6 +99,7 @@ module ec_lane #(
 
   state_t      state;
   logic        vp9;
+  logic        counts_off;
   logic        no_adapt;
   logic        encode_tile;
   logic        first_tile;
@@ -156,8 +158,8 @@ module ec_lane #(
     head_op.coded        = !head_mode[2] && !head_count_only;
     head_op.row_read     = !head_mode[2] && (!head_mode[1] || vp9);
     head_op.adapt        = !head_mode[2] && !head_mode[1] && !vp9 && !no_adapt;
-    head_op.in_row       = head_bool && vp9 && !head_high_row;
-    head_op.counts       = head_bool && vp9 && head_high_row;
+    head_op.in_row       = head_bool && vp9 && !counts_off && !head_high_row;
+    head_op.counts       = head_bool && vp9 && !counts_off && head_high_row;
     head_op.update       = head_op.adapt || head_op.in_row;
     head_op.decode       = !head_mode[2] && !head_mode[0] && !head_count_only;
     head_op.response     = (head_mode == MODE_DECODE) || (head_mode == MODE_ABOVE_READ) ||
@@ -575,6 +577,7 @@ module ec_lane #(
     if (!rst_n) begin
       state       <= IDLE;
       vp9         <= 1'b0;
+      counts_off  <= 1'b0;
       no_adapt    <= 1'b0;
       encode_tile <= 1'b0;
       first_tile  <= 1'b0;
@@ -606,6 +609,10 @@ module ec_lane #(
           end
         end
         START_LOAD: begin
+          // The engine's frame copy is this frame's once the load pass runs
+          if (first_tile) begin
+            counts_off <= frame_counts_off;
+          end
           if (load_done) begin
             load_seen <= 1'b1;
           end
diff --git a/rtl/pyrrhotite_ec.sv b/rtl/pyrrhotite_ec.sv
index 2184e30..1d3bb55 100644
--- a/rtl/pyrrhotite_ec.sv
+++ b/rtl/pyrrhotite_ec.sv
@@ -133,6 +133,7 @@ module pyrrhotite_ec #(
   logic [255:0]             bc_data;
   logic [LANES-1:0]         bc_take;
   logic [LANES-1:0]         load_done;
+  logic                     frame_counts_off;
   logic [LANES-1:0]         te_valid;
   logic [LANES-1:0]         te_last;
   logic [LANES-1:0]         te_update;
@@ -168,6 +169,7 @@ module pyrrhotite_ec #(
     .bc_data       (bc_data),
     .bc_take       (bc_take),
     .load_done     (load_done),
+    .frame_counts_off (frame_counts_off),
     .te_valid      (te_valid),
     .te_last       (te_last),
     .te_update     (te_update),
@@ -230,6 +232,7 @@ module pyrrhotite_ec #(
       .bc_data        (bc_data),
       .bc_take        (bc_take[n]),
       .load_done      (load_done[n]),
+      .frame_counts_off (frame_counts_off),
       .te_valid       (te_valid[n]),
       .te_last        (te_last[n]),
       .te_update      (te_update[n]),
