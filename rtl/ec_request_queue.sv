// Lane request queue, with a bypass for an empty queue

module ec_request_queue #(
  parameter int WIDTH = 25,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop,
  output logic             empty,
  output logic             full
);

  localparam int PTR = $clog2(DEPTH);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR-1:0]   read_ptr;
  logic [PTR-1:0]   write_ptr;
  logic [PTR:0]     count;
  logic             take;
  logic [PTR:0]     count_pushed;

  assign empty = (count == '0);
  assign full  = (count == (PTR+1)'(DEPTH));

  // An empty queue offers the incoming request itself, so an idle lane can
  // issue in the cycle the request is accepted. Such a request is still
  // written and both pointers move, which keeps the late issue decision off
  // the write pointer.
  assign head_valid = !empty || push;
  assign head_data  = empty ? push_data : entry[read_ptr];
  assign take       = pop && head_valid;

  // The late pop only selects between two precomputed counts
  assign count_pushed = count + (PTR+1)'(push);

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
      count <= take ? count_pushed - 1'b1 : count_pushed;
    end
  end

  // The free entry at the write pointer takes the port data in every cycle,
  // so that the port valid only reaches the pointer.
  always_ff @(posedge clk) begin
    if (!full) begin
      entry[write_ptr] <= push_data;
    end
  end

endmodule
