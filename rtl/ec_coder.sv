// The range coder of one lane, with its bit window, carry unit and word packer.
// A coding step takes three stages: S2 scales every CDF boundary by the range, S3 picks
// the symbol's interval and adapts the slot, and S4 renormalises, refilling the decoder
// value from the bit window or passing encoder bytes on to the carry unit. AV1 symbols
// and VP9 bools share one datapath, because we keep the VP9 range as BoolRange << 8 in
// the same 16-bit register.

module ec_coder (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               tb_valid,
  input  logic               tb_encode,
  input  logic               tb_vp9,
  output logic               tb_ready,
  input  logic               te_valid,
  output logic               te_done,

  output logic               can_issue,

  input  logic               op_valid,
  input  logic [1:0]         op_kind,
  input  logic               op_vp9,
  input  logic [3:0]         op_size,
  input  logic [4:0]         op_symbol,
  input  logic [15*15-1:0]   op_entries,
  input  logic [5:0]         op_count,
  input  logic [7:0]         op_prob,
  input  logic               op_adapt,

  output logic               res_valid,
  output logic [4:0]         res_symbol,

  output logic               adp_valid,
  output logic [15*15-1:0]   adp_entries,
  output logic [5:0]         adp_count,

  input  logic               bs_in_valid,
  output logic               bs_in_ready,
  input  logic [63:0]        bs_in_data,
  input  logic               bs_in_last,
  input  logic [2:0]         bs_in_bytes,

  output logic               bs_out_valid,
  input  logic               bs_out_ready,
  output logic [63:0]        bs_out_data,
  output logic               bs_out_last,
  output logic [2:0]         bs_out_bytes,

  output logic               busy
);

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    MARK,
    MARK_WAIT,
    RUN,
    END_WAIT,
    FLUSH,
    FINISH,
    DRAIN,
    DONE
  } state_t;

  state_t            state_q;
  logic              encode_q;
  logic              vp9_q;
  logic              end_q;
  logic [1:0]        settle_q;
  logic              mark_q;

  logic [15:0]       range_q;
  logic [15:0]       value_q;
  logic [23:0]       low_q;
  logic signed [4:0] count_q;

  logic              s3_valid_q;
  logic              s4_valid_q;

  // bit window
  logic        consume;
  logic [4:0]  consume_bits;
  logic [15:0] window;
  logic [5:0]  window_bits;
  logic [7:0]  stored_bits;
  logic        tail;
  logic        bitin_clear;
  logic        bitin_fill;

  ec_coder_bitin u_bitin (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (bitin_clear),
    .fill         (bitin_fill),
    .drop         (state_q == DRAIN),
    .consume      (consume),
    .consume_bits (consume_bits),
    .bs_in_valid  (bs_in_valid),
    .bs_in_ready  (bs_in_ready),
    .bs_in_data   (bs_in_data),
    .bs_in_last   (bs_in_last),
    .bs_in_bytes  (bs_in_bytes),
    .window       (window),
    .window_bits  (window_bits),
    .stored_bits  (stored_bits),
    .tail         (tail)
  );

  logic window_ready;

  assign window_ready = window_bits >= 6'd16;

  // S2 scale
  // The VP9 marker bool at decoder start is a coding step of our own, with p = 128.
  logic       s2_valid;
  logic       s2_vp9;
  logic       s2_bool;
  logic       s2_fixed;
  logic [7:0] s2_prob;

  assign s2_valid = op_valid || mark_q;
  assign s2_vp9   = op_vp9 || mark_q;
  assign s2_bool  = op_kind[1] || mark_q;
  assign s2_fixed = s2_bool && !s2_vp9;
  assign s2_prob  = mark_q ? 8'd128 : op_prob;

  logic [15*16-1:0] bound;

  ec_coder_scale u_scale (
    .range_high (range_q[15:8]),
    .vp9        (s2_vp9),
    .fixed_bool (s2_fixed),
    .size       (op_size),
    .entries    (op_entries),
    .prob       (s2_prob),
    .bound      (bound)
  );

  logic [3:0] s2_symbol;

  always_comb begin
    if (s2_vp9) begin
      s2_symbol = {3'd0, !op_symbol[0]};
    end else if (s2_bool) begin
      s2_symbol = {3'd0, op_symbol[0]};
    end else begin
      s2_symbol = op_symbol[3:0];
    end
  end

  logic             s3_mark_q;
  logic             s3_encode_q;
  logic             s3_vp9_q;
  logic             s3_bool_q;
  logic             s3_cdf_q;
  logic             s3_adapt_q;
  logic [3:0]       s3_size_q;
  logic [3:0]       s3_symbol_q;
  logic [4:0]       s3_echo_q;
  logic [5:0]       s3_count_q;
  logic [15*16-1:0] s3_bound_q;
  logic [15*15-1:0] s3_entries_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid_q  <= 1'b0;
      s3_mark_q   <= 1'b0;
      s3_encode_q <= 1'b0;
      s3_vp9_q    <= 1'b0;
      s3_bool_q   <= 1'b0;
      s3_cdf_q    <= 1'b0;
      s3_adapt_q  <= 1'b0;
    end else begin
      s3_valid_q  <= s2_valid;
      s3_mark_q   <= mark_q;
      s3_encode_q <= op_kind[0] && !mark_q;
      s3_vp9_q    <= s2_vp9;
      s3_bool_q   <= s2_bool;
      s3_cdf_q    <= s2_valid && !s2_vp9 && !s2_bool;
      s3_adapt_q  <= op_adapt;
    end
  end

  always_ff @(posedge clk) begin
    s3_size_q    <= op_size;
    s3_symbol_q  <= s2_symbol;
    s3_echo_q    <= op_symbol;
    s3_count_q   <= op_count;
    s3_bound_q   <= bound;
    s3_entries_q <= op_entries;
  end

  // S3 select
  logic [3:0]  symbol;
  logic [14:0] from_symbol;
  logic [15:0] top;
  logic [15:0] base;

  ec_coder_select u_select (
    .bound       (s3_bound_q),
    .entries     (s3_entries_q),
    .range_q     (range_q),
    .value       (value_q),
    .encode      (s3_encode_q),
    .cdf         (s3_cdf_q),
    .enc_symbol  (s3_symbol_q),
    .symbol      (symbol),
    .from_symbol (from_symbol),
    .top         (top),
    .base        (base)
  );

  always_comb begin
    if (s3_encode_q) begin
      res_symbol = s3_echo_q;
    end else if (s3_vp9_q) begin
      res_symbol = {4'd0, !symbol[0]};
    end else if (s3_bool_q) begin
      res_symbol = {4'd0, symbol[0]};
    end else begin
      res_symbol = {1'b0, symbol};
    end
  end

  assign res_valid = s3_valid_q && !s3_mark_q;

  logic [15*15-1:0] adapted;
  logic [5:0]       adapted_count;

  ec_coder_adapt u_adapt (
    .entries     (s3_entries_q),
    .count       (s3_count_q),
    .size        (s3_size_q),
    .from_symbol (from_symbol),
    .enable      (s3_adapt_q),
    .adapted     (adapted),
    .count_next  (adapted_count)
  );

  logic        s4_vp9_q;
  logic        s4_encode_q;
  logic [15:0] s4_top_q;
  logic [15:0] s4_base_q;
  logic        adp_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid_q  <= 1'b0;
      s4_vp9_q    <= 1'b0;
      s4_encode_q <= 1'b0;
      adp_valid_q <= 1'b0;
    end else begin
      s4_valid_q  <= s3_valid_q;
      s4_vp9_q    <= s3_vp9_q;
      s4_encode_q <= s3_encode_q;
      adp_valid_q <= s3_valid_q && s3_cdf_q;
    end
  end

  always_ff @(posedge clk) begin
    s4_top_q    <= top;
    s4_base_q   <= base;
    adp_entries <= adapted;
    adp_count   <= adapted_count;
  end

  assign adp_valid = adp_valid_q;

  // S4 renormalise
  logic [3:0]        shift;
  logic [15:0]       range_next;
  logic [15:0]       value_next;
  logic [23:0]       low_next;
  logic signed [4:0] count_next;
  logic [1:0]        emit;
  logic [8:0]        byte_first;
  logic [8:0]        byte_second;

  ec_coder_renorm u_renorm (
    .range_q     (range_q),
    .top         (s4_top_q),
    .base        (s4_base_q),
    .value       (value_q),
    .low         (low_q),
    .count       (count_q),
    .vp9         (s4_vp9_q),
    .window      (window),
    .shift       (shift),
    .range_next  (range_next),
    .value_next  (value_next),
    .low_next    (low_next),
    .count_next  (count_next),
    .emit        (emit),
    .byte_first  (byte_first),
    .byte_second (byte_second)
  );

  // encoder termination
  // AV1 ends as libaom's od_ec_enc_done. VP9 ends with 32 zero bools at p = 128,
  // whose only effect is to shift out the two bytes that hold the top of low: the
  // range is never 255 after the marker, so every one of those bools shifts by one.
  logic [23:0] final_low;
  logic [3:0]  final_position;
  logic [8:0]  final_first;
  logic [8:0]  final_second;
  logic [1:0]  final_emit;

  assign final_low      = vp9_q ? low_q : ((low_q + 24'h3FFF) & ~24'h3FFF) | 24'h4000;
  assign final_position = 4'(count_q + 5'sd16);
  assign final_first    = 9'(final_low >> final_position);
  assign final_second   = {1'b0, 8'(final_low >> (final_position - 4'd8))};
  assign final_emit     = (vp9_q || count_q == -5'sd1) ? 2'd2 : 2'd1;

  // carry unit and packer
  logic [1:0] push;
  logic [8:0] push_first;
  logic [8:0] push_second;
  logic [3:0] queue_level;
  logic       carry_done;
  logic       byte_valid;
  logic [7:0] byte_value;
  logic [3:0] byte_count;
  logic [3:0] byte_taken;
  logic       packer_done;
  logic       stream_clear;

  always_comb begin
    push        = 2'd0;
    push_first  = byte_first;
    push_second = byte_second;
    if (state_q == FLUSH && queue_level <= 4'd6) begin
      push        = final_emit;
      push_first  = final_first;
      push_second = final_second;
    end else if (s4_valid_q && s4_encode_q) begin
      push = emit;
    end
  end

  ec_coder_carry u_carry (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (stream_clear),
    .push        (push),
    .push_first  (push_first),
    .push_second (push_second),
    .finish      (state_q == FINISH),
    .level       (queue_level),
    .done        (carry_done),
    .out_valid   (byte_valid),
    .out_byte    (byte_value),
    .out_count   (byte_count),
    .out_taken   (byte_taken)
  );

  ec_coder_packer u_packer (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (stream_clear),
    .in_valid     (byte_valid),
    .in_byte      (byte_value),
    .in_count     (byte_count),
    .in_taken     (byte_taken),
    .finish       (carry_done),
    .done         (packer_done),
    .bs_out_valid (bs_out_valid),
    .bs_out_ready (bs_out_ready),
    .bs_out_data  (bs_out_data),
    .bs_out_last  (bs_out_last),
    .bs_out_bytes (bs_out_bytes)
  );

  // decoder start and refill
  logic tile_begin;

  assign tile_begin   = tb_valid && tb_ready;
  assign stream_clear = tile_begin || state_q == DONE;
  assign bitin_clear  = stream_clear;
  assign bitin_fill   = !encode_q && (state_q == LOAD || state_q == MARK || state_q == MARK_WAIT ||
                                      state_q == RUN || state_q == END_WAIT);

  always_comb begin
    consume      = 1'b0;
    consume_bits = {1'b0, shift};
    if (state_q == LOAD && window_ready) begin
      consume      = 1'b1;
      consume_bits = vp9_q ? 5'd16 : 5'd15;
    end else if (s4_valid_q && !s4_encode_q) begin
      consume = 1'b1;
    end
  end

  // coder state
  // The tile start and the decoder's window load write these registers as
  // well as S4, so all three are in the gate's enable.
  logic range_load;
  logic range_clk;

  assign range_load = !rst_n || tile_begin || (state_q == LOAD && window_ready) || s4_valid_q;

  clock_gate u_range_gate (
    .clk         (clk),
    .enable      (range_load),
    .test_enable (scan_en),
    .gated_clk   (range_clk)
  );

  always_ff @(posedge range_clk) begin
    if (!rst_n) begin
      range_q <= 16'h8000;
      value_q <= '0;
      low_q   <= '0;
      count_q <= -5'sd9;
    end else if (tile_begin) begin
      // The encoder's VP9 marker 0 leaves low at 0 and the range at 128 << 8.
      range_q <= 16'h8000;
      value_q <= '0;
      low_q   <= '0;
      count_q <= tb_vp9 ? -5'sd8 : -5'sd9;
    end else if (state_q == LOAD && window_ready) begin
      range_q <= vp9_q ? 16'hFF00 : 16'h8000;
      value_q <= vp9_q ? window : {1'b0, ~window[15:1]};
    end else if (s4_valid_q) begin
      range_q <= range_next;
      if (s4_encode_q) begin
        low_q   <= low_next;
        count_q <= count_next;
      end else begin
        value_q <= value_next;
      end
    end
  end

  // tile sequence
  logic pipe_empty;

  assign pipe_empty = !op_valid && !s3_valid_q && !s4_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q  <= IDLE;
      encode_q <= 1'b0;
      vp9_q    <= 1'b0;
      end_q    <= 1'b0;
      settle_q <= '0;
      mark_q   <= 1'b0;
    end else begin
      mark_q <= 1'b0;
      if (te_valid && state_q != IDLE && state_q != DONE) begin
        end_q <= 1'b1;
      end

      case (state_q)
        IDLE: begin
          end_q <= 1'b0;
          if (tile_begin) begin
            encode_q <= tb_encode;
            vp9_q    <= tb_vp9;
            state_q  <= tb_encode ? RUN : LOAD;
          end
        end
        LOAD: begin
          if (window_ready) begin
            state_q <= vp9_q ? MARK : RUN;
          end
        end
        MARK: begin
          if (window_ready) begin
            mark_q  <= 1'b1;
            state_q <= MARK_WAIT;
          end
        end
        MARK_WAIT: begin
          if (s4_valid_q) begin
            state_q <= RUN;
          end
        end
        RUN: begin
          settle_q <= '0;
          if (end_q || te_valid) begin
            state_q <= END_WAIT;
          end
        end
        END_WAIT: begin
          // An op issued just before the tile end reaches S2 up to two cycles later.
          if (settle_q != 2'd3) begin
            settle_q <= settle_q + 2'd1;
          end else if (pipe_empty) begin
            state_q <= encode_q ? FLUSH : DRAIN;
          end
        end
        FLUSH: begin
          if (queue_level <= 4'd6) begin
            state_q <= FINISH;
          end
        end
        FINISH: begin
          if (packer_done) begin
            state_q <= DONE;
          end
        end
        DRAIN: begin
          if (tail) begin
            state_q <= DONE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign tb_ready = state_q == IDLE;
  assign te_done  = state_q == DONE;

  // issue permission
  // It covers the ops in S2 to S4, one more that the lane may have issued and we cannot
  // see yet, and the one it may issue now. Each op takes at most 16 window bits and two
  // queue entries.
  logic [2:0] in_flight;
  logic [7:0] bits_needed;
  logic [4:0] entries_needed;
  logic       bits_ok;
  logic       room_ok;
  logic       can_issue_q;

  assign in_flight      = 3'(op_valid) + 3'(s3_valid_q) + 3'(s4_valid_q) + 3'd2;
  assign bits_needed    = {1'b0, in_flight, 4'd0};
  assign entries_needed = {1'b0, in_flight, 1'b0} + {1'b0, queue_level};
  assign bits_ok        = tail || {2'b00, window_bits} + stored_bits >= bits_needed;
  assign room_ok        = entries_needed <= 5'd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      can_issue_q <= 1'b0;
    end else begin
      can_issue_q <= state_q == RUN && !end_q && !te_valid && (encode_q ? room_ok : bits_ok);
    end
  end

  assign can_issue = can_issue_q;
  // A coder waiting for ops inside a tile is not busy, so that a lane can be
  // disabled between requests with its coder state kept.
  assign busy      = (state_q != IDLE && state_q != RUN) || op_valid || s3_valid_q || s4_valid_q ||
                     queue_level != 4'd0 || bs_out_valid;

endmodule
