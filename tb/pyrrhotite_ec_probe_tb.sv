// The top-level testbench with the gated lane and register clocks watched inside the design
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

  // Register clock gates
  // Each gate's expected edges come from the writers of its register, never
  // from the gate's own enable, so that an enable forced on or a writer left
  // out of it fails here even where no output changes.

  // State codes of the design's state machines, in their declaration order
  localparam logic [2:0] LANE_START_REQUEST = 3'd1;
  localparam logic [2:0] LANE_START_LOAD    = 3'd2;
  localparam logic [3:0] CODER_LOAD         = 4'd1;
  localparam logic [1:0] FRAME_EMPTY        = 2'd0;
  localparam logic [2:0] MERGE_WAIT         = 3'd2;
  localparam logic [2:0] MERGE_GATHER       = 3'd3;
  localparam logic [2:0] MERGE_FIELD        = 3'd4;
  localparam logic [2:0] MERGE_BLEND        = 3'd5;

  for (genvar n = 0; n < LANES; n++) begin : gen_lane_gates
    logic reset;

    assign reset = !bench.dut.gen_lane[n].u_lane.rst_n;

    register_gate_check #(.LANE(n), .NAME("row")) u_row (
      .clk        (bench.clk),
      .parent_clk (bench.dut.gen_lane[n].lane_clk),
      .gated_clk  (bench.dut.gen_lane[n].u_lane.row_clk),
      .reset      (reset),
      .expected   (reset ||
                   (bench.dut.gen_lane[n].u_lane.stage_valid[1] && bench.dut.gen_lane[n].u_lane.stage[1].row_read) ||
                   bench.dut.gen_lane[n].u_lane.engine_valid[2])
    );

    register_gate_check #(.LANE(n), .NAME("write_row")) u_write_row (
      .clk        (bench.clk),
      .parent_clk (bench.dut.gen_lane[n].lane_clk),
      .gated_clk  (bench.dut.gen_lane[n].u_lane.write_row_clk),
      .reset      (reset),
      .expected   (reset ||
                   (bench.dut.bc_valid && bench.dut.bc_take[n] &&
                    (bench.dut.gen_lane[n].u_lane.state == LANE_START_REQUEST ||
                     bench.dut.gen_lane[n].u_lane.state == LANE_START_LOAD)) ||
                   (bench.dut.gen_lane[n].u_lane.stage_valid[4] && bench.dut.gen_lane[n].u_lane.stage[4].update))
    );

    register_gate_check #(.LANE(n), .NAME("range")) u_range (
      .clk        (bench.clk),
      .parent_clk (bench.dut.gen_lane[n].lane_clk),
      .gated_clk  (bench.dut.gen_lane[n].u_lane.u_coder.range_clk),
      .reset      (reset),
      .expected   (reset ||
                   (bench.dut.gen_lane[n].u_lane.u_coder.tb_valid && bench.dut.gen_lane[n].u_lane.u_coder.tb_ready) ||
                   (bench.dut.gen_lane[n].u_lane.u_coder.state_q == CODER_LOAD &&
                    bench.dut.gen_lane[n].u_lane.u_coder.window_bits >= 6'd16) ||
                   bench.dut.gen_lane[n].u_lane.u_coder.s4_valid_q)
    );

    register_gate_check #(.LANE(n), .NAME("input words")) u_input_words (
      .clk        (bench.clk),
      .parent_clk (bench.dut.gen_lane[n].lane_clk),
      .gated_clk  (bench.dut.gen_lane[n].u_lane.u_coder.u_bitin.word_clk),
      .reset      (reset),
      .expected   (reset ||
                   (bench.dut.gen_lane[n].u_lane.u_coder.u_bitin.bs_in_valid &&
                    bench.dut.gen_lane[n].u_lane.u_coder.u_bitin.bs_in_ready &&
                    !bench.dut.gen_lane[n].u_lane.u_coder.u_bitin.drop))
    );

    register_gate_check #(.LANE(n), .NAME("window")) u_window (
      .clk        (bench.clk),
      .parent_clk (bench.dut.gen_lane[n].lane_clk),
      .gated_clk  (bench.dut.gen_lane[n].u_lane.u_coder.u_bitin.window_clk),
      .reset      (reset),
      .expected   (reset || bench.dut.gen_lane[n].u_lane.u_coder.u_bitin.clear ||
                   bench.dut.gen_lane[n].u_lane.u_coder.u_bitin.consume ||
                   bench.dut.gen_lane[n].u_lane.u_coder.u_bitin.refill)
    );

    register_gate_check #(.LANE(n), .NAME("count write data")) u_count_wdata (
      .clk        (bench.clk),
      .parent_clk (bench.dut.gen_lane[n].lane_clk),
      .gated_clk  (bench.dut.gen_lane[n].u_lane.u_counts.wdata_clk),
      .reset      (reset),
      .expected   (reset || bench.dut.gen_lane[n].u_lane.u_counts.clearing ||
                   bench.dut.gen_lane[n].u_lane.u_counts.word_update)
    );

    register_gate_check #(.LANE(n), .NAME("above word")) u_above_word (
      .clk        (bench.clk),
      .parent_clk (bench.dut.gen_lane[n].lane_clk),
      .gated_clk  (bench.dut.gen_lane[n].u_lane.u_above.word_clk),
      .reset      (reset),
      .expected   (reset || bench.dut.gen_lane[n].u_lane.u_above.stage_valid[1])
    );

    register_gate_check #(.LANE(n), .NAME("above write data")) u_above_wdata (
      .clk        (bench.clk),
      .parent_clk (bench.dut.gen_lane[n].lane_clk),
      .gated_clk  (bench.dut.gen_lane[n].u_lane.u_above.wdata_clk),
      .reset      (reset),
      .expected   (reset ||
                   (bench.dut.gen_lane[n].u_lane.u_above.stage_valid[2] &&
                    bench.dut.gen_lane[n].u_lane.u_above.stage_write[2]))
    );
  end

  // Engine gates, on clk itself
  logic engine_reset;

  assign engine_reset = !bench.dut.u_engine.rst_n;

  register_gate_check #(.NAME("engine half_row")) u_half_row (
    .clk        (bench.clk),
    .parent_clk (bench.clk),
    .gated_clk  (bench.dut.u_engine.half_row_clk),
    .reset      (engine_reset),
    .expected   (engine_reset ||
                 (bench.dut.u_engine.load_take && !bench.dut.u_engine.load_beat[0]) ||
                 (bench.dut.u_engine.ret_q_valid && !bench.dut.u_engine.beat_odd))
  );

  register_gate_check #(.NAME("engine rdata_q")) u_rdata (
    .clk        (bench.clk),
    .parent_clk (bench.clk),
    .gated_clk  (bench.dut.u_engine.rdata_clk),
    .reset      (engine_reset),
    .expected   (engine_reset || bench.dut.u_engine.read_q2)
  );

  register_gate_check #(.NAME("engine row_buffer")) u_row_buffer (
    .clk        (bench.clk),
    .parent_clk (bench.clk),
    .gated_clk  (bench.dut.u_engine.buffer_clk),
    .reset      (engine_reset),
    .expected   (engine_reset ||
                 ((bench.dut.u_engine.frame_state == FRAME_EMPTY) ?
                  (bench.dut.u_engine.load_take && bench.dut.u_engine.load_beat[0]) :
                  ((bench.dut.u_engine.merge_state == MERGE_WAIT && bench.dut.u_engine.rdata_valid) ||
                   (bench.dut.u_engine.merge_state == MERGE_FIELD && !bench.dut.u_engine.field_enabled) ||
                   (bench.dut.u_engine.merge_state == MERGE_BLEND && bench.dut.u_engine.merge_done) ||
                   bench.dut.u_engine.merge_write)))
  );

  register_gate_check #(.NAME("engine ret_q")) u_ret (
    .clk        (bench.clk),
    .parent_clk (bench.clk),
    .gated_clk  (bench.dut.u_engine.ret_clk),
    .reset      (engine_reset),
    .expected   (engine_reset || bench.dut.ret_valid != '0)
  );

  register_gate_check #(.NAME("engine output buffer")) u_fifo (
    .clk        (bench.clk),
    .parent_clk (bench.clk),
    .gated_clk  (bench.dut.u_engine.fifo_clk),
    .reset      (engine_reset),
    .expected   (engine_reset || bench.dut.u_engine.stream_push || bench.dut.u_engine.merge_push_low ||
                 bench.dut.u_engine.merge_push_high)
  );

  register_gate_check #(.NAME("engine output register")) u_out (
    .clk        (bench.clk),
    .parent_clk (bench.clk),
    .gated_clk  (bench.dut.u_engine.out_clk),
    .reset      (engine_reset),
    .expected   (engine_reset ||
                 (bench.dut.u_engine.fifo_count != '0 && (!bench.dut.ctx_out_valid || bench.ctx_out_ready)))
  );

  register_gate_check #(.NAME("engine count sums")) u_sums (
    .clk        (bench.clk),
    .parent_clk (bench.clk),
    .gated_clk  (bench.dut.u_engine.sum_clk),
    .reset      (engine_reset),
    .expected   (engine_reset || bench.dut.u_engine.merge_state == MERGE_WAIT ||
                 (bench.dut.u_engine.count_row &&
                  (bench.dut.u_engine.merge_state == MERGE_FIELD || bench.dut.u_engine.merge_state == MERGE_BLEND)) ||
                 (bench.dut.u_engine.merge_state == MERGE_GATHER && bench.dut.u_engine.ret_q_valid &&
                  (bench.dut.u_engine.count_row || bench.dut.u_engine.beat_odd)))
  );

  register_gate_check #(.NAME("merge operands")) u_operands (
    .clk        (bench.clk),
    .parent_clk (bench.clk),
    .gated_clk  (bench.dut.u_engine.u_merge.operand_clk),
    .reset      (engine_reset),
    .expected   (engine_reset ||
                 (bench.dut.u_engine.merge_state == MERGE_FIELD && bench.dut.u_engine.field_enabled))
  );

  register_gate_check #(.NAME("merge total")) u_total (
    .clk        (bench.clk),
    .parent_clk (bench.clk),
    .gated_clk  (bench.dut.u_engine.u_merge.total_clk),
    .reset      (engine_reset),
    .expected   (engine_reset || bench.dut.u_engine.u_merge.sum_step)
  );

  register_gate_check #(.NAME("merge blend")) u_blend (
    .clk        (bench.clk),
    .parent_clk (bench.clk),
    .gated_clk  (bench.dut.u_engine.u_merge.blend_clk),
    .reset      (engine_reset),
    .expected   (engine_reset || bench.dut.u_engine.u_merge.divide_done)
  );

  register_gate_check #(.NAME("merge divider")) u_divider (
    .clk        (bench.clk),
    .parent_clk (bench.clk),
    .gated_clk  (bench.dut.u_engine.u_merge.u_divider.step_clk),
    .reset      (engine_reset),
    .expected   (engine_reset || bench.dut.u_engine.u_merge.u_divider.start ||
                 bench.dut.u_engine.u_merge.u_divider.steps != 4'd0)
  );

endmodule

// Checks one register clock gate at each falling clk edge. The gate must have
// pulsed at the rising edge before exactly when its parent clock did and its
// writers asked for a load.
module register_gate_check #(
  parameter int    LANE = -1,
  parameter string NAME = ""
) (
  input logic clk,
  input logic parent_clk,
  input logic gated_clk,
  input logic reset,
  input logic expected
);

  string title = LANE < 0 ? NAME : $sformatf("lane %0d %s", LANE, NAME);
  int pulses = 0;
  int parent_pulses = 0;
  bit asked = 1'b0;
  bit asked_in_reset = 1'b0;
  longint seen = 0;
  longint seen_in_reset = 0;
  longint judged = 0;

  always @(posedge gated_clk) pulses++;

  always @(posedge parent_clk) parent_pulses++;

  // Taken before the edge's own updates, as the gate's latch holds it
  always @(posedge clk) begin
    asked <= expected;
    asked_in_reset <= reset;
  end

  always @(negedge clk) begin
    if (pulses != ((asked && parent_pulses != 0) ? 1 : 0)) begin
      pyrrhotite_ec_probe_tb.bench.fail($sformatf("%s: gate gave %0d clock pulses where its writers asked for %0d",
                                                  title, pulses, (asked && parent_pulses != 0) ? 1 : 0));
    end
    seen += pulses;
    if (asked_in_reset) seen_in_reset += pulses;
    judged++;
    pulses = 0;
    parent_pulses = 0;
  end

  final begin
    $display("register gate %s: %0d pulses, %0d of them outside reset, in %0d cycles", title, seen,
             seen - seen_in_reset, judged);
    if (seen == 0 || judged == 0) begin
      pyrrhotite_ec_probe_tb.bench.fail($sformatf("%s: the check saw no pulse", title));
    end
  end

endmodule
