// Symbol interval selection: decode compare or encode pick, ahead of renormalisation

module ec_coder_select (
  input  logic [15*16-1:0]   bound,
  input  logic [15*15-1:0]   entries,
  input  logic [15:0]        range_q,
  input  logic [15:0]        value,
  input  logic               encode,
  input  logic               cdf,
  input  logic [3:0]         enc_symbol,
  output logic [3:0]         symbol,
  output logic [14:0]        from_symbol,
  output logic [15:0]        top,
  output logic [15:0]        base
);

  // Boundary i + 1 is the top of symbol i + 1 and boundary 16 is zero.
  logic [16:0][15:0] edge_at;
  logic [15:0]       reached;
  logic [15:0]       first_hit;
  logic [15:0]       hit;
  logic [15:0]       chosen;

  always_comb begin
    edge_at[0] = range_q;
    for (int i = 0; i < 15; i++) begin
      edge_at[i + 1] = bound[16*i +: 16];
    end
    edge_at[16] = 16'd0;
  end

  // decode compare
  // value >= boundary i ends the specification's symbol search at symbol i.
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      reached[i] = value >= edge_at[i + 1];
    end
    reached[15] = 1'b1;
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 16; i++) begin
      first_hit[i] = reached[i] && !seen;
      seen         = seen || reached[i];
    end
  end

  // encode pick
  always_comb begin
    hit = '0;
    hit[enc_symbol] = 1'b1;
    chosen = encode ? hit : first_hit;
  end

  always_comb begin
    symbol = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (chosen[i]) begin
        symbol = symbol | 4'(i);
      end
    end
  end

  // Entries at and above the symbol move up in the adaptation, the rest move down.
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 15; i++) begin
      seen           = seen || chosen[i];
      from_symbol[i] = seen;
    end
  end

  // interval of the chosen symbol
  logic [15:0] top_any;
  logic [15:0] base_any;
  logic        zero_below;

  always_comb begin
    top_any  = '0;
    base_any = '0;
    for (int i = 0; i < 16; i++) begin
      top_any  = top_any  | ({16{chosen[i]}} & edge_at[i]);
      base_any = base_any | ({16{chosen[i]}} & edge_at[i + 1]);
    end
  end

  // The encoder takes a symbol whose lower neighbour has a zero entry from the
  // top of the range, as libaom's od_ec_encode_q15 does for fl = 32768.
  always_comb begin
    zero_below = 1'b0;
    for (int i = 1; i < 16; i++) begin
      if (hit[i] && entries[15*(i-1) +: 15] == 15'd0) begin
        zero_below = 1'b1;
      end
    end
  end

  assign top  = (encode && cdf && zero_below) ? range_q : top_any;
  assign base = base_any;

endmodule
