// VP9 probability merge of one field (VP9 Bitstream and Decoding Process
// Specification, section 8.4.2). It sums the two counts, divides for the
// observed probability, scales the update factor by the saturated count and
// blends the saved probability with the observed one. A result is ready
// thirteen cycles after its start.
module ec_engine_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [7:0]  saved,
  input  logic [34:0] count_zero,
  input  logic [34:0] count_one,
  input  logic        coefficient,
  input  logic        after_key,
  output logic        done,
  output logic [7:0]  merged
);

  logic [7:0]  saved_q;
  logic [34:0] zero_q;
  logic [34:0] one_q;
  logic        coefficient_q;
  logic        after_key_q;
  logic [35:0] total;
  logic        sum_step;
  logic        divide_start;
  logic        divide_done;
  logic [8:0]  quotient;
  logic [4:0]  count;
  logic [7:0]  factor_next;
  logic [7:0]  factor;
  logic [7:0]  observed;
  logic        round_step;
  logic [15:0] saved_part;
  logic [15:0] observed_part;
  logic [15:0] blend;

  // Operands
  logic operand_load;
  logic operand_clk;

  assign operand_load = !rst_n || start;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (start) begin
      saved_q       <= saved;
      zero_q        <= count_zero;
      one_q         <= count_one;
      coefficient_q <= coefficient;
      after_key_q   <= after_key;
    end
  end

  // Step control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_step     <= 1'b0;
      divide_start <= 1'b0;
      round_step   <= 1'b0;
      done         <= 1'b0;
    end else begin
      sum_step     <= start;
      divide_start <= sum_step;
      round_step   <= divide_done;
      done         <= round_step;
    end
  end

  // Count sum
  logic total_load;
  logic total_clk;

  assign total_load = !rst_n || sum_step;

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (total_load),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    if (sum_step) begin
      total <= {1'b0, zero_q} + {1'b0, one_q};
    end
  end

  // Saturated count and update factor
  assign count = coefficient_q ? ((total > 36'd24) ? 5'd24 : total[4:0])
                               : ((total > 36'd20) ? 5'd20 : total[4:0]);

  // The count never exceeds the saturation, so every factor fits eight bits
  always_comb begin
    if (!coefficient_q) begin
      factor_next = 8'((12'd128 * {7'd0, count}) / 12'd20);
    end else if (after_key_q) begin
      factor_next = 8'((12'd128 * {7'd0, count}) / 12'd24);
    end else begin
      factor_next = 8'((12'd112 * {7'd0, count}) / 12'd24);
    end
  end

  always_ff @(posedge clk) begin
    if (divide_start) begin
      factor <= factor_next;
    end
  end

  ec_engine_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (divide_start),
    .numerator   ({1'b0, zero_q, 8'h00} + {8'h00, total[35:1]}),
    .denominator (total),
    .done        (divide_done),
    .quotient    (quotient)
  );

  // Observed probability, clipped to 1..255
  always_comb begin
    if (total == '0) begin
      observed = 8'd128;
    end else if (quotient > 9'd255) begin
      observed = 8'd255;
    end else if (quotient == 9'd0) begin
      observed = 8'd1;
    end else begin
      observed = quotient[7:0];
    end
  end

  // Blend and round
  logic blend_load;
  logic blend_clk;

  assign blend_load = !rst_n || divide_done;

  clock_gate u_blend_gate (
    .clk         (clk),
    .enable      (blend_load),
    .test_enable (scan_en),
    .gated_clk   (blend_clk)
  );

  always_ff @(posedge blend_clk) begin
    if (divide_done) begin
      saved_part    <= 16'({8'd0, saved_q} * (16'd256 - {8'd0, factor}));
      observed_part <= {8'd0, observed} * {8'd0, factor};
    end
  end

  assign blend = saved_part + observed_part + 16'd128;

  always_ff @(posedge clk) begin
    if (round_step) begin
      merged <= blend[15:8];
    end
  end

endmodule
