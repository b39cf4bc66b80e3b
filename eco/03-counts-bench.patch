diff --git a/sim/fakeram_256x64.sv b/sim/fakeram_256x64.sv
index 0dba011..151afec 100644
--- a/sim/fakeram_256x64.sv
+++ b/sim/fakeram_256x64.sv
@@ -10,6 +10,9 @@ module fakeram_256x64 (
 );
 
   logic [63:0] mem [256];
+  int          backdoor_index;
+
+  initial backdoor_index = sram_backdoor::enrol($sformatf("%m"));
 
   // Every access returns the addressed word as it was before the edge, so a
   // write cycle reads back the old word. The output is only defined in the
@@ -23,6 +26,13 @@ module fakeram_256x64 (
     end else begin
       rd_out <= 64'hDEAD_DEAD_DEAD_DEAD;
     end
+
+    // backdoor write from a testbench
+    if (sram_backdoor::write[backdoor_index]) begin
+      mem[sram_backdoor::write_addr[backdoor_index]] <=
+        (mem[sram_backdoor::write_addr[backdoor_index]] & ~sram_backdoor::write_mask[backdoor_index])
+        | (sram_backdoor::write_data[backdoor_index] & sram_backdoor::write_mask[backdoor_index]);
+    end
   end
 
 endmodule
diff --git a/sim/sram_backdoor.sv b/sim/sram_backdoor.sv
new file mode 100644
index 0000000..3a478fb
--- /dev/null
+++ b/sim/sram_backdoor.sv
@@ -0,0 +1,27 @@
+// Backdoor access to the 256x64 macro models, for testbenches only
+
+package sram_backdoor;
+
+  localparam int MACROS = 64;
+
+  // Each model enrols under its instance path at time 0. A testbench that sets
+  // write[i] has model i merge write_data under write_mask into word
+  // write_addr at every clock edge until it clears write[i].
+  int          enrolled = 0;
+  string       names [MACROS];
+  bit          write [MACROS] = '{default: 1'b0};
+  logic [7:0]  write_addr [MACROS];
+  logic [63:0] write_mask [MACROS];
+  logic [63:0] write_data [MACROS];
+
+  function automatic int enrol(string name);
+    if (enrolled >= MACROS) begin
+      $error("sram_backdoor: more than %0d macros", MACROS);
+      return MACROS - 1;
+    end
+    names[enrolled] = name;
+    enrolled++;
+    return enrolled - 1;
+  endfunction
+
+endpackage
diff --git a/tb/pyrrhotite_ec_tb.sv b/tb/pyrrhotite_ec_tb.sv
index 2164a92..dff21c1 100644
--- a/tb/pyrrhotite_ec_tb.sv
+++ b/tb/pyrrhotite_ec_tb.sv
@@ -13,6 +13,9 @@ module pyrrhotite_ec_tb;
   localparam int CTX_DEPTH = 1 << 14;
   localparam int RING_DEPTH = 256;
   localparam int PENDING_DEPTH = 256;
+  localparam int PROGRAM_DEPTH = 256;
+  localparam int PROGRAM_STEPS = 4;
+  localparam int PRELOAD_DEPTH = 16;
 
   localparam int CORE_RESET_CYCLES = 8;
   localparam int RING_RESET_CYCLES = 4;
@@ -21,6 +24,8 @@ module pyrrhotite_ec_tb;
   localparam int CONTEXT_BEATS = 1024;
   localparam int REFUSE_CYCLES = 300;
   localparam int MAX_FAILURES = 10;
+  localparam longint CASE_WATCHDOG = 4_000_000;
+  localparam int NO_FEED_LIMIT = 32'h7fff_ffff;
 
   localparam logic [2:0] DECODE_SYMBOL = 3'd0;
   localparam logic [2:0] DECODE_BOOL = 3'd2;
@@ -99,6 +104,31 @@ module pyrrhotite_ec_tb;
   bit starve_point [LANES * WORD_DEPTH];
   int listed [string];
 
+  // request program: line k gives lane program_lane[k] its words in order, each
+  // program_count[k][s] times, the whole program_times[k] times over
+  bit program_case;
+  int program_total;
+  int program_lane [PROGRAM_DEPTH];
+  int program_times [PROGRAM_DEPTH];
+  int program_steps [PROGRAM_DEPTH];
+  logic [31:0] program_word [PROGRAM_DEPTH][PROGRAM_STEPS];
+  int program_count [PROGRAM_DEPTH][PROGRAM_STEPS];
+  int program_next [PROGRAM_DEPTH];
+  int program_at [LANES];
+  int program_pass [LANES];
+  int program_step [LANES];
+  int program_taken [LANES];
+
+  // Rows of in-row counts that the bench writes into a lane's CDF store by
+  // backdoor (preload.txt), through the macro models' sram_backdoor package.
+  // This is no port traffic: it stands in for the millions of count-only
+  // bools that would take the counts there.
+  int preload_total;
+  int preload_lane [PRELOAD_DEPTH];
+  int preload_row [PRELOAD_DEPTH];
+  logic [255:0] preload_mask [PRELOAD_DEPTH];
+  logic [255:0] preload_data [PRELOAD_DEPTH];
+
   int req_total [LANES];
   int bs_in_total [LANES];
   int rsp_total [LANES];
@@ -341,6 +371,139 @@ module pyrrhotite_ec_tb;
     end
   endfunction
 
+  function automatic void split_words(string line, ref string words [$]);
+    int first;
+    words.delete();
+    first = -1;
+    for (int i = 0; i <= line.len(); i++) begin
+      if (i == line.len() || line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
+        if (first >= 0) words.push_back(line.substr(first, i - 1));
+        first = -1;
+      end else if (first < 0) begin
+        first = i;
+      end
+    end
+  endfunction
+
+  function automatic void read_program(string folder);
+    int handle;
+    int line_count;
+    int lane;
+    int steps;
+    int last [LANES];
+    longint requests [LANES];
+    string line;
+    string words [$];
+    for (int k = 0; k < LANES; k++) begin
+      last[k] = -1;
+      requests[k] = 0;
+      program_at[k] = -1;
+      program_pass[k] = 0;
+      program_step[k] = 0;
+      program_taken[k] = 0;
+    end
+    handle = $fopen({folder, "/program.txt"}, "r");
+    line_count = 0;
+    while ($fgets(line, handle) > 0) begin
+      if (!data_line(line)) continue;
+      split_words(line, words);
+      steps = (words.size() - 2) / 2;
+      if (words.size() % 2 != 0 || steps < 1 || steps > PROGRAM_STEPS) begin
+        fail($sformatf("%s/program.txt: unreadable line %s", folder, line));
+        continue;
+      end
+      lane = words[0].atoi();
+      if (lane < 0 || lane >= LANES || words[1].atoi() < 1) begin
+        fail($sformatf("%s/program.txt: no lane or no repeat in %s", folder, line));
+        continue;
+      end
+      program_lane[line_count] = lane;
+      program_times[line_count] = words[1].atoi();
+      program_steps[line_count] = steps;
+      program_next[line_count] = -1;
+      for (int step = 0; step < steps; step++) begin
+        program_word[line_count][step] = 32'(words[2 + 2 * step].atohex());
+        program_count[line_count][step] = words[3 + 2 * step].atoi();
+        if (program_count[line_count][step] < 1) fail($sformatf("%s/program.txt: count below 1 in %s", folder, line));
+        requests[lane] += longint'(program_times[line_count]) * longint'(program_count[line_count][step]);
+      end
+      if (last[lane] < 0) program_at[lane] = line_count;
+      else program_next[last[lane]] = line_count;
+      last[lane] = line_count;
+      line_count++;
+    end
+    $fclose(handle);
+    for (int k = 0; k < LANES; k++) begin
+      if (req_total[k] > 0) fail($sformatf("%s: lane %0d has a request file and a program", folder, k));
+      if (requests[k] >= 64'h8000_0000) fail($sformatf("%s: lane %0d has %0d requests", folder, k, requests[k]));
+      req_total[k] = int'(requests[k]);
+    end
+  endfunction
+
+  function automatic logic [31:0] request_word(int lane);
+    if (!program_case) return req_mem[lane * REQ_DEPTH + req_done[lane]];
+    if (program_at[lane] < 0) return '0;
+    return program_word[program_at[lane]][program_step[lane]];
+  endfunction
+
+  function automatic void program_advance(int lane);
+    int line;
+    line = program_at[lane];
+    program_taken[lane]++;
+    if (program_taken[lane] < program_count[line][program_step[lane]]) return;
+    program_taken[lane] = 0;
+    program_step[lane]++;
+    if (program_step[lane] < program_steps[line]) return;
+    program_step[lane] = 0;
+    program_pass[lane]++;
+    if (program_pass[lane] < program_times[line]) return;
+    program_pass[lane] = 0;
+    program_at[lane] = program_next[line];
+  endfunction
+
+  function automatic void read_preloads(string folder);
+    int handle;
+    int count;
+    int lane;
+    int row;
+    logic [255:0] mask;
+    logic [255:0] data;
+    string line;
+    handle = $fopen({folder, "/preload.txt"}, "r");
+    count = 0;
+    while ($fgets(line, handle) > 0) begin
+      if (!data_line(line)) continue;
+      if ($sscanf(line, "%d %d %h %h", lane, row, mask, data) != 4 || lane < 0 || lane >= LANES || row < 0 || row > 511) begin
+        fail($sformatf("%s/preload.txt: unreadable line %s", folder, line));
+        continue;
+      end
+      preload_lane[count] = lane;
+      preload_row[count] = row;
+      preload_mask[count] = mask;
+      preload_data[count] = data;
+      count++;
+    end
+    $fclose(handle);
+  endfunction
+
+  function automatic bit name_contains(string name, string part);
+    for (int i = 0; i + part.len() <= name.len(); i++) begin
+      if (name.substr(i, i + part.len() - 1) == part) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // The macro model that holds word w of row r in lane n, found by its instance path
+  function automatic int cdf_macro(int lane, int row, int word);
+    string part;
+    part = $sformatf("gen_lane[%0d].u_lane.u_store.gen_bank[%0d].gen_word[%0d].u_cdf_sram.u_macro", lane, row % 2, word);
+    for (int i = 0; i < sram_backdoor::enrolled; i++) begin
+      if (name_contains(sram_backdoor::names[i], part)) return i;
+    end
+    fail($sformatf("no macro model enrolled as %s", part));
+    return -1;
+  endfunction
+
   function automatic void load_case(string name);
     string folder;
     string file;
@@ -375,6 +538,14 @@ module pyrrhotite_ec_tb;
       mark_starve_points(lane);
     end
 
+    // A program's requests are made as they are offered, and its case raises
+    // the watchdog by its own budget.
+    program_total = case_items(folder, "program.txt", PROGRAM_DEPTH);
+    program_case = program_total > 0;
+    if (program_case) read_program(folder);
+    preload_total = case_items(folder, "preload.txt", PRELOAD_DEPTH);
+    if (preload_total > 0) read_preloads(folder);
+
     for (int lane = 0; lane < LANES; lane++) begin
       req_done[lane] = 0;
       bs_in_done[lane] = 0;
@@ -388,7 +559,7 @@ module pyrrhotite_ec_tb;
       next_offer[lane] = 0;
       tile_start_cycle[lane] = 0;
       update_tile[lane] = 1'b0;
-      feed_limit[lane] = REQ_DEPTH;
+      feed_limit[lane] = NO_FEED_LIMIT;
       refuse[lane] = 1'b0;
     end
     ctx_in_done = 0;
@@ -398,6 +569,9 @@ module pyrrhotite_ec_tb;
     streaming_lane = -1;
     hold_lane = -1;
     case_start_cycle = cycle;
+    if (program_case && cycle_limit < cycle + CASE_WATCHDOG + case_budget()) begin
+      cycle_limit = cycle + CASE_WATCHDOG + case_budget();
+    end
   endfunction
 
   function automatic bit case_complete();
@@ -472,7 +646,7 @@ module pyrrhotite_ec_tb;
   function automatic void accept_request(int lane);
     logic [31:0] word;
     int slot;
-    word = req_mem[lane * REQ_DEPTH + req_done[lane]];
+    word = request_word(lane);
     if (word_mode(word) == TILE_START) begin
       lane_vp9[lane] = applied_config[0];
       tile_start_cycle[lane] = cycle;
@@ -482,7 +656,7 @@ module pyrrhotite_ec_tb;
       update_lane_fifo.push_back(lane);
       update_tile[lane] = 1'b0;
     end
-    if (symbol_class(word)) begin
+    if (symbol_class(word) && symbol_count[lane] < REQ_DEPTH) begin
       symbol_cycle[lane * REQ_DEPTH + symbol_count[lane]] = cycle;
       symbol_count[lane]++;
     end
@@ -502,6 +676,7 @@ module pyrrhotite_ec_tb;
       next_offer[lane] = cycle + longint'(pace_gap) - 1;
       pace_gap = pace_gap == 6 ? 3 : pace_gap + 1;
     end
+    if (program_case) program_advance(lane);
     req_done[lane]++;
   endfunction
 
@@ -673,7 +848,7 @@ module pyrrhotite_ec_tb;
       if (cycle < hold_release_cycle) return 1'b0;
     end
     if (paired) begin
-      word = req_mem[lane * REQ_DEPTH + req_done[lane]];
+      word = request_word(lane);
       if (word_mode(word) == DECODE_BOOL) return cycle >= pair_cycle + longint'(pair_gap) - 1;
       if (symbol_class(word)) begin
         if (pending_tail[lane] != pending_head[lane] || cycle < pair_cycle + PAIR_QUIET) return 1'b0;
@@ -684,7 +859,7 @@ module pyrrhotite_ec_tb;
     end else if (spaced && req_done[lane] >= paced_from) begin
       if (cycle < next_offer[lane]) return 1'b0;
     end else if (spaced) begin
-      word = req_mem[lane * REQ_DEPTH + req_done[lane]];
+      word = request_word(lane);
       if (pending_tail[lane] != pending_head[lane] || cycle < next_offer[lane]) return 1'b0;
       if (gives_result(lane, word) && word_mode(word) != ABOVE_READ) begin
         if (ctx_in_done != ctx_in_total || cycle < ctx_in_end_cycle + 700 || cycle < tile_start_cycle[lane] + 700) begin
@@ -714,10 +889,10 @@ module pyrrhotite_ec_tb;
       if (!traffic_on || !req_valid[lane] || req_taken[lane]) begin
         req_valid[lane] = 1'b0;
         if (traffic_on && may_offer_request(lane)) begin
-          word = req_mem[lane * REQ_DEPTH + req_done[lane]];
+          word = request_word(lane);
           req_valid[lane] = 1'b1;
         end else begin
-          word = valid_pct < 100 ? $urandom : req_mem[lane * REQ_DEPTH + req_done[lane]];
+          word = valid_pct < 100 ? $urandom : request_word(lane);
         end
         req_mode[3*lane +: 3] = word[24:22];
         req_addr[13*lane +: 13] = word[21:9];
@@ -1037,15 +1212,18 @@ module pyrrhotite_ec_tb;
   // case replay
   function automatic longint case_budget();
     longint longest;
-    int items;
+    longint items;
     longest = 0;
     for (int lane = 0; lane < LANES; lane++) begin
-      items = req_total[lane] + bs_in_total[lane];
-      if (longest < longint'(items)) longest = longint'(items);
+      items = longint'(req_total[lane] + bs_in_total[lane]);
+      if (longest < items) longest = items;
     end
     // generous: a VP9 frame-end merge takes tens of cycles a beat
-    items = ctx_in_total + ctx_out_total;
-    longest = 50000 + 12 * longest + 48 * longint'(items);
+    items = longint'(ctx_in_total + ctx_out_total);
+    // A program holds count-only bools, which a lane takes every third cycle,
+    // so five cycles a request leave room for the gaps of a shaped run.
+    if (program_case) return 50000 + 5 * longest + 48 * items;
+    longest = 50000 + 12 * longest + 48 * items;
     if (valid_pct < 100 || ready_pct < 100) longest = 4 * longest;
     return longest;
   endfunction
@@ -1083,12 +1261,59 @@ module pyrrhotite_ec_tb;
     $display("case %s done in %0d cycles", case_name, cycle - case_start_cycle);
   endtask
 
+  // Each lane takes its tile start alone. Once the frame context is in and
+  // every tile-start load has had time to finish (512 rows, or twice that for
+  // a lane that joins a load under way), the preloaded rows are merged into
+  // the idle macros, and the lanes go on. A backdoor that came before the load
+  // ended would be cleared by it, and the merged context would not match.
+  localparam int LOAD_SETTLE_CYCLES = 1200;
+
+  task automatic backdoor_preload();
+    longint settled;
+    int macro;
+    bit started;
+    if (preload_total == 0) begin
+      fail($sformatf("case %s has no preload.txt", case_name));
+      return;
+    end
+    for (int lane = 0; lane < LANES; lane++) feed_limit[lane] = 1;
+    do begin
+      step();
+      if (overdue("a tile start or the frame context never went in")) return;
+      started = ctx_in_done == ctx_in_total;
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (req_total[lane] > 0 && req_done[lane] < 1) started = 1'b0;
+      end
+    end while (!started);
+    settled = ctx_in_end_cycle;
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (req_total[lane] > 0 && tile_start_cycle[lane] > settled) settled = tile_start_cycle[lane];
+    end
+    settled += LOAD_SETTLE_CYCLES;
+    while (cycle < settled) step();
+
+    for (int k = 0; k < preload_total; k++) begin
+      for (int word = 0; word < 4; word++) begin
+        macro = cdf_macro(preload_lane[k], preload_row[k], word);
+        if (macro < 0) return;
+        sram_backdoor::write_addr[macro] = 8'(preload_row[k] / 2);
+        sram_backdoor::write_mask[macro] = preload_mask[k][64*word +: 64];
+        sram_backdoor::write_data[macro] = preload_data[k][64*word +: 64];
+        sram_backdoor::write[macro] = 1'b1;
+      end
+    end
+    step(2);
+    for (int i = 0; i < sram_backdoor::MACROS; i++) sram_backdoor::write[i] = 1'b0;
+    step(2);
+    for (int lane = 0; lane < LANES; lane++) feed_limit[lane] = NO_FEED_LIMIT;
+  endtask
+
   // A disabled lane is offered its next request and must leave it. The other
   // lanes must go ahead meanwhile.
   task automatic refuse_window(int lane);
     refuse[lane] = 1'b1;
     refuse_reported[lane] = 1'b0;
-    feed_limit[lane] = REQ_DEPTH;
+    feed_limit[lane] = NO_FEED_LIMIT;
     clock_expect[lane] = CLOCK_STOPPED;
     step(REFUSE_CYCLES);
     clock_expect[lane] = CLOCK_ANY;
@@ -1173,10 +1398,17 @@ module pyrrhotite_ec_tb;
   localparam int UPDATE_TILE = 0;
   localparam int FRAME_END = 1;
 
+  // Steps that look ahead in the listed requests cannot see a program's.
+  function automatic bit listed_requests(string step);
+    if (program_case) fail($sformatf("%s needs listed requests, case %s has a program", step, case_name));
+    return !program_case;
+  endfunction
+
   function automatic int pause_point(int lane, int kind);
     logic [31:0] word;
     bit update;
     update = 1'b0;
+    if (!listed_requests("a pause at a tile end")) return req_total[lane];
     for (int i = req_done[lane]; i < req_total[lane]; i++) begin
       word = req_mem[lane * REQ_DEPTH + i];
       if (word_mode(word) == TILE_START) update = word[1];
@@ -1191,6 +1423,7 @@ module pyrrhotite_ec_tb;
     int firsts;
     firsts = 0;
     hold_index = -1;
+    if (!listed_requests("holding the third frame")) return;
     for (int i = 0; i < req_total[1]; i++) begin
       if (word_mode(req_mem[REQ_DEPTH + i]) == TILE_START && req_mem[REQ_DEPTH + i][0]) begin
         firsts++;
@@ -1212,7 +1445,7 @@ module pyrrhotite_ec_tb;
     WAIT_STREAM, CHECK_DRAINED, WORKLOAD_FIGURE, LATENCY_BEGIN, LATENCY_END, HOLD_THIRD_FRAME,
     HOLD_CHECK, CONFIG_WINDOW, PAUSE_AT, WAIT_PAUSED, WAIT_BEATS, RING_PROGRAM_CASE, TEST_BEGIN,
     CLOCK_EXPECT, HOLD_OUTPUTS, WAIT_HELD, WAIT_LANE_DONE, PAIRS_BEGIN, PAIRS_END, CORE_RESET_LIVE, WAIT_POINT,
-    CORE_RESET_TRANSFER, RING_RESET_TRANSFER, CONFIG_AFTER_RESET
+    CORE_RESET_TRANSFER, RING_RESET_TRANSFER, CONFIG_AFTER_RESET, BACKDOOR_PRELOAD
   } command_t;
 
   // ring-to-core transfer, from the edge that samples ring_update to the ring's
@@ -1644,6 +1877,24 @@ module pyrrhotite_ec_tb;
         add(PAIRS_END);
       end
       "av1_slots", "vp9_merge", "above": add_run(name);
+      // Count-only bools past 2^20 (count_carry), to 2^23 - 1 and beyond
+      // (count_limit), and past 2^20 on every count of every lane
+      // (count_every), with requests held back now and then so that the
+      // bools on one row come at gaps of 3 to 5 cycles.
+      "count_carry", "count_limit", "count_every": begin
+        add(SHAPE, 85, 100);
+        add_run(name);
+        add(SHAPE, 100, 100);
+      end
+      // Counts preloaded by backdoor just below 2^20 on every count of a row
+      // of every lane, each then carried past it by a few bools
+      "count_near": begin
+        add(SHAPE, 85, 100);
+        add(START, 0, 0, 0, name);
+        add(BACKDOOR_PRELOAD);
+        add(FINISH);
+        add(SHAPE, 100, 100);
+      end
       "tiles": begin
         add(SHAPE, 85, 100, STARVE_AND_PROBE);
         add_run("tiles");
@@ -1780,7 +2031,9 @@ module pyrrhotite_ec_tb;
         end
         REFUSE: refuse_window(lane);
         PAUSE: feed_limit[lane] = req_done[lane];
+        BACKDOOR_PRELOAD: backdoor_preload();
         PAUSE_AFTER_TILE: begin
+          if (!listed_requests("a pause after a tile")) return;
           feed_limit[lane] = req_done[lane];
           while (feed_limit[lane] < req_total[lane] && word_mode(req_mem[lane * REQ_DEPTH + feed_limit[lane]]) != TILE_END) begin
             feed_limit[lane]++;
@@ -1901,7 +2154,7 @@ module pyrrhotite_ec_tb;
     failures = 0;
     stopping = 1'b0;
     cycle = 0;
-    cycle_limit = 4_000_000;
+    cycle_limit = CASE_WATCHDOG;
     traffic_on = 1'b0;
     valid_pct = 100;
     ready_pct = 100;
@@ -1945,7 +2198,7 @@ module pyrrhotite_ec_tb;
       bs_out_stalled[lane] = 1'b0;
       bs_out_stalled_word[lane] = '0;
       lane_vp9[lane] = 1'b0;
-      feed_limit[lane] = REQ_DEPTH;
+      feed_limit[lane] = NO_FEED_LIMIT;
       refuse[lane] = 1'b0;
       refuse_reported[lane] = 1'b0;
       clock_expect[lane] = CLOCK_ANY;
@@ -1970,6 +2223,10 @@ module pyrrhotite_ec_tb;
     end
     ctx_in_total = 0;
     ctx_out_total = 0;
+    program_case = 1'b0;
+    program_total = 0;
+    preload_total = 0;
+    for (int i = 0; i < sram_backdoor::MACROS; i++) sram_backdoor::write[i] = 1'b0;
     ctx_in_done = 0;
     ctx_out_done = 0;
     ctx_in_end_cycle = 0;
