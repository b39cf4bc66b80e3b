// Context engine: frame-context store, tile-start broadcast and context output.
// The DMA fills the two frame-context macros, after which tile starts are
// admitted and served by broadcast passes of one row a cycle, shared by every
// lane waiting when a pass begins. At the end of an AV1 context-update tile the
// lane's rows are read back and streamed to the DMA. At the end of a VP9 frame
// the counts of every participating lane are merged into the frame context,
// which is written back and streamed out.
module ec_engine #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [7:0]             cfg_mode,

  input  logic                   ctx_in_valid,
  output logic                   ctx_in_ready,
  input  logic [127:0]           ctx_in_data,
  output logic                   ctx_out_valid,
  input  logic                   ctx_out_ready,
  output logic [127:0]           ctx_out_data,
  output logic                   ctx_out_last,

  input  logic [LANES-1:0]       ts_valid,
  input  logic [LANES-1:0]       ts_first,
  input  logic [LANES-1:0]       ts_update,
  input  logic [LANES*LANES-1:0] ts_mask,
  input  logic [LANES-1:0]       ts_vp9,
  output logic [LANES-1:0]       ts_ready,
  input  logic [LANES-1:0]       ts_first_taken,

  output logic                   bc_valid,
  output logic [8:0]             bc_row,
  output logic [255:0]           bc_data,
  output logic [LANES-1:0]       bc_take,
  output logic [LANES-1:0]       load_done,

  input  logic [LANES-1:0]       te_valid,
  input  logic [LANES-1:0]       te_last,
  input  logic [LANES-1:0]       te_update,
  output logic [LANES-1:0]       te_ready,

  output logic [LANES-1:0]       rd_valid,
  output logic                   rd_count,
  output logic [8:0]             rd_addr,
  input  logic [LANES-1:0]       ret_valid,
  input  logic [128*LANES-1:0]   ret_data,

  output logic [LANES-1:0]       lane_hold
);

  localparam int FIFO_DEPTH = 4;

  typedef enum logic [1:0] {
    EMPTY,
    LOADED,
    FRAME,
    FINISH
  } frame_t;

  typedef enum logic [2:0] {
    M_IDLE,
    M_READ,
    M_WAIT,
    M_GATHER,
    M_FIELD,
    M_BLEND,
    M_WRITE,
    M_PUSH
  } merge_t;

  // Frame state
  frame_t            frame_state;
  frame_t            frame_next;
  logic [LANES-1:0]  frame_mask;
  logic              frame_vp9;
  logic [7:0]        frame_mode;
  logic [LANES-1:0]  lane_done;
  logic              frame_begin;
  logic [LANES-1:0]  begin_mask;
  logic              begin_vp9;

  // Context load
  logic              in_ready;
  logic              load_take;
  logic [9:0]        load_beat;
  logic [127:0]      half_row;

  // Tile start and tile end
  logic [LANES-1:0]  ts_ready_q;
  logic [LANES-1:0]  ts_take;
  logic [LANES-1:0]  ts_admit;
  logic [LANES-1:0]  te_ready_q;
  logic [LANES-1:0]  te_take;
  logic [LANES-1:0]  update_tile;
  logic [LANES-1:0]  update_pending;
  logic [LANES-1:0]  load_done_q;
  logic [LANES-1:0]  first_waiting;
  logic [LANES-1:0]  first_older [LANES];
  logic [LANES-1:0]  first_gone;

  // Broadcast pass
  logic [LANES-1:0]  waiting;
  logic [LANES-1:0]  waiting_new;
  logic              pass_active;
  logic [LANES-1:0]  pass_members;
  logic [9:0]        pass_issue;
  logic              pass_start;
  logic              pass_read;
  logic              pass_end;

  // Frame-context macros
  logic              sram_read;
  logic              sram_write;
  logic [8:0]        sram_row;
  logic [255:0]      sram_data;
  logic [1:0]        sram_ce_q;
  logic              sram_we_q;
  logic [7:0]        sram_addr_q;
  logic [255:0]      row_buffer;
  logic [255:0]      sram_rdata [2];
  logic              read_q1;
  logic              read_q2;
  logic              select_q1;
  logic              select_q2;
  logic              pass_q1;
  logic              pass_q2;
  logic [8:0]        row_q1;
  logic [8:0]        row_q2;
  logic [255:0]      rdata_q;
  logic              rdata_valid;
  logic              bc_valid_q;
  logic [8:0]        bc_row_q;
  logic [LANES-1:0]  bc_take_q;

  // Lane reads
  logic              rd_issue;
  logic [LANES-1:0]  rd_issue_lane;
  logic              rd_issue_count;
  logic [8:0]        rd_issue_addr;
  logic [LANES-1:0]  rd_valid_q;
  logic              rd_count_q;
  logic [8:0]        rd_addr_q;
  logic              rd_gap_ok;
  logic [127:0]      ret_any;
  logic [127:0]      ret_q;
  logic              ret_q_valid;

  // Update stream
  logic              stream_active;
  logic [LANES-1:0]  stream_lane;
  logic [9:0]        stream_issue;
  logic [10:0]       stream_beats;
  logic [3:0]        stream_expect;
  logic              stream_read;
  logic              stream_push;

  // Output buffer
  logic              push;
  logic [128:0]      push_entry;
  logic              pop;
  logic [128:0]      fifo_mem [FIFO_DEPTH];
  logic [1:0]        fifo_write;
  logic [1:0]        fifo_read;
  logic [2:0]        fifo_count;
  logic              out_valid;
  logic [127:0]      out_data;
  logic              out_last;

  // Merge
  merge_t            merge_state;
  logic [8:0]        merge_row;
  logic [3:0]        merge_field;
  logic [34:0]       acc_zero [4];
  logic [34:0]       acc_one [4];
  logic [2:0]        gather_lane;
  logic [2:0]        gather_expect;
  logic              gather_read;
  logic              beat_odd;
  logic              count_row;
  logic [3:0]        field_index;
  logic [1:0]        field_class;
  logic              field_enabled;
  logic [7:0]        field_current;
  logic [7:0]        field_saved;
  logic [34:0]       field_zero;
  logic [34:0]       field_one;
  logic              merge_start;
  logic              merge_done;
  logic [7:0]        merge_value;
  logic [255:0]      merge_row_data;
  logic              merge_read;
  logic              merge_write;
  logic              merge_push_low;
  logic              merge_push_high;
  logic              merge_finished;
  logic [255:0]      full_row;
  logic [7:0]        gather_mask;
  logic              field_last;
  logic              field_finish;

  // Frame sequence

  always_comb begin
    begin_mask = '0;
    begin_vp9  = 1'b0;
    for (int n = 0; n < LANES; n++) begin
      if (ts_take[n] && ts_first[n]) begin
        begin_mask = begin_mask | ts_mask[n*LANES +: LANES];
        begin_vp9  = begin_vp9 | ts_vp9[n];
      end
    end
  end

  assign frame_begin = (frame_state == LOADED) && |(ts_take & ts_first);

  always_comb begin
    frame_next = frame_state;
    case (frame_state)
      EMPTY: begin
        if (load_take && load_beat == 10'd1023) begin
          frame_next = LOADED;
        end
      end
      LOADED: begin
        if (frame_begin) begin
          frame_next = FRAME;
        end
      end
      FRAME: begin
        if ((frame_mask & ~lane_done) == '0) begin
          frame_next = FINISH;
        end
      end
      default: begin
        if (frame_vp9 ? merge_finished : (update_pending == '0 && !stream_active)) begin
          frame_next = EMPTY;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_state <= EMPTY;
      frame_mask  <= '0;
      frame_vp9   <= 1'b0;
      frame_mode  <= 8'h00;
      lane_done   <= '0;
    end else begin
      frame_state <= frame_next;
      if (frame_begin) begin
        frame_mask <= begin_mask;
        frame_vp9  <= begin_vp9;
        frame_mode <= cfg_mode;
      end
      if (frame_state == FINISH && frame_next == EMPTY) begin
        lane_done  <= '0;
        frame_mask <= '0;
        frame_vp9  <= 1'b0;
      end else begin
        lane_done <= lane_done | (te_take & te_last);
      end
    end
  end

  // Context load from the DMA

  assign ctx_in_ready = in_ready;
  assign load_take    = ctx_in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready  <= 1'b0;
      load_beat <= '0;
    end else begin
      in_ready <= (frame_next == EMPTY);
      if (load_take) begin
        load_beat <= load_beat + 10'd1;
      end
    end
  end

  // The low half of a row waits here, for a context load or a merge gather
  logic half_row_load;
  logic half_row_clk;

  assign half_row_load = !rst_n || (load_take && !load_beat[0]) || (ret_q_valid && !beat_odd);

  clock_gate u_half_row_gate (
    .clk         (clk),
    .enable      (half_row_load),
    .test_enable (scan_en),
    .gated_clk   (half_row_clk)
  );

  always_ff @(posedge half_row_clk) begin
    if ((load_take && !load_beat[0]) || (ret_q_valid && !beat_odd)) begin
      half_row <= load_take ? ctx_in_data : ret_q;
    end
  end

  // First tile starts by age

  // Each lane flags a first tile start a cycle after taking it on req, well
  // before it can reach admission. first_older[n] holds the lanes whose
  // waiting first tile starts were taken before lane n's, and lower lanes
  // count as earlier at the same edge.
  assign first_gone = ts_take & ts_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_waiting <= '0;
      for (int n = 0; n < LANES; n++) begin
        first_older[n] <= '0;
      end
    end else begin
      first_waiting <= (first_waiting | ts_first_taken) & ~first_gone;
      for (int n = 0; n < LANES; n++) begin
        if (ts_first_taken[n]) begin
          first_older[n] <= (first_waiting | (ts_first_taken & LANES'((1 << n) - 1))) & ~first_gone;
        end else begin
          first_older[n] <= first_older[n] & ~first_gone;
        end
      end
    end
  end

  // Tile start and tile end admission

  // A ready pulse is raised one cycle after the request is seen. In LOADED
  // only the oldest waiting first tile start is admitted, and it begins the
  // frame with its own mask. Younger ones wait, inside the mask for the
  // frame to run, outside it for the next frame.
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      ts_admit[n] = ((frame_state == LOADED) && ts_first[n] && (ts_ready_q == '0) && (first_older[n] == '0))
                 || ((frame_state == FRAME) && frame_mask[n] && !lane_done[n] && !update_pending[n]);
    end
  end

  assign ts_ready    = ts_ready_q;
  assign ts_take     = ts_valid & ts_ready_q;
  assign te_ready    = te_ready_q;
  assign te_take     = te_valid & te_ready_q;
  assign waiting_new = ts_take & ~(ts_vp9 & ~ts_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ts_ready_q     <= '0;
      te_ready_q     <= '0;
      update_tile    <= '0;
      update_pending <= '0;
      load_done_q    <= '0;
    end else begin
      ts_ready_q  <= ts_valid & ~ts_ready_q & ts_admit;
      te_ready_q  <= te_valid & ~te_ready_q;
      load_done_q <= (ts_take & ts_vp9 & ~ts_first) | (pass_end ? pass_members : '0);
      update_tile    <= (update_tile | (ts_take & ts_update & ~ts_vp9)) & ~te_take;
      update_pending <= (update_pending | (frame_vp9 ? '0 : (te_take & te_update)))
                      & ~((stream_active && stream_beats == 11'd1024) ? stream_lane : '0);
    end
  end

  assign load_done = load_done_q;

  // Broadcast pass

  assign pass_start = !pass_active && (waiting != '0) && (frame_state == FRAME);
  assign pass_read  = pass_active && !pass_issue[9];
  assign pass_end   = bc_valid_q && (bc_row_q == 9'd511);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting      <= '0;
      pass_active  <= 1'b0;
      pass_members <= '0;
      pass_issue   <= '0;
    end else begin
      if (pass_start) begin
        waiting      <= waiting_new;
        pass_active  <= 1'b1;
        pass_members <= waiting;
        pass_issue   <= '0;
      end else begin
        waiting <= waiting | waiting_new;
        if (pass_read) begin
          pass_issue <= pass_issue + 10'd1;
        end
        if (pass_end) begin
          pass_active <= 1'b0;
        end
      end
    end
  end

  // Frame-context macros

  always_comb begin
    sram_read  = 1'b0;
    sram_write = 1'b0;
    sram_row   = merge_row;
    sram_data  = merge_row_data;
    if (frame_state == EMPTY) begin
      sram_write = load_take && load_beat[0];
      sram_row   = load_beat[9:1];
      sram_data  = {ctx_in_data, half_row};
    end else if (pass_read) begin
      sram_read = 1'b1;
      sram_row  = pass_issue[8:0];
    end else begin
      sram_read  = merge_read;
      sram_write = merge_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce_q <= '0;
      sram_we_q <= 1'b0;
      read_q1   <= 1'b0;
      read_q2   <= 1'b0;
      pass_q1   <= 1'b0;
      pass_q2   <= 1'b0;
    end else begin
      sram_ce_q[0] <= (sram_read || sram_write) && !sram_row[8];
      sram_ce_q[1] <= (sram_read || sram_write) && sram_row[8];
      sram_we_q    <= sram_write;
      read_q1      <= sram_read;
      read_q2      <= read_q1;
      pass_q1      <= pass_read;
      pass_q2      <= pass_q1;
    end
  end

  always_ff @(posedge clk) begin
    if (sram_read || sram_write) begin
      sram_addr_q <= sram_row[7:0];
    end
    select_q1 <= sram_row[8];
    select_q2 <= select_q1;
    row_q1    <= sram_row;
    row_q2    <= row_q1;
  end

  for (genvar k = 0; k < 2; k++) begin : gen_frame
    sram_256x256 u_frame_sram (
      .clk   (clk),
      .ce    (sram_ce_q[k]),
      .we    (sram_we_q),
      .addr  (sram_addr_q),
      .wdata (row_buffer),
      .rdata (sram_rdata[k])
    );
  end

  // Read data and broadcast bus
  // The broadcast bus runs to every lane, so it is driven straight from these
  // registers with no logic after them.
  logic rdata_load;
  logic rdata_clk;

  assign rdata_load = !rst_n || read_q2;

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (read_q2) begin
      rdata_q <= select_q2 ? sram_rdata[1] : sram_rdata[0];
    end
  end

  always_ff @(posedge clk) begin
    bc_row_q <= row_q2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdata_valid <= 1'b0;
      bc_valid_q  <= 1'b0;
      bc_take_q   <= '0;
    end else begin
      rdata_valid <= read_q2;
      bc_valid_q  <= read_q2 && pass_q2;
      bc_take_q   <= (read_q2 && pass_q2) ? pass_members : '0;
    end
  end

  assign bc_valid = bc_valid_q;
  assign bc_row   = bc_row_q;
  assign bc_data  = rdata_q;
  assign bc_take  = bc_take_q;

  // Lane reads and returns

  assign rd_gap_ok = (rd_valid_q == '0);

  always_comb begin
    rd_issue       = 1'b0;
    rd_issue_lane  = '0;
    rd_issue_count = 1'b0;
    rd_issue_addr  = stream_issue[8:0];
    if (stream_read) begin
      rd_issue      = 1'b1;
      rd_issue_lane = stream_lane;
    end else if (gather_read) begin
      rd_issue       = 1'b1;
      rd_issue_count = count_row;
      rd_issue_addr  = count_row ? {1'b0, merge_row[3:0], merge_field} : merge_row;
      for (int n = 0; n < LANES; n++) begin
        rd_issue_lane[n] = (gather_lane == 3'(n));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid_q <= '0;
    end else begin
      rd_valid_q <= rd_issue ? rd_issue_lane : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_issue) begin
      rd_count_q <= rd_issue_count;
      rd_addr_q  <= rd_issue_addr;
    end
  end

  assign rd_valid = rd_valid_q;
  assign rd_count = rd_count_q;
  assign rd_addr  = rd_addr_q;

  always_comb begin
    ret_any = '0;
    for (int n = 0; n < LANES; n++) begin
      ret_any = ret_any | (ret_data[128*n +: 128] & {128{ret_valid[n]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_q_valid <= 1'b0;
    end else begin
      ret_q_valid <= |ret_valid;
    end
  end

  logic ret_load;
  logic ret_clk;

  assign ret_load = !rst_n || (|ret_valid);

  clock_gate u_ret_gate (
    .clk         (clk),
    .enable      (ret_load),
    .test_enable (scan_en),
    .gated_clk   (ret_clk)
  );

  always_ff @(posedge ret_clk) begin
    if (|ret_valid) begin
      ret_q <= ret_any;
    end
  end

  // AV1 context-update stream

  assign stream_read = stream_active && !stream_issue[9] && rd_gap_ok
                    && ({2'b0, fifo_count} + {1'b0, stream_expect} <= 5'(FIFO_DEPTH - 2));
  assign stream_push = stream_active && ret_q_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_lane   <= '0;
      stream_issue  <= '0;
      stream_beats  <= '0;
      stream_expect <= '0;
    end else if (!stream_active) begin
      stream_issue  <= '0;
      stream_beats  <= '0;
      stream_expect <= '0;
      if (update_pending != '0) begin
        stream_active <= 1'b1;
        stream_lane   <= update_pending & (~update_pending + 1'b1);
      end
    end else begin
      if (stream_read) begin
        stream_issue <= stream_issue + 10'd1;
      end
      if (stream_push) begin
        stream_beats <= stream_beats + 11'd1;
      end
      stream_expect <= stream_expect + (stream_read ? 4'd2 : 4'd0) - (stream_push ? 4'd1 : 4'd0);
      if (stream_beats == 11'd1024) begin
        stream_active <= 1'b0;
      end
    end
  end

  // Output buffer to the DMA

  always_comb begin
    push       = stream_push || merge_push_low || merge_push_high;
    push_entry = {stream_beats == 11'd1023, ret_q};
    if (merge_push_low) begin
      push_entry = {1'b0, merge_row_data[127:0]};
    end else if (merge_push_high) begin
      push_entry = {merge_row == 9'd511, row_buffer[255:128]};
    end
  end

  assign pop = (fifo_count != '0) && (!out_valid || ctx_out_ready);

  logic fifo_load;
  logic out_load;
  logic fifo_clk;
  logic out_clk;

  assign fifo_load = !rst_n || push;
  assign out_load  = !rst_n || pop;

  clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (fifo_load),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge fifo_clk) begin
    if (push) begin
      fifo_mem[fifo_write] <= push_entry;
    end
  end

  always_ff @(posedge out_clk) begin
    if (pop) begin
      {out_last, out_data} <= fifo_mem[fifo_read];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
      out_valid  <= 1'b0;
    end else begin
      if (push) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + (push ? 3'd1 : 3'd0) - (pop ? 3'd1 : 3'd0);
      if (!out_valid || ctx_out_ready) begin
        out_valid <= (fifo_count != '0);
      end
    end
  end

  assign ctx_out_valid = out_valid;
  assign ctx_out_data  = out_data;
  // The output register has no reset, so the last flag is qualified by the
  // valid to keep it known from reset on.
  assign ctx_out_last  = out_valid && out_last;

  // VP9 frame-end merge

  assign count_row     = (merge_row[8:4] == 5'b11111);
  assign field_index   = count_row ? merge_field : {2'b00, merge_field[1:0]};
  assign field_class   = count_row ? 2'd1 : row_buffer[225:224];
  assign field_enabled = frame_mode[3'd2 + {1'b0, field_class}];
  assign field_current = row_buffer[16*field_index +: 8];
  assign field_saved   = row_buffer[16*field_index + 8 +: 8];
  assign field_zero    = count_row ? acc_zero[0] : acc_zero[merge_field[1:0]];
  assign field_one     = count_row ? acc_one[0] : acc_one[merge_field[1:0]];
  assign full_row      = {ret_q, half_row};
  assign gather_mask   = 8'(frame_mask);
  assign field_last    = count_row ? (merge_field == 4'd15) : (merge_field == 4'd3);
  assign field_finish  = ((merge_state == M_FIELD) && !field_enabled)
                      || ((merge_state == M_BLEND) && merge_done);

  assign merge_read      = (merge_state == M_READ);
  assign merge_write     = (merge_state == M_WRITE) && (fifo_count <= 3'(FIFO_DEPTH - 2));
  assign merge_push_low  = merge_write;
  assign merge_push_high = (merge_state == M_PUSH);
  assign merge_finished  = merge_push_high && (merge_row == 9'd511);
  assign merge_start     = (merge_state == M_FIELD) && field_enabled;
  assign gather_read     = (merge_state == M_GATHER) && (gather_lane < 3'(LANES))
                        && gather_mask[gather_lane] && rd_gap_ok;

  // Rows below 496 hold their counts in bits 223:64, which go back as zero
  assign merge_row_data = count_row ? row_buffer : {row_buffer[255:224], 160'd0, row_buffer[63:0]};

  ec_engine_merge u_merge (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (merge_start),
    .saved       (field_saved),
    .count_zero  (field_zero),
    .count_one   (field_one),
    .coefficient (field_class == 2'd0),
    .after_key   (frame_mode[1]),
    .done        (merge_done),
    .merged      (merge_value)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_state   <= M_IDLE;
      merge_row     <= '0;
      merge_field   <= '0;
      gather_lane   <= '0;
      gather_expect <= '0;
      beat_odd      <= 1'b0;
    end else begin
      case (merge_state)
        M_IDLE: begin
          merge_row <= '0;
          if (frame_state == FRAME && frame_next == FINISH && frame_vp9) begin
            merge_state <= M_READ;
          end
        end
        M_READ: begin
          merge_state <= M_WAIT;
        end
        M_WAIT: begin
          merge_field <= '0;
          gather_lane <= '0;
          if (rdata_valid) begin
            merge_state <= M_GATHER;
          end
        end
        M_GATHER: begin
          if (gather_lane < 3'(LANES) && (gather_read || !gather_mask[gather_lane])) begin
            gather_lane <= gather_lane + 3'd1;
          end
          gather_expect <= gather_expect + (gather_read ? (count_row ? 3'd1 : 3'd2) : 3'd0)
                         - (ret_q_valid ? 3'd1 : 3'd0);
          if (ret_q_valid && !count_row) begin
            beat_odd <= !beat_odd;
          end
          if (gather_lane == 3'(LANES) && gather_expect == '0) begin
            merge_state <= M_FIELD;
          end
        end
        M_FIELD, M_BLEND: begin
          if (merge_state == M_FIELD && field_enabled) begin
            merge_state <= M_BLEND;
          end
          if (field_finish) begin
            if (field_last) begin
              merge_state <= M_WRITE;
            end else begin
              merge_field <= merge_field + 4'd1;
              gather_lane <= '0;
              merge_state <= count_row ? M_GATHER : M_FIELD;
            end
          end
        end
        M_WRITE: begin
          if (merge_write) begin
            merge_state <= M_PUSH;
          end
        end
        default: begin
          merge_row <= merge_row + 9'd1;
          merge_state <= (merge_row == 9'd511) ? M_IDLE : M_READ;
        end
      endcase
    end
  end

  // Row buffer
  // It is the write-data register of the macros and also holds the row that
  // is being merged, so a context-load row and a merged row both reach the
  // macro straight from a register. Its gate opens for every one of the
  // writers below.
  logic buffer_load;
  logic buffer_clk;

  assign buffer_load = !rst_n || ((frame_state == EMPTY) ? sram_write
                                  : ((merge_state == M_WAIT && rdata_valid) ||
                                     (merge_state == M_FIELD && !field_enabled) ||
                                     (merge_state == M_BLEND && merge_done) ||
                                     merge_write));

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_load),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (frame_state == EMPTY) begin
      if (sram_write) begin
        row_buffer <= sram_data;
      end
    end else if (merge_state == M_WAIT && rdata_valid) begin
      row_buffer <= rdata_q;
    end else if (merge_state == M_FIELD && !field_enabled) begin
      for (int f = 0; f < 16; f++) begin
        if (field_index == 4'(f)) begin
          row_buffer[16*f +: 16] <= {field_current, field_current};
        end
      end
    end else if (merge_state == M_BLEND && merge_done) begin
      for (int f = 0; f < 16; f++) begin
        if (field_index == 4'(f)) begin
          row_buffer[16*f +: 16] <= {merge_value, merge_value};
        end
      end
    end else if (merge_write) begin
      row_buffer <= merge_row_data;
    end
  end

  // Count sums, cleared before every gather
  logic sum_clear;
  logic sum_add;
  logic sum_load;
  logic sum_clk;

  assign sum_clear = (merge_state == M_WAIT) || (count_row && (merge_state == M_FIELD || merge_state == M_BLEND));
  assign sum_add   = (merge_state == M_GATHER) && ret_q_valid && (count_row || beat_odd);
  assign sum_load  = !rst_n || sum_clear || sum_add;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (sum_clear) begin
      for (int j = 0; j < 4; j++) begin
        acc_zero[j] <= '0;
        acc_one[j]  <= '0;
      end
    end else if (merge_state == M_GATHER && ret_q_valid) begin
      if (count_row) begin
        acc_zero[0] <= acc_zero[0] + {3'd0, ret_q[31:0]};
        acc_one[0]  <= acc_one[0] + {3'd0, ret_q[63:32]};
      end else if (beat_odd) begin
        for (int j = 0; j < 4; j++) begin
          acc_zero[j] <= acc_zero[j] + {12'd0, full_row[226 + 6*j +: 3], full_row[64 + 40*j +: 20]};
          acc_one[j]  <= acc_one[j] + {12'd0, full_row[229 + 6*j +: 3], full_row[84 + 40*j +: 20]};
        end
      end
    end
  end

  // Lanes with engine work outstanding keep their clocks

  assign lane_hold = waiting | (pass_active ? pass_members : '0) | update_tile | update_pending
                   | ts_ready_q | te_ready_q | load_done_q
                   | ((frame_vp9 && (frame_state == FRAME || frame_state == FINISH)) ? frame_mask : '0);

endmodule
