// =============================================================================
// vsp_hub.sv : constant and preload steering onto the load buses
// =============================================================================

module vsp_hub (
  input  logic             clk,
  input  logic             rst_n,

  // Constant replies, one cycle before the data is captured
  input  logic [3:0]       const_gnt,
  input  logic [3:0]       grant_bank,
  input  logic [3:0][5:0]  grant_id,

  // Preloads, one cycle before the data is captured
  input  logic             preload_valid,
  input  logic [1:0]       preload_tile,
  input  logic [3:0]       preload_reg,

  // Captured data
  input  logic [1:0][95:0] bank_data,
  input  logic [95:0]      preload_data,

  // Load buses to the tile pins
  output logic [3:0]       load_valid,
  output logic [3:0]       load_const,
  output logic [3:0][5:0]  load_id,
  output logic [3:0][95:0] load_data
);

  logic [3:0] select_bank0;
  logic [3:0] select_bank1;
  logic [3:0] select_preload;
  logic [3:0] preload_hit;

  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      preload_hit[tile] = preload_valid & (preload_tile == 2'(tile));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid     <= 4'd0;
      select_bank0   <= 4'd0;
      select_bank1   <= 4'd0;
      select_preload <= 4'd0;
    end else begin
      load_valid     <= const_gnt | preload_hit;
      select_bank0   <= const_gnt & ~grant_bank;
      select_bank1   <= const_gnt & grant_bank;
      select_preload <= preload_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 4; tile++) begin
      load_const[tile] <= !preload_hit[tile];
      load_id[tile]    <= preload_hit[tile] ? {2'b00, preload_reg} : grant_id[tile];
    end
  end

  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      load_data[tile] = ({96{select_bank0[tile]}} & bank_data[0])
                      | ({96{select_bank1[tile]}} & bank_data[1])
                      | ({96{select_preload[tile]}} & preload_data);
    end
  end

  // The feeder preloads idle tiles only, and idle tiles expect no constant
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((const_gnt & preload_hit) == 4'd0)
        else $error("preload and constant meet on one load bus");
    end
  end

endmodule
