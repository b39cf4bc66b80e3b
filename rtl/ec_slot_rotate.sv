// Rotates the addressed slot of a row down to field 0

module ec_slot_rotate (
  input  logic [255:0]      row,
  input  logic [3:0]        base,
  input  logic [3:0]        size,
  output logic [15*15-1:0]  entries,
  output logic [7:0]        prob,
  output logic [5:0]        count
);

  logic [15:0] rotated [16];
  logic [3:0]  index [16];

  // One 16:1 mux per field, selected by the slot's first field
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      index[i]   = 4'(i) + base;
      rotated[i] = row[16*index[i] +: 16];
    end
  end

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      entries[15*i +: 15] = rotated[i][14:0];
    end
  end

  assign prob = rotated[0][7:0];

  // Count field is the last field of the slot
  always_comb begin
    if (size[3]) begin
      count = rotated[15][5:0];
    end else if (size[2]) begin
      count = rotated[7][5:0];
    end else if (size[1]) begin
      count = rotated[3][5:0];
    end else begin
      count = rotated[1][5:0];
    end
  end

endmodule
