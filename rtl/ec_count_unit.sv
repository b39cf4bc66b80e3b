// VP9 counts in the CDF rows and in the count macro

module ec_count_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [255:0] row,
  input  logic [1:0]   prob_index,
  input  logic         bit_value,
  output logic [39:0]  pair,
  input  logic         word_read,
  input  logic [7:0]   word_addr,
  input  logic         word_update,
  input  logic         clear,
  output logic         clearing,
  input  logic         engine_read,
  input  logic [7:0]   engine_addr,
  output logic         busy,
  output logic         sram_ce,
  output logic         sram_we,
  output logic [7:0]   sram_addr,
  output logic [63:0]  sram_wdata,
  input  logic [63:0]  sram_rdata
);

  logic [39:0] old_pair;
  logic [5:0]  old_upper;
  logic [19:0] pair_zero;
  logic [19:0] pair_one;
  logic [31:0] word_zero;
  logic [31:0] word_one;
  logic [7:0]  clear_addr;
  logic        engine_access;

  // In-row pair {ct1, ct0} of probability prob_index. Each count is 23 bits,
  // the low 20 here and the upper 3 in bits 249:226. The low part wraps to 0
  // on a carry, and the slot merge adds that carry to the upper bits in S4.
  assign old_pair  = row[64 + 40*prob_index +: 40];
  assign old_upper = row[226 + 6*prob_index +: 6];
  assign pair_zero = (&{old_upper[2:0], old_pair[19:0]})  ? old_pair[19:0]  : old_pair[19:0] + 20'd1;
  assign pair_one  = (&{old_upper[5:3], old_pair[39:20]}) ? old_pair[39:20] : old_pair[39:20] + 20'd1;
  assign pair      = bit_value ? {pair_one, old_pair[19:0]} : {old_pair[39:20], pair_zero};

  // Count word {ct1, ct0}, read in S2 and present in S3
  assign word_zero = (&sram_rdata[31:0])  ? sram_rdata[31:0]  : sram_rdata[31:0] + 32'd1;
  assign word_one  = (&sram_rdata[63:32]) ? sram_rdata[63:32] : sram_rdata[63:32] + 32'd1;

  // Macro commands. The write of an update reuses the address of its read
  // two cycles earlier, since nothing else uses the macro in between.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= clearing || word_update || word_read || engine_read;
      sram_we <= clearing || word_update;
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      sram_addr <= clear_addr;
    end else if (word_read) begin
      sram_addr <= word_addr;
    end else if (engine_read) begin
      sram_addr <= engine_addr;
    end
  end

  // Write data, from the clear and from the bool updates
  logic wdata_load;
  logic wdata_clk;

  assign wdata_load = !rst_n || clearing || word_update;

  clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (wdata_load),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (clearing) begin
      sram_wdata <= '0;
    end else if (word_update) begin
      sram_wdata <= bit_value ? {word_one, sram_rdata[31:0]} : {sram_rdata[63:32], word_zero};
    end
  end

  // Clear of all 256 words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing   <= 1'b0;
      clear_addr <= '0;
    end else if (clear) begin
      clearing   <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clearing   <= (clear_addr != 8'd255);
      clear_addr <= clear_addr + 8'd1;
    end
  end

  // Engine read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_access <= 1'b0;
    end else begin
      engine_access <= engine_read;
    end
  end

  assign busy = clearing || sram_ce || engine_access;

endmodule
