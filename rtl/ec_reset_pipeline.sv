// Two-stage pipeline for a synchronous reset, with copies of the last stage
// so that each large load group gets a reset tree of its own
module ec_reset_pipeline #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [COPIES-1:0] pipe_rst_n
);

  logic stage;

  always_ff @(posedge clk) begin
    stage      <= rst_n;
    pipe_rst_n <= {COPIES{stage}};
  end

endmodule
