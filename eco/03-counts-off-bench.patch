diff --git a/sim/fakeram_256x64.sv b/sim/fakeram_256x64.sv
index f813fca..46f516f 100644
--- a/sim/fakeram_256x64.sv
+++ b/sim/fakeram_256x64.sv
@@ -22,6 +22,9 @@ module fakeram_256x64 (
       rd_out <= mem[addr_in];
       if (we_in) begin
         mem[addr_in] <= wd_in;
+        sram_backdoor::writes[backdoor_index]++;
+      end else begin
+        sram_backdoor::reads[backdoor_index]++;
       end
     end
   end
diff --git a/sim/sram_backdoor.sv b/sim/sram_backdoor.sv
index 7360770..57a2802 100644
--- a/sim/sram_backdoor.sv
+++ b/sim/sram_backdoor.sv
@@ -15,6 +15,10 @@ package sram_backdoor;
   logic [63:0] write_mask [MACROS];
   logic [63:0] write_data [MACROS];
 
+  // Accesses of each model since time 0, reads and writes apart
+  int unsigned reads [MACROS] = '{default: 0};
+  int unsigned writes [MACROS] = '{default: 0};
+
   function automatic int enrol(string name);
     if (enrolled >= MACROS) begin
       $error("sram_backdoor: more than %0d macros", MACROS);
diff --git a/tb/pyrrhotite_ec_tb.sv b/tb/pyrrhotite_ec_tb.sv
index 5aa43d7..c368c9e 100644
--- a/tb/pyrrhotite_ec_tb.sv
+++ b/tb/pyrrhotite_ec_tb.sv
@@ -16,6 +16,7 @@ module pyrrhotite_ec_tb;
   localparam int PROGRAM_DEPTH = 256;
   localparam int PROGRAM_STEPS = 4;
   localparam int PRELOAD_DEPTH = 16;
+  localparam int FRAME_DEPTH = 16;
 
   localparam int CORE_RESET_CYCLES = 8;
   localparam int RING_RESET_CYCLES = 4;
@@ -102,6 +103,7 @@ module pyrrhotite_ec_tb;
   logic [127:0] ctx_in_mem [CTX_DEPTH];
   logic [128:0] ctx_out_mem [CTX_DEPTH];
   logic [7:0] ring_mem [RING_DEPTH];
+  logic [7:0] mode_mem [FRAME_DEPTH];
   bit starve_point [LANES * WORD_DEPTH];
   int listed [string];
 
@@ -137,7 +139,25 @@ module pyrrhotite_ec_tb;
   int ctx_in_total;
   int ctx_out_total;
   int ring_total;
-
+  int mode_total;
+
+  // VP9 counts off. Each lane's CDF writes and count-macro accesses are
+  // counted through the macro models from the first request that the lane
+  // takes after its first tile start of a frame up to the first beat of that
+  // frame's merged context. Loads and clears are done before the lane takes
+  // that request, and the merge reads the count macros only after its first
+  // beat, so everything counted comes from the frame's bools. A window is
+  // open during one frame only, since the next frame's loads wait for the
+  // stream.
+  bit access_on;
+  int access_macros [LANES][9];
+  bit window_armed [LANES];
+  bit window_open [LANES];
+  bit window_applied [LANES];
+  longint window_writes [LANES];
+  longint window_counts [LANES];
+  int windows_opened;
+  int windows_closed;
   // progress through the case
   int req_done [LANES];
   int bs_in_done [LANES];
@@ -515,6 +535,9 @@ module pyrrhotite_ec_tb;
 
     ring_total = case_items(folder, "ring.hex", RING_DEPTH);
     if (ring_total > 0) $readmemh({folder, "/ring.hex"}, ring_mem, 0, ring_total - 1);
+    mode_total = case_items(folder, "modes.hex", FRAME_DEPTH);
+    if (mode_total > 0) $readmemh({folder, "/modes.hex"}, mode_mem, 0, mode_total - 1);
+    access_reset();
     ctx_in_total = case_items(folder, "ctx_in.hex", CTX_DEPTH);
     if (ctx_in_total > 0) $readmemh({folder, "/ctx_in.hex"}, ctx_in_mem, 0, ctx_in_total - 1);
     ctx_out_total = case_items(folder, "ctx_out.hex", CTX_DEPTH);
@@ -680,6 +703,86 @@ module pyrrhotite_ec_tb;
                    ctx_out_done, ctx_out_total));
   endfunction
 
+  // macro accesses of VP9 bools
+  function automatic void access_reset();
+    for (int lane = 0; lane < LANES; lane++) begin
+      window_armed[lane] = 1'b0;
+      window_open[lane] = 1'b0;
+    end
+  endfunction
+
+  function automatic void access_find_macros();
+    string part;
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int macro = 0; macro < 8; macro++) access_macros[lane][macro] = cdf_macro(lane, macro / 4, macro % 4);
+      part = $sformatf("gen_lane[%0d].u_lane.u_count_sram.u_macro", lane);
+      access_macros[lane][8] = -1;
+      for (int i = 0; i < sram_backdoor::enrolled; i++) begin
+        if (name_contains(sram_backdoor::names[i], part)) access_macros[lane][8] = i;
+      end
+      if (access_macros[lane][8] < 0) fail($sformatf("no macro model enrolled as %s", part));
+    end
+  endfunction
+
+  function automatic longint cdf_writes(int lane);
+    longint total;
+    total = 0;
+    for (int macro = 0; macro < 8; macro++) begin
+      if (access_macros[lane][macro] >= 0) total += longint'(sram_backdoor::writes[access_macros[lane][macro]]);
+    end
+    return total;
+  endfunction
+
+  function automatic longint count_accesses(int lane);
+    int macro;
+    macro = access_macros[lane][8];
+    if (macro < 0) return 0;
+    return longint'(sram_backdoor::reads[macro]) + longint'(sram_backdoor::writes[macro]);
+  endfunction
+
+  function automatic void access_request(int lane, logic [31:0] word);
+    if (word_mode(word) == TILE_START && word[0]) begin
+      window_armed[lane] = 1'b1;
+      window_applied[lane] = applied_config[6];
+    end else if (window_armed[lane] && word_mode(word) != TILE_END) begin
+      window_armed[lane] = 1'b0;
+      window_open[lane] = 1'b1;
+      window_writes[lane] = cdf_writes(lane);
+      window_counts[lane] = count_accesses(lane);
+      windows_opened++;
+    end
+  endfunction
+
+  // A frame counts off when bit 6 is set in its mode byte, which the case
+  // gives frame by frame or else the bench applied before the tile start.
+  function automatic void access_close(int frame);
+    longint writes;
+    longint counts;
+    bit quiet;
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (!window_open[lane]) continue;
+      if (mode_total > 0 && frame >= mode_total) begin
+        fail($sformatf("case %s has no mode byte for frame %0d", case_name, frame));
+        return;
+      end
+      quiet = mode_total > 0 ? mode_mem[frame][6] : window_applied[lane];
+      window_open[lane] = 1'b0;
+      windows_closed++;
+      writes = cdf_writes(lane) - window_writes[lane];
+      counts = count_accesses(lane) - window_counts[lane];
+      $display("frame %0d lane %0d, counts %s: %0d CDF writes, %0d count-macro accesses", frame, lane,
+               quiet ? "off" : "on", writes, counts);
+      if (quiet && (writes != 0 || counts != 0)) begin
+        fail($sformatf("lane %0d wrote %0d CDF rows and accessed its count macro %0d times in counts-off frame %0d",
+                       lane, writes, counts, frame));
+      end
+      if (!quiet && (writes == 0 || counts == 0)) begin
+        fail($sformatf("lane %0d wrote %0d CDF rows and accessed its count macro %0d times in counts-on frame %0d",
+                       lane, writes, counts, frame));
+      end
+    end
+  endfunction
+
   // request fields
   function automatic logic [2:0] word_mode(logic [31:0] word);
     return word[24:22];
@@ -733,6 +836,7 @@ module pyrrhotite_ec_tb;
     logic [31:0] word;
     int slot;
     word = request_word(lane);
+    if (access_on) access_request(lane, word);
     if (word_mode(word) == TILE_START) begin
       lane_vp9[lane] = applied_config[0];
       tile_start_cycle[lane] = cycle;
@@ -835,6 +939,7 @@ module pyrrhotite_ec_tb;
     index = ctx_out_done;
     if (index % CONTEXT_BEATS == 0) begin
       streaming_lane = update_lane_fifo.size() > 0 ? update_lane_fifo.pop_front() : -1;
+      if (access_on) access_close(index / CONTEXT_BEATS);
     end
     if (index >= ctx_out_total) begin
       fail($sformatf("ctx_out %0d: got %033h, the case expects no more beats", index, beat));
@@ -1595,7 +1700,8 @@ module pyrrhotite_ec_tb;
     HOLD_CHECK, CONFIG_WINDOW, PAUSE_AT, WAIT_PAUSED, WAIT_BEATS, RING_PROGRAM_CASE, TEST_BEGIN,
     CLOCK_EXPECT, HOLD_OUTPUTS, WAIT_HELD, WAIT_LANE_DONE, PAIRS_BEGIN, PAIRS_END, CORE_RESET_LIVE, WAIT_POINT,
     CORE_RESET_TRANSFER, RING_RESET_TRANSFER, CONFIG_AFTER_RESET, BACKDOOR_PRELOAD, START_ABOVE,
-    CORE_RESET_UPDATE, JOIN, RESUME, FIRST_TAKEN, HELD_UNTIL_LOADED
+    CORE_RESET_UPDATE, JOIN, RESUME, FIRST_TAKEN, HELD_UNTIL_LOADED,
+    HOLD_AT, WAIT_CODING, RING_FRAME_MODE, CHECK_MERGING, ACCESS_BEGIN, ACCESS_END
   } command_t;
 
   // ring-to-core transfer, from the edge that samples ring_update to the ring's
@@ -2053,6 +2159,105 @@ module pyrrhotite_ec_tb;
     add(FINISH);
   endfunction
 
+  // Index of a lane's tile start, tile tile of its own frame frame
+  function automatic int tile_index(int lane, int frame, int tile);
+    logic [31:0] word;
+    int frames;
+    int tiles;
+    frames = -1;
+    tiles = 0;
+    if (!listed_requests("a hold at a tile start")) return req_total[lane];
+    for (int i = 0; i < req_total[lane]; i++) begin
+      word = req_mem[lane * REQ_DEPTH + i];
+      if (word_mode(word) != TILE_START) continue;
+      if (word[0]) begin
+        frames++;
+        tiles = 0;
+      end else begin
+        tiles++;
+      end
+      if (frames == frame && tiles == tile) return i;
+    end
+    fail($sformatf("lane %0d has no tile %0d in frame %0d", lane, tile, frame));
+    return req_total[lane];
+  endfunction
+
+  // Holds the lanes at their first tile start of a frame of the counts_off
+  // case, or lets them go on to the end of the case for frame -1. Lane 3
+  // sits out frame 4, so its own frames from then on count one fewer.
+  function automatic void hold_lanes(int frame, logic [LANES-1:0] lanes);
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (lanes[lane]) add(HOLD_AT, lane, frame < 0 ? -1 : 4 * (lane == 3 && frame > 4 ? frame - 1 : frame));
+    end
+  endfunction
+
+  function automatic void wait_lanes(logic [LANES-1:0] lanes);
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (lanes[lane]) add(WAIT_PAUSED, lane);
+    end
+  endfunction
+
+  // The counts_off case frame by frame. Every lane waits at the tile start of
+  // the next frame. Frames 1 and 2 take their mode byte while the frame
+  // before them merges. In frames 3 and 4 lanes 0 and 1 start the frame and
+  // the next frame's mode byte is applied before lanes 2 and 3 start and
+  // before the second tiles. Lane 3 is disabled for frame 4, and the ring is
+  // reset alone once frame 6's mode byte has been applied.
+  function automatic void plan_counts_off();
+    add(ACCESS_BEGIN);
+    add(START, 0, 0, 0, "counts_off");
+    hold_lanes(1, 4'b1111);
+    for (int frame = 1; frame <= 2; frame++) begin
+      wait_lanes(4'b1111);
+      add(RING_FRAME_MODE, frame, 4'b1111);
+      hold_lanes(frame + 1, 4'b1111);
+      add(STEP, 8);
+      add(CHECK_MERGING, frame - 1);
+    end
+
+    wait_lanes(4'b1111);
+    add(RING_FRAME_MODE, 3, 4'b1111);
+    add(HOLD_AT, 0, 4 * 3 + 1);
+    add(HOLD_AT, 1, 4 * 3 + 1);
+    add(WAIT_CODING, 0, 4 * 3);
+    add(WAIT_CODING, 1, 4 * 3);
+    add(RING_FRAME_MODE, 4, 4'b0111);
+    hold_lanes(4, 4'b0111);
+    hold_lanes(5, 4'b1000);
+
+    wait_lanes(4'b1111);
+    add(HOLD_AT, 0, 4 * 4 + 1);
+    add(HOLD_AT, 1, 4 * 4 + 1);
+    add(WAIT_CODING, 0, 4 * 4);
+    add(WAIT_CODING, 1, 4 * 4);
+    add(RING_FRAME_MODE, 5, 4'b1111);
+    hold_lanes(5, 4'b0111);
+
+    wait_lanes(4'b1111);
+    hold_lanes(6, 4'b1111);
+    wait_lanes(4'b1111);
+    add(RING_FRAME_MODE, 6, 4'b1111);
+    add(RING_RESET, 0, -1);
+    hold_lanes(-1, 4'b1111);
+    add(STEP, 8);
+    add(CHECK_MERGING, 5);
+    add(FINISH);
+    add(ACCESS_END);
+  endfunction
+
+  // A core reset alone between two counts-off frames, the committed mode
+  // byte applied again after it
+  function automatic void plan_counts_off_reset();
+    add(ACCESS_BEGIN);
+    add_run("counts_off_short");
+    add(CORE_RESET, CORE_RESET_CYCLES);
+    add(RING_STEP, RING_SETTLE_CYCLES);
+    add(START_KEEP, 0, 0, 0, "counts_off_short");
+    add(FINISH);
+    add(ACCESS_END);
+    add(RING_PROGRAM, 0, 0, default_config());
+  endfunction
+
   function automatic void plan_test(string name);
     case (name)
       "workload": begin
@@ -2130,6 +2335,8 @@ module pyrrhotite_ec_tb;
       "reset_core_update": plan_reset_core_update();
       "disable": plan_disable();
       "clock_gate": plan_clock_gate();
+      "counts_off": plan_counts_off();
+      "counts_off_reset": plan_counts_off_reset();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endfunction
@@ -2353,6 +2560,42 @@ module pyrrhotite_ec_tb;
           traffic_on = 1'b1;
         end
         CORE_RESET_UPDATE: core_reset_update(value, a[0]);
+        HOLD_AT: feed_limit[lane] = b < 0 ? NO_FEED_LIMIT : tile_index(lane, b / 4, b % 4);
+        WAIT_CODING: begin
+          b = tile_index(lane, b / 4, b % 4) + 2;
+          while (req_done[lane] < b) begin
+            step();
+            if (overdue($sformatf("lane %0d never took a request after its tile start", lane))) return;
+          end
+        end
+        RING_FRAME_MODE: begin
+          if (a >= mode_total) begin
+            fail($sformatf("case %s has no mode byte for frame %0d", case_name, a));
+          end else begin
+            value = case_config();
+            value[7:0] = mode_mem[a];
+            value[15:8] = 8'(b);
+            ring_program(value);
+          end
+        end
+        CHECK_MERGING: begin
+          if (ctx_out_done >= CONTEXT_BEATS * (a + 1)) begin
+            fail($sformatf("frame %0d ended before the next frame's mode byte was applied", a));
+          end
+        end
+        ACCESS_BEGIN: begin
+          access_on = 1'b1;
+          access_find_macros();
+          windows_opened = 0;
+          windows_closed = 0;
+        end
+        ACCESS_END: begin
+          access_on = 1'b0;
+          if (windows_closed == 0 || windows_closed != windows_opened) begin
+            fail($sformatf("%0d of %0d access windows closed", windows_closed, windows_opened));
+          end
+          $display("counts off: %0d lane frames checked", windows_closed);
+        end
         WAIT_LANE_DONE: begin
           while (rsp_done[lane] < rsp_total[lane] || bs_out_done[lane] < bs_out_total[lane] || ctx_out_done < ctx_out_total) begin
             step();
@@ -2468,6 +2711,8 @@ module pyrrhotite_ec_tb;
     ctx_in_end_cycle = 0;
     case_start_cycle = 0;
     ring_total = 0;
+    mode_total = 0;
+    access_on = 1'b0;
     case_name = "none";
     applied_config = default_config();
     committed_config = default_config();
