// Four-state reset check: every control output is known at every clk edge after the minimum resets
`timescale 1ns / 1ps

module reset_xstate_tb;

  localparam int LANES = 4;
  localparam real CLK_PERIOD_NS = 0.952;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.3;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam real SETTLE_NS = 0.3;
  localparam int OUTPUTS = 10;
  localparam int EDGE_LIMIT = 2000;
  localparam int TAIL_EDGES = 50;
  localparam logic [7:0] MODE = 8'h00;
  localparam logic [7:0] ENABLES = 8'((1 << (LANES - 1)) - 1);
  localparam logic [LANES-1:0] APPLIED_READY = LANES'(ENABLES);

  // ports
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic scan_en;
  logic [9:0] scan_in;
  wire [9:0] scan_out;

  logic [LANES-1:0] req_valid;
  wire [LANES-1:0] req_ready;
  logic [3*LANES-1:0] req_mode;
  logic [13*LANES-1:0] req_addr;
  logic [4*LANES-1:0] req_size;
  logic [5*LANES-1:0] req_symbol;
  wire [LANES-1:0] rsp_valid;
  logic [LANES-1:0] rsp_ready;
  wire [5*LANES-1:0] rsp_symbol;

  logic [LANES-1:0] bs_in_valid;
  wire [LANES-1:0] bs_in_ready;
  logic [64*LANES-1:0] bs_in_data;
  logic [LANES-1:0] bs_in_last;
  logic [3*LANES-1:0] bs_in_bytes;
  wire [LANES-1:0] bs_out_valid;
  logic [LANES-1:0] bs_out_ready;
  wire [64*LANES-1:0] bs_out_data;
  wire [LANES-1:0] bs_out_last;
  wire [3*LANES-1:0] bs_out_bytes;

  logic ctx_in_valid;
  wire ctx_in_ready;
  logic [127:0] ctx_in_data;
  wire ctx_out_valid;
  logic ctx_out_ready;
  wire [127:0] ctx_out_data;
  wire ctx_out_last;

  logic [7:0] ring_in;
  logic ring_shift;
  logic ring_update;
  wire [7:0] ring_out;

  pyrrhotite_ec #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_mode      (req_mode),
    .req_addr      (req_addr),
    .req_size      (req_size),
    .req_symbol    (req_symbol),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_symbol    (rsp_symbol),
    .bs_in_valid   (bs_in_valid),
    .bs_in_ready   (bs_in_ready),
    .bs_in_data    (bs_in_data),
    .bs_in_last    (bs_in_last),
    .bs_in_bytes   (bs_in_bytes),
    .bs_out_valid  (bs_out_valid),
    .bs_out_ready  (bs_out_ready),
    .bs_out_data   (bs_out_data),
    .bs_out_last   (bs_out_last),
    .bs_out_bytes  (bs_out_bytes),
    .ctx_in_valid  (ctx_in_valid),
    .ctx_in_ready  (ctx_in_ready),
    .ctx_in_data   (ctx_in_data),
    .ctx_out_valid (ctx_out_valid),
    .ctx_out_ready (ctx_out_ready),
    .ctx_out_data  (ctx_out_data),
    .ctx_out_last  (ctx_out_last),
    .ring_in       (ring_in),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .ring_out      (ring_out)
  );

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Every input but scan_en is unknown until the release. From then on the
  // valids and ring controls are low and the readies high, and the data inputs
  // stay unknown, so that no control output can take a value from them.
  initial begin
    scan_en = 1'b0;
    scan_in = 'x;
    req_valid = 'x;
    req_mode = 'x;
    req_addr = 'x;
    req_size = 'x;
    req_symbol = 'x;
    rsp_ready = 'x;
    bs_in_valid = 'x;
    bs_in_data = 'x;
    bs_in_last = 'x;
    bs_in_bytes = 'x;
    bs_out_ready = 'x;
    ctx_in_valid = 'x;
    ctx_in_data = 'x;
    ctx_out_ready = 'x;
    ring_in = 'x;
    ring_shift = 'x;
    ring_update = 'x;
  end

  // Resets
  // The ring reset is low from power-up for exactly its minimum. The core runs
  // unreset from an unknown state with unknown inputs until its own minimum
  // window, placed so that its last edge comes just after the ring's last one.
  // Both resets are then released together.
  event released;

  initial begin
    ring_rst_n = 1'b0;
    rst_n = 1'b1;
    repeat (RING_RESET_CYCLES - 1) @(posedge ring_clk);
    #(RING_PERIOD_NS - (CORE_RESET_CYCLES - 1) * CLK_PERIOD_NS);
    @(negedge clk) rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(SETTLE_NS);

    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    req_valid = '0;
    bs_in_valid = '0;
    ctx_in_valid = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    rsp_ready = '1;
    bs_out_ready = '1;
    ctx_out_ready = 1'b1;
    -> released;
  end

  // Configuration
  // Nothing is committed after a ring reset, so the ring asks the core for
  // nothing until a ring_update. The configuration disables the highest lane,
  // whose req_ready then falls, and that is the handshake's effect seen at
  // the ports. The ring ports follow their rules from the second ring_clk
  // edge after the release.
  initial begin
    logic [7:0] bytes [LANES + 2];

    // tile setups from the highest lane, then enables and mode
    foreach (bytes[k]) bytes[k] = 8'h00;
    bytes[LANES] = ENABLES;
    bytes[LANES + 1] = MODE;

    @(released);
    repeat (2) @(posedge ring_clk);
    foreach (bytes[k]) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_in = bytes[k];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 'x;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  end

  // Judging
  // Outputs are read at each clk edge before the edge's own updates, which is
  // the value that the edge registers. Edge 1 is the first after the release.
  // The data outputs (rsp_symbol, bs_out_data, bs_out_bytes, ctx_out_data)
  // count only with their valids and are not judged.
  string names [OUTPUTS] = '{"req_ready", "rsp_valid", "bs_in_ready", "bs_out_valid", "bs_out_last",
                             "ctx_in_ready", "ctx_out_valid", "ctx_out_last", "ring_out", "scan_out"};
  string first_bits [OUTPUTS];
  string last_bits [OUTPUTS];
  realtime first_time [OUTPUTS];
  int first_edge [OUTPUTS];
  int unknown_edges [OUTPUTS];
  int edges;
  int ready_edge;
  int applied_edge;
  int rest_edge;
  bit judging;

  task automatic judge(input int index, input logic [9:0] value, input int width);
    string bits;

    bits = $sformatf("%b", value);
    bits = bits.substr(10 - width, 9);
    last_bits[index] = bits;
    if ($isunknown(value)) begin
      if (unknown_edges[index] == 0) begin
        first_edge[index] = edges;
        first_time[index] = $realtime;
        first_bits[index] = bits;
      end
      unknown_edges[index]++;
    end
  endtask

  function automatic string edge_text(input int number);
    return (number != 0) ? $sformatf("edge %0d", number) : "never";
  endfunction

  task automatic verdict();
    string unknown;

    unknown = "";
    foreach (names[n]) begin
      if (unknown_edges[n] == 0) begin
        $display("PASS %s known at all %0d edges, last %s", names[n], edges, last_bits[n]);
      end else begin
        $display("FAIL %s %s at edge %0d (%0.3f ns), unknown at %0d of %0d edges", names[n], first_bits[n],
                 first_edge[n], first_time[n], unknown_edges[n], edges);
        unknown = {unknown, " ", names[n]};
      end
    end
    if (rest_edge != 0) begin
      $display("PASS handshake lane %0d disabled at edge %0d, request and acknowledge low at edge %0d",
               LANES - 1, applied_edge, rest_edge);
    end else begin
      $display("FAIL handshake not complete after %0d edges, all lanes ready %s, lane %0d disabled %s",
               edges, edge_text(ready_edge), LANES - 1, edge_text(applied_edge));
    end

    if (unknown != "") begin
      $error("XSTATE FAIL: unknown after the release:%s", unknown);
    end else if (rest_edge == 0) begin
      $error("XSTATE FAIL: watchdog, the configuration handshake did not complete");
    end else begin
      $display("XSTATE PASS");
    end
  endtask

  initial begin
    @(released);
    judging = 1'b1;
  end

  always @(posedge clk) begin
    if (judging) begin
      edges++;
      judge(0, req_ready, LANES);
      judge(1, rsp_valid, LANES);
      judge(2, bs_in_ready, LANES);
      judge(3, bs_out_valid, LANES);
      judge(4, bs_out_last, LANES);
      judge(5, ctx_in_ready, 1);
      judge(6, ctx_out_valid, 1);
      judge(7, ctx_out_last, 1);
      judge(8, ring_out, 8);
      judge(9, scan_out, 10);

      // Handshake end
      // The request and acknowledge are read only to end the run, once the
      // disable has shown that the configuration was taken.
      if (ready_edge == 0 && req_ready === '1) begin
        ready_edge = edges;
      end
      if (ready_edge != 0 && applied_edge == 0 && req_ready === APPLIED_READY) begin
        applied_edge = edges;
      end
      if (applied_edge != 0 && rest_edge == 0 && dut.cfg_req === 1'b0 && dut.cfg_ack === 1'b0) begin
        rest_edge = edges;
      end

      // The tail covers the ring's return to idle after the acknowledge falls.
      if ((rest_edge != 0 && edges == rest_edge + TAIL_EDGES) || edges == EDGE_LIMIT) begin
        verdict();
        $finish;
      end
    end
  end

endmodule
