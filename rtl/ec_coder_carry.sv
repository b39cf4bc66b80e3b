// Byte-out carry unit: settles 9-bit pre-carry values with a count of pending 0xFF bytes

module ec_coder_carry (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic [1:0]         push,
  input  logic [8:0]         push_first,
  input  logic [8:0]         push_second,
  input  logic               finish,
  output logic [3:0]         level,
  output logic               done,
  output logic               out_valid,
  output logic [7:0]         out_byte,
  output logic [3:0]         out_count,
  input  logic [3:0]         out_taken
);

  // value queue
  logic [7:0][8:0] queue_q;
  logic [2:0]      write_q;
  logic [2:0]      read_q;
  logic [3:0]      level_q;
  logic            pop;

  always_ff @(posedge clk) begin
    if (push != 2'd0) begin
      queue_q[write_q] <= push_first;
    end
    if (push == 2'd2) begin
      queue_q[write_q + 3'd1] <= push_second;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_q <= '0;
      read_q  <= '0;
      level_q <= '0;
    end else begin
      write_q <= write_q + 3'(push);
      read_q  <= read_q + 3'(pop);
      level_q <= level_q + 4'(push) - 4'(pop);
    end
  end

  assign level = level_q;

  // carry resolution
  // The newest byte is held with the run of 0xFF bytes behind it, because a later
  // carry can still reach them. The count is 24 bits, longer than any tile. A settled
  // run leaves up to eight bytes a cycle.
  logic [8:0]  head;
  logic        held_valid_q;
  logic [7:0]  held_q;
  logic [23:0] pending_q;
  logic        running_q;
  logic [7:0]  fill_q;
  logic        out_ready;

  assign head      = queue_q[read_q];
  assign out_ready = out_taken != 4'd0;

  always_comb begin
    out_valid = 1'b0;
    out_byte  = fill_q;
    out_count = 4'd1;
    pop       = 1'b0;
    if (running_q) begin
      out_valid = 1'b1;
      out_count = pending_q > 24'd8 ? 4'd8 : 4'(pending_q);
    end else if (level_q != 4'd0) begin
      if (!held_valid_q || head == 9'h0FF) begin
        pop = 1'b1;
      end else begin
        out_valid = 1'b1;
        out_byte  = held_q + {7'd0, head[8]};
        pop       = out_ready;
      end
    end else if (finish && held_valid_q) begin
      out_valid = 1'b1;
      out_byte  = held_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      held_valid_q <= 1'b0;
      held_q       <= '0;
      pending_q    <= '0;
      running_q    <= 1'b0;
      fill_q       <= 8'hFF;
    end else if (running_q) begin
      pending_q <= pending_q - 24'(out_taken);
      running_q <= pending_q != 24'(out_taken);
    end else if (level_q != 4'd0) begin
      if (!held_valid_q) begin
        held_valid_q <= 1'b1;
        held_q       <= head[7:0];
      end else if (head == 9'h0FF) begin
        pending_q <= pending_q + 24'd1;
      end else if (out_ready) begin
        held_q    <= head[7:0];
        fill_q    <= head[8] ? 8'h00 : 8'hFF;
        running_q <= pending_q != 24'd0;
      end
    end else if (finish && held_valid_q && out_ready) begin
      held_valid_q <= 1'b0;
      fill_q       <= 8'hFF;
      running_q    <= pending_q != 24'd0;
    end
  end

  assign done = finish && level_q == 4'd0 && !running_q && !held_valid_q;

endmodule
