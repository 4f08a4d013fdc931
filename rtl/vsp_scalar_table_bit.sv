// =============================================================================
// vsp_scalar_table_bit.sv : one bit of one scalar table
// =============================================================================
// BITS holds bit b of the 64 segment entries of one table, entry j at bit j.
// The synthesis maps each instance on its own (flow setting
// synth_kept_modules), so that the bit's gates share nothing with the other
// bits' and can be placed beside the register they feed.
//
// The bit is written as a tree of two-input selects, one level for each
// entry bit, not as an index into BITS. An index reads as a constant table,
// and a synthesis that sees one merges the entry's upstream register into it
// and moves that register to the table's output; with the tree, every
// reading of the RTL keeps the registers where the RTL puts them, as the
// synthesis that maps this module apart does.

module vsp_scalar_table_bit #(
  parameter logic [63:0] BITS = '0
) (
  input  logic [5:0] entry,
  output logic       value
);

  // level[0] holds the 64 entries; level[k+1][i] selects between
  // level[k][2i] and level[k][2i+1] by entry bit k
  logic [63:0] level [7];

  assign level[0] = BITS;

  for (genvar k = 0; k < 6; k++) begin : g_level
    localparam int COUNT = 64 >> (k + 1);
    for (genvar i = 0; i < 64; i++) begin : g_select
      if (i < COUNT) begin : g_used
        assign level[k+1][i] = entry[k] ? level[k][2*i+1] : level[k][2*i];
      end else begin : g_unused
        assign level[k+1][i] = 1'b0;
      end
    end
  end

  assign value = level[6][0];

endmodule
