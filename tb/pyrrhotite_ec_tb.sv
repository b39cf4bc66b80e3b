// Self-checking top-level testbench of pyrrhotite_ec
`timescale 1ns / 1ps

module pyrrhotite_ec_tb;

  localparam int LANES = 4;
  localparam int CHAIN = LANES + 2;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.3;

  localparam int REQ_DEPTH = 1 << 17;
  localparam int WORD_DEPTH = 1 << 16;
  localparam int CTX_DEPTH = 1 << 14;
  localparam int RING_DEPTH = 256;
  localparam int PENDING_DEPTH = 256;
  localparam int PROGRAM_DEPTH = 256;
  localparam int PROGRAM_STEPS = 4;
  localparam int PRELOAD_DEPTH = 16;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int LATENCY_LIMIT = 7;
  localparam int STARVE_CYCLES = 50;
  localparam int CONTEXT_BEATS = 1024;
  localparam int REFUSE_CYCLES = 300;
  localparam int MAX_FAILURES = 10;
  localparam longint CASE_WATCHDOG = 4_000_000;
  localparam int NO_FEED_LIMIT = 32'h7fff_ffff;

  localparam logic [2:0] DECODE_SYMBOL = 3'd0;
  localparam logic [2:0] DECODE_BOOL = 3'd2;
  localparam logic [2:0] ENCODE_BOOL = 3'd3;
  localparam logic [2:0] ABOVE_READ = 3'd4;
  localparam logic [2:0] ABOVE_WRITE = 3'd5;
  localparam logic [2:0] TILE_START = 3'd6;
  localparam logic [2:0] TILE_END = 3'd7;

  // Ports. The clocks start low, so that a random start gives no falling edge at
  // time 0 and the reset counts stay exact.
  logic clk = 1'b0;
  logic rst_n;
  logic ring_clk = 1'b0;
  logic ring_rst_n;
  logic scan_en;
  logic [9:0] scan_in;
  wire [9:0] scan_out;

  logic [LANES-1:0] req_valid;
  wire [LANES-1:0] req_ready;
  logic [3*LANES-1:0] req_mode;
  logic [13*LANES-1:0] req_addr;
  logic [4*LANES-1:0] req_size;
  logic [5*LANES-1:0] req_symbol;
  wire [LANES-1:0] rsp_valid;
  logic [LANES-1:0] rsp_ready;
  wire [5*LANES-1:0] rsp_symbol;

  logic [LANES-1:0] bs_in_valid;
  wire [LANES-1:0] bs_in_ready;
  logic [64*LANES-1:0] bs_in_data;
  logic [LANES-1:0] bs_in_last;
  logic [3*LANES-1:0] bs_in_bytes;
  wire [LANES-1:0] bs_out_valid;
  logic [LANES-1:0] bs_out_ready;
  wire [64*LANES-1:0] bs_out_data;
  wire [LANES-1:0] bs_out_last;
  wire [3*LANES-1:0] bs_out_bytes;

  logic ctx_in_valid;
  wire ctx_in_ready;
  logic [127:0] ctx_in_data;
  wire ctx_out_valid;
  logic ctx_out_ready;
  wire [127:0] ctx_out_data;
  wire ctx_out_last;

  logic [7:0] ring_in;
  logic ring_shift;
  logic ring_update;
  wire [7:0] ring_out;

  pyrrhotite_ec dut (.*);

  // run settings
  string test_list;
  string test_names [$];
  string test_name;
  string cases_root;
  int unsigned seed;
  real period_ns;
  int failures;
  bit stopping;
  longint cycle;
  longint cycle_limit;

  // case contents
  string case_name;
  logic [31:0] req_mem [LANES * REQ_DEPTH];
  logic [67:0] bs_in_mem [LANES * WORD_DEPTH];
  logic [4:0] rsp_mem [LANES * REQ_DEPTH];
  logic [67:0] bs_out_mem [LANES * WORD_DEPTH];
  logic [127:0] ctx_in_mem [CTX_DEPTH];
  logic [128:0] ctx_out_mem [CTX_DEPTH];
  logic [7:0] ring_mem [RING_DEPTH];
  bit starve_point [LANES * WORD_DEPTH];
  int listed [string];

  // request program: line k gives lane program_lane[k] its words in order, each
  // program_count[k][s] times, the whole program_times[k] times over
  bit program_case;
  int program_total;
  int program_lane [PROGRAM_DEPTH];
  int program_times [PROGRAM_DEPTH];
  int program_steps [PROGRAM_DEPTH];
  logic [31:0] program_word [PROGRAM_DEPTH][PROGRAM_STEPS];
  int program_count [PROGRAM_DEPTH][PROGRAM_STEPS];
  int program_next [PROGRAM_DEPTH];
  int program_at [LANES];
  int program_pass [LANES];
  int program_step [LANES];
  int program_taken [LANES];

  // Rows of in-row counts that the bench writes into a lane's CDF store by
  // backdoor (preload.txt), through the macro models' sram_backdoor package.
  // This is no port traffic: it stands in for the millions of count-only
  // bools that would take the counts there.
  int preload_total;
  int preload_lane [PRELOAD_DEPTH];
  int preload_row [PRELOAD_DEPTH];
  logic [255:0] preload_mask [PRELOAD_DEPTH];
  logic [255:0] preload_data [PRELOAD_DEPTH];

  int req_total [LANES];
  int bs_in_total [LANES];
  int rsp_total [LANES];
  int bs_out_total [LANES];
  int ctx_in_total;
  int ctx_out_total;
  int ring_total;

  // progress through the case
  int req_done [LANES];
  int bs_in_done [LANES];
  int rsp_done [LANES];
  int bs_out_done [LANES];
  int ctx_in_done;
  int ctx_out_done;
  longint case_start_cycle;
  longint ctx_in_end_cycle;

  // traffic shaping
  bit traffic_on;
  int valid_pct;
  int ready_pct;
  bit starve_on;
  bit probe_on;
  bit spaced;
  int feed_limit [LANES];
  bit refuse [LANES];
  bit refuse_reported [LANES];
  bit reset_reported;
  int hold_lane;
  int hold_index;
  int hold_after_lane;
  longint hold_release_cycle;
  longint starve_until [LANES];
  int starve_mark [LANES];
  longint next_offer [LANES];
  int spacing_gap;
  int paced_from;
  int pace_gap;

  // handshake state seen by the drivers
  bit req_taken [LANES];
  bit bs_in_taken [LANES];
  bit ctx_in_taken;

  // outstanding results, for the in-flight and latency checks
  longint pending_cycle [LANES][PENDING_DEPTH];
  bit pending_decode [LANES][PENDING_DEPTH];
  int pending_head [LANES];
  int pending_tail [LANES];
  bit lane_vp9 [LANES];
  longint tile_start_cycle [LANES];
  bit measure_latency;
  int latency_worst;
  int latency_samples;

  // Bool timing run: a symbol taken alone, then an AV1 bool at a gap of 3 to 6
  // cycles, which names the symbol's bank or the other one in its unused address.
  // Tag 0 marks the lone symbol, and tag 1 + 2 * (gap - 3) + same bank the bool.
  localparam int PAIR_TAGS = 9;
  localparam int PAIR_QUIET = 8;
  bit paired;
  int pair_gap;
  logic pair_bank;
  longint pair_cycle;
  int pending_tag [LANES][PENDING_DEPTH];
  int pair_worst [PAIR_TAGS];
  int pair_samples [PAIR_TAGS];

  // throughput window
  longint symbol_cycle [LANES * REQ_DEPTH];
  int symbol_count [LANES];

  // Lane clock expectations, which only the probe bench can check, because the
  // gated clocks are not at the ports. This bench sets them in its plans.
  localparam int CLOCK_ANY = 0;
  localparam int CLOCK_STOPPED = 1;
  localparam int CLOCK_RUNNING = 2;
  int clock_expect [LANES];

  // outputs held back at the port, one lane at a time
  localparam int HOLD_RESULTS = 1;
  localparam int HOLD_WORDS = 2;
  bit hold_results [LANES];
  bit hold_words [LANES];

  // context-update tiles, for the disable run
  bit update_tile [LANES];
  int update_lane_fifo [$];
  int streaming_lane;

  // core reset history, newest sample in bit 0
  logic [2:0] core_history;
  longint release_cycle;
  bit core_reset_seen;
  bit core_window;
  bit rsp_stalled [LANES];
  logic [4:0] rsp_stalled_symbol [LANES];
  bit bs_out_stalled [LANES];
  logic [67:0] bs_out_stalled_word [LANES];
  bit ctx_out_stalled;
  logic [128:0] ctx_out_stalled_beat;

  // ring chain model and configuration belief; byte k of a configuration is R(k)
  typedef logic [8*CHAIN-1:0] config_t;
  logic [7:0] chain [CHAIN];
  logic [2:0] ring_history;
  bit ring_reset_seen;
  config_t applied_config;
  config_t committed_config;
  bit committed_valid;

  // configurations
  function automatic config_t default_config();
    config_t config_bytes;
    config_bytes = '0;
    config_bytes[15:8] = 8'((1 << LANES) - 1);
    return config_bytes;
  endfunction

  function automatic config_t lanes_config(logic [7:0] enables);
    config_t config_bytes;
    config_bytes = default_config();
    config_bytes[15:8] = enables;
    return config_bytes;
  endfunction

  function automatic bit chance(int pct);
    if (pct >= 100) return 1'b1;
    return ($urandom % 100) < pct;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s (test %s, case %s, cycle %0d)", message, test_name, case_name, cycle);
    if (failures >= MAX_FAILURES && !stopping) begin
      $display("stopping after %0d failures", failures);
      stopping = 1'b1;
      $finish;
    end
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.952;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // case files
  function automatic bit data_line(string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\t") continue;
      if (line[i] == "\n" || line[i] == "\r") return 1'b0;
      if (line[i] == "/" && i + 1 < line.len() && line[i + 1] == "/") return 1'b0;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int count_lines(string path);
    int handle;
    int lines;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) return -1;
    lines = 0;
    while ($fgets(line, handle) > 0) begin
      if (data_line(line)) lines++;
    end
    $fclose(handle);
    return lines;
  endfunction

  function automatic void read_counts(string folder);
    int handle;
    int items;
    string line;
    string name;
    listed.delete();
    handle = $fopen({folder, "/counts.txt"}, "r");
    if (handle == 0) begin
      fail($sformatf("%s/counts.txt is missing", folder));
      return;
    end
    while ($fgets(line, handle) > 0) begin
      if (!data_line(line)) continue;
      if ($sscanf(line, "%s %d", name, items) != 2) fail($sformatf("%s/counts.txt: unreadable line %s", folder, line));
      else listed[name] = items;
    end
    $fclose(handle);
  endfunction

  // Every listed file must exist and hold exactly the listed number of items.
  function automatic int case_items(string folder, string file, int depth);
    int lines;
    lines = count_lines({folder, "/", file});
    if (!listed.exists(file)) begin
      if (lines > 0) fail($sformatf("%s/%s holds %0d items but counts.txt does not list it", folder, file, lines));
      return 0;
    end
    if (lines < 0) begin
      fail($sformatf("%s/%s is missing", folder, file));
      return 0;
    end
    if (lines != listed[file]) begin
      fail($sformatf("%s/%s holds %0d items, counts.txt says %0d", folder, file, lines, listed[file]));
      return 0;
    end
    if (lines > depth) begin
      fail($sformatf("%s/%s holds %0d items, the testbench takes %0d", folder, file, lines, depth));
      return 0;
    end
    return lines;
  endfunction

  function automatic void mark_starve_points(int lane);
    int first;
    int base;
    base = lane * WORD_DEPTH;
    first = 0;
    for (int i = 0; i < bs_in_total[lane]; i++) begin
      starve_point[base + i] = 1'b0;
      if (bs_in_mem[base + i][67]) begin
        starve_point[base + first + (i - first) / 2] = 1'b1;
        starve_point[base + i] = 1'b1;
        first = i + 1;
      end
    end
  endfunction

  function automatic void split_words(string line, ref string words [$]);
    int first;
    words.delete();
    first = -1;
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        if (first >= 0) words.push_back(line.substr(first, i - 1));
        first = -1;
      end else if (first < 0) begin
        first = i;
      end
    end
  endfunction

  function automatic void read_program(string folder);
    int handle;
    int line_count;
    int lane;
    int steps;
    int last [LANES];
    longint requests [LANES];
    string line;
    string words [$];
    for (int k = 0; k < LANES; k++) begin
      last[k] = -1;
      requests[k] = 0;
      program_at[k] = -1;
      program_pass[k] = 0;
      program_step[k] = 0;
      program_taken[k] = 0;
    end
    handle = $fopen({folder, "/program.txt"}, "r");
    line_count = 0;
    while ($fgets(line, handle) > 0) begin
      if (!data_line(line)) continue;
      split_words(line, words);
      steps = (words.size() - 2) / 2;
      if (words.size() % 2 != 0 || steps < 1 || steps > PROGRAM_STEPS) begin
        fail($sformatf("%s/program.txt: unreadable line %s", folder, line));
        continue;
      end
      lane = words[0].atoi();
      if (lane < 0 || lane >= LANES || words[1].atoi() < 1) begin
        fail($sformatf("%s/program.txt: no lane or no repeat in %s", folder, line));
        continue;
      end
      program_lane[line_count] = lane;
      program_times[line_count] = words[1].atoi();
      program_steps[line_count] = steps;
      program_next[line_count] = -1;
      for (int step = 0; step < steps; step++) begin
        program_word[line_count][step] = 32'(words[2 + 2 * step].atohex());
        program_count[line_count][step] = words[3 + 2 * step].atoi();
        if (program_count[line_count][step] < 1) fail($sformatf("%s/program.txt: count below 1 in %s", folder, line));
        requests[lane] += longint'(program_times[line_count]) * longint'(program_count[line_count][step]);
      end
      if (last[lane] < 0) program_at[lane] = line_count;
      else program_next[last[lane]] = line_count;
      last[lane] = line_count;
      line_count++;
    end
    $fclose(handle);
    for (int k = 0; k < LANES; k++) begin
      if (req_total[k] > 0) fail($sformatf("%s: lane %0d has a request file and a program", folder, k));
      if (requests[k] >= 64'h8000_0000) fail($sformatf("%s: lane %0d has %0d requests", folder, k, requests[k]));
      req_total[k] = int'(requests[k]);
    end
  endfunction

  function automatic logic [31:0] request_word(int lane);
    if (!program_case) return req_mem[lane * REQ_DEPTH + req_done[lane]];
    if (program_at[lane] < 0) return '0;
    return program_word[program_at[lane]][program_step[lane]];
  endfunction

  function automatic void program_advance(int lane);
    int line;
    line = program_at[lane];
    program_taken[lane]++;
    if (program_taken[lane] < program_count[line][program_step[lane]]) return;
    program_taken[lane] = 0;
    program_step[lane]++;
    if (program_step[lane] < program_steps[line]) return;
    program_step[lane] = 0;
    program_pass[lane]++;
    if (program_pass[lane] < program_times[line]) return;
    program_pass[lane] = 0;
    program_at[lane] = program_next[line];
  endfunction

  function automatic void read_preloads(string folder);
    int handle;
    int count;
    int lane;
    int row;
    logic [255:0] mask;
    logic [255:0] data;
    string line;
    handle = $fopen({folder, "/preload.txt"}, "r");
    count = 0;
    while ($fgets(line, handle) > 0) begin
      if (!data_line(line)) continue;
      if ($sscanf(line, "%d %d %h %h", lane, row, mask, data) != 4 || lane < 0 || lane >= LANES || row < 0 || row > 511) begin
        fail($sformatf("%s/preload.txt: unreadable line %s", folder, line));
        continue;
      end
      preload_lane[count] = lane;
      preload_row[count] = row;
      preload_mask[count] = mask;
      preload_data[count] = data;
      count++;
    end
    $fclose(handle);
  endfunction

  function automatic bit name_contains(string name, string part);
    for (int i = 0; i + part.len() <= name.len(); i++) begin
      if (name.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // The macro model that holds word w of row r in lane n, found by its instance path
  function automatic int cdf_macro(int lane, int row, int word);
    string part;
    part = $sformatf("gen_lane[%0d].u_lane.u_store.gen_bank[%0d].gen_word[%0d].u_cdf_sram.u_macro", lane, row % 2, word);
    for (int i = 0; i < sram_backdoor::enrolled; i++) begin
      if (name_contains(sram_backdoor::names[i], part)) return i;
    end
    fail($sformatf("no macro model enrolled as %s", part));
    return -1;
  endfunction

  function automatic void load_case(string name);
    string folder;
    string file;
    int base;
    case_name = name;
    folder = {cases_root, "/", name};
    read_counts(folder);

    ring_total = case_items(folder, "ring.hex", RING_DEPTH);
    if (ring_total > 0) $readmemh({folder, "/ring.hex"}, ring_mem, 0, ring_total - 1);
    ctx_in_total = case_items(folder, "ctx_in.hex", CTX_DEPTH);
    if (ctx_in_total > 0) $readmemh({folder, "/ctx_in.hex"}, ctx_in_mem, 0, ctx_in_total - 1);
    ctx_out_total = case_items(folder, "ctx_out.hex", CTX_DEPTH);
    if (ctx_out_total > 0) $readmemh({folder, "/ctx_out.hex"}, ctx_out_mem, 0, ctx_out_total - 1);

    for (int lane = 0; lane < LANES; lane++) begin
      file = $sformatf("lane%0d_req.hex", lane);
      base = lane * REQ_DEPTH;
      req_total[lane] = case_items(folder, file, REQ_DEPTH);
      if (req_total[lane] > 0) $readmemh({folder, "/", file}, req_mem, base, base + req_total[lane] - 1);
      file = $sformatf("lane%0d_rsp.hex", lane);
      rsp_total[lane] = case_items(folder, file, REQ_DEPTH);
      if (rsp_total[lane] > 0) $readmemh({folder, "/", file}, rsp_mem, base, base + rsp_total[lane] - 1);

      file = $sformatf("lane%0d_bsin.hex", lane);
      base = lane * WORD_DEPTH;
      bs_in_total[lane] = case_items(folder, file, WORD_DEPTH);
      if (bs_in_total[lane] > 0) $readmemh({folder, "/", file}, bs_in_mem, base, base + bs_in_total[lane] - 1);
      file = $sformatf("lane%0d_bsout.hex", lane);
      bs_out_total[lane] = case_items(folder, file, WORD_DEPTH);
      if (bs_out_total[lane] > 0) $readmemh({folder, "/", file}, bs_out_mem, base, base + bs_out_total[lane] - 1);
      mark_starve_points(lane);
    end

    // A program's requests are made as they are offered, and its case raises
    // the watchdog by its own budget.
    program_total = case_items(folder, "program.txt", PROGRAM_DEPTH);
    program_case = program_total > 0;
    if (program_case) read_program(folder);
    preload_total = case_items(folder, "preload.txt", PRELOAD_DEPTH);
    if (preload_total > 0) read_preloads(folder);
    clear_progress();
    if (program_case && cycle_limit < cycle + CASE_WATCHDOG + case_budget()) begin
      cycle_limit = cycle + CASE_WATCHDOG + case_budget();
    end
  endfunction

  function automatic void clear_progress();
    for (int lane = 0; lane < LANES; lane++) begin
      req_done[lane] = 0;
      bs_in_done[lane] = 0;
      rsp_done[lane] = 0;
      bs_out_done[lane] = 0;
      symbol_count[lane] = 0;
      pending_head[lane] = 0;
      pending_tail[lane] = 0;
      starve_mark[lane] = -1;
      starve_until[lane] = 0;
      next_offer[lane] = 0;
      tile_start_cycle[lane] = 0;
      update_tile[lane] = 1'b0;
      feed_limit[lane] = NO_FEED_LIMIT;
      refuse[lane] = 1'b0;
    end
    ctx_in_done = 0;
    ctx_out_done = 0;
    ctx_in_end_cycle = ctx_in_total == 0 ? cycle : 0;
    update_lane_fifo.delete();
    streaming_lane = -1;
    hold_lane = -1;
    case_start_cycle = cycle;
  endfunction

  // A second single-frame case joins the one loaded, on lanes that it leaves
  // idle. Its context follows in ctx_in, so its frame must come second.
  function automatic void join_case(string name);
    string folder;
    string file;
    int base;
    int beats;
    int requests;
    int results;
    int words_in;
    int words_out;
    folder = {cases_root, "/", name};
    read_counts(folder);
    if (case_items(folder, "ring.hex", RING_DEPTH) > 0 || case_items(folder, "program.txt", PROGRAM_DEPTH) > 0 ||
        case_items(folder, "preload.txt", PRELOAD_DEPTH) > 0 || program_case) begin
      fail($sformatf("case %s cannot join case %s: a ring setting, program or preload", name, case_name));
      return;
    end
    beats = case_items(folder, "ctx_in.hex", CTX_DEPTH - ctx_in_total);
    if (beats > 0) $readmemh({folder, "/ctx_in.hex"}, ctx_in_mem, ctx_in_total, ctx_in_total + beats - 1);
    ctx_in_total += beats;
    beats = case_items(folder, "ctx_out.hex", CTX_DEPTH - ctx_out_total);
    if (beats > 0) $readmemh({folder, "/ctx_out.hex"}, ctx_out_mem, ctx_out_total, ctx_out_total + beats - 1);
    ctx_out_total += beats;

    for (int lane = 0; lane < LANES; lane++) begin
      file = $sformatf("lane%0d_", lane);
      requests = case_items(folder, {file, "req.hex"}, REQ_DEPTH);
      results = case_items(folder, {file, "rsp.hex"}, REQ_DEPTH);
      words_in = case_items(folder, {file, "bsin.hex"}, WORD_DEPTH);
      words_out = case_items(folder, {file, "bsout.hex"}, WORD_DEPTH);
      if (requests == 0) continue;
      if (req_total[lane] > 0) begin
        fail($sformatf("lane %0d has requests in case %s and in case %s", lane, case_name, name));
        continue;
      end
      file = {folder, "/", file};
      base = lane * REQ_DEPTH;
      req_total[lane] = requests;
      $readmemh({file, "req.hex"}, req_mem, base, base + requests - 1);
      rsp_total[lane] = results;
      if (results > 0) $readmemh({file, "rsp.hex"}, rsp_mem, base, base + results - 1);
      base = lane * WORD_DEPTH;
      bs_in_total[lane] = words_in;
      if (words_in > 0) $readmemh({file, "bsin.hex"}, bs_in_mem, base, base + words_in - 1);
      bs_out_total[lane] = words_out;
      if (words_out > 0) $readmemh({file, "bsout.hex"}, bs_out_mem, base, base + words_out - 1);
      mark_starve_points(lane);
    end
    case_name = {case_name, "+", name};
    ctx_in_end_cycle = 0;
  endfunction

  // Above-row field 1000 + n of lane n, written and read back, or read alone.
  // The store keeps its fields through a core reset.
  function automatic logic [31:0] above_word(logic [2:0] mode, int lane);
    return {7'd0, mode, 13'(1000 + lane), 4'd0, above_value(lane)};
  endfunction

  function automatic logic [4:0] above_value(int lane);
    return 5'(7 * lane + 3);
  endfunction

  function automatic void load_above(bit write);
    case_name = write ? "above write and read" : "above read";
    ring_total = 0;
    ctx_in_total = 0;
    ctx_out_total = 0;
    program_case = 1'b0;
    preload_total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      req_mem[lane * REQ_DEPTH] = above_word(ABOVE_WRITE, lane);
      req_mem[lane * REQ_DEPTH + int'(write)] = above_word(ABOVE_READ, lane);
      req_total[lane] = write ? 2 : 1;
      rsp_mem[lane * REQ_DEPTH] = above_value(lane);
      rsp_total[lane] = 1;
      bs_in_total[lane] = 0;
      bs_out_total[lane] = 0;
    end
    clear_progress();
  endfunction

  function automatic bit case_complete();
    for (int lane = 0; lane < LANES; lane++) begin
      if (req_done[lane] != req_total[lane] || bs_in_done[lane] != bs_in_total[lane]) return 1'b0;
      if (rsp_done[lane] != rsp_total[lane] || bs_out_done[lane] != bs_out_total[lane]) return 1'b0;
    end
    return ctx_in_done == ctx_in_total && ctx_out_done == ctx_out_total;
  endfunction

  function automatic void report_progress(string reason);
    string text;
    text = "";
    for (int lane = 0; lane < LANES; lane++) begin
      text = {text, $sformatf(" lane %0d: req %0d/%0d bs_in %0d/%0d rsp %0d/%0d bs_out %0d/%0d;", lane,
                              req_done[lane], req_total[lane], bs_in_done[lane], bs_in_total[lane],
                              rsp_done[lane], rsp_total[lane], bs_out_done[lane], bs_out_total[lane])};
    end
    fail($sformatf("%s:%s ctx_in %0d/%0d ctx_out %0d/%0d", reason, text, ctx_in_done, ctx_in_total,
                   ctx_out_done, ctx_out_total));
  endfunction

  // request fields
  function automatic logic [2:0] word_mode(logic [31:0] word);
    return word[24:22];
  endfunction

  function automatic bit gives_result(int lane, logic [31:0] word);
    case (word_mode(word))
      DECODE_SYMBOL, ABOVE_READ: return 1'b1;
      DECODE_BOOL: return !(lane_vp9[lane] && word[5]);
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit symbol_class(logic [31:0] word);
    return word_mode(word) <= ENCODE_BOOL;
  endfunction

  // monitor: transfers and expected outputs at each rising clk edge
  always @(posedge clk) begin
    cycle++;
    core_window = !core_history[1] && !core_history[2];
    if (core_window) begin
      core_reset_seen = 1'b1;
      check_reset_transfers();
    end else begin
      reset_reported = 1'b0;
    end
    if (core_reset_seen) monitor_core();
    core_history = {core_history[1:0], rst_n};
    if (cycle > cycle_limit && !stopping) begin
      report_progress($sformatf("watchdog: %0d cycles", cycle_limit));
      stopping = 1'b1;
      $finish;
    end
  end

  // No port of the core domain may complete a transfer at the edges e+3 to f+1
  // of a core reset that is first sampled low at edge e and high at edge f.
  function automatic void check_reset_transfers();
    for (int lane = 0; lane < LANES; lane++) begin
      if (req_valid[lane] && req_ready[lane]) fail($sformatf("lane %0d: request transfer while the core is in reset", lane));
      if (rsp_valid[lane] && rsp_ready[lane]) fail($sformatf("lane %0d: result transfer while the core is in reset", lane));
      if (bs_in_valid[lane] && bs_in_ready[lane]) fail($sformatf("lane %0d: bs_in transfer while the core is in reset", lane));
      if (bs_out_valid[lane] && bs_out_ready[lane]) fail($sformatf("lane %0d: bs_out transfer while the core is in reset", lane));
    end
    if (ctx_in_valid && ctx_in_ready) fail("ctx_in transfer while the core is in reset");
    if (ctx_out_valid && ctx_out_ready) fail("ctx_out transfer while the core is in reset");
  endfunction

  function automatic void accept_request(int lane);
    logic [31:0] word;
    int slot;
    word = request_word(lane);
    if (word_mode(word) == TILE_START) begin
      lane_vp9[lane] = applied_config[0];
      tile_start_cycle[lane] = cycle;
      update_tile[lane] = word[1];
    end
    if (word_mode(word) == TILE_END && update_tile[lane]) begin
      update_lane_fifo.push_back(lane);
      update_tile[lane] = 1'b0;
    end
    if (symbol_class(word) && symbol_count[lane] < REQ_DEPTH) begin
      symbol_cycle[lane * REQ_DEPTH + symbol_count[lane]] = cycle;
      symbol_count[lane]++;
    end
    if (gives_result(lane, word)) begin
      if (pending_tail[lane] - pending_head[lane] >= PENDING_DEPTH) begin
        fail($sformatf("lane %0d has more than %0d results outstanding", lane, PENDING_DEPTH));
      end else begin
        slot = pending_tail[lane] % PENDING_DEPTH;
        pending_cycle[lane][slot] = cycle;
        pending_decode[lane][slot] = word_mode(word) != ABOVE_READ && req_done[lane] < paced_from;
        pending_tag[lane][slot] = paired ? pair_tag(word) : -1;
        pending_tail[lane]++;
      end
    end
    if (paired && symbol_class(word)) pace_pair(word);
    if (spaced && req_done[lane] >= paced_from) begin
      next_offer[lane] = cycle + longint'(pace_gap) - 1;
      pace_gap = pace_gap == 6 ? 3 : pace_gap + 1;
    end
    if (program_case) program_advance(lane);
    req_done[lane]++;
  endfunction

  function automatic int pair_tag(logic [31:0] word);
    if (word_mode(word) != DECODE_BOOL) return 0;
    return 1 + 2 * (pair_gap - 3) + int'(word[13] == pair_bank);
  endfunction

  // The bool must be taken exactly pair_gap cycles after its symbol, or the run
  // measures something else.
  function automatic void pace_pair(logic [31:0] word);
    if (word_mode(word) == DECODE_BOOL) begin
      if (cycle - pair_cycle != longint'(pair_gap)) begin
        fail($sformatf("bool taken %0d cycles after its symbol, the run places it at %0d", cycle - pair_cycle, pair_gap));
      end
      pair_gap = pair_gap == 6 ? 3 : pair_gap + 1;
    end else begin
      pair_bank = word[13];
    end
    pair_cycle = cycle;
  endfunction

  function automatic void take_result(int lane, logic [4:0] symbol);
    int slot;
    int latency;
    int index;
    index = rsp_done[lane];
    if (index >= rsp_total[lane]) begin
      fail($sformatf("lane %0d rsp %0d: got %02h, the case expects no more results", lane, index, symbol));
    end else if (symbol !== rsp_mem[lane * REQ_DEPTH + index]) begin
      fail($sformatf("lane %0d rsp %0d: got %02h, expected %02h", lane, index, symbol,
                     rsp_mem[lane * REQ_DEPTH + index]));
    end
    rsp_done[lane]++;
    if (pending_tail[lane] == pending_head[lane]) begin
      fail($sformatf("lane %0d rsp %0d: result with no request outstanding", lane, index));
      return;
    end
    slot = pending_head[lane] % PENDING_DEPTH;
    pending_head[lane]++;
    latency = int'(cycle - pending_cycle[lane][slot]);
    if (measure_latency && pending_decode[lane][slot]) begin
      latency_samples++;
      if (latency > latency_worst) latency_worst = latency;
    end
    if (paired && pending_tag[lane][slot] >= 0) begin
      pair_samples[pending_tag[lane][slot]]++;
      if (latency > pair_worst[pending_tag[lane][slot]]) pair_worst[pending_tag[lane][slot]] = latency;
    end
    if (spaced && req_done[lane] < paced_from) begin
      next_offer[lane] = cycle + longint'(spacing_gap);
      spacing_gap = (spacing_gap + 1) % 8;
    end
  endfunction

  function automatic void take_bs_out(int lane, logic [67:0] word);
    int index;
    index = bs_out_done[lane];
    if (index >= bs_out_total[lane]) begin
      fail($sformatf("lane %0d bs_out %0d: got %017h, the case expects no more words", lane, index, word));
    end else if (word !== bs_out_mem[lane * WORD_DEPTH + index]) begin
      fail($sformatf("lane %0d bs_out %0d: got %017h, expected %017h", lane, index, word,
                     bs_out_mem[lane * WORD_DEPTH + index]));
    end
    bs_out_done[lane]++;
  endfunction

  function automatic void take_ctx_out(logic [128:0] beat);
    int index;
    index = ctx_out_done;
    if (index % CONTEXT_BEATS == 0) begin
      streaming_lane = update_lane_fifo.size() > 0 ? update_lane_fifo.pop_front() : -1;
    end
    if (index >= ctx_out_total) begin
      fail($sformatf("ctx_out %0d: got %033h, the case expects no more beats", index, beat));
    end else if (beat !== ctx_out_mem[index]) begin
      fail($sformatf("ctx_out %0d: got %033h, expected %033h", index, beat, ctx_out_mem[index]));
    end
    ctx_out_done++;
  endfunction

  function automatic void monitor_core();
    logic [67:0] word;
    logic [128:0] beat;
    logic [4:0] symbol;
    bit settled;
    settled = &core_history && rst_n;

    for (int lane = 0; lane < LANES; lane++) begin
      // inputs
      if (core_window && !reset_reported && (req_ready[lane] || bs_in_ready[lane])) begin
        fail($sformatf("lane %0d: req_ready %b bs_in_ready %b while in reset", lane, req_ready[lane],
                       bs_in_ready[lane]));
        reset_reported = 1'b1;
      end
      if (refuse[lane] && !refuse_reported[lane] && (req_ready[lane] || bs_in_ready[lane])) begin
        fail($sformatf("lane %0d: req_ready %b bs_in_ready %b while disabled", lane, req_ready[lane],
                       bs_in_ready[lane]));
        refuse_reported[lane] = 1'b1;
      end
      if (req_valid[lane] && req_ready[lane]) begin
        req_taken[lane] = 1'b1;
        if (!core_window) accept_request(lane);
      end
      if (bs_in_valid[lane] && bs_in_ready[lane]) begin
        bs_in_taken[lane] = 1'b1;
        if (!core_window) bs_in_done[lane]++;
      end

      // outputs
      symbol = rsp_symbol[5*lane +: 5];
      word = {bs_out_last[lane], bs_out_bytes[3*lane +: 3], bs_out_data[64*lane +: 64]};
      if (core_window && !reset_reported && (rsp_valid[lane] || bs_out_valid[lane])) begin
        fail($sformatf("lane %0d: rsp_valid %b bs_out_valid %b while in reset", lane, rsp_valid[lane],
                       bs_out_valid[lane]));
        reset_reported = 1'b1;
      end
      if (settled && rsp_stalled[lane] && (!rsp_valid[lane] || symbol !== rsp_stalled_symbol[lane])) begin
        fail($sformatf("lane %0d: rsp changed before its transfer (valid %b symbol %02h, was %02h)", lane,
                       rsp_valid[lane], symbol, rsp_stalled_symbol[lane]));
      end
      if (settled && bs_out_stalled[lane] && (!bs_out_valid[lane] || word !== bs_out_stalled_word[lane])) begin
        fail($sformatf("lane %0d: bs_out changed before its transfer (valid %b word %017h, was %017h)", lane,
                       bs_out_valid[lane], word, bs_out_stalled_word[lane]));
      end
      rsp_stalled[lane] = rsp_valid[lane] && !rsp_ready[lane];
      rsp_stalled_symbol[lane] = symbol;
      bs_out_stalled[lane] = bs_out_valid[lane] && !bs_out_ready[lane];
      bs_out_stalled_word[lane] = word;
      if (!core_window && rsp_valid[lane] && rsp_ready[lane]) take_result(lane, symbol);
      if (!core_window && bs_out_valid[lane] && bs_out_ready[lane]) take_bs_out(lane, word);
    end

    if (core_window && !reset_reported && (ctx_in_ready || ctx_out_valid)) begin
      fail($sformatf("ctx_in_ready %b ctx_out_valid %b while in reset", ctx_in_ready, ctx_out_valid));
      reset_reported = 1'b1;
    end
    if (ctx_in_valid && ctx_in_ready) begin
      ctx_in_taken = 1'b1;
      if (!core_window) begin
        ctx_in_done++;
        if (ctx_in_done == ctx_in_total) ctx_in_end_cycle = cycle;
      end
    end
    beat = {ctx_out_last, ctx_out_data};
    if (settled && ctx_out_stalled && (!ctx_out_valid || beat !== ctx_out_stalled_beat)) begin
      fail($sformatf("ctx_out changed before its transfer (valid %b beat %033h, was %033h)", ctx_out_valid,
                     beat, ctx_out_stalled_beat));
    end
    ctx_out_stalled = ctx_out_valid && !ctx_out_ready;
    ctx_out_stalled_beat = beat;
    if (!core_window && ctx_out_valid && ctx_out_ready) take_ctx_out(beat);
  endfunction

  // drivers: new input values after each falling clk edge
  function automatic bit may_offer_request(int lane);
    logic [31:0] word;
    if (req_done[lane] >= req_total[lane] || req_done[lane] >= feed_limit[lane]) return 1'b0;
    if (lane == hold_lane && req_done[lane] >= hold_index) begin
      if (hold_release_cycle == 0) begin
        if (req_done[hold_after_lane] == req_total[hold_after_lane] &&
            rsp_done[hold_after_lane] == rsp_total[hold_after_lane] &&
            bs_in_done[hold_after_lane] == bs_in_total[hold_after_lane] &&
            bs_out_done[hold_after_lane] == bs_out_total[hold_after_lane]) begin
          hold_release_cycle = cycle + 600;
        end
        return 1'b0;
      end
      if (cycle < hold_release_cycle) return 1'b0;
    end
    if (paired) begin
      word = request_word(lane);
      if (word_mode(word) == DECODE_BOOL) return cycle >= pair_cycle + longint'(pair_gap) - 1;
      if (symbol_class(word)) begin
        if (pending_tail[lane] != pending_head[lane] || cycle < pair_cycle + PAIR_QUIET) return 1'b0;
        if (ctx_in_done != ctx_in_total || cycle < ctx_in_end_cycle + 700 || cycle < tile_start_cycle[lane] + 700) begin
          return 1'b0;
        end
      end
    end else if (spaced && req_done[lane] >= paced_from) begin
      if (cycle < next_offer[lane]) return 1'b0;
    end else if (spaced) begin
      word = request_word(lane);
      if (pending_tail[lane] != pending_head[lane] || cycle < next_offer[lane]) return 1'b0;
      if (gives_result(lane, word) && word_mode(word) != ABOVE_READ) begin
        if (ctx_in_done != ctx_in_total || cycle < ctx_in_end_cycle + 700 || cycle < tile_start_cycle[lane] + 700) begin
          return 1'b0;
        end
      end
    end
    return chance(valid_pct);
  endfunction

  function automatic bit may_offer_bs_in(int lane);
    int index;
    index = bs_in_done[lane];
    if (index >= bs_in_total[lane]) return 1'b0;
    if (starve_on && starve_point[lane * WORD_DEPTH + index] && starve_mark[lane] != index) begin
      starve_mark[lane] = index;
      starve_until[lane] = cycle + longint'(STARVE_CYCLES);
    end
    if (cycle < starve_until[lane]) return 1'b0;
    return chance(valid_pct);
  endfunction

  always @(negedge clk) begin
    logic [31:0] word;
    logic [67:0] bits;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!traffic_on || !req_valid[lane] || req_taken[lane]) begin
        req_valid[lane] = 1'b0;
        if (traffic_on && may_offer_request(lane)) begin
          word = request_word(lane);
          req_valid[lane] = 1'b1;
        end else begin
          word = valid_pct < 100 ? $urandom : request_word(lane);
        end
        req_mode[3*lane +: 3] = word[24:22];
        req_addr[13*lane +: 13] = word[21:9];
        req_size[4*lane +: 4] = word[8:5];
        req_symbol[5*lane +: 5] = word[4:0];
      end
      req_taken[lane] = 1'b0;

      if (!traffic_on || !bs_in_valid[lane] || bs_in_taken[lane]) begin
        bs_in_valid[lane] = 1'b0;
        if (traffic_on && may_offer_bs_in(lane)) begin
          bits = bs_in_mem[lane * WORD_DEPTH + bs_in_done[lane]];
          bs_in_valid[lane] = 1'b1;
        end else begin
          bits = valid_pct < 100 ? 68'({$urandom, $urandom, $urandom}) : '0;
        end
        bs_in_last[lane] = bits[67];
        bs_in_bytes[3*lane +: 3] = bits[66:64];
        bs_in_data[64*lane +: 64] = bits[63:0];
      end
      bs_in_taken[lane] = 1'b0;

      rsp_ready[lane] = chance(ready_pct) && !hold_results[lane];
      bs_out_ready[lane] = chance(ready_pct) && !hold_words[lane];
    end

    if (!traffic_on || !ctx_in_valid || ctx_in_taken) begin
      ctx_in_valid = 1'b0;
      if (traffic_on && ctx_in_done < ctx_in_total && chance(valid_pct)) begin
        ctx_in_data = ctx_in_mem[ctx_in_done];
        ctx_in_valid = 1'b1;
      end else begin
        ctx_in_data = valid_pct < 100 ? {$urandom, $urandom, $urandom, $urandom} : '0;
      end
    end
    ctx_in_taken = 1'b0;
    ctx_out_ready = chance(ready_pct);
  end

  // A ready must not follow its own valid within a cycle, so each valid is flipped
  // for a picosecond between edges and the ready compared.
  always @(negedge clk) begin
    bit held;
    if (probe_on && core_reset_seen && cycle % 5 == 0) begin
      #(period_ns / 4.0);
      for (int lane = 0; lane < LANES; lane++) begin
        held = req_ready[lane];
        req_valid[lane] = ~req_valid[lane];
        #0.001;
        if (req_ready[lane] !== held) fail($sformatf("lane %0d: req_ready follows req_valid combinationally", lane));
        req_valid[lane] = ~req_valid[lane];
        #0.001;
        held = bs_in_ready[lane];
        bs_in_valid[lane] = ~bs_in_valid[lane];
        #0.001;
        if (bs_in_ready[lane] !== held) fail($sformatf("lane %0d: bs_in_ready follows bs_in_valid combinationally", lane));
        bs_in_valid[lane] = ~bs_in_valid[lane];
        #0.001;
      end
      held = ctx_in_ready;
      ctx_in_valid = ~ctx_in_valid;
      #0.001;
      if (ctx_in_ready !== held) fail("ctx_in_ready follows ctx_in_valid combinationally");
      ctx_in_valid = ~ctx_in_valid;
    end
  end

  // ring: the chain model checks ring_out at every rising ring_clk edge
  always @(posedge ring_clk) begin
    bit entering;
    entering = !ring_history[1] && ring_history[2];
    if (!ring_history[1] && !ring_history[2] && ring_out !== 8'h00) begin
      fail($sformatf("ring_out %02h while the ring is in reset", ring_out));
    end else if (ring_reset_seen && !entering && ring_out !== chain[CHAIN-1]) begin
      fail($sformatf("ring_out %02h, expected %02h", ring_out, chain[CHAIN-1]));
    end
    if (!ring_history[1]) begin
      for (int k = 0; k < CHAIN; k++) chain[k] = 8'h00;
      ring_reset_seen = 1'b1;
    end else if (ring_shift) begin
      for (int k = CHAIN - 1; k > 0; k--) chain[k] = chain[k - 1];
      chain[0] = ring_in;
    end
    ring_history = {ring_history[1:0], ring_rst_n};
  end

  // Ring inputs change at falling ring_clk edges, set up by the plan at rising
  // edges. A byte is shifted in for each cycle that ring_shift is high, and ring_in
  // carries noise otherwise.
  config_t ring_bytes;
  int ring_shift_count;
  int ring_reset_count;
  bit ring_update_request;

  always @(negedge ring_clk) begin
    ring_rst_n = ring_reset_count == 0;
    if (ring_reset_count > 0) ring_reset_count--;
    ring_update = ring_update_request;
    ring_update_request = 1'b0;
    ring_shift = ring_shift_count > 0;
    ring_in = 8'($urandom);
    if (ring_shift) begin
      ring_shift_count--;
      ring_in = ring_bytes[8*ring_shift_count +: 8];
    end
  end

  task automatic ring_shift_config(config_t config_bytes, int count);
    ring_bytes = config_bytes;
    ring_shift_count = count;
    do @(posedge ring_clk); while (ring_shift_count > 0);
  endtask

  task automatic ring_pulse_update();
    ring_update_request = 1'b1;
    @(negedge ring_clk);
    @(posedge ring_clk);
  endtask

  // The copy comes within 16 ring cycles of ring_update, and the core takes it
  // a few core cycles after the request rises.
  localparam int RING_SETTLE_CYCLES = 24;

  task automatic ring_program(config_t config_bytes);
    ring_shift_config(config_bytes, CHAIN);
    ring_pulse_update();
    repeat (RING_SETTLE_CYCLES) @(posedge ring_clk);
    committed_config = config_bytes;
    committed_valid = 1'b1;
    applied_config = config_bytes;
  endtask

  function automatic config_t case_config();
    config_t config_bytes;
    config_bytes = chain_bytes();
    for (int i = 0; i < ring_total; i++) config_bytes = {config_bytes[8*CHAIN-9:0], ring_mem[i]};
    return config_bytes;
  endfunction

  function automatic config_t chain_bytes();
    config_t config_bytes;
    for (int k = 0; k < CHAIN; k++) config_bytes[8*k +: 8] = chain[k];
    return config_bytes;
  endfunction

  // resets
  task automatic core_reset_assert();
    step();
    traffic_on = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release(int cycles);
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    for (int lane = 0; lane < LANES; lane++) begin
      pending_head[lane] = pending_tail[lane];
      refuse[lane] = 1'b0;
    end
    applied_config = committed_valid ? committed_config : default_config();
  endtask

  // The bench abandons the case in flight. Outputs are still compared until the
  // reset has reached the logic, and a case started meanwhile is offered while the
  // reset is held, so that its first transfer can come in the first cycle after it.
  task automatic core_reset(int cycles, string next_case);
    core_reset_assert();
    step(3);
    if (next_case != "") begin
      load_case(next_case);
      traffic_on = 1'b1;
    end
    core_reset_release(cycles - 2);
  endtask

  // A core reset that lands while every port transfers. Edges e, e+1 and e+2 may
  // still take the transfers on offer, and the next case is offered from the
  // edge after, so that it waits in the reset window for the first cycle after.
  task automatic core_reset_live(int cycles, string next_case);
    @(negedge clk);
    rst_n = 1'b0;
    step(3);
    traffic_on = 1'b0;
    step();
    if (next_case != "") begin
      load_case(next_case);
      traffic_on = 1'b1;
    end
    core_reset_release(cycles - 3);
  endtask

  // The core ignores the ring's request for 63 cycles after its reset ends, so a
  // committed disable reaches an idle lane no earlier than the 63rd cycle after
  // that, and within 16 ring cycles. Edge f is the first to sample rst_n high, and
  // the reset ends at edge f+1.
  localparam int SETTLE_CYCLES = 63;

  task automatic config_window(int lane);
    longint reset_end;
    longint limit;
    reset_end = release_cycle + 2;
    limit = longint'(16.0 * RING_PERIOD_NS / period_ns) + 4;
    while (cycle < reset_end + SETTLE_CYCLES - 1) begin
      step();
      if (cycle > reset_end && !req_ready[lane]) begin
        fail($sformatf("lane %0d disabled %0d cycles after the core reset ended, before the %0d-cycle wait for the ring",
                       lane, cycle - reset_end, SETTLE_CYCLES));
        return;
      end
    end
    while (req_ready[lane]) begin
      if (cycle - reset_end >= limit) begin
        fail($sformatf("lane %0d still enabled %0d cycles after the core reset: the committed configuration was not applied again",
                       lane, cycle - reset_end));
        return;
      end
      step();
    end
  endtask

  // One ring cycle per iteration, the reset low from cycle reset_at on. Shifts
  // offered while the ring is in reset must not enter the chain, which the model
  // checks through ring_out. The plan's next ring input lands in the first cycle
  // after the reset pipeline has let go.
  task automatic ring_reset(int reset_at, int update_at, bit shift_inside);
    for (int j = 0; j < reset_at + RING_RESET_CYCLES + 2 || j <= update_at; j++) begin
      if (j == reset_at) ring_reset_count = RING_RESET_CYCLES;
      if (j == update_at) ring_update_request = 1'b1;
      if (shift_inside && j >= reset_at + 2 && j <= reset_at + RING_RESET_CYCLES) begin
        ring_bytes = {ring_bytes[8*CHAIN-9:0], 8'($urandom)};
        ring_shift_count = 1;
      end
      @(posedge ring_clk);
    end
    committed_valid = 1'b0;
  endtask

  // Configuration checks with every lane idle, so that req_ready shows the
  // applied lane enables
  task automatic expect_enables(logic [LANES-1:0] enables, string when);
    if (req_ready !== enables) fail($sformatf("lane enables %b %s, expected %b", req_ready, when, enables));
  endtask

  // The core keeps its defaults while it ignores the ring after its reset, and
  // then applies the committed configuration within 16 ring cycles of the reset end.
  task automatic config_after_core_reset(logic [LANES-1:0] enables);
    longint reset_end;
    longint limit;
    reset_end = release_cycle + 2;
    limit = longint'(16.0 * RING_PERIOD_NS / period_ns) + 4;
    while (cycle < reset_end + SETTLE_CYCLES - 1) begin
      step();
      if (cycle > reset_end && req_ready !== '1) begin
        expect_enables('1, $sformatf("%0d cycles after the core reset, inside the wait for the ring", cycle - reset_end));
        return;
      end
    end
    while (req_ready !== enables) begin
      if (cycle - reset_end >= limit) begin
        expect_enables(enables, $sformatf("%0d cycles after the core reset", cycle - reset_end));
        return;
      end
      step();
    end
    step(RING_SETTLE_CYCLES);
    expect_enables(enables, "after the configuration was applied again");
  endtask

  function automatic config_t other_config();
    return applied_config == without_lane(1) ? without_lane(2) : without_lane(1);
  endfunction

  // Core reset asserted offset core cycles after the ring edge that samples
  // ring_update. The committed configuration is applied again after it.
  task automatic core_reset_in_transfer(int offset);
    config_t next;
    longint update_cycle;
    next = other_config();
    ring_shift_config(next, CHAIN);
    ring_pulse_update();
    update_cycle = cycle;
    while (cycle < update_cycle + offset) step();
    committed_config = next;
    committed_valid = 1'b1;
    core_reset(CORE_RESET_CYCLES, "");
    config_after_core_reset(next[8 +: LANES]);
  endtask

  // Ring reset first sampled low at ring edge e, with ring_update sampled at edge
  // u, lead = e - u. The update raises the request one ring cycle after its copy,
  // at u + 2, unless the reset takes the ring at e + 2 before that, or the update
  // lands in the reset and is ignored. The core keeps whichever configuration it
  // applied last. An update after the reset commits the cleared chain.
  task automatic ring_reset_in_transfer(int lead);
    config_t next;
    config_t expected;
    int update_edge;
    int reset_edge;
    // the cleared chain, applied last time, would hide an update taken in reset
    if (applied_config == '0) ring_program(without_lane(1));
    next = other_config();
    ring_shift_config(next, CHAIN);
    update_edge = lead < 0 ? -lead : 0;
    reset_edge = lead < 0 ? 0 : lead;
    ring_reset(reset_edge, update_edge, 1'b0);
    if (update_edge > reset_edge + RING_RESET_CYCLES + 1) expected = '0;
    else if (lead > 0) expected = next;
    else expected = applied_config;
    repeat (RING_SETTLE_CYCLES) @(posedge ring_clk);
    step();
    expect_enables(expected[8 +: LANES], $sformatf("after a ring reset %0d ring cycles from the update", lead));
    applied_config = expected;
  endtask

  // A configuration committed while the core is in reset, and the chain then
  // shifted on without a commit. The ring's request of the configuration
  // committed before goes unanswered until the core's wait after the reset
  // has passed, so the update is served after that handshake. The core must
  // end up with the chain as it stood at ring_update.
  localparam int UPDATE_RESET_CYCLES = 3200;
  localparam int UPDATE_AT_CYCLE = 60;
  localparam int UPDATE_SHIFT_RING_CYCLES = 17;
  localparam int UPDATE_QUIET_RING_CYCLES = 800;
  localparam int TAKE_CYCLES = 400;

  task automatic core_reset_update(config_t update, bit twice);
    config_t next;
    longint reset_cycle;
    longint offer_cycle;
    realtime quiet_end;
    logic [LANES-1:0] missing;
    next = lanes_config(8'hff);
    core_reset_assert();
    reset_cycle = cycle;
    step(UPDATE_AT_CYCLE);
    ring_shift_config(update, CHAIN);
    ring_pulse_update();
    if (twice) begin
      @(posedge ring_clk);
      ring_pulse_update();
    end
    committed_config = update;
    committed_valid = 1'b1;

    // the next configuration's tile setups and enables, its mode byte never shifted
    repeat (UPDATE_SHIFT_RING_CYCLES - 1) @(posedge ring_clk);
    ring_shift_config(next >> 8, CHAIN - 1);
    quiet_end = $realtime + UPDATE_QUIET_RING_CYCLES * RING_PERIOD_NS;
    step();
    core_reset_release(int'(reset_cycle + UPDATE_RESET_CYCLES + 1 - cycle));

    // the core's wait for the ring and 16 ring cycles more
    offer_cycle = release_cycle + 2 + SETTLE_CYCLES + longint'(16.0 * RING_PERIOD_NS / period_ns);
    while (cycle < offer_cycle) step();
    load_above(1'b0);
    for (int lane = 0; lane < LANES; lane++) begin
      refuse[lane] = !update[8 + lane];
      refuse_reported[lane] = 1'b0;
    end
    traffic_on = 1'b1;
    step(TAKE_CYCLES);
    missing = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (update[8 + lane] && req_done[lane] < req_total[lane]) missing[lane] = 1'b1;
      refuse[lane] = 1'b0;
    end
    $display("core reset of %0d cycles, ring_updates in it %0d, reads offered %0d cycles after it",
             release_cycle - reset_cycle, twice ? 2 : 1, offer_cycle - release_cycle - 2);
    if (missing != '0) fail($sformatf("lanes %b took no above-row read in %0d cycles", missing, TAKE_CYCLES));

    // Every lane is enabled once the ring has been quiet long enough, so that
    // a lane that refused its read returns it.
    while ($realtime < quiet_end) step();
    ring_program(default_config());
    finish_case();
  endtask

  // case replay
  function automatic longint case_budget();
    longint longest;
    longint items;
    longest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      items = longint'(req_total[lane] + bs_in_total[lane]);
      if (longest < items) longest = items;
    end
    // generous: a VP9 frame-end merge takes tens of cycles a beat
    items = longint'(ctx_in_total + ctx_out_total);
    // A program holds count-only bools, which a lane takes every third cycle,
    // so five cycles a request leave room for the gaps of a shaped run.
    if (program_case) return 50000 + 5 * longest + 48 * items;
    longest = 50000 + 12 * longest + 48 * items;
    if (valid_pct < 100 || ready_pct < 100) longest = 4 * longest;
    return longest;
  endfunction

  function automatic bit overdue(string what);
    if (cycle - case_start_cycle <= case_budget()) return 1'b0;
    report_progress($sformatf("%s after %0d cycles", what, case_budget()));
    stopping = 1'b1;
    $finish;
    return 1'b1;
  endfunction

  task automatic start_case(string name, bit configure);
    load_case(name);
    if (configure && ring_total > 0) ring_program(case_config());
    else if (configure && applied_config != default_config()) ring_program(default_config());
    case_start_cycle = cycle;
    step();
    traffic_on = 1'b1;
  endtask

  // Extra outputs and a frame that never ends show after the last expected item.
  task automatic finish_case();
    int saved_ready;
    while (!case_complete()) begin
      step();
      if (overdue($sformatf("case %s not finished", case_name))) return;
    end
    traffic_on = 1'b0;
    saved_ready = ready_pct;
    ready_pct = 100;
    step(64);
    ready_pct = saved_ready;
    if (!ctx_in_ready) fail("ctx_in_ready low after the case: the engine has not returned to its empty state");
    $display("case %s done in %0d cycles", case_name, cycle - case_start_cycle);
  endtask

  // Each lane takes its tile start alone. Once the frame context is in and
  // every tile-start load has had time to finish (512 rows, or twice that for
  // a lane that joins a load under way), the preloaded rows are merged into
  // the idle macros, and the lanes go on. A backdoor that came before the load
  // ended would be cleared by it, and the merged context would not match.
  localparam int LOAD_SETTLE_CYCLES = 1200;

  task automatic backdoor_preload();
    longint settled;
    int macro;
    bit started;
    if (preload_total == 0) begin
      fail($sformatf("case %s has no preload.txt", case_name));
      return;
    end
    for (int lane = 0; lane < LANES; lane++) feed_limit[lane] = 1;
    do begin
      step();
      if (overdue("a tile start or the frame context never went in")) return;
      started = ctx_in_done == ctx_in_total;
      for (int lane = 0; lane < LANES; lane++) begin
        if (req_total[lane] > 0 && req_done[lane] < 1) started = 1'b0;
      end
    end while (!started);
    settled = ctx_in_end_cycle;
    for (int lane = 0; lane < LANES; lane++) begin
      if (req_total[lane] > 0 && tile_start_cycle[lane] > settled) settled = tile_start_cycle[lane];
    end
    settled += LOAD_SETTLE_CYCLES;
    while (cycle < settled) step();

    for (int k = 0; k < preload_total; k++) begin
      for (int word = 0; word < 4; word++) begin
        macro = cdf_macro(preload_lane[k], preload_row[k], word);
        if (macro < 0) return;
        sram_backdoor::write_addr[macro] = 8'(preload_row[k] / 2);
        sram_backdoor::write_mask[macro] = preload_mask[k][64*word +: 64];
        sram_backdoor::write_data[macro] = preload_data[k][64*word +: 64];
        sram_backdoor::write[macro] = 1'b1;
      end
    end
    step(2);
    for (int i = 0; i < sram_backdoor::MACROS; i++) sram_backdoor::write[i] = 1'b0;
    step(2);
    for (int lane = 0; lane < LANES; lane++) feed_limit[lane] = NO_FEED_LIMIT;
  endtask

  // A disabled lane is offered its next request and must leave it. The other
  // lanes must go ahead meanwhile.
  task automatic refuse_window(int lane);
    refuse[lane] = 1'b1;
    refuse_reported[lane] = 1'b0;
    feed_limit[lane] = NO_FEED_LIMIT;
    clock_expect[lane] = CLOCK_STOPPED;
    step(REFUSE_CYCLES);
    clock_expect[lane] = CLOCK_ANY;
    refuse[lane] = 1'b0;
    if (req_done[lane] < req_total[lane] && !req_valid[lane]) fail($sformatf("lane %0d: no request offered while disabled", lane));
    for (int other = 0; other < LANES; other++) begin
      if (other != lane && req_total[other] > 0 && req_done[other] == 0) begin
        fail($sformatf("lane %0d took no request while lane %0d was disabled", other, lane));
      end
    end
  endtask

  // figures
  function automatic void workload_figure();
    longint window_start;
    longint window_end;
    longint symbols;
    int quarter;
    window_start = 0;
    window_end = cycle;
    for (int lane = 0; lane < LANES; lane++) begin
      if (symbol_count[lane] == 0) continue;
      quarter = symbol_count[lane] / 4;
      if (symbol_cycle[lane * REQ_DEPTH + quarter] > window_start) window_start = symbol_cycle[lane * REQ_DEPTH + quarter];
      if (symbol_cycle[lane * REQ_DEPTH + 3 * quarter] < window_end) window_end = symbol_cycle[lane * REQ_DEPTH + 3 * quarter];
    end
    if (window_end <= window_start) begin
      fail("workload: the lanes never coded at the same time");
      return;
    end
    symbols = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < symbol_count[lane]; i++) begin
        if (symbol_cycle[lane * REQ_DEPTH + i] >= window_start && symbol_cycle[lane * REQ_DEPTH + i] < window_end) symbols++;
      end
    end
    $display("steady state from cycle %0d to %0d: %0d symbols", window_start, window_end, symbols);
    $display("FIGURE symbols_per_kcycle %0d", (symbols * 1000) / (window_end - window_start));
  endfunction

  // The lone symbols are uncontended and held to the latency limit. The bools
  // wait behind their symbols, where the specification bounds no latency, so
  // their latencies are only reported.
  function automatic void bool_timing_report();
    string text;
    if (pair_samples[0] == 0) fail("bool_timing: no lone symbol was measured");
    else if (pair_worst[0] > LATENCY_LIMIT) begin
      fail($sformatf("bool_timing: lone symbol latency %0d cycles, the specification's limit is %0d", pair_worst[0], LATENCY_LIMIT));
    end
    text = "";
    for (int gap = 3; gap <= 6; gap++) begin
      for (int same = 1; same >= 0; same--) begin
        if (pair_samples[1 + 2 * (gap - 3) + same] == 0) fail($sformatf("bool_timing: no bool at gap %0d measured", gap));
        text = {text, $sformatf(" %0d", pair_worst[1 + 2 * (gap - 3) + same])};
      end
    end
    $display("bool_timing: lone symbols %0d cycles; bools at gaps 3 to 6, same bank then other bank:%s", pair_worst[0], text);
  endfunction

  function automatic void latency_figure();
    if (latency_samples == 0) begin
      fail("no decode latency was measured");
      return;
    end
    $display("%0d decodes measured", latency_samples);
    $display("FIGURE decode_latency_cycles %0d", latency_worst);
    if (latency_worst > LATENCY_LIMIT) begin
      fail($sformatf("decode latency %0d cycles, the specification's limit is %0d", latency_worst, LATENCY_LIMIT));
    end
  endfunction

  function automatic bit at_point(int point);
    case (point)
      AT_CONTEXT_LOAD: return ctx_in_done >= CONTEXT_BEATS / 2 && ctx_in_valid && ctx_in_ready;
      AT_CODING: return bs_in_done[0] >= 16 && bs_out_done[1] >= 4 && bs_out_valid[1] && rsp_valid[0];
      default: return ctx_out_done >= CONTEXT_BEATS / 4 && ctx_out_valid && rsp_valid[0];
    endcase
  endfunction

  // Index just past the lane's next tile end that closes a context-update tile, or
  // that is flagged last of frame.
  localparam int UPDATE_TILE = 0;
  localparam int FRAME_END = 1;

  // Steps that look ahead in the listed requests cannot see a program's.
  function automatic bit listed_requests(string step);
    if (program_case) fail($sformatf("%s needs listed requests, case %s has a program", step, case_name));
    return !program_case;
  endfunction

  function automatic int pause_point(int lane, int kind);
    logic [31:0] word;
    bit update;
    update = 1'b0;
    if (!listed_requests("a pause at a tile end")) return req_total[lane];
    for (int i = req_done[lane]; i < req_total[lane]; i++) begin
      word = req_mem[lane * REQ_DEPTH + i];
      if (word_mode(word) == TILE_START) update = word[1];
      if (word_mode(word) == TILE_END && (kind == UPDATE_TILE ? update : word[0])) return i + 1;
    end
    fail($sformatf("lane %0d has no %s ahead", lane, kind == UPDATE_TILE ? "context-update tile" : "frame end"));
    return req_total[lane];
  endfunction

  // In the third frame of vp9_tiles lane 1 starts only after lane 0 has ended its last tile.
  function automatic void hold_third_frame();
    int firsts;
    firsts = 0;
    hold_index = -1;
    if (!listed_requests("holding the third frame")) return;
    for (int i = 0; i < req_total[1]; i++) begin
      if (word_mode(req_mem[REQ_DEPTH + i]) == TILE_START && req_mem[REQ_DEPTH + i][0]) begin
        firsts++;
        if (firsts == 3) hold_index = i;
      end
    end
    if (hold_index < 0) fail("lane 1 has no third frame");
    hold_lane = 1;
    hold_after_lane = 0;
    hold_release_cycle = 0;
  endfunction

  // Test plans. Each test is a list of steps that one interpreter runs, so that
  // every step's code stands once in the compiled bench.
  typedef enum int {
    START, START_KEEP, FINISH, RECORD_BASIC, STEP, STEP_HALF, STEP_RANDOM, SHAPE,
    CORE_RESET, CORE_ASSERT, CORE_RELEASE, RING_PROGRAM, RING_SHIFT, RING_UPDATE, RING_STEP,
    RING_NOISE, RING_RANDOM, RING_RESET, BOTH_RESETS, BELIEVE, REFUSE, PAUSE, PAUSE_AFTER_TILE, WAIT_PROGRESS,
    WAIT_STREAM, CHECK_DRAINED, WORKLOAD_FIGURE, LATENCY_BEGIN, LATENCY_END, HOLD_THIRD_FRAME,
    HOLD_CHECK, CONFIG_WINDOW, PAUSE_AT, WAIT_PAUSED, WAIT_BEATS, RING_PROGRAM_CASE, TEST_BEGIN,
    CLOCK_EXPECT, HOLD_OUTPUTS, WAIT_HELD, WAIT_LANE_DONE, PAIRS_BEGIN, PAIRS_END, CORE_RESET_LIVE, WAIT_POINT,
    CORE_RESET_TRANSFER, RING_RESET_TRANSFER, CONFIG_AFTER_RESET, BACKDOOR_PRELOAD, START_ABOVE,
    CORE_RESET_UPDATE, JOIN, RESUME, FIRST_TAKEN, HELD_UNTIL_LOADED
  } command_t;

  // ring-to-core transfer, from the edge that samples ring_update to the ring's
  // return to idle, with margin
  localparam int TRANSFER_CYCLES = 96;
  localparam int TRANSFER_RING_CYCLES = 10;

  // Points where a reset meets traffic: the context load of basic, and in tiles
  // lane 0 decoding while lane 1 encodes (requests, results, bs_in, bs_out) and
  // while the engine streams lane 1's final CDFs (ctx_out)
  localparam int AT_CONTEXT_LOAD = 0;
  localparam int AT_CODING = 1;
  localparam int AT_STREAM = 2;
  localparam int RESET_POINTS = 3;

  localparam int STREAMING = -1;
  localparam int ALL_LANES = -2;

  // Beats of a stream still to come once the engine has read its last rows
  localparam int STREAM_TAIL = 16;
  localparam config_t STARVE_AND_PROBE = 3;

  command_t plan_command [$];
  int plan_a [$];
  int plan_b [$];
  config_t plan_value [$];
  string plan_name [$];
  int target_lane;

  function automatic void add(command_t command, int a = 0, int b = 0, config_t value = '0, string name = "");
    plan_command.push_back(command);
    plan_a.push_back(a);
    plan_b.push_back(b);
    plan_value.push_back(value);
    plan_name.push_back(name);
  endfunction

  function automatic void add_run(string name);
    add(START, 0, 0, 0, name);
    add(FINISH);
  endfunction

  function automatic void add_run_basic();
    add_run("basic");
    add(RECORD_BASIC);
  endfunction

  // The applied configuration disables one lane, which must refuse basic's requests
  // while the others go ahead, until the defaults come back.
  function automatic void add_basic_without(int lane);
    add(START_KEEP, 0, 0, 0, "basic");
    add(REFUSE, lane);
    add(RING_PROGRAM, 0, 0, default_config());
    add(FINISH);
  endfunction

  function automatic config_t without_lane(int lane);
    return lanes_config(8'((1 << LANES) - 1) & ~(8'd1 << lane));
  endfunction

  // Differs from the defaults only in bits that act in VP9, so an AV1 case gives
  // the same results under either.
  function automatic config_t av1_equivalent();
    config_t config_bytes;
    config_bytes = default_config();
    config_bytes[7:0] = 8'h3e;
    return config_bytes;
  endfunction

  function automatic void plan_reset_core();
    add_run_basic();

    // mid-traffic with the ring shifting throughout, then an access in the first cycle after
    add(START, 0, 0, 0, "basic");
    add(STEP_HALF);
    add(RING_NOISE, 3, 1);
    add(CORE_RESET, CORE_RESET_CYCLES, 0, 0, "basic");
    add(FINISH);

    // random points of random traffic, then a clean replay
    for (int k = 0; k < 10; k++) begin
      add(SHAPE, -1, -1);
      add(START, 0, 0, 0, "basic");
      add(STEP_RANDOM);
      add(CORE_RESET, CORE_RESET_CYCLES + (k % 2) * 13);
    end
    add(SHAPE, 100, 100);
    add_run_basic();

    // the committed configuration is requested again after a core reset, and
    // applied no earlier than the wait for the ring allows
    add(RING_PROGRAM, 0, 0, without_lane(3));
    add(CORE_RESET, CORE_RESET_CYCLES);
    add(CONFIG_WINDOW, 3);
    add(RING_STEP, RING_SETTLE_CYCLES);
    add_basic_without(3);

    // a configuration committed while the core is in reset is taken after it
    add(CORE_ASSERT);
    add(RING_SHIFT, 0, 0, without_lane(3));
    add(RING_UPDATE, 1);
    add(BELIEVE, 1, 0, without_lane(3));
    add(CORE_RELEASE, CORE_RESET_CYCLES);
    add(RING_STEP, RING_SETTLE_CYCLES);
    add_basic_without(3);

    // core reset swept over a ring-to-core transfer
    for (int offset = 0; offset <= 66; offset += 6) begin
      add(RING_SHIFT, 0, 0, without_lane(3));
      add(RING_UPDATE, 0);
      add(BELIEVE, 1, 0, without_lane(3));
      add(STEP, offset);
      add(CORE_RESET, CORE_RESET_CYCLES);
      add(RING_STEP, RING_SETTLE_CYCLES);
      add_basic_without(3);
    end

    add_run_basic();
  endfunction

  function automatic void plan_reset_ring();
    add_run_basic();

    // mid-traffic: the core goes on, and the chain takes a shift in the first cycle after
    add(START, 0, 0, 0, "basic");
    add(STEP_HALF);
    add(RING_RESET, 0, -1);
    add(RING_SHIFT, 0, 0, default_config());
    add(FINISH);

    // the core keeps its configuration through a ring reset, and a core reset then
    // brings back the defaults because nothing was committed since
    add(RING_PROGRAM, 0, 0, without_lane(3));
    add(RING_RESET, 0, -1);
    add(RING_STEP, 8);
    add(START_KEEP, 0, 0, 0, "basic");
    add(REFUSE, 3);
    add(CORE_RESET, CORE_RESET_CYCLES, 0, 0, "basic");
    add(FINISH);

    // ring reset swept over a ring-to-core transfer, from two cycles before the
    // update on; the core ends up with one of two configurations that act alike in AV1
    for (int lead = -2; lead < 12; lead++) begin
      add(RING_SHIFT, 0, 0, av1_equivalent());
      add(RING_RESET, lead < 0 ? 0 : lead, lead < 0 ? -lead : 0);
      add(RING_STEP, 4);
      add(BELIEVE, 0, 0, default_config());
      if (lead % 2 == 0) begin
        add_run("basic");
      end else begin
        add(RING_PROGRAM, 0, 0, without_lane(3));
        add_basic_without(3);
      end
    end

    // two updates in quick succession, the later configuration applied. A core
    // reset makes the ring hand over its committed configuration (lane 3 disabled)
    // again, and an update of the defaults, already shifted in, lands during that
    // handshake at a swept offset.
    for (int offset = 0; offset < 10; offset += 3) begin
      add(RING_PROGRAM, 0, 0, without_lane(3));
      add(RING_SHIFT, 0, 0, default_config());
      add(CORE_RESET, CORE_RESET_CYCLES);
      add(RING_STEP, offset);
      add(RING_UPDATE, 1);
      add(RING_STEP, RING_SETTLE_CYCLES);
      add(BELIEVE, 1, 0, default_config());
      add_run("basic");
    end

    // two updates back to back with the same chain
    add(RING_SHIFT, 0, 0, without_lane(3));
    add(RING_UPDATE, 1);
    add(RING_UPDATE, 1);
    add(RING_STEP, RING_SETTLE_CYCLES);
    add(BELIEVE, 1, 0, without_lane(3));
    add_basic_without(3);

    // random ring traffic with resets at random points
    for (int k = 0; k < 8; k++) begin
      add(RING_RANDOM, 20);
      add(RING_RESET, 0, -1, k % 2 == 0 ? '0 : config_t'(1));
    end
    add(RING_PROGRAM, 0, 0, default_config());
    add_run_basic();
  endfunction

  // Each reset alone, at points where it meets traffic on every port of the core.
  // The ring shifts across every core reset and the next case is offered inside
  // it. The ring reset cuts a handshake, the chain shifts and an update follows
  // in the first ring cycles after it, and the case goes on.
  function automatic void plan_reset_ports();
    for (int point = 0; point < RESET_POINTS; point++) begin
      add(START, 0, 0, 0, point == AT_CONTEXT_LOAD ? "basic" : "tiles");
      add(WAIT_POINT, point);
      add(RING_NOISE, 2 * CHAIN, 1);
      add(CORE_RESET_LIVE, CORE_RESET_CYCLES, 0, 0, "basic");
      add(FINISH);
    end
    for (int point = 0; point < RESET_POINTS; point++) begin
      add(START, 0, 0, 0, point == AT_CONTEXT_LOAD ? "basic" : "tiles");
      add(WAIT_POINT, point);
      add(RING_SHIFT, 0, 0, av1_equivalent());
      add(RING_RESET, 2 + point, 0);
      add(RING_SHIFT, 0, 0, av1_equivalent());
      add(RING_UPDATE, 1);
      add(BELIEVE, 1, 0, av1_equivalent());
      add(FINISH);
    end
    add(RING_PROGRAM, 0, 0, default_config());
    add_run_basic();
  endfunction

  // A ring reset in every ring cycle and a core reset in every core cycle of a
  // configuration transfer, from before the update to after the handshake.
  function automatic void plan_reset_handshake();
    add(RING_PROGRAM, 0, 0, without_lane(1));
    for (int lead = -(RING_RESET_CYCLES + 3); lead <= TRANSFER_RING_CYCLES; lead++) add(RING_RESET_TRANSFER, lead);
    for (int offset = 0; offset < TRANSFER_CYCLES; offset++) add(CORE_RESET_TRANSFER, offset);
    add(RING_PROGRAM, 0, 0, default_config());
    add_run_basic();
  endfunction

  // Both resets at their minimum lengths: together at power-up from the start
  // state, which a random start fills, then each alone and both together in
  // random traffic. The start must come first in its run.
  function automatic void plan_reset_min();
    if (test_names[0] != "reset_min") fail("reset_min must be the first test of its run");
    add(FINISH);

    // rst_n alone, the committed configuration applied again after it
    add(RING_PROGRAM, 0, 0, without_lane(2));
    add(SHAPE, -1, -1);
    add(START_KEEP, 0, 0, 0, "basic");
    add(STEP_RANDOM);
    add(CORE_RESET, CORE_RESET_CYCLES);
    add(SHAPE, 100, 100);
    add(CONFIG_AFTER_RESET, 0, 0, without_lane(2));
    add_basic_without(2);

    // ring_rst_n alone, cutting a handshake
    add(SHAPE, -1, -1);
    add(START, 0, 0, 0, "basic");
    add(STEP_RANDOM);
    add(RING_SHIFT, 0, 0, av1_equivalent());
    add(RING_RESET, 2, 0);
    add(RING_SHIFT, 0, 0, default_config());
    add(FINISH);

    // both, together and with the core up to three ring cycles behind
    add(SHAPE, -1, -1);
    add(START_KEEP, 0, 0, 0, "basic");
    add(STEP_RANDOM);
    add(BOTH_RESETS, 0, -1, 0, "basic");
    add(FINISH);
    add(START_KEEP, 0, 0, 0, "basic");
    add(STEP_RANDOM);
    add(BOTH_RESETS, -1, -1, 0, "basic");
    add(FINISH);
    add(SHAPE, 100, 100);
  endfunction

  // After both resets the core holds its defaults until the next update.
  function automatic void plan_reset_both();
    add_run_basic();

    // random traffic and random points, either reset leading, with no configuration ever committed
    for (int k = 0; k < 10; k++) begin
      add(SHAPE, -1, -1);
      add(START_KEEP, 0, 0, 0, "basic");
      add(STEP_RANDOM);
      add(RING_NOISE, -1, 0);
      add(BOTH_RESETS, -1, -1);
    end
    add(SHAPE, 100, 100);
    add_run_basic();

    // together in mid-traffic from a committed configuration, then an access in the first cycle after
    add(RING_PROGRAM, 0, 0, without_lane(3));
    add(START_KEEP, 0, 0, 0, "basic");
    add(STEP_HALF);
    add(BOTH_RESETS, 0, -1, 0, "basic");
    add(FINISH);

    // both during a ring-to-core transfer
    for (int offset = 0; offset < 8; offset += 3) begin
      add(RING_SHIFT, 0, 0, without_lane(3));
      add(BOTH_RESETS, offset, 0);
      add_run_basic();
    end

    // the handshake still works
    add(RING_PROGRAM, 0, 0, without_lane(2));
    add_basic_without(2);
  endfunction

  // Lane 0 streams its final CDFs at the end of its context-update tile in basic
  // and is disabled as the stream begins.
  function automatic void plan_disable();
    add_run_basic();

    add(START, 0, 0, 0, "basic");
    add(WAIT_STREAM);
    add(RING_PROGRAM, STREAMING);
    add(FINISH);
    add_basic_without(STREAMING);

    // disabled in the middle of a decode tile on lanes 0 and 1, and on lanes 2 and 3
    // between their decode and encode tiles. An encode tile is left out because
    // bytes held in its packer keep the lane busy until the tile end.
    for (int lane = 0; lane < LANES; lane++) begin
      add(START, 0, 0, 0, "basic");
      if (lane < 2) begin
        add(WAIT_PROGRESS, lane, 1);
        add(PAUSE, lane);
      end else begin
        add(PAUSE_AFTER_TILE, lane);
      end
      add(RING_PROGRAM, lane);
      add(STEP, 300);
      add(CHECK_DRAINED, lane);
      add(REFUSE, lane);
      add(RING_PROGRAM, 0, 0, default_config());
      add(FINISH);
    end

    // Each lane in turn is disabled as its stream begins, its next tile start held
    // back until then. The disable waits for the stream, and the lane then refuses
    // that tile start while the next frame starts without it.
    add(START, 0, 0, 0, "streams");
    for (int lane = 0; lane < LANES; lane++) add(PAUSE_AT, lane, UPDATE_TILE);
    for (int lane = 0; lane < LANES; lane++) begin
      add(WAIT_BEATS, CONTEXT_BEATS * lane + 1);
      add(CLOCK_EXPECT, lane, CLOCK_RUNNING);
      add(RING_PROGRAM, lane);
      add(WAIT_BEATS, CONTEXT_BEATS * (lane + 1) - STREAM_TAIL);
      add(CLOCK_EXPECT, lane, CLOCK_ANY);
      add(WAIT_BEATS, CONTEXT_BEATS * (lane + 1));
      add(STEP, 8);
      add(REFUSE, lane);
      add(RING_PROGRAM, 0, 0, default_config());
    end
    add(FINISH);

    // VP9: every lane is disabled after its last tile of the first frame, while the
    // frame-end merge reads its counts, and refuses the second frame until enabled again.
    add(START, 0, 0, 0, "vp9_tiles");
    for (int lane = 0; lane < LANES; lane++) add(PAUSE_AT, lane, FRAME_END);
    for (int lane = 0; lane < LANES; lane++) add(WAIT_PAUSED, lane);
    add(CLOCK_EXPECT, ALL_LANES, CLOCK_RUNNING);
    add(RING_PROGRAM_CASE, (1 << LANES) - 1);
    add(WAIT_BEATS, CONTEXT_BEATS - STREAM_TAIL);
    add(CLOCK_EXPECT, ALL_LANES, CLOCK_ANY);
    add(WAIT_BEATS, CONTEXT_BEATS);
    add(STEP, 8);
    for (int lane = 0; lane < LANES; lane++) add(REFUSE, lane);
    add(RING_PROGRAM_CASE, 0);
    add(FINISH);

    add_run_basic();
  endfunction

  // Every lane is disabled while results wait at its port, and again while the
  // last word of its encode tile waits, so that the disable must let the work
  // in flight finish. A core reset then has to reach the stopped lane.
  function automatic void plan_clock_gate();
    add(CLOCK_EXPECT, ALL_LANES, CLOCK_RUNNING);
    add(STEP, 100);
    add(CLOCK_EXPECT, ALL_LANES, CLOCK_ANY);
    for (int lane = 0; lane < LANES; lane++) begin
      // results held, the queue full behind them
      add(START, 0, 0, 0, "basic");
      add(HOLD_OUTPUTS, lane, HOLD_RESULTS);
      add(WAIT_HELD, lane);
      add(STEP, 20);
      add(PAUSE, lane);
      add(CLOCK_EXPECT, lane, CLOCK_RUNNING);
      add(RING_PROGRAM, lane);
      add(CLOCK_EXPECT, lane, CLOCK_ANY);
      add(HOLD_OUTPUTS, lane, 0);
      add(STEP, 100);
      add(CHECK_DRAINED, lane);
      add(REFUSE, lane);

      // core reset of the stopped lane
      add(CORE_RESET, CORE_RESET_CYCLES);
      add(CONFIG_WINDOW, lane);
      add(RING_STEP, RING_SETTLE_CYCLES);
      add_basic_without(lane);

      // last word held at the end of the encode tile
      add(START, 0, 0, 0, "basic");
      add(PAUSE_AFTER_TILE, lane);
      add(PAUSE_AFTER_TILE, lane);
      add(HOLD_OUTPUTS, lane, HOLD_WORDS);
      add(WAIT_HELD, lane);
      add(CLOCK_EXPECT, lane, CLOCK_RUNNING);
      add(RING_PROGRAM, lane);
      add(CLOCK_EXPECT, lane, CLOCK_ANY);
      add(HOLD_OUTPUTS, lane, 0);
      add(WAIT_LANE_DONE, lane);
      add(STEP, 16);
      add(REFUSE, lane);
      add(RING_PROGRAM, 0, 0, default_config());
      add(FINISH);
    end
  endfunction

  // Above-row reads after core resets in which a configuration was committed
  // and the chain then shifted on: the same configuration as before, given
  // once and twice, and one that disables lane 0
  function automatic void plan_reset_core_update();
    add(SHAPE, 100, 100);
    add(RING_PROGRAM, 0, 0, default_config());
    add(START_ABOVE, 1);
    add(FINISH);
    add(CORE_RESET_UPDATE, 0, 0, default_config());
    add(CORE_RESET_UPDATE, 1, 0, default_config());
    add(CORE_RESET_UPDATE, 0, 0, without_lane(0));
  endfunction

  // Two frames whose first tile starts wait while the engine takes the first
  // context. The oldest begins the frame, and lanes outside its mask keep
  // their tile starts for the next frame, whose context comes second.
  function automatic void plan_frame_order();
    add(SHAPE, 100, 100);

    // lanes 2 and 3 two cycles ahead of lanes 0 and 1
    add(START, 0, 0, 0, "order_upper");
    add(JOIN, 0, 0, 0, "order_lower");
    add(PAUSE, 0);
    add(PAUSE, 1);
    add(STEP, 2);
    add(RESUME, 0);
    add(RESUME, 1);
    add(STEP, 2);
    add(FIRST_TAKEN, 4'b1100, 2);
    add(FIRST_TAKEN, 4'b0011, 4);
    add(HELD_UNTIL_LOADED, 4'b0011);
    add(FINISH);

    // Lanes 1 and 2 at the same edge, where the lower lane counts as older,
    // then lane 0 joins lane 1's frame and lane 3 waits with lane 2.
    add(START, 0, 0, 0, "order_lower");
    add(JOIN, 0, 0, 0, "order_upper");
    add(PAUSE, 0);
    add(PAUSE, 3);
    add(STEP, 2);
    add(RESUME, 0);
    add(RESUME, 3);
    add(STEP, 2);
    add(FIRST_TAKEN, 4'b0110, 2);
    add(FIRST_TAKEN, 4'b1001, 4);
    add(HELD_UNTIL_LOADED, 4'b1100);
    add(FINISH);
  endfunction

  function automatic void plan_test(string name);
    case (name)
      "workload": begin
        add_run("workload");
        add(WORKLOAD_FIGURE);
      end
      // The first half of the latency case goes one request at a time for the
      // figure, the second half at acceptance gaps of 3 to 6 cycles to meet the
      // same-row and same-bank hazards.
      "latency": begin
        add(START, 0, 0, 0, "latency");
        add(LATENCY_BEGIN);
        add(FINISH);
        add(LATENCY_END);
      end
      // AV1 bools behind symbols of their own bank and of the other one
      "bool_timing": begin
        add(START, 0, 0, 0, "bool_timing");
        add(PAIRS_BEGIN);
        add(FINISH);
        add(PAIRS_END);
      end
      "av1_slots", "vp9_merge", "above": add_run(name);
      // Count-only bools past 2^20 (count_carry), to 2^23 - 1 and beyond
      // (count_limit), and past 2^20 on every count of every lane
      // (count_every), with requests held back now and then so that the
      // bools on one row come at gaps of 3 to 5 cycles.
      "count_carry", "count_limit", "count_every": begin
        add(SHAPE, 85, 100);
        add_run(name);
        add(SHAPE, 100, 100);
      end
      // Counts preloaded by backdoor just below 2^20 on every count of a row
      // of every lane, each then carried past it by a few bools
      "count_near": begin
        add(SHAPE, 85, 100);
        add(START, 0, 0, 0, name);
        add(BACKDOOR_PRELOAD);
        add(FINISH);
        add(SHAPE, 100, 100);
      end
      "tiles": begin
        add(SHAPE, 85, 100, STARVE_AND_PROBE);
        add_run("tiles");
        add(SHAPE, 100, 100);
      end
      "frame_order": plan_frame_order();
      "vp9_tiles": begin
        add(START, 0, 0, 0, "vp9_tiles");
        add(HOLD_THIRD_FRAME);
        add(FINISH);
        add(HOLD_CHECK);
      end
      "stalls": begin
        add(SHAPE, 50, 50, STARVE_AND_PROBE);
        add_run("basic");
        add(SHAPE, 70, 40, STARVE_AND_PROBE);
        add_run("tiles");
        add(SHAPE, 40, 80, STARVE_AND_PROBE);
        add_run("av1_slots");
        add(SHAPE, 30, 30, STARVE_AND_PROBE);
        add_run("above");
        add(SHAPE, 80, 50, STARVE_AND_PROBE);
        add_run("vp9_tiles");
        add(SHAPE, 60, 70, STARVE_AND_PROBE);
        add_run("streams");
        add(SHAPE, 100, 100);
      end
      "reset_core": plan_reset_core();
      "reset_ports": plan_reset_ports();
      "reset_handshake": plan_reset_handshake();
      "reset_min": plan_reset_min();
      "reset_ring": plan_reset_ring();
      "reset_both": plan_reset_both();
      "reset_core_update": plan_reset_core_update();
      "disable": plan_disable();
      "clock_gate": plan_clock_gate();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endfunction

  // The pins fall together, or the core's core_delay ring cycles later.
  task automatic both_resets(int core_delay, int update_at, string next_case);
    fork
      ring_reset(update_at < 0 ? 0 : update_at + 1, update_at, 1'b1);
      begin
        repeat (core_delay + (update_at < 0 ? 0 : update_at + 1)) @(posedge ring_clk);
        core_reset(CORE_RESET_CYCLES, next_case);
      end
    join
    applied_config = default_config();
  endtask

  function automatic void split_tests(string list);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > first) test_names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  function automatic void plan_tests();
    if (test_names.size() == 0) fail($sformatf("no test named in +test=%s", test_list));
    foreach (test_names[i]) begin
      add(TEST_BEGIN, 0, 0, 0, test_names[i]);
      plan_test(test_names[i]);
    end
  endfunction

  task automatic run_plan();
    command_t command;
    int a;
    int b;
    config_t value;
    string name;
    int lane;
    while (plan_command.size() > 0 && !stopping) begin
      command = plan_command.pop_front();
      a = plan_a.pop_front();
      b = plan_b.pop_front();
      value = plan_value.pop_front();
      name = plan_name.pop_front();
      lane = a == STREAMING ? target_lane : a;
      case (command)
        START: start_case(name, 1'b1);
        START_KEEP: start_case(name, 1'b0);
        FINISH: finish_case();
        RECORD_BASIC: basic_cycles = cycle - case_start_cycle;
        STEP: step(a);
        STEP_HALF: step(int'(basic_cycles / 2));
        STEP_RANDOM: step(1 + int'(longint'($urandom) % basic_cycles));
        SHAPE: begin
          valid_pct = a < 0 ? 50 + int'($urandom % 51) : a;
          ready_pct = b < 0 ? 50 + int'($urandom % 51) : b;
          starve_on = value[0];
          probe_on = value[1];
        end
        CORE_RESET: core_reset(a, name);
        CORE_ASSERT: core_reset_assert();
        CORE_RELEASE: core_reset_release(a);
        RING_PROGRAM: ring_program(value != 0 ? value : without_lane(lane));
        RING_SHIFT: ring_shift_config(value, a == 0 ? CHAIN : a);
        RING_UPDATE: begin
          if (a != 0) ring_pulse_update();
          else fork
            ring_pulse_update();
          join_none
        end
        RING_STEP: repeat (a) @(posedge ring_clk);
        RING_NOISE: begin
          if (b != 0) fork
            ring_shift_config(config_t'({$urandom, $urandom}), a);
          join_none
          else ring_shift_config(config_t'({$urandom, $urandom}), a < 0 ? int'($urandom % CHAIN) : a);
        end
        RING_RANDOM: begin
          for (int k = int'($urandom % 32'(a)); k > 0; k--) begin
            ring_update_request = $urandom % 4 == 0;
            if ($urandom % 2 == 0) begin
              ring_bytes = config_t'({$urandom, $urandom});
              ring_shift_count = 1;
            end
            @(posedge ring_clk);
          end
        end
        RING_RESET: ring_reset(a, b, value == 0);
        BOTH_RESETS: both_resets(a < 0 ? int'($urandom % 4) : a, b, name);
        BELIEVE: begin
          applied_config = value;
          if (a != 0) begin
            committed_config = value;
            committed_valid = 1'b1;
          end
        end
        REFUSE: refuse_window(lane);
        PAUSE: feed_limit[lane] = req_done[lane];
        BACKDOOR_PRELOAD: backdoor_preload();
        PAUSE_AFTER_TILE: begin
          if (!listed_requests("a pause after a tile")) return;
          feed_limit[lane] = req_done[lane];
          while (feed_limit[lane] < req_total[lane] && word_mode(req_mem[lane * REQ_DEPTH + feed_limit[lane]]) != TILE_END) begin
            feed_limit[lane]++;
          end
          feed_limit[lane]++;
          while (req_done[lane] < feed_limit[lane]) begin
            step();
            if (overdue($sformatf("lane %0d never reached its tile end", lane))) return;
          end
        end
        WAIT_PROGRESS: begin
          while (req_done[lane] < (b * req_total[lane]) / 4) begin
            step();
            if (overdue($sformatf("lane %0d never reached request %0d", lane, (b * req_total[lane]) / 4))) return;
          end
        end
        WAIT_STREAM: begin
          while (streaming_lane < 0) begin
            step();
            if (overdue("no context-update stream began")) return;
          end
          target_lane = streaming_lane;
        end
        CHECK_DRAINED: begin
          if (pending_tail[lane] != pending_head[lane]) fail($sformatf("lane %0d: results still outstanding after the disable", lane));
        end
        WORKLOAD_FIGURE: workload_figure();
        LATENCY_BEGIN: begin
          spaced = 1'b1;
          spacing_gap = 0;
          paced_from = req_total[0] / 2;
          pace_gap = 3;
          measure_latency = 1'b1;
          latency_worst = 0;
          latency_samples = 0;
        end
        LATENCY_END: begin
          spaced = 1'b0;
          measure_latency = 1'b0;
          latency_figure();
        end
        HOLD_THIRD_FRAME: hold_third_frame();
        HOLD_CHECK: if (hold_release_cycle == 0) fail("lane 1 was never released in the third frame");
        CONFIG_WINDOW: config_window(lane);
        PAUSE_AT: feed_limit[lane] = pause_point(lane, b);
        WAIT_PAUSED: begin
          while (req_done[lane] < feed_limit[lane]) begin
            step();
            if (overdue($sformatf("lane %0d never reached request %0d", lane, feed_limit[lane]))) return;
          end
        end
        WAIT_BEATS: begin
          while (ctx_out_done < a) begin
            step();
            if (overdue($sformatf("ctx_out never reached beat %0d", a))) return;
          end
        end
        RING_PROGRAM_CASE: begin
          value = ring_total > 0 ? case_config() : default_config();
          value[15:8] = value[15:8] & ~8'(a);
          ring_program(value);
        end
        TEST_BEGIN: test_name = name;
        CLOCK_EXPECT: begin
          for (int other = 0; other < LANES; other++) begin
            if (a == ALL_LANES || other == lane) clock_expect[other] = b;
          end
        end
        HOLD_OUTPUTS: begin
          hold_results[lane] = b[0];
          hold_words[lane] = b[1];
        end
        WAIT_HELD: begin
          while (!(hold_results[lane] && rsp_valid[lane]) && !(hold_words[lane] && bs_out_valid[lane])) begin
            step();
            if (overdue($sformatf("lane %0d never offered the output held back", lane))) return;
          end
        end
        CORE_RESET_LIVE: core_reset_live(a, name);
        CORE_RESET_TRANSFER: core_reset_in_transfer(a);
        CONFIG_AFTER_RESET: config_after_core_reset(value[8 +: LANES]);
        RING_RESET_TRANSFER: ring_reset_in_transfer(a);
        WAIT_POINT: begin
          while (!at_point(a)) begin
            step();
            if (overdue($sformatf("reset point %0d never came", a))) return;
          end
        end
        PAIRS_BEGIN: begin
          paired = 1'b1;
          pair_gap = 3;
          pair_cycle = 0;
          for (int tag = 0; tag < PAIR_TAGS; tag++) begin
            pair_worst[tag] = 0;
            pair_samples[tag] = 0;
          end
        end
        PAIRS_END: begin
          paired = 1'b0;
          bool_timing_report();
        end
        JOIN: join_case(name);
        RESUME: feed_limit[lane] = NO_FEED_LIMIT;
        FIRST_TAKEN: begin
          for (int other = 0; other < LANES; other++) begin
            if (a[other] && tile_start_cycle[other] != case_start_cycle + b) begin
              fail($sformatf("lane %0d took its first tile start %0d cycles into the case, the test places it at %0d",
                             other, tile_start_cycle[other] - case_start_cycle, b));
            end
          end
        end
        HELD_UNTIL_LOADED: held_until_loaded(a);
        START_ABOVE: begin
          load_above(a[0]);
          step();
          traffic_on = 1'b1;
        end
        CORE_RESET_UPDATE: core_reset_update(value, a[0]);
        WAIT_LANE_DONE: begin
          while (rsp_done[lane] < rsp_total[lane] || bs_out_done[lane] < bs_out_total[lane] || ctx_out_done < ctx_out_total) begin
            step();
            if (overdue($sformatf("lane %0d never finished its outputs", lane))) return;
          end
        end
        default: fail($sformatf("unknown plan step %0d", command));
      endcase
    end
  endtask

  // Lanes held for the next frame give no result and no word before its
  // context, the last in the case, has been taken.
  task automatic held_until_loaded(logic [LANES-1:0] lanes);
    logic [LANES-1:0] early;
    early = '0;
    while (ctx_in_done < ctx_in_total) begin
      step();
      for (int lane = 0; lane < LANES; lane++) begin
        if (lanes[lane] && !early[lane] && (rsp_done[lane] > 0 || bs_out_done[lane] > 0)) begin
          early[lane] = 1'b1;
          fail($sformatf("lane %0d gave %0d results and %0d words with %0d of %0d context beats taken, before its frame's context",
                         lane, rsp_done[lane], bs_out_done[lane], ctx_in_done, ctx_in_total));
        end
      end
      if (overdue("the next frame's context was never taken")) return;
    end
  endtask

  // Reference length of a replay of basic, for placing resets inside it.
  longint basic_cycles;

  // bench state at time 0
  function automatic void reset_state();
    failures = 0;
    stopping = 1'b0;
    cycle = 0;
    cycle_limit = CASE_WATCHDOG;
    traffic_on = 1'b0;
    valid_pct = 100;
    ready_pct = 100;
    starve_on = 1'b0;
    probe_on = 1'b0;
    spaced = 1'b0;
    paired = 1'b0;
    pair_gap = 3;
    pair_bank = 1'b0;
    pair_cycle = 0;
    measure_latency = 1'b0;
    latency_worst = 0;
    latency_samples = 0;
    spacing_gap = 0;
    paced_from = 0;
    pace_gap = 3;
    hold_lane = -1;
    hold_index = 0;
    hold_after_lane = 0;
    hold_release_cycle = 0;
    streaming_lane = -1;
    target_lane = 0;
    basic_cycles = 1000;
    core_history = 3'b111;
    release_cycle = 0;
    ring_history = 3'b111;
    core_reset_seen = 1'b0;
    reset_reported = 1'b0;
    ring_reset_seen = 1'b0;
    ring_shift_count = 0;
    ring_bytes = '0;
    ctx_in_taken = 1'b0;
    ctx_out_stalled = 1'b0;
    ctx_out_stalled_beat = '0;
    for (int k = 0; k < CHAIN; k++) chain[k] = 8'h00;
    for (int lane = 0; lane < LANES; lane++) begin
      req_taken[lane] = 1'b0;
      bs_in_taken[lane] = 1'b0;
      rsp_stalled[lane] = 1'b0;
      rsp_stalled_symbol[lane] = '0;
      bs_out_stalled[lane] = 1'b0;
      bs_out_stalled_word[lane] = '0;
      lane_vp9[lane] = 1'b0;
      feed_limit[lane] = NO_FEED_LIMIT;
      refuse[lane] = 1'b0;
      refuse_reported[lane] = 1'b0;
      clock_expect[lane] = CLOCK_ANY;
      hold_results[lane] = 1'b0;
      hold_words[lane] = 1'b0;
      update_tile[lane] = 1'b0;
      tile_start_cycle[lane] = 0;
      symbol_count[lane] = 0;
      req_total[lane] = 0;
      bs_in_total[lane] = 0;
      rsp_total[lane] = 0;
      bs_out_total[lane] = 0;
      req_done[lane] = 0;
      bs_in_done[lane] = 0;
      rsp_done[lane] = 0;
      bs_out_done[lane] = 0;
      pending_head[lane] = 0;
      pending_tail[lane] = 0;
      starve_until[lane] = 0;
      starve_mark[lane] = -1;
      next_offer[lane] = 0;
    end
    ctx_in_total = 0;
    ctx_out_total = 0;
    program_case = 1'b0;
    program_total = 0;
    preload_total = 0;
    for (int i = 0; i < sram_backdoor::MACROS; i++) sram_backdoor::write[i] = 1'b0;
    ctx_in_done = 0;
    ctx_out_done = 0;
    ctx_in_end_cycle = 0;
    case_start_cycle = 0;
    ring_total = 0;
    case_name = "none";
    applied_config = default_config();
    committed_config = default_config();
    committed_valid = 1'b0;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    req_valid = '0;
    req_mode = '0;
    req_addr = '0;
    req_size = '0;
    req_symbol = '0;
    rsp_ready = '0;
    bs_in_valid = '0;
    bs_in_data = '0;
    bs_in_last = '0;
    bs_in_bytes = '0;
    bs_out_ready = '0;
    ctx_in_valid = 1'b0;
    ctx_in_data = '0;
    ctx_out_ready = 1'b0;
    ring_update = 1'b0;
    ring_shift = 1'b0;
    ring_in = 8'h00;
    ring_update_request = 1'b0;
    ring_reset_count = RING_RESET_CYCLES + 1;

    // +test= takes one test or several separated by commas, run in that order
    if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
    split_tests(test_list);
    test_name = test_list;
    if (!$value$plusargs("cases=%s", cases_root)) cases_root = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
  endfunction

  // Both resets start asserted. The core is let go after sixteen cycles and the
  // ring, which counts its own cycles, after its minimum. The two waits follow
  // each other rather than run in a fork, because Verilator splits the long
  // initial process into functions and loses the fork's join across the split.
  task automatic power_up();
    step(16);
    @(negedge clk);
    rst_n = 1'b1;
    wait (ring_reset_count == 0);
    repeat (3) @(posedge ring_clk);
    step(4);
  endtask

  // Both resets at exactly their minimum lengths, the ring's from time 0 and the
  // core's at a random place from the start to just past the ring's release. The
  // core runs from its start state until then. The basic case is offered inside
  // the core reset, so that it starts in the first cycle after it.
  task automatic power_up_minimum();
    int lead;
    lead = int'($urandom % 45);
    ring_reset_count = RING_RESET_CYCLES - 1;
    if (lead > 0) begin
      rst_n = 1'b1;
      repeat (lead) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b0;
    end
    step(3);
    load_case("basic");
    traffic_on = 1'b1;
    core_reset_release(CORE_RESET_CYCLES - 2);
    $display("power-up: core reset from cycle %0d, ring reset for its first %0d ring cycles", lead + 1, RING_RESET_CYCLES);
  endtask

  initial begin
    reset_state();
    if (test_names.size() > 0 && test_names[0] == "reset_min") power_up_minimum();
    else power_up();
    plan_tests();
    run_plan();

    if (stopping) $finish;
    step(8);
    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
