// CDF row store of two banks, each four 256x64 macros wide

module ec_cdf_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             read,
  input  logic [8:0]       read_row,
  input  logic             write,
  input  logic [8:0]       write_row,
  input  logic [255:0]     write_data,
  output logic [1:0][255:0] read_data
);

  // A command in cycle c reaches the macro pins from registers in cycle c+1,
  // and read data follows in cycle c+2. write_data must come from a register
  // loaded at the same edge as the command. Each macro has its own input
  // registers so that they can be placed beside it.
  for (genvar b = 0; b < 2; b++) begin : gen_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = write && (write_row[0] == 1'(b));
    assign bank_read  = read && (read_row[0] == 1'(b));

    for (genvar w = 0; w < 4; w++) begin : gen_word
      logic       ce;
      logic       we;
      logic [7:0] addr;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          ce <= 1'b0;
          we <= 1'b0;
        end else begin
          ce <= bank_write || bank_read;
          we <= bank_write;
        end
      end

      // The read address is loaded whether or not the read is issued, so
      // that the late issue decision only reaches the enable.
      always_ff @(posedge clk) begin
        if (bank_write) begin
          addr <= write_row[8:1];
        end else begin
          addr <= read_row[8:1];
        end
      end

      sram_256x64 u_cdf_sram (
        .clk   (clk),
        .ce    (ce),
        .we    (we),
        .addr  (addr),
        .wdata (write_data[64*w +: 64]),
        .rdata (read_data[b][64*w +: 64])
      );
    end
  end

endmodule
