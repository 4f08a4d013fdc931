// =============================================================================
// vsp_regfile.sv : vec4 register file in flip-flops
// =============================================================================

module vsp_regfile
  import vsp_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,

  input  logic        vec_write,
  input  logic [3:0]  vec_dst,
  input  logic [3:0]  vec_mask,
  input  logic [95:0] vec_data,
  input  logic        scalar_write,
  input  logic [3:0]  scalar_dst,
  input  logic [3:0]  scalar_mask,
  input  logic [23:0] scalar_data,

  input  logic [3:0]  read_a_index,
  output logic [95:0] read_a_data,
  input  logic [3:0]  read_b_index,
  output logic [95:0] read_b_data
);

  logic [95:0] row [NUM_REGS];

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  // One clock gate per register and component. The scalar port wins where
  // both ports write one component.
  for (genvar r = 0; r < NUM_REGS; r++) begin : gen_register
    for (genvar k = 0; k < 4; k++) begin : gen_component
      logic        vec_hit;
      logic        scalar_hit;
      logic        write_clk;
      logic [23:0] value;

      assign vec_hit    = vec_write && (vec_dst == 4'(r)) && vec_mask[k];
      assign scalar_hit = scalar_write && (scalar_dst == 4'(r)) && scalar_mask[k];

      vsp_clock_gate u_gate (
        .clk       (clk),
        .enable    (vec_hit || scalar_hit),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
      );

      always_ff @(posedge write_clk) begin
        value <= scalar_hit ? scalar_data : vec_data[24 * k +: 24];
      end

      assign row[r][24 * k +: 24] = value;
    end
  end

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------

  // Rows at or above NUM_REGS read 0.0
  logic [95:0] padded [16];

  for (genvar r = 0; r < 16; r++) begin : gen_pad
    if (r < NUM_REGS) begin : gen_row
      assign padded[r] = row[r];
    end else begin : gen_zero
      assign padded[r] = '0;
    end
  end

  assign read_a_data = padded[read_a_index];
  assign read_b_data = padded[read_b_index];

endmodule
