// Lane result queue

module ec_response_queue #(
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     push,
  input  logic [4:0]               push_data,
  output logic                     out_valid,
  output logic [4:0]               out_data,
  input  logic                     pop,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int PTR = $clog2(DEPTH);

  logic [4:0]     entry [DEPTH];
  logic [PTR-1:0] read_ptr;
  logic [PTR-1:0] write_ptr;
  logic           take;

  assign out_valid = (count != '0);
  assign out_data  = entry[read_ptr];
  assign take      = pop && out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      write_ptr <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (take) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PTR+1)'(push) - (PTR+1)'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= push_data;
    end
  end

endmodule
