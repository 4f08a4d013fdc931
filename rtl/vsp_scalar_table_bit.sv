// =============================================================================
// vsp_scalar_table_bit.sv : one bit of one scalar table
// =============================================================================
// BITS holds bit b of the 64 segment entries of one table, entry j at bit j.
// The synthesis maps each instance on its own (flow setting
// synth_kept_modules), so that the bit's gates share nothing with the other
// bits' and can be placed beside the register they feed.

module vsp_scalar_table_bit #(
  parameter logic [63:0] BITS = '0
) (
  input  logic [5:0] entry,
  output logic       value
);

  assign value = BITS[entry];

endmodule
