// =============================================================================
// vsp_dest_pipe.sv : destinations and write masks from M1 to W
// =============================================================================

module vsp_dest_pipe
  import vsp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                o_vwen,
  input  logic                o_vcmp,
  input  logic                o_swen,
  input  logic [3:0]          o_vdst,
  input  logic [3:0]          o_vmask,
  input  logic [3:0]          o_sdst,
  input  logic [3:0]          o_smask,

  input  logic                vec_done,
  input  logic                scalar_done,

  output logic [NUM_REGS-1:0] pending,
  output logic                compare,
  output logic                busy,

  output logic                w_vec_write,
  output logic [3:0]          w_vec_dst,
  output logic [3:0]          w_vec_mask,
  output logic [3:0]          w_cc_write,
  output logic                w_scalar_write,
  output logic [3:0]          w_scalar_dst,
  output logic [3:0]          w_scalar_mask
);

  // Stage 0 is M1, stage 5 is W
  localparam int STAGES = 6;
  localparam int W      = 5;

  logic [STAGES-1:0]      vwen;
  logic [STAGES-1:0]      vcmp;
  logic [STAGES-1:0]      swen;
  logic [STAGES-1:0][3:0] vdst;
  logic [STAGES-1:0][3:0] vmask;
  logic [STAGES-1:0][3:0] sdst;
  logic [STAGES-1:0][3:0] smask;

  // ---------------------------------------------------------------------------
  // Stage registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vwen <= '0;
      vcmp <= '0;
      swen <= '0;
    end else begin
      vwen <= {vwen[STAGES-2:0], o_vwen};
      vcmp <= {vcmp[STAGES-2:0], o_vcmp};
      swen <= {swen[STAGES-2:0], o_swen};
    end
  end

  always_ff @(posedge clk) begin
    vdst  <= {vdst[STAGES-2:0], o_vdst};
    vmask <= {vmask[STAGES-2:0], o_vmask};
    sdst  <= {sdst[STAGES-2:0], o_sdst};
    smask <= {smask[STAGES-2:0], o_smask};
  end

  // ---------------------------------------------------------------------------
  // Scoreboard and thread status
  // ---------------------------------------------------------------------------

  // Writes from M1 to E2 are pending for the word at issue
  always_comb begin
    pending = '0;
    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r < NUM_REGS; r++) begin
        if ((vwen[s] && (vdst[s] == 4'(r))) || (swen[s] && (sdst[s] == 4'(r)))) begin
          pending[r] = 1'b1;
        end
      end
    end
  end

  assign compare = (vcmp[W-1:0] != '0);
  assign busy    = ((vwen[W-1:0] | vcmp[W-1:0] | swen[W-1:0]) != '0) || vec_done || scalar_done;

  // ---------------------------------------------------------------------------
  // Write back
  // ---------------------------------------------------------------------------

  // The units' own valid bits mark W
  assign w_vec_write    = vec_done && vwen[W];
  assign w_vec_dst      = vdst[W];
  assign w_vec_mask     = vmask[W];
  assign w_cc_write     = {4{vec_done && vcmp[W]}} & vmask[W];
  assign w_scalar_write = scalar_done && swen[W];
  assign w_scalar_dst   = sdst[W];
  assign w_scalar_mask  = smask[W];

endmodule
