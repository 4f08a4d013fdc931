// =============================================================================
// vsp_fp24_mul_array.sv : unsigned multiplier array to two rows
// =============================================================================

module vsp_fp24_mul_array #(
  parameter int A_WIDTH = 17,
  parameter int B_WIDTH = 17
) (
  input  logic [A_WIDTH-1:0]         multiplicand,
  input  logic [B_WIDTH-1:0]         multiplier,
  output logic [A_WIDTH+B_WIDTH-1:0] sum,
  output logic [A_WIDTH+B_WIDTH-1:0] carry
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;

  // ---------------------------------------------------------------------------
  // Tree shape
  // ---------------------------------------------------------------------------
  function automatic int rows_after(int levels);
    int rows;
    rows = B_WIDTH;
    for (int level = 0; level < levels; level++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] partial [B_WIDTH];

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------
  for (genvar row = 0; row < B_WIDTH; row++) begin : gen_partial
    assign partial[row] = WIDTH'(multiplicand & {A_WIDTH{multiplier[row]}}) << row;
  end

  // ---------------------------------------------------------------------------
  // Wallace reduction, three rows to two at each level
  // ---------------------------------------------------------------------------
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int ROWS   = rows_after(level);
    localparam int GROUPS = ROWS / 3;

    logic [WIDTH-1:0] rows_in  [ROWS];
    logic [WIDTH-1:0] rows_out [2*GROUPS+ROWS%3];

    if (level == 0) begin : gen_first
      assign rows_in = partial;
    end else begin : gen_next
      assign rows_in = gen_level[level-1].rows_out;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      vsp_fp24_csa #(
        .WIDTH (WIDTH)
      ) u_csa (
        .in_a  (rows_in[3*group]),
        .in_b  (rows_in[3*group+1]),
        .in_c  (rows_in[3*group+2]),
        .sum   (rows_out[2*group]),
        .carry (rows_out[2*group+1])
      );
    end

    for (genvar rest = 0; rest < ROWS % 3; rest++) begin : gen_pass
      assign rows_out[2*GROUPS+rest] = rows_in[3*GROUPS+rest];
    end
  end

  assign sum   = gen_level[LEVELS-1].rows_out[0];
  assign carry = gen_level[LEVELS-1].rows_out[1];

endmodule
