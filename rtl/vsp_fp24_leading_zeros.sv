// =============================================================================
// vsp_fp24_leading_zeros.sv : leading-zero count tree
// =============================================================================

module vsp_fp24_leading_zeros #(
  parameter int WIDTH = 33
) (
  input  logic [WIDTH-1:0]         value,
  output logic                     nonzero,
  output logic [$clog2(WIDTH)-1:0] zeros
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SPAN   = 1 << LEVELS;

  // The count of a zero value is of no use and is left as it falls
  logic [SPAN-1:0] padded;

  assign padded = SPAN'(value) << (SPAN - WIDTH);

  // ---------------------------------------------------------------------------
  // Pairs of nodes merge from the top, node 0 of each level holding the MSBs
  // ---------------------------------------------------------------------------
  for (genvar level = 1; level <= LEVELS; level++) begin : gen_level
    localparam int NODES = SPAN >> level;

    logic [NODES-1:0] found;
    logic [level-1:0] count [NODES];

    for (genvar node = 0; node < NODES; node++) begin : gen_node
      if (level == 1) begin : gen_bits
        assign found[node] = padded[SPAN-1-2*node] | padded[SPAN-2-2*node];
        assign count[node] = !padded[SPAN-1-2*node];
      end else begin : gen_merge
        logic upper_found;

        assign upper_found = gen_level[level-1].found[2*node];
        assign found[node] = upper_found | gen_level[level-1].found[2*node+1];
        assign count[node] = upper_found ? {1'b0, gen_level[level-1].count[2*node]}
                                         : {1'b1, gen_level[level-1].count[2*node+1]};
      end
    end
  end

  assign nonzero = gen_level[LEVELS].found[0];
  assign zeros   = gen_level[LEVELS].count[0];

endmodule
