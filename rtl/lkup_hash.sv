module lkup_hash (
  input  logic [55:0] key,
  output logic [10:0] north_loc,
  output logic [10:0] south_loc
);

  import lkup_pkg::*;

  always_comb begin
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      north_loc[bit_index] = ^(key & NORTH_MASKS[56 * bit_index +: 56]);
      south_loc[bit_index] = ^(key & SOUTH_MASKS[56 * bit_index +: 56]);
    end
  end

endmodule
