// The top-level testbench with the gated lane clocks watched inside the design
`timescale 1ns / 1ps

module pyrrhotite_ec_probe_tb;

  localparam int LANES = 4;

  pyrrhotite_ec_tb bench ();

  // rst_n at the last three rising clk edges, newest in bit 0
  logic [2:0] reset_history = 3'b111;

  always @(posedge bench.clk) reset_history <= {reset_history[1:0], bench.rst_n};

  for (genvar n = 0; n < LANES; n++) begin : gen_lane
    int edges = 0;
    bit waiting = 1'b0;
    int expected = 0;

    always @(posedge bench.dut.gen_lane[n].lane_clk) edges++;

    always @(posedge bench.clk) begin
      waiting <= bench.rsp_valid[n] || bench.bs_out_valid[n];
      expected <= bench.clock_expect[n];
    end

    // Each rising clk edge is judged at the falling edge after it. The core
    // logic is in reset at an edge when rst_n was low two edges before, and
    // every lane, a disabled one too, must be clocked then. A result or word
    // waiting at the port means that the lane is busy.
    always @(negedge bench.clk) begin
      if (!reset_history[2] && edges == 0) begin
        bench.fail($sformatf("lane %0d: no clock edge while the core is in reset", n));
      end else if (bench.core_reset_seen && waiting && edges == 0) begin
        bench.fail($sformatf("lane %0d: clock stopped with a result or word waiting at its port", n));
      end else if (expected == bench.CLOCK_RUNNING && edges == 0) begin
        bench.fail($sformatf("lane %0d: clock stopped while the lane is enabled or has work in flight", n));
      end else if (expected == bench.CLOCK_STOPPED && edges != 0) begin
        bench.fail($sformatf("lane %0d: clock running while the lane is disabled and idle", n));
      end
      edges = 0;
    end
  end

endmodule
