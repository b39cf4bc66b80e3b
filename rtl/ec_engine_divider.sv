// Restoring divider for the merge probability, one quotient bit a cycle.
// The numerator is below 257 times the denominator, so nine quotient bits
// cover every result and the divider finishes nine cycles after its start.
module ec_engine_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [43:0] numerator,
  input  logic [35:0] denominator,
  output logic        done,
  output logic [8:0]  quotient
);

  logic [43:0] remainder;
  logic [43:0] divisor;
  logic [3:0]  steps;
  logic [44:0] difference;

  assign difference = {1'b0, remainder} - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps <= '0;
      done  <= 1'b0;
    end else begin
      done <= (steps == 4'd1);
      if (start) begin
        steps <= 4'd9;
      end else if (steps != 4'd0) begin
        steps <= steps - 4'd1;
      end
    end
  end

  // Datapath, clocked while a division runs
  logic step_load;
  logic step_clk;

  assign step_load = !rst_n || start || (steps != 4'd0);

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_load),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (start) begin
      remainder <= numerator;
      divisor   <= {denominator, 8'h00};
      quotient  <= '0;
    end else if (steps != 4'd0) begin
      if (!difference[44]) begin
        remainder <= difference[43:0];
      end
      divisor  <= divisor >> 1;
      quotient <= {quotient[7:0], !difference[44]};
    end
  end

endmodule
