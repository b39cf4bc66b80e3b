// Word packer: settled bytes into 64-bit output words, first byte in bits 63:56

module ec_coder_packer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               in_valid,
  input  logic [7:0]         in_byte,
  input  logic [3:0]         in_count,
  output logic [3:0]         in_taken,
  input  logic               finish,
  output logic               done,
  output logic               bs_out_valid,
  input  logic               bs_out_ready,
  output logic [63:0]        bs_out_data,
  output logic               bs_out_last,
  output logic [2:0]         bs_out_bytes
);

  logic [63:0] word_q;
  logic [3:0]  fill_q;
  logic        sent_q;
  logic        out_valid_q;
  logic [63:0] out_data_q;
  logic        out_last_q;
  logic [2:0]  out_bytes_q;
  logic        done_q;

  // A full word waits for the next byte or the end of the tile, which decides
  // whether it is the last word. A run of equal bytes fills what the word has room for.
  logic       take;
  logic       close;
  logic       accepted;
  logic       fresh;
  logic [3:0] room;
  logic [3:0] start;
  logic [3:0] stop;

  assign fresh    = fill_q == 4'd8;
  assign room     = fresh ? (out_valid_q ? 4'd0 : 4'd8) : 4'd8 - fill_q;
  assign in_taken = !in_valid ? 4'd0 : (in_count > room ? room : in_count);
  assign take     = in_taken != 4'd0;
  assign start    = fresh ? 4'd0 : fill_q;
  assign stop     = start + in_taken;
  assign close    = finish && !sent_q && !out_valid_q;
  assign accepted = out_valid_q && bs_out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fill_q      <= '0;
      sent_q      <= 1'b0;
      out_valid_q <= 1'b0;
      out_last_q  <= 1'b0;
      out_bytes_q <= '0;
      done_q      <= 1'b0;
    end else begin
      done_q <= accepted && out_last_q;
      if (accepted) begin
        out_valid_q <= 1'b0;
      end

      if (take) begin
        fill_q <= stop;
      end
      if (take && fresh) begin
        out_valid_q <= 1'b1;
        out_last_q  <= 1'b0;
        out_bytes_q <= 3'd0;
      end else if (!take && close) begin
        out_valid_q <= 1'b1;
        out_last_q  <= 1'b1;
        out_bytes_q <= fill_q[2:0];
        fill_q      <= 4'd0;
        sent_q      <= 1'b1;
      end
    end
  end

  // data
  logic [7:0][7:0] word_next;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      word_next[7 - lane] = fresh ? 8'h00 : word_q[8*(7 - lane) +: 8];
      if (4'(lane) >= start && 4'(lane) < stop) begin
        word_next[7 - lane] = in_byte;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      word_q <= '0;
    end else if (take) begin
      word_q <= word_next;
      if (fresh) begin
        out_data_q <= word_q;
      end
    end else if (close) begin
      out_data_q <= word_q;
      word_q     <= '0;
    end
  end

  assign done         = done_q;
  assign bs_out_valid = out_valid_q;
  assign bs_out_data  = out_data_q;
  assign bs_out_last  = out_last_q;
  assign bs_out_bytes = out_bytes_q;

endmodule
