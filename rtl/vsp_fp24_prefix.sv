// =============================================================================
// vsp_fp24_prefix.sv : Kogge-Stone carry prefix tree
// =============================================================================

module vsp_fp24_prefix #(
  parameter int WIDTH = 34
) (
  input  logic [WIDTH-1:0] bit_generate,
  input  logic [WIDTH-1:0] bit_propagate,
  output logic [WIDTH-1:0] group_generate,
  output logic [WIDTH-1:0] group_propagate
);

  localparam int LEVELS = $clog2(WIDTH);

  // Group i covers bits 0 to i once the distance reaches i
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int DISTANCE = 1 << level;

    logic [WIDTH-1:0] generate_in;
    logic [WIDTH-1:0] propagate_in;
    logic [WIDTH-1:0] generate_out;
    logic [WIDTH-1:0] propagate_out;

    if (level == 0) begin : gen_first
      assign generate_in  = bit_generate;
      assign propagate_in = bit_propagate;
    end else begin : gen_next
      assign generate_in  = gen_level[level-1].generate_out;
      assign propagate_in = gen_level[level-1].propagate_out;
    end

    assign generate_out  = generate_in | (propagate_in & (generate_in << DISTANCE));
    assign propagate_out = propagate_in & ((propagate_in << DISTANCE) | WIDTH'((1 << DISTANCE) - 1));
  end

  assign group_generate  = gen_level[LEVELS-1].generate_out;
  assign group_propagate = gen_level[LEVELS-1].propagate_out;

endmodule
