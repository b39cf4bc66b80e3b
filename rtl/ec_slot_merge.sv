// Puts the adapted slot, or a VP9 count pair, back into its row

module ec_slot_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             adapt,
  input  logic             in_row,
  input  logic [3:0]       base,
  input  logic [3:0]       size,
  input  logic [39:0]      pair,
  input  logic [255:0]     row,
  input  logic [15*15-1:0] adapted,
  input  logic [5:0]       adapted_count,
  output logic [255:0]     merged
);

  logic [3:1]  span;
  logic [3:0]  span_mask;
  logic [15:0] entry_select;
  logic [15:0] count_select;
  logic [3:0]  pair_select;
  logic [3:0]  offset [16];
  logic [15:0] in_slot;
  logic [14:0] entry [16];

  logic [3:1]  span_q;
  logic [15:0] entry_select_q;
  logic [15:0] count_select_q;
  logic [3:0]  pair_select_q;
  logic [39:0] pair_q;
  logic [3:0]  carry_zero;
  logic [3:0]  carry_one;

  // Selects, decoded in S3 so that S4 is a plain mux
  assign span[1] = (size[3:2] == 2'd0) && size[1];
  assign span[2] = !size[3] && size[2];
  assign span[3] = size[3];

  assign span_mask = {span[3], span[3] || span[2], span[3] || span[2] || span[1], 1'b1};

  always_comb begin
    for (int f = 0; f < 16; f++) begin
      offset[f]       = 4'(f) & span_mask;
      in_slot[f]      = ((4'(f) & ~span_mask) == base);
      entry_select[f] = adapt && in_slot[f] && (offset[f] < size);
      count_select[f] = adapt && in_slot[f] && (offset[f] == span_mask);
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      pair_select[j] = in_row && (base[1:0] == 2'(j));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      span_q         <= '0;
      entry_select_q <= '0;
      count_select_q <= '0;
      pair_select_q  <= '0;
    end else begin
      span_q         <= span;
      entry_select_q <= entry_select;
      count_select_q <= count_select;
      pair_select_q  <= pair_select;
    end
  end

  always_ff @(posedge clk) begin
    pair_q <= pair;
  end

  // Merge in S4. An aligned slot puts entry (f mod span) in field f.
  always_comb begin
    for (int f = 0; f < 16; f++) begin
      if (span_q[3]) begin
        entry[f] = adapted[15*(f % 15) +: 15];
      end else if (span_q[2]) begin
        entry[f] = adapted[15*(f % 8) +: 15];
      end else if (span_q[1]) begin
        entry[f] = adapted[15*(f % 4) +: 15];
      end else begin
        entry[f] = adapted[15*(f % 2) +: 15];
      end
    end
  end

  // Carry into the upper count bits: the low part went from all ones to 0.
  // The row register still holds the op's row in S4.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      carry_zero[j] = (&row[64 + 40*j +: 20]) && (pair_q[19:0] == '0);
      carry_one[j]  = (&row[84 + 40*j +: 20]) && (pair_q[39:20] == '0);
    end
  end

  always_comb begin
    merged = row;
    for (int f = 0; f < 16; f++) begin
      if (entry_select_q[f]) begin
        merged[16*f +: 16] = {1'b0, entry[f]};
      end else if (count_select_q[f]) begin
        merged[16*f +: 16] = {1'b1, 9'd0, adapted_count};
      end
    end
    for (int j = 0; j < 4; j++) begin
      if (pair_select_q[j]) begin
        merged[64 + 40*j +: 40] = pair_q;
        merged[226 + 6*j +: 3]  = row[226 + 6*j +: 3] + {2'd0, carry_zero[j]};
        merged[229 + 6*j +: 3]  = row[229 + 6*j +: 3] + {2'd0, carry_one[j]};
      end
    end
  end

endmodule
