// One coding lane around the range coder. Requests issue in order from a
// small queue. A symbol issued in cycle s reads its CDF row in s, holds it in
// the row register from s+2 to s+4 while the coder scales, selects and adapts
// it, and writes the merged row back in s+5. A later symbol on the same row
// takes the merged row straight out of S4 (issue at s+3) or from the
// write-back register (s+4), and an issue whose bank is being written in that
// cycle waits one cycle.

module ec_lane #(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              cfg_enable,
  input  logic [7:0]        cfg_mode,
  input  logic [7:0]        cfg_tile_setup,
  input  logic              req_valid,
  output logic              req_ready,
  input  logic [2:0]        req_mode,
  input  logic [12:0]       req_addr,
  input  logic [3:0]        req_size,
  input  logic [4:0]        req_symbol,
  output logic              rsp_valid,
  input  logic              rsp_ready,
  output logic [4:0]        rsp_symbol,
  input  logic              bs_in_valid,
  output logic              bs_in_ready,
  input  logic [63:0]       bs_in_data,
  input  logic              bs_in_last,
  input  logic [2:0]        bs_in_bytes,
  output logic              bs_out_valid,
  input  logic              bs_out_ready,
  output logic [63:0]       bs_out_data,
  output logic              bs_out_last,
  output logic [2:0]        bs_out_bytes,
  output logic              ts_valid,
  output logic              ts_first,
  output logic              ts_update,
  output logic [LANES-1:0]  ts_mask,
  output logic              ts_vp9,
  input  logic              ts_ready,
  output logic              ts_first_taken,
  input  logic              bc_valid,
  input  logic [8:0]        bc_row,
  input  logic [255:0]      bc_data,
  input  logic              bc_take,
  input  logic              load_done,
  output logic              te_valid,
  output logic              te_last,
  output logic              te_update,
  input  logic              te_ready,
  input  logic              rd_valid,
  input  logic              rd_count,
  input  logic [8:0]        rd_addr,
  output logic              ret_valid,
  output logic [127:0]      ret_data,
  output logic              lane_busy,
  output logic              lane_idle
);

  localparam int QUEUE_DEPTH  = 4;
  localparam int RESULT_DEPTH = 4;

  localparam logic [2:0] MODE_DECODE       = 3'd0;
  localparam logic [2:0] MODE_DECODE_BOOL  = 3'd2;
  localparam logic [2:0] MODE_ABOVE_READ   = 3'd4;
  localparam logic [2:0] MODE_ABOVE_WRITE  = 3'd5;
  localparam logic [2:0] MODE_TILE_START   = 3'd6;
  localparam logic [2:0] MODE_TILE_END     = 3'd7;

  typedef enum logic [2:0] {
    IDLE,
    START_REQUEST,
    START_LOAD,
    START_CODER,
    TILE,
    END_CODER,
    END_ENGINE
  } state_t;

  typedef struct packed {
    logic       symbol_class;
    logic       coded;
    logic       row_read;
    logic       update;
    logic       counts;
    logic       in_row;
    logic       adapt;
    logic       decode;
    logic       response;
    logic       above;
    logic [1:0] kind;
    logic [8:0] row;
    logic [3:0] field;
    logic [3:0] size;
    logic [4:0] value;
  } op_t;

  state_t      state;
  logic        vp9;
  logic        no_adapt;
  logic        encode_tile;
  logic        first_tile;
  logic        update_tile;
  logic        last_tile;
  logic [LANES-1:0] lane_mask;
  logic        start_hold;
  logic        load_seen;

  // Request queue
  logic        push;
  logic        head_valid;
  logic [24:0] head;
  logic        pop;
  logic        queue_empty;
  logic        queue_full;

  assign req_ready = rst_n && cfg_enable && !queue_full && !start_hold;
  assign push      = req_valid && req_ready;

  ec_request_queue #(
    .WIDTH (25),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_data  ({req_mode, req_addr, req_size, req_symbol}),
    .head_valid (head_valid),
    .head_data  (head),
    .pop        (pop),
    .empty      (queue_empty),
    .full       (queue_full)
  );

  // Head decode
  logic [2:0]  head_mode;
  logic [12:0] head_addr;
  logic [3:0]  head_size;
  logic [4:0]  head_value;
  logic        head_bool;
  logic        head_count_only;
  logic        head_high_row;
  op_t         head_op;

  assign head_mode       = head[24:22];
  assign head_addr       = head[21:9];
  assign head_size       = head[8:5];
  assign head_value      = head[4:0];
  assign head_bool       = !head_mode[2] && head_mode[1];
  assign head_count_only = vp9 && head_bool && head_size[0];
  assign head_high_row   = (head_addr[12:8] == 5'b11111);

  always_comb begin
    head_op.symbol_class = !head_mode[2];
    head_op.coded        = !head_mode[2] && !head_count_only;
    head_op.row_read     = !head_mode[2] && (!head_mode[1] || vp9);
    head_op.adapt        = !head_mode[2] && !head_mode[1] && !vp9 && !no_adapt;
    head_op.in_row       = head_bool && vp9 && !head_high_row;
    head_op.counts       = head_bool && vp9 && head_high_row;
    head_op.update       = head_op.adapt || head_op.in_row;
    head_op.decode       = !head_mode[2] && !head_mode[0] && !head_count_only;
    head_op.response     = (head_mode == MODE_DECODE) || (head_mode == MODE_ABOVE_READ) ||
                           ((head_mode == MODE_DECODE_BOOL) && !head_count_only);
    head_op.above        = (head_mode == MODE_ABOVE_READ) || (head_mode == MODE_ABOVE_WRITE);
    head_op.kind         = head_mode[1:0];
    head_op.row          = head_addr[12:4];
    head_op.field        = head_addr[3:0];
    head_op.size         = head_size;
    head_op.value        = head_value;
  end

  // Pipeline registers, stage k holds the op issued k cycles ago
  logic [4:0] stage_valid;
  op_t        stage [5];

  // Coder
  logic              can_issue;
  logic              coder_tb_ready;
  logic              coder_te_done;
  logic [4:0]        res_symbol;
  logic [15*15-1:0]  adp_entries;
  logic [5:0]        adp_count;
  logic              coder_bs_in_ready;
  logic              coder_bs_out_valid;
  logic              coder_busy;
  logic [15*15-1:0]  op_entries;
  logic [7:0]        op_prob;
  logic [5:0]        op_count;

  // Issue
  logic [RESULT_DEPTH:0] outstanding;
  logic [$clog2(RESULT_DEPTH):0] result_count;
  logic        result_room;
  logic        slot_free;
  logic        bank_busy;
  logic        above_blocked;
  logic        above_busy;
  logic        count_busy;
  logic        write_access;
  logic        drained;
  logic        in_tile_or_idle;
  logic        issue_symbol;
  logic        issue_above;
  logic        start_tile;
  logic        end_tile;
  logic        issue;

  always_comb begin
    outstanding = (RESULT_DEPTH+1)'(result_count);
    for (int k = 0; k < 4; k++) begin
      outstanding = outstanding + (RESULT_DEPTH+1)'(stage_valid[k] && stage[k].response);
    end
  end

  assign result_room     = (outstanding < (RESULT_DEPTH+1)'(RESULT_DEPTH));
  assign slot_free       = !(stage_valid[0] && stage[0].symbol_class) && !(stage_valid[1] && stage[1].symbol_class);
  assign bank_busy       = head_op.row_read && stage_valid[4] && stage[4].update && (stage[4].row[0] == head_op.row[0]);
  assign drained         = (stage_valid == '0) && !write_access && !above_busy && !count_busy;
  assign in_tile_or_idle = (state == IDLE) || (state == TILE);

  assign issue_symbol = head_valid && head_op.symbol_class && (state == TILE) && slot_free && !bank_busy &&
                        (can_issue || !head_op.coded) && (result_room || !head_op.response);
  assign issue_above  = head_valid && head_op.above && in_tile_or_idle && !above_blocked &&
                        (result_room || !head_op.response);
  // Tile starts and ends never take the queue bypass, which keeps the port
  // off the state register.
  assign start_tile   = !queue_empty && (head_mode == MODE_TILE_START) && in_tile_or_idle && drained;
  assign end_tile     = !queue_empty && (head_mode == MODE_TILE_END) && (state == TILE) && drained;
  assign issue        = issue_symbol || issue_above;
  assign pop          = issue || start_tile || end_tile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage[0] <= head_op;
    for (int k = 1; k < 5; k++) begin
      stage[k] <= stage[k-1];
    end
  end

  // Forwarding compare in S0. The op now in S3 leaves S4 as this op reads
  // its row in S1, and the op now in S4 sits in the write-back register then.
  logic forward_merge;
  logic forward_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_merge <= 1'b0;
      forward_write <= 1'b0;
    end else begin
      forward_merge <= stage_valid[0] && stage[0].row_read && stage_valid[3] && stage[3].update &&
                       (stage[3].row == stage[0].row);
      forward_write <= stage_valid[0] && stage[0].row_read && stage_valid[4] && stage[4].update &&
                       (stage[4].row == stage[0].row);
    end
  end

  // CDF store
  logic             store_read;
  logic [8:0]       store_read_row;
  logic             store_write;
  logic [8:0]       store_write_row;
  logic [255:0]     write_row;
  logic [1:0][255:0] store_data;
  logic             load_write;
  logic [255:0]     load_row;
  logic [255:0]     merged;
  logic             engine_row_read;

  assign engine_row_read = rd_valid && !rd_count;
  assign store_read      = (issue_symbol && head_op.row_read) || engine_row_read;
  assign store_read_row  = engine_row_read ? rd_addr : head_op.row;
  assign load_write      = bc_valid && bc_take && ((state == START_REQUEST) || (state == START_LOAD));
  assign store_write     = load_write || (stage_valid[4] && stage[4].update);
  assign store_write_row = load_write ? bc_row : stage[4].row;

  // Tile-start load clears the adaptation counts (AV1) or the in-row
  // counts of rows 0..495 (VP9) on the way into the store.
  always_comb begin
    load_row = bc_data;
    if (vp9) begin
      if (bc_row[8:4] != 5'b11111) begin
        load_row[223:64]  = '0;
        load_row[249:226] = '0;
      end
    end else begin
      for (int f = 0; f < 16; f++) begin
        if (bc_data[16*f + 15]) begin
          load_row[16*f +: 15] = '0;
        end
      end
    end
  end

  // Write-back register. The broadcast rows of a tile-start load pass
  // through it as well as the merged rows, so both are in the gate's enable.
  logic write_row_load;
  logic write_row_clk;

  assign write_row_load = !rst_n || load_write || (stage_valid[4] && stage[4].update);

  clock_gate u_write_row_gate (
    .clk         (clk),
    .enable      (write_row_load),
    .test_enable (scan_en),
    .gated_clk   (write_row_clk)
  );

  always_ff @(posedge write_row_clk) begin
    if (load_write) begin
      write_row <= load_row;
    end else if (stage_valid[4] && stage[4].update) begin
      write_row <= merged;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_access <= 1'b0;
    end else begin
      write_access <= store_write;
    end
  end

  ec_cdf_store u_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (store_read),
    .read_row   (store_read_row),
    .write      (store_write),
    .write_row  (store_write_row),
    .write_data (write_row),
    .read_data  (store_data)
  );

  // Engine reads: data in t+2, beats in t+3 and t+4
  logic [4:1] engine_valid;
  logic [4:1] engine_count;
  logic [2:1] engine_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_valid <= '0;
      engine_count <= '0;
    end else begin
      engine_valid <= {engine_valid[3:1], rd_valid};
      engine_count <= {engine_count[3:1], rd_valid && rd_count};
    end
  end

  always_ff @(posedge clk) begin
    engine_bank <= {engine_bank[1], rd_addr[0]};
  end

  assign ret_valid = rst_n && (engine_valid[3] || (engine_valid[4] && !engine_count[4]));

  // Row register (S1), loaded from its bank or from a forwarding source.
  // Engine reads of rows and count words return through it as well.
  logic [255:0] row;
  logic [63:0]  count_sram_rdata;
  logic         row_load;
  logic         row_clk;

  assign row_load = !rst_n || (stage_valid[1] && stage[1].row_read) || engine_valid[2];

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (stage_valid[1] && stage[1].row_read) begin
      if (forward_merge) begin
        row <= merged;
      end else if (forward_write) begin
        row <= write_row;
      end else begin
        row <= store_data[stage[1].row[0]];
      end
    end else if (engine_valid[2] && engine_count[2]) begin
      row[63:0] <= count_sram_rdata;
    end else if (engine_valid[2]) begin
      row <= store_data[engine_bank[2]];
    end
  end

  always_comb begin
    if (engine_valid[3] && engine_count[3]) begin
      ret_data = {64'd0, row[63:0]};
    end else if (engine_valid[3]) begin
      ret_data = row[127:0];
    end else begin
      ret_data = row[255:128];
    end
  end

  // Slot rotate (S2) feeding the coder
  ec_slot_rotate u_rotate (
    .row     (row),
    .base    (stage[2].field),
    .size    (stage[2].size),
    .entries (op_entries),
    .prob    (op_prob),
    .count   (op_count)
  );

  // Counts (S1 read command, S3 update)
  logic        bit_value;
  logic [39:0] pair;
  logic        count_sram_ce;
  logic        count_sram_we;
  logic [7:0]  count_sram_addr;
  logic [63:0] count_sram_wdata;
  logic        clear_start;
  logic        clearing;

  assign bit_value = stage[3].decode ? res_symbol[0] : stage[3].value[0];

  ec_count_unit u_counts (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .row         (row),
    .prob_index  (stage[3].field[1:0]),
    .bit_value   (bit_value),
    .pair        (pair),
    .word_read   (stage_valid[1] && stage[1].counts),
    .word_addr   ({stage[1].row[3:0], stage[1].field}),
    .word_update (stage_valid[3] && stage[3].counts),
    .clear       (clear_start),
    .clearing    (clearing),
    .engine_read (rd_valid && rd_count),
    .engine_addr (rd_addr[7:0]),
    .busy        (count_busy),
    .sram_ce     (count_sram_ce),
    .sram_we     (count_sram_we),
    .sram_addr   (count_sram_addr),
    .sram_wdata  (count_sram_wdata),
    .sram_rdata  (count_sram_rdata)
  );

  sram_256x64 u_count_sram (
    .clk   (clk),
    .ce    (count_sram_ce),
    .we    (count_sram_we),
    .addr  (count_sram_addr),
    .wdata (count_sram_wdata),
    .rdata (count_sram_rdata)
  );

  // Slot merge (S4)
  ec_slot_merge u_merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .adapt         (stage_valid[3] && stage[3].adapt),
    .in_row        (stage_valid[3] && stage[3].in_row),
    .base          (stage[3].field),
    .size          (stage[3].size),
    .pair          (pair),
    .row           (row),
    .adapted       (adp_entries),
    .adapted_count (adp_count),
    .merged        (merged)
  );

  // Above-row store
  logic        above_sram_ce;
  logic        above_sram_we;
  logic [7:0]  above_sram_addr;
  logic [63:0] above_sram_wdata;
  logic [63:0] above_sram_rdata;
  logic [4:0]  above_field;

  ec_above_store u_above (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .issue      (issue_above),
    .write      (head_mode == MODE_ABOVE_WRITE),
    .field      (head_addr[10:0]),
    .data       (head_value),
    .blocked    (above_blocked),
    .busy       (above_busy),
    .read_field (above_field),
    .sram_ce    (above_sram_ce),
    .sram_we    (above_sram_we),
    .sram_addr  (above_sram_addr),
    .sram_wdata (above_sram_wdata),
    .sram_rdata (above_sram_rdata)
  );

  sram_256x64 u_above_sram (
    .clk   (clk),
    .ce    (above_sram_ce),
    .we    (above_sram_we),
    .addr  (above_sram_addr),
    .wdata (above_sram_wdata),
    .rdata (above_sram_rdata)
  );

  // Results, collected in S3 in issue order
  logic result_valid;

  ec_response_queue #(
    .DEPTH (RESULT_DEPTH)
  ) u_results (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (stage_valid[3] && stage[3].response),
    .push_data (stage[3].above ? above_field : res_symbol),
    .out_valid (result_valid),
    .out_data  (rsp_symbol),
    .pop       (rsp_valid && rsp_ready),
    .count     (result_count)
  );

  assign rsp_valid = rst_n && result_valid;

  // Range coder
  logic coder_bs_in_valid;

  assign coder_bs_in_valid = bs_in_valid && cfg_enable;
  assign bs_in_ready       = rst_n && cfg_enable && coder_bs_in_ready;
  assign bs_out_valid      = rst_n && coder_bs_out_valid;

  ec_coder u_coder (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .tb_valid     (state == START_CODER),
    .tb_encode    (encode_tile),
    .tb_vp9       (vp9),
    .tb_ready     (coder_tb_ready),
    .te_valid     (state == END_CODER),
    .te_done      (coder_te_done),
    .can_issue    (can_issue),
    .op_valid     (stage_valid[2] && stage[2].coded),
    .op_kind      (stage[2].kind),
    .op_vp9       (vp9),
    .op_size      (stage[2].size),
    .op_symbol    (stage[2].value),
    .op_entries   (op_entries),
    .op_count     (op_count),
    .op_prob      (op_prob),
    .op_adapt     (stage[2].adapt),
    .res_valid    (),
    .res_symbol   (res_symbol),
    .adp_valid    (),
    .adp_entries  (adp_entries),
    .adp_count    (adp_count),
    .bs_in_valid  (coder_bs_in_valid),
    .bs_in_ready  (coder_bs_in_ready),
    .bs_in_data   (bs_in_data),
    .bs_in_last   (bs_in_last),
    .bs_in_bytes  (bs_in_bytes),
    .bs_out_valid (coder_bs_out_valid),
    .bs_out_ready (bs_out_ready),
    .bs_out_data  (bs_out_data),
    .bs_out_last  (bs_out_last),
    .bs_out_bytes (bs_out_bytes),
    .busy         (coder_busy)
  );

  // Tile start and end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      vp9         <= 1'b0;
      no_adapt    <= 1'b0;
      encode_tile <= 1'b0;
      first_tile  <= 1'b0;
      update_tile <= 1'b0;
      last_tile   <= 1'b0;
      lane_mask   <= '0;
      load_seen   <= 1'b0;
    end else begin
      case (state)
        IDLE, TILE: begin
          if (start_tile) begin
            state       <= START_REQUEST;
            vp9         <= cfg_mode[0];
            no_adapt    <= cfg_tile_setup[0];
            first_tile  <= head_value[0];
            update_tile <= head_value[1];
            encode_tile <= head_value[2];
            lane_mask   <= head_addr[LANES-1:0];
            load_seen   <= 1'b0;
          end else if (end_tile) begin
            state     <= END_CODER;
            last_tile <= head_value[0];
          end
        end
        START_REQUEST: begin
          if (ts_ready) begin
            state     <= START_LOAD;
            load_seen <= load_done;
          end
        end
        START_LOAD: begin
          if (load_done) begin
            load_seen <= 1'b1;
          end
          if ((load_seen || load_done) && !clearing && !clear_start) begin
            state <= START_CODER;
          end
        end
        START_CODER: begin
          if (coder_tb_ready) begin
            state <= TILE;
          end
        end
        END_CODER: begin
          if (coder_te_done) begin
            state <= END_ENGINE;
          end
        end
        END_ENGINE: begin
          if (te_ready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Counts are cleared from the accepted first tile start of a VP9 frame
  assign clear_start = (state == START_REQUEST) && ts_ready && vp9 && first_tile;

  // Requests wait behind an accepted tile start until the coder has begun
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_hold <= 1'b0;
    end else if (push && (req_mode == MODE_TILE_START)) begin
      start_hold <= 1'b1;
    end else if ((state == START_CODER) && coder_tb_ready) begin
      start_hold <= 1'b0;
    end
  end

  // A first tile start taken on req, a cycle later, for the engine's order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ts_first_taken <= 1'b0;
    end else begin
      ts_first_taken <= push && (req_mode == MODE_TILE_START) && req_symbol[0];
    end
  end

  assign ts_valid  = rst_n && (state == START_REQUEST);
  assign ts_first  = first_tile;
  assign ts_update = update_tile;
  assign ts_mask   = lane_mask;
  assign ts_vp9    = vp9;

  assign te_valid  = rst_n && (state == END_ENGINE);
  assign te_last   = last_tile;
  assign te_update = update_tile;

  assign lane_busy = !queue_empty || (stage_valid != '0) || write_access || above_busy || count_busy ||
                     coder_busy || result_valid || (engine_valid != '0) || start_hold || !in_tile_or_idle;
  // Idle holds inside a tile too, so that a disable can stop the lane between
  // requests with its coder state kept.
  assign lane_idle = !lane_busy;

endmodule
