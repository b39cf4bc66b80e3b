// Renormalisation: new range, decoder value with refill, encoder low with byte extraction

module ec_coder_renorm (
  input  logic [15:0]        range_q,
  input  logic [15:0]        top,
  input  logic [15:0]        base,
  input  logic [15:0]        value,
  input  logic [23:0]        low,
  input  logic signed [4:0]  count,
  input  logic               vp9,
  input  logic [15:0]        window,
  output logic [3:0]         shift,
  output logic [15:0]        range_next,
  output logic [15:0]        value_next,
  output logic [23:0]        low_next,
  output logic signed [4:0]  count_next,
  output logic [1:0]         emit,
  output logic [8:0]         byte_first,
  output logic [8:0]         byte_second
);

  logic [15:0] width;

  assign width = top - base;

  // leading zeros of the new range
  always_comb begin
    shift = 4'd15;
    for (int i = 0; i < 16; i++) begin
      if (width[i]) begin
        shift = 4'(15 - i);
      end
    end
  end

  assign range_next = width << shift;

  // decoder value, refilled from the window (complemented for AV1)
  logic [15:0] refill;
  logic [15:0] rest;

  assign refill     = vp9 ? window : ~window;
  assign rest       = value - base;
  assign value_next = (rest << shift) | (refill >> (5'd16 - {1'b0, shift}));

  // encoder low, as libaom's od_ec_enc_normalize
  // AV1 adds the part of the range above the interval, VP9 the part below.
  logic [23:0]       sum;
  logic signed [5:0] ready;
  logic [3:0]        position;
  logic [23:0]       first_mask;
  logic [23:0]       second_mask;
  logic [23:0]       kept;

  assign sum      = low + {8'd0, vp9 ? base : range_q - top};
  assign ready    = 6'(count) + 6'(signed'({1'b0, shift}));
  assign position = 4'(count + 5'sd16);

  assign first_mask  = (24'd1 << position) - 24'd1;
  assign second_mask = first_mask >> 8;

  assign byte_first  = 9'(sum >> position);
  assign byte_second = {1'b0, 8'(sum >> (position - 4'd8))};

  always_comb begin
    if (ready >= 6'sd8) begin
      emit       = 2'd2;
      kept       = sum & second_mask;
      count_next = 5'(ready - 6'sd16);
    end else if (ready >= 6'sd0) begin
      emit       = 2'd1;
      kept       = sum & first_mask;
      count_next = 5'(ready - 6'sd8);
    end else begin
      emit       = 2'd0;
      kept       = sum;
      count_next = 5'(ready);
    end
  end

  assign low_next = kept << shift;

endmodule
