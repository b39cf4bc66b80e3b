// Clock pulses at every SRAM macro against its chip enable
`timescale 1ns / 1ps

package macro_clock_totals;
  int     macros = 0;
  int     reported = 0;
  int     idle = 0;
  longint pulses = 0;
  longint accesses = 0;
endpackage

// Bound into the macro models, so that the same check finds the macros of
// the RTL and of a flat netlist. The bench is reached by its module name,
// which serves the top-level testbench alone or inside the probe bench.
module macro_clock_check (
  input logic clk,
  input logic ce_in
);

  int     edges = 0;
  bit     judged = 1'b0;
  bit     expected = 1'b0;
  longint pulses = 0;
  longint accesses = 0;

  initial macro_clock_totals::macros++;

  always @(posedge clk) edges++;

  // Each rising edge of the ungated clk is judged at the falling edge after
  // it, against ce_in as it stood at that rising edge. The wrapper registers
  // ce beside the macro, so it is steady from the falling edge on. Before the
  // core's first reset the lane clocks and ce are random, so nothing is
  // judged.
  always @(negedge pyrrhotite_ec_tb.clk) begin
    if (judged) begin
      if (expected && edges != 1) begin
        pyrrhotite_ec_tb.fail($sformatf("%m: %0d macro clock edges with ce_in high, one expected", edges));
      end else if (!expected && edges != 0) begin
        pyrrhotite_ec_tb.fail($sformatf("%m: %0d macro clock edges with ce_in low, none expected", edges));
      end
      pulses += edges;
    end
    edges = 0;
    judged = pyrrhotite_ec_tb.core_reset_seen;
    expected = ce_in;
    if (judged && expected) accesses++;
  end

  // summary, from the last macro to report
  final begin
    macro_clock_totals::reported++;
    macro_clock_totals::pulses += pulses;
    macro_clock_totals::accesses += accesses;
    if (accesses == 0) macro_clock_totals::idle++;
    if (macro_clock_totals::reported == macro_clock_totals::macros) begin
      $display("macro clocks: %0d macros checked, %0d clock pulses, %0d accesses, %0d macros never accessed",
               macro_clock_totals::macros, macro_clock_totals::pulses, macro_clock_totals::accesses,
               macro_clock_totals::idle);
      if (macro_clock_totals::macros != 10 * pyrrhotite_ec_tb.LANES + 2) begin
        $display("BENCH FAIL macro clocks: %0d macros checked, %0d expected", macro_clock_totals::macros,
                 10 * pyrrhotite_ec_tb.LANES + 2);
      end
      if (macro_clock_totals::pulses == 0 || macro_clock_totals::accesses == 0) begin
        $display("BENCH FAIL macro clocks: no access judged");
      end
    end
  end

endmodule

bind fakeram_256x64 macro_clock_check clock_check (.clk(clk), .ce_in(ce_in));
bind fakeram7_256x256 macro_clock_check clock_check (.clk(clk), .ce_in(ce_in));
