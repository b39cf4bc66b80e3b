// Above-row context of 2048 five-bit fields, eight to a macro word

module ec_above_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue,
  input  logic        write,
  input  logic [10:0] field,
  input  logic [4:0]  data,
  output logic        blocked,
  output logic        busy,
  output logic [4:0]  read_field,
  output logic        sram_ce,
  output logic        sram_we,
  output logic [7:0]  sram_addr,
  output logic [63:0] sram_wdata,
  input  logic [63:0] sram_rdata
);

  // An access issued in cycle s reads the macro in s, captures the word in
  // s+1, and in s+2 either picks the field (read) or merges the new field
  // and writes the word back in s+3 (write). The field of a read is held in
  // s+3, where results are collected in request order.
  logic [3:1]  stage_valid;
  logic [2:1]  stage_write;
  logic [10:0] stage_field [2:1];
  logic [4:0]  stage_data [2:1];
  logic        access_valid;
  logic        access_write;
  logic [10:0] access_field;
  logic [4:0]  access_data;
  logic [63:0] word;
  logic [63:0] new_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      stage_valid  <= '0;
      stage_write  <= '0;
    end else begin
      access_valid <= issue;
      access_write <= issue && write;
      stage_valid  <= {stage_valid[2:1], access_valid};
      stage_write  <= {stage_write[1], access_write};
    end
  end

  always_ff @(posedge clk) begin
    access_field   <= field;
    access_data    <= data;
    stage_field[1] <= access_field;
    stage_data[1]  <= access_data;
    stage_field[2] <= stage_field[1];
    stage_data[2]  <= stage_data[1];
  end

  // Accesses wait while a write is between its read and its write-back, so
  // that no read misses the new word
  assign blocked = (access_valid && access_write) || (stage_valid[1] && stage_write[1]) ||
                   (stage_valid[2] && stage_write[2]);
  assign busy    = access_valid || (|stage_valid);

  logic word_load;
  logic word_clk;

  assign word_load = !rst_n || stage_valid[1];

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (stage_valid[1]) begin
      word <= sram_rdata;
    end
  end

  always_comb begin
    new_word = word;
    for (int f = 0; f < 8; f++) begin
      if (stage_field[2][2:0] == 3'(f)) begin
        new_word[8*f +: 5] = stage_data[2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2] && !stage_write[2]) begin
      read_field <= word[8*stage_field[2][2:0] +: 5];
    end
  end

  // Macro commands. The read address follows the queue head in every cycle,
  // so that the late issue decision only reaches the enable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= issue || (stage_valid[2] && stage_write[2]);
      sram_we <= stage_valid[2] && stage_write[2];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2] && stage_write[2]) begin
      sram_addr <= stage_field[2][10:3];
    end else begin
      sram_addr <= field[10:3];
    end
  end

  // Write data, loaded only by a write-back
  logic wdata_load;
  logic wdata_clk;

  assign wdata_load = !rst_n || (stage_valid[2] && stage_write[2]);

  clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (wdata_load),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (stage_valid[2] && stage_write[2]) begin
      sram_wdata <= new_word;
    end
  end

endmodule
