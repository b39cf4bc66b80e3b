// CDF adaptation of one slot after a symbol

module ec_coder_adapt (
  input  logic [15*15-1:0]   entries,
  input  logic [5:0]         count,
  input  logic [3:0]         size,
  input  logic [14:0]        from_symbol,
  input  logic               enable,
  output logic [15*15-1:0]   adapted,
  output logic [5:0]         count_next
);

  logic [2:0] rate;

  always_comb begin
    rate = 3'd4;
    if (size >= 4'd3) begin
      rate = rate + 3'd1;
    end
    if (count > 6'd15) begin
      rate = rate + 3'd1;
    end
    if (count > 6'd31) begin
      rate = rate + 3'd1;
    end
  end

  // Both directions share one adder. Moving up adds (32768 - entry) >> rate, which is
  // ~entry >> rate plus one when the bits shifted out are all zero. Moving down adds
  // the complement of entry >> rate, plus one.
  logic [14:0] fill;

  assign fill = ~(15'h7FFF >> rate);

  for (genvar i = 0; i < 15; i++) begin : gen_entry
    logic [14:0] entry;
    logic [14:0] scaled;
    logic        exact;
    logic [14:0] step;
    logic        carry;
    logic [14:0] moved;

    assign entry  = entries[15*i +: 15];
    assign scaled = ~entry >> rate;
    assign exact  = (entry & ~(15'h7FFF << rate)) == 15'd0;
    assign step   = from_symbol[i] ? scaled : scaled | fill;
    assign carry  = from_symbol[i] ? exact : 1'b1;
    assign moved  = entry + step + {14'd0, carry};

    assign adapted[15*i +: 15] = (enable && 4'(i) < size) ? moved : entry;
  end

  assign count_next = (enable && count < 6'd32) ? count + 6'd1 : count;

endmodule
