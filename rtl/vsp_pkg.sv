// =============================================================================
// vsp_pkg.sv : array sizes, word fields and opcodes
// =============================================================================

package vsp_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  parameter int NUM_REGS   = 8;
  parameter int NUM_TILES  = 4;
  parameter int QUEUE_SIZE = 8;
  parameter int STACK_SIZE = 4;

  // ---------------------------------------------------------------------------
  // Word fields
  // ---------------------------------------------------------------------------
  localparam int VOP_HI   = 63;
  localparam int VOP_LO   = 60;
  localparam int SOP_HI   = 59;
  localparam int SOP_LO   = 58;
  localparam int FLOW_HI  = 57;
  localparam int FLOW_LO  = 55;
  localparam int VDST_HI  = 54;
  localparam int VDST_LO  = 51;
  localparam int VMASK_HI = 50;
  localparam int VMASK_LO = 47;
  localparam int SDST_HI  = 46;
  localparam int SDST_LO  = 43;
  localparam int SMASK_HI = 42;
  localparam int SMASK_LO = 39;
  localparam int RA_HI    = 38;
  localparam int RA_LO    = 35;
  localparam int RB_HI    = 34;
  localparam int RB_LO    = 31;
  localparam int CADDR_HI = 30;
  localparam int CADDR_LO = 22;
  localparam int SWZA_HI  = 21;
  localparam int SWZA_LO  = 14;
  localparam int SWZB_HI  = 13;
  localparam int SWZB_LO  = 6;
  localparam int NEGA_BIT = 5;
  localparam int NEGB_BIT = 4;
  localparam int BSEL_BIT = 3;
  localparam int SSRC_BIT = 2;
  localparam int SCOMP_HI = 1;
  localparam int SCOMP_LO = 0;

  // ---------------------------------------------------------------------------
  // Vec4 operations
  // ---------------------------------------------------------------------------
  localparam logic [3:0] VOP_NOP = 4'd0;
  localparam logic [3:0] VOP_MOV = 4'd1;
  localparam logic [3:0] VOP_MUL = 4'd2;
  localparam logic [3:0] VOP_ADD = 4'd3;
  localparam logic [3:0] VOP_MAD = 4'd4;
  localparam logic [3:0] VOP_DP3 = 4'd5;
  localparam logic [3:0] VOP_DP4 = 4'd6;
  localparam logic [3:0] VOP_MIN = 4'd7;
  localparam logic [3:0] VOP_MAX = 4'd8;
  localparam logic [3:0] VOP_SLT = 4'd9;
  localparam logic [3:0] VOP_SGE = 4'd10;
  localparam logic [3:0] VOP_SEQ = 4'd11;
  localparam logic [3:0] VOP_SNE = 4'd12;

  // ---------------------------------------------------------------------------
  // Scalar functions
  // ---------------------------------------------------------------------------
  localparam logic [1:0] SOP_RCP = 2'd0;
  localparam logic [1:0] SOP_RSQ = 2'd1;
  localparam logic [1:0] SOP_EX2 = 2'd2;
  localparam logic [1:0] SOP_LG2 = 2'd3;

  // ---------------------------------------------------------------------------
  // Flow control
  // ---------------------------------------------------------------------------
  localparam logic [2:0] FLOW_NONE    = 3'd0;
  localparam logic [2:0] FLOW_BRA     = 3'd1;
  localparam logic [2:0] FLOW_CALL    = 3'd2;
  localparam logic [2:0] FLOW_RET     = 3'd3;
  localparam logic [2:0] FLOW_LOOP    = 3'd4;
  localparam logic [2:0] FLOW_ENDLOOP = 3'd5;
  localparam logic [2:0] FLOW_END     = 3'd6;

  // ---------------------------------------------------------------------------
  // FP24 constants
  // ---------------------------------------------------------------------------
  localparam logic [23:0] FP24_ONE = 24'h3F0000;
  localparam logic [23:0] FP24_MAX = 24'h7FFFFF;

endpackage
