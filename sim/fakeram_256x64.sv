// Simulation model of the 256x64 single-port SRAM macro

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];
  int          backdoor_index;

  initial backdoor_index = sram_backdoor::enrol($sformatf("%m"));

  // Every access returns the addressed word as it was before the edge, so a
  // write cycle reads back the old word. Between accesses the output holds
  // the last word read.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

  // backdoor write from a testbench
  // The wrapper gates the clock, so an idle macro sees no edge. A backdoor
  // write is therefore merged as soon as it is posted, not at a clock edge.
  always @(sram_backdoor::write[backdoor_index], sram_backdoor::write_addr[backdoor_index],
           sram_backdoor::write_mask[backdoor_index], sram_backdoor::write_data[backdoor_index]) begin
    if (sram_backdoor::write[backdoor_index]) begin
      mem[sram_backdoor::write_addr[backdoor_index]] =
        (mem[sram_backdoor::write_addr[backdoor_index]] & ~sram_backdoor::write_mask[backdoor_index])
        | (sram_backdoor::write_data[backdoor_index] & sram_backdoor::write_mask[backdoor_index]);
    end
  end

endmodule
