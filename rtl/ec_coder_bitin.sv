// Decoder bit supply: two-word input buffer feeding a 32-bit window of the next stream bits

module ec_coder_bitin (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               fill,
  input  logic               drop,
  input  logic               consume,
  input  logic [4:0]         consume_bits,
  input  logic               bs_in_valid,
  output logic               bs_in_ready,
  input  logic [63:0]        bs_in_data,
  input  logic               bs_in_last,
  input  logic [2:0]         bs_in_bytes,
  output logic [15:0]        window,
  output logic [5:0]         window_bits,
  output logic [7:0]         stored_bits,
  output logic               tail
);

  logic [1:0][63:0] word_q;
  logic [3:0]       read_q;
  logic [4:0]       bytes_q;
  logic             last_q;
  logic [31:0]      window_q;
  logic [5:0]       window_bits_q;

  // word input
  // A word is taken while a whole slot is free. Once the last word of the tile is
  // in, the window is refilled with zeros and nothing more is taken.
  logic       take;
  logic [4:0] take_bytes;
  logic       write_slot;

  assign bs_in_ready = !last_q && (drop || (fill && bytes_q <= 5'd8));
  assign take        = bs_in_valid && bs_in_ready;
  assign take_bytes  = (bs_in_last && bs_in_bytes != 3'd0) ? {2'b00, bs_in_bytes} : 5'd8;
  assign write_slot  = read_q[3] ^ (bytes_q[3] || bytes_q[2:0] != 3'd0);

  // window refill, two bytes while the window has room for them, else one
  logic [3:0]  read_after;
  logic [7:0]  byte_next;
  logic [7:0]  byte_after;
  logic        refill;
  logic        refill_two;
  logic [4:0]  used_bytes;
  logic [31:0] placed;

  assign read_after = read_q + 4'd1;
  assign byte_next  = bytes_q >= 5'd1 ? word_q[read_q[3]][8*(7 - read_q[2:0]) +: 8] : 8'h00;
  assign byte_after = bytes_q >= 5'd2 ? word_q[read_after[3]][8*(7 - read_after[2:0]) +: 8] : 8'h00;

  always_comb begin
    refill     = 1'b0;
    refill_two = 1'b0;
    used_bytes = 5'd0;
    if (fill && !consume) begin
      if (window_bits_q <= 6'd16 && (last_q || bytes_q >= 5'd2)) begin
        refill     = 1'b1;
        refill_two = 1'b1;
        used_bytes = (bytes_q >= 5'd2) ? 5'd2 : bytes_q;
      end else if (window_bits_q <= 6'd24 && (last_q || bytes_q >= 5'd1)) begin
        refill     = 1'b1;
        used_bytes = (bytes_q >= 5'd1) ? 5'd1 : 5'd0;
      end
    end
  end

  assign placed = {byte_next, refill_two ? byte_after : 8'h00, 16'd0} >> window_bits_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_q  <= '0;
      bytes_q <= '0;
      last_q  <= 1'b0;
    end else begin
      if (take) begin
        last_q <= bs_in_last;
      end
      read_q  <= read_q + 4'(used_bytes);
      bytes_q <= bytes_q - used_bytes + ((take && !drop) ? take_bytes : 5'd0);
    end
  end

  // Window register
  logic window_load;
  logic window_clk;

  assign window_load = !rst_n || clear || consume || refill;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!rst_n || clear) begin
      window_q      <= '0;
      window_bits_q <= '0;
    end else if (consume) begin
      window_q      <= window_q << consume_bits;
      window_bits_q <= window_bits_q - {1'b0, consume_bits};
    end else if (refill) begin
      window_q      <= window_q | placed;
      window_bits_q <= window_bits_q + (refill_two ? 6'd16 : 6'd8);
    end
  end

  // Input words
  logic word_load;
  logic word_clk;

  assign word_load = !rst_n || (take && !drop);

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (take && !drop) begin
      word_q[write_slot] <= bs_in_data;
    end
  end

  assign window      = window_q[31:16];
  assign window_bits = window_bits_q;
  assign stored_bits = {bytes_q, 3'b000};
  assign tail        = last_q;

endmodule
