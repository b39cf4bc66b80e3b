// Four-state reset check: control outputs are known after the minimum resets
`timescale 1ns / 1ps

module reset_xstate_tb;

  localparam int LANES = 4;
  localparam real CLK_PERIOD_NS = 0.952;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_PHASE_NS = 3.3;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam real SETTLE_NS = 0.3;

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

  // Every input without a value in reset stays unknown for the whole run.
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

  int failures;

  task automatic judge(input string name, input string bits, input bit unknown);
    if (unknown) begin
      $display("FAIL %s %s", name, bits);
      failures++;
    end else begin
      $display("PASS %s %s", name, bits);
    end
  endtask

  // Resets
  // The ring reset is low from power-up for exactly its minimum. The core runs
  // unreset from an unknown state with unknown inputs until its own minimum
  // window, placed so that its last edge comes just after the ring's last one.
  // Both windows are then closed and every control output is judged.
  initial begin
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
  end

  initial begin
    rst_n = 1'b1;
    repeat (RING_RESET_CYCLES - 1) @(posedge ring_clk);
    #(RING_PERIOD_NS - (CORE_RESET_CYCLES - 1) * CLK_PERIOD_NS);
    @(negedge clk) rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(SETTLE_NS);

    failures = 0;
    judge("req_ready", $sformatf("%b", req_ready), $isunknown(req_ready));
    judge("rsp_valid", $sformatf("%b", rsp_valid), $isunknown(rsp_valid));
    judge("bs_in_ready", $sformatf("%b", bs_in_ready), $isunknown(bs_in_ready));
    judge("bs_out_valid", $sformatf("%b", bs_out_valid), $isunknown(bs_out_valid));
    judge("bs_out_last", $sformatf("%b", bs_out_last), $isunknown(bs_out_last));
    judge("ctx_in_ready", $sformatf("%b", ctx_in_ready), $isunknown(ctx_in_ready));
    judge("ctx_out_valid", $sformatf("%b", ctx_out_valid), $isunknown(ctx_out_valid));
    judge("ctx_out_last", $sformatf("%b", ctx_out_last), $isunknown(ctx_out_last));
    judge("ring_out", $sformatf("%b", ring_out), $isunknown(ring_out));
    judge("scan_out", $sformatf("%b", scan_out), $isunknown(scan_out));

    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    if (failures != 0) begin
      $error("XSTATE FAIL: %0d control outputs unknown after reset", failures);
    end else begin
      $display("XSTATE PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(20.0 * RING_PERIOD_NS * RING_RESET_CYCLES);
    $error("XSTATE FAIL: watchdog");
    $finish;
  end

endmodule
