// Simulation model of the 256x256 frame-context macro
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [256];

  // Read data is valid in the cycle after a read and holds until the next
  // access. A write defines no read data, so it shows a fixed pattern that
  // catches a late sample.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in) begin
      rd_out <= we_in ? {16{16'hDEAD}} : mem[addr_in];
    end
  end

endmodule
