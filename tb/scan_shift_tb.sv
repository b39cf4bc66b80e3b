// Scan shift through every chain of a stitched netlist
`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int EXTRA_BITS = 64;
  localparam int LENGTH_LIMIT = 8191;
  localparam real CLK_HALF_NS = 5.0;
  localparam real RING_HALF_NS = 6.5;

  // Chain list, one word a chain: {ring clock, inverted, length[15:0]}.
  // A length of zero marks a chain that the design does not have.
  logic [17:0] chain_info [CHAINS];

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [9:0] scan_in = '0;
  wire [9:0] scan_out;

  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  bit done [CHAINS];

  // Both clocks run at the shift rate, out of step with each other
  always #(CLK_HALF_NS) clk = ~clk;
  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  // Every functional input is held low, and scan_en opens every clock gate
  pyrrhotite_ec dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .req_valid     ('0),
    .req_ready     (),
    .req_mode      ('0),
    .req_addr      ('0),
    .req_size      ('0),
    .req_symbol    ('0),
    .rsp_valid     (),
    .rsp_ready     ('0),
    .rsp_symbol    (),
    .bs_in_valid   ('0),
    .bs_in_ready   (),
    .bs_in_data    ('0),
    .bs_in_last    ('0),
    .bs_in_bytes   ('0),
    .bs_out_valid  (),
    .bs_out_ready  ('0),
    .bs_out_data   (),
    .bs_out_last   (),
    .bs_out_bytes  (),
    .ctx_in_valid  (1'b0),
    .ctx_in_ready  (),
    .ctx_in_data   ('0),
    .ctx_out_valid (),
    .ctx_out_ready (1'b0),
    .ctx_out_data  (),
    .ctx_out_last  (),
    .ring_in       ('0),
    .ring_shift    (1'b0),
    .ring_update   (1'b0),
    .ring_out      ()
  );

  // One chain: a pseudo-random sequence goes in on the falling edge of the
  // chain's clock, and on each later falling edge the bit shifted in one chain
  // length earlier must come out, inverted when the chain length is odd. The
  // sequence runs for twice the length plus some, so that every flop carries
  // known bits and the whole first load is compared.
  task automatic shift_chain(input int k);
    int length;
    bit inverted;
    bit ring;
    int cycles;
    bit pattern [];
    logic [31:0] lfsr;
    logic expected;

    length = int'(chain_info[k][15:0]);
    inverted = chain_info[k][16];
    ring = chain_info[k][17];
    cycles = 2 * length + EXTRA_BITS;
    pattern = new[cycles];
    lfsr = 32'hACE1_0001 ^ (32'(k) << 20);

    for (int t = 0; t < cycles; t++) begin
      if (ring) begin
        @(negedge ring_clk);
      end else begin
        @(negedge clk);
      end

      if (t >= length) begin
        expected = pattern[t - length] ^ inverted;
        compared[k]++;
        if ($isunknown(scan_out[k])) begin
          unknown[k]++;
        end else if (scan_out[k] !== expected) begin
          if (mismatches[k] < 5) begin
            $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", k, t, scan_out[k], expected);
          end
          mismatches[k]++;
        end
      end

      // 32-bit Galois LFSR, taps 32 22 2 1
      pattern[t] = lfsr[0];
      lfsr = (lfsr >> 1) ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
      scan_in[k] = pattern[t];
    end
    done[k] = 1'b1;
  endtask

  initial begin
    string chain_file;
    int chains_used;
    int failed;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan_shift: FAIL, no +chains=FILE given");
      $fatal(1);
    end
    for (int k = 0; k < CHAINS; k++) begin
      chain_info[k] = 'x;
    end
    $readmemh(chain_file, chain_info);

    chains_used = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if ($isunknown(chain_info[k])) begin
        $display("scan_shift: FAIL, chain %0d is missing from %s", k, chain_file);
        $fatal(1);
      end
      if (chain_info[k][15:0] > LENGTH_LIMIT) begin
        $display("scan_shift: FAIL, chain %0d is longer than %0d flops", k, LENGTH_LIMIT);
        $fatal(1);
      end
      if (chain_info[k][15:0] > 0) begin
        chains_used++;
      end
    end
    if (chains_used == 0) begin
      $display("scan_shift: FAIL, %s lists no chain", chain_file);
      $fatal(1);
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (chain_info[k][15:0] > 0) begin
        automatic int chain = k;
        fork
          shift_chain(chain);
        join_none
      end else begin
        done[k] = 1'b1;
      end
    end
    wait fork;

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (chain_info[k][15:0] == 0) begin
        continue;
      end
      $display("scan_shift: chain %0d on %s, %0d flops, %0d bits compared, %0d wrong, %0d unknown",
               k, chain_info[k][17] ? "ring_clk" : "clk", chain_info[k][15:0], compared[k], mismatches[k],
               unknown[k]);
      if (!done[k] || mismatches[k] > 0 || unknown[k] > 0 || compared[k] == 0) begin
        failed++;
      end
    end

    if (failed > 0) begin
      $display("scan_shift: FAIL, %0d of %0d chains", failed, chains_used);
      $fatal(1);
    end
    $display("scan_shift: PASS, %0d chains", chains_used);
    $finish;
  end

  // A run that hangs gives no verdict
  initial begin
    #(4.0 * RING_HALF_NS * (2 * LENGTH_LIMIT + EXTRA_BITS + 16));
    $display("scan_shift: FAIL, no verdict by %0t", $time);
    $fatal(1);
  end

endmodule
