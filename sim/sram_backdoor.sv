// Backdoor access to the 256x64 macro models, for testbenches only

package sram_backdoor;

  localparam int MACROS = 64;

  // Each model enrols under its instance path at time 0. A testbench that sets
  // write[i] has model i merge write_data under write_mask into word
  // write_addr at once, and again at every change of these, until it clears
  // write[i]. No clock edge is needed.
  int          enrolled = 0;
  string       names [MACROS];
  bit          write [MACROS] = '{default: 1'b0};
  logic [7:0]  write_addr [MACROS];
  logic [63:0] write_mask [MACROS];
  logic [63:0] write_data [MACROS];

  function automatic int enrol(string name);
    if (enrolled >= MACROS) begin
      $error("sram_backdoor: more than %0d macros", MACROS);
      return MACROS - 1;
    end
    names[enrolled] = name;
    enrolled++;
    return enrolled - 1;
  endfunction

endpackage
