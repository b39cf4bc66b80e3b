diff --git a/rtl/ec_engine.sv b/rtl/ec_engine.sv
index 36c0ba0..24786bf 100644
--- a/rtl/ec_engine.sv
+++ b/rtl/ec_engine.sv
@@ -34,6 +34,7 @@ module ec_engine #(
   output logic [255:0]           bc_data,
   output logic [LANES-1:0]       bc_take,
   output logic [LANES-1:0]       load_done,
+  output logic                   frame_counts_off,
 
   input  logic [LANES-1:0]       te_valid,
   input  logic [LANES-1:0]       te_last,
@@ -254,6 +255,12 @@ module ec_engine #(
         frame_vp9  <= begin_vp9;
         frame_mode <= cfg_mode;
       end
+      // Bit 6 follows the applied byte until the frame begins and is held
+      // from then on. No lane reads it before its frame's load pass, and the
+      // frame's first tile start has no path to it.
+      if (frame_state == LOADED) begin
+        frame_mode[6] <= cfg_mode[6];
+      end
       if (frame_state == FINISH && frame_next == EMPTY) begin
         lane_done  <= '0;
         frame_mask <= '0;
@@ -679,6 +686,8 @@ module ec_engine #(
   // valid to keep it known from reset on.
   assign ctx_out_last  = out_valid && out_last;
 
+  assign frame_counts_off = frame_mode[6];
+
   // VP9 frame-end merge
 
   assign count_row     = (merge_row[8:4] == 5'b11111);
diff --git a/rtl/ec_lane.sv b/rtl/ec_lane.sv
index 160d577..73e1074 100644
--- a/rtl/ec_lane.sv
+++ b/rtl/ec_lane.sv
@@ -46,6 +46,7 @@ module ec_lane #(
   input  logic [255:0]      bc_data,
   input  logic              bc_take,
   input  logic              load_done,
+  input  logic              frame_counts_off,
   output logic              te_valid,
   output logic              te_last,
   output logic              te_update,
@@ -99,6 +100,7 @@ module ec_lane #(
 
   state_t      state;
   logic        vp9;
+  logic        counts_off;
   logic        no_adapt;
   logic        encode_tile;
   logic        first_tile;
@@ -239,11 +241,19 @@ module ec_lane #(
     end
   end
 
+  // With counts off, an op leaves S0 without its count-macro update, and
+  // without its write-back unless it adapts an AV1 row. Its in-row merge
+  // then goes nowhere. The bit changes only in a tile-start load, when the
+  // stages are empty.
   always_ff @(posedge clk) begin
     stage[0] <= head_op;
     for (int k = 1; k < 5; k++) begin
       stage[k] <= stage[k-1];
     end
+    if (counts_off) begin
+      stage[1].counts <= 1'b0;
+      stage[1].update <= stage[0].adapt;
+    end
   end
 
   // Forwarding compare in S0. The op now in S3 leaves S4 as this op reads
@@ -576,6 +586,7 @@ module ec_lane #(
     if (!rst_n) begin
       state       <= IDLE;
       vp9         <= 1'b0;
+      counts_off  <= 1'b0;
       no_adapt    <= 1'b0;
       encode_tile <= 1'b0;
       first_tile  <= 1'b0;
@@ -607,6 +618,10 @@ module ec_lane #(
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
diff --git a/rtl/ec_ring.sv b/rtl/ec_ring.sv
index c115463..dd0211e 100644
--- a/rtl/ec_ring.sv
+++ b/rtl/ec_ring.sv
@@ -86,7 +86,8 @@ module ec_ring #(
   // Committed registers, deliberately outside the ring reset
   always_ff @(posedge ring_clk) begin
     if (copy) begin
-      committed <= updated;
+      // A counts-off mode byte commits with no class to adapt at the merge
+      committed <= {updated[8*STAGES-1:6], updated[5:2] & {4{!updated[6]}}, updated[1:0]};
     end
   end
 
diff --git a/rtl/pyrrhotite_ec.sv b/rtl/pyrrhotite_ec.sv
index 2f1c7a9..603fa44 100644
--- a/rtl/pyrrhotite_ec.sv
+++ b/rtl/pyrrhotite_ec.sv
@@ -134,6 +134,7 @@ module pyrrhotite_ec #(
   logic [255:0]             bc_data;
   logic [LANES-1:0]         bc_take;
   logic [LANES-1:0]         load_done;
+  logic                     frame_counts_off;
   logic [LANES-1:0]         te_valid;
   logic [LANES-1:0]         te_last;
   logic [LANES-1:0]         te_update;
@@ -170,6 +171,7 @@ module pyrrhotite_ec #(
     .bc_data       (bc_data),
     .bc_take       (bc_take),
     .load_done     (load_done),
+    .frame_counts_off (frame_counts_off),
     .te_valid      (te_valid),
     .te_last       (te_last),
     .te_update     (te_update),
@@ -233,6 +235,7 @@ module pyrrhotite_ec #(
       .bc_data        (bc_data),
       .bc_take        (bc_take[n]),
       .load_done      (load_done[n]),
+      .frame_counts_off (frame_counts_off),
       .te_valid       (te_valid[n]),
       .te_last        (te_last[n]),
       .te_update      (te_update[n]),
