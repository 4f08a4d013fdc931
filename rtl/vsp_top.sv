// =============================================================================
// vsp_top.sv : vertex shader array top
// =============================================================================

module vsp_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         prst_n,

  // Vertex input, west edge
  input  logic         vin_valid,
  output logic         vin_ready,
  input  logic [127:0] vin_data,

  // Vertex output, east edge
  output logic         vout_valid,
  input  logic         vout_ready,
  output logic [127:0] vout_data,

  // Register port
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  // Chains 4 and 5 are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic core_rst_n;
  logic front_rst_n;

  vsp_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  vsp_reset_sync u_front_reset (
    .clk        (pclk),
    .rst_n      (prst_n),
    .test_mode  (test_mode),
    .rst_sync_n (front_rst_n)
  );

  // The store macros take their row after their enables, so the registers
  // that drive those pins get a copy of the core reset that also asserts on
  // a clk edge. A write cut by the reset then keeps its row.
  logic store_released;
  logic store_rst_n;

  vsp_sync #(
    .RESET_VALUE (1'b0)
  ) u_store_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (core_rst_n),
    .sync_out (store_released)
  );

  assign store_rst_n = test_mode ? rst_n : store_released;

  // ---------------------------------------------------------------------------
  // Tile pins
  // ---------------------------------------------------------------------------
  logic [3:0]        fetch_req;
  logic [3:0][7:0]   fetch_addr;
  logic [3:0][2:0]   fetch_epoch;
  logic [3:0]        fetch_valid;
  logic [1:0][127:0] fetch_data;
  logic [1:0][2:0]   fetch_repoch;
  logic [3:0]        const_req;
  logic [3:0][8:0]   const_addr;
  logic [3:0][5:0]   const_id;
  logic [3:0]        const_ack;
  logic [3:0]        const_gnt;
  logic [3:0][5:0]   const_ack_id;
  logic [3:0]        load_valid;
  logic [3:0]        load_const;
  logic [3:0][5:0]   load_id;
  logic [3:0][95:0]  load_data;
  logic [3:0]        drain_req;
  logic [3:0]        drain_reg;
  logic [3:0]        drain_valid;
  logic [3:0][95:0]  drain_data;
  logic [3:0]        ctl_start;
  logic [8:0]        ctl_entry;
  logic [3:0]        ctl_idle;
  logic [3:0]        ctl_fault;
  logic [4:0][3:0]   scan_chain;

  // Chain k runs through chain k of tiles 0 to 3 in order
  assign scan_chain[0] = scan_in[3:0];
  assign scan_out[3:0] = scan_chain[4];
  assign scan_out[5:4] = 2'b00;

  vsp_tile u_tile0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .fetch_req    (fetch_req[0]),
    .fetch_addr   (fetch_addr[0]),
    .fetch_epoch  (fetch_epoch[0]),
    .fetch_valid  (fetch_valid[0]),
    .fetch_data   (fetch_data[0]),
    .fetch_repoch (fetch_repoch[0]),
    .const_req    (const_req[0]),
    .const_addr   (const_addr[0]),
    .const_id     (const_id[0]),
    .const_ack    (const_ack[0]),
    .const_gnt    (const_gnt[0]),
    .const_ack_id (const_ack_id[0]),
    .load_valid   (load_valid[0]),
    .load_const   (load_const[0]),
    .load_id      (load_id[0]),
    .load_data    (load_data[0]),
    .drain_req    (drain_req[0]),
    .drain_reg    (drain_reg),
    .drain_valid  (drain_valid[0]),
    .drain_data   (drain_data[0]),
    .ctl_start    (ctl_start[0]),
    .ctl_entry    (ctl_entry),
    .ctl_idle     (ctl_idle[0]),
    .ctl_fault    (ctl_fault[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[0]),
    .scan_out     (scan_chain[1])
  );

  vsp_tile u_tile1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .fetch_req    (fetch_req[1]),
    .fetch_addr   (fetch_addr[1]),
    .fetch_epoch  (fetch_epoch[1]),
    .fetch_valid  (fetch_valid[1]),
    .fetch_data   (fetch_data[0]),
    .fetch_repoch (fetch_repoch[0]),
    .const_req    (const_req[1]),
    .const_addr   (const_addr[1]),
    .const_id     (const_id[1]),
    .const_ack    (const_ack[1]),
    .const_gnt    (const_gnt[1]),
    .const_ack_id (const_ack_id[1]),
    .load_valid   (load_valid[1]),
    .load_const   (load_const[1]),
    .load_id      (load_id[1]),
    .load_data    (load_data[1]),
    .drain_req    (drain_req[1]),
    .drain_reg    (drain_reg),
    .drain_valid  (drain_valid[1]),
    .drain_data   (drain_data[1]),
    .ctl_start    (ctl_start[1]),
    .ctl_entry    (ctl_entry),
    .ctl_idle     (ctl_idle[1]),
    .ctl_fault    (ctl_fault[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[1]),
    .scan_out     (scan_chain[2])
  );

  vsp_tile u_tile2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .fetch_req    (fetch_req[2]),
    .fetch_addr   (fetch_addr[2]),
    .fetch_epoch  (fetch_epoch[2]),
    .fetch_valid  (fetch_valid[2]),
    .fetch_data   (fetch_data[1]),
    .fetch_repoch (fetch_repoch[1]),
    .const_req    (const_req[2]),
    .const_addr   (const_addr[2]),
    .const_id     (const_id[2]),
    .const_ack    (const_ack[2]),
    .const_gnt    (const_gnt[2]),
    .const_ack_id (const_ack_id[2]),
    .load_valid   (load_valid[2]),
    .load_const   (load_const[2]),
    .load_id      (load_id[2]),
    .load_data    (load_data[2]),
    .drain_req    (drain_req[2]),
    .drain_reg    (drain_reg),
    .drain_valid  (drain_valid[2]),
    .drain_data   (drain_data[2]),
    .ctl_start    (ctl_start[2]),
    .ctl_entry    (ctl_entry),
    .ctl_idle     (ctl_idle[2]),
    .ctl_fault    (ctl_fault[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[2]),
    .scan_out     (scan_chain[3])
  );

  vsp_tile u_tile3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .fetch_req    (fetch_req[3]),
    .fetch_addr   (fetch_addr[3]),
    .fetch_epoch  (fetch_epoch[3]),
    .fetch_valid  (fetch_valid[3]),
    .fetch_data   (fetch_data[1]),
    .fetch_repoch (fetch_repoch[1]),
    .const_req    (const_req[3]),
    .const_addr   (const_addr[3]),
    .const_id     (const_id[3]),
    .const_ack    (const_ack[3]),
    .const_gnt    (const_gnt[3]),
    .const_ack_id (const_ack_id[3]),
    .load_valid   (load_valid[3]),
    .load_const   (load_const[3]),
    .load_id      (load_id[3]),
    .load_data    (load_data[3]),
    .drain_req    (drain_req[3]),
    .drain_reg    (drain_reg),
    .drain_valid  (drain_valid[3]),
    .drain_data   (drain_data[3]),
    .ctl_start    (ctl_start[3]),
    .ctl_entry    (ctl_entry),
    .ctl_idle     (ctl_idle[3]),
    .ctl_fault    (ctl_fault[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_chain[3]),
    .scan_out     (scan_chain[4])
  );

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------
  logic        request;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        imem_write;
  logic        const_write;
  logic [8:0]  store_addr;
  logic [63:0] imem_data;
  logic [95:0] const_data;
  logic        draw_start;
  logic [15:0] vertex_count;
  logic [3:0]  in_base;
  logic [4:0]  in_count;
  logic [3:0]  out_base;
  logic [4:0]  out_count;
  logic [3:0]  fault_set;
  logic        vertex_done;

  vsp_reg_front u_reg_front (
    .pclk         (pclk),
    .rst_n        (front_rst_n),
    .core_rst_n   (core_rst_n),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .request      (request),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata)
  );

  vsp_reg_core u_reg_core (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .store_rst_n  (store_rst_n),
    .scan_en      (scan_en),
    .front_rst_n  (front_rst_n),
    .request      (request),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata),
    .imem_write   (imem_write),
    .const_write  (const_write),
    .store_addr   (store_addr),
    .imem_data    (imem_data),
    .const_data   (const_data),
    .draw_start   (draw_start),
    .vertex_count (vertex_count),
    .entry        (ctl_entry),
    .in_base      (in_base),
    .in_count     (in_count),
    .out_base     (out_base),
    .out_count    (out_count),
    .fault_set    (fault_set),
    .vertex_done  (vertex_done)
  );

  // ---------------------------------------------------------------------------
  // Instruction fetch
  // ---------------------------------------------------------------------------
  logic [3:0]      fetch_seen;
  logic [3:0][2:0] fetch_seen_epoch;

  vsp_fetch_copy u_fetch_a (
    .clk           (clk),
    .rst_n         (store_rst_n),
    .scan_en       (scan_en),
    .fetch_req     (fetch_req[1:0]),
    .fetch_addr    (fetch_addr[1:0]),
    .fetch_epoch   (fetch_epoch[1:0]),
    .request_seen  (fetch_seen[1:0]),
    .request_epoch (fetch_seen_epoch[1:0]),
    .write_enable  (imem_write),
    .write_addr    (store_addr),
    .write_data    (imem_data),
    .fetch_valid   (fetch_valid[1:0]),
    .fetch_data    (fetch_data[0]),
    .fetch_repoch  (fetch_repoch[0])
  );

  vsp_fetch_copy u_fetch_b (
    .clk           (clk),
    .rst_n         (store_rst_n),
    .scan_en       (scan_en),
    .fetch_req     (fetch_req[3:2]),
    .fetch_addr    (fetch_addr[3:2]),
    .fetch_epoch   (fetch_epoch[3:2]),
    .request_seen  (fetch_seen[3:2]),
    .request_epoch (fetch_seen_epoch[3:2]),
    .write_enable  (imem_write),
    .write_addr    (store_addr),
    .write_data    (imem_data),
    .fetch_valid   (fetch_valid[3:2]),
    .fetch_data    (fetch_data[1]),
    .fetch_repoch  (fetch_repoch[1])
  );

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  logic [1:0]       bank_read;
  logic [1:0][7:0]  bank_row;
  logic [1:0][95:0] bank_data;
  logic [3:0]       grant_bank;

  vsp_const_arbiter u_const_arbiter (
    .clk          (clk),
    .rst_n        (store_rst_n),
    .const_req    (const_req),
    .const_addr   (const_addr),
    .const_id     (const_id),
    .fetch_seen   (fetch_seen),
    .fetch_epoch  (fetch_seen_epoch),
    .tile_start   (ctl_start),
    .bank_read    (bank_read),
    .bank_row     (bank_row),
    .const_ack    (const_ack),
    .const_gnt    (const_gnt),
    .const_ack_id (const_ack_id),
    .grant_bank   (grant_bank)
  );

  vsp_const_store u_const_store (
    .clk          (clk),
    .rst_n        (store_rst_n),
    .scan_en      (scan_en),
    .bank_read    (bank_read),
    .bank_row     (bank_row),
    .write_enable (const_write),
    .write_addr   (store_addr),
    .write_data   (const_data),
    .bank_data    (bank_data)
  );

  // ---------------------------------------------------------------------------
  // Vertex input and feeder
  // ---------------------------------------------------------------------------
  logic        read_enable;
  logic [7:0]  read_row;
  logic        read_free;
  logic [95:0] preload_data;
  logic        vertex_dispatched;
  logic        slot_released;
  logic        vertex_available;
  logic        output_slot_free;
  logic        preload_valid;
  logic [1:0]  preload_tile;
  logic [3:0]  preload_reg;
  logic [3:0]  finished;
  logic [3:0][3:0] finished_slot;
  logic [3:0]  drained;

  vsp_vertex_in u_vertex_in (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .vin_valid         (vin_valid),
    .vin_ready         (vin_ready),
    .vin_data          (vin_data),
    .draw_start        (draw_start),
    .vertex_count      (vertex_count),
    .in_count          (in_count),
    .read_enable       (read_enable),
    .read_row          (read_row),
    .read_free         (read_free),
    .read_data         (preload_data),
    .vertex_dispatched (vertex_dispatched),
    .slot_released     (slot_released),
    .vertex_available  (vertex_available)
  );

  vsp_feeder u_feeder (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .store_rst_n       (store_rst_n),
    .draw_start        (draw_start),
    .in_base           (in_base),
    .in_count          (in_count),
    .vertex_available  (vertex_available),
    .read_free         (read_free),
    .read_enable       (read_enable),
    .read_row          (read_row),
    .vertex_dispatched (vertex_dispatched),
    .slot_released     (slot_released),
    .output_slot_free  (output_slot_free),
    .ctl_idle          (ctl_idle),
    .ctl_fault         (ctl_fault),
    .ctl_start         (ctl_start),
    .preload_valid     (preload_valid),
    .preload_tile      (preload_tile),
    .preload_reg       (preload_reg),
    .finished          (finished),
    .finished_slot     (finished_slot),
    .drained           (drained),
    .fault_set         (fault_set)
  );

  vsp_hub u_hub (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .const_gnt     (const_gnt),
    .grant_bank    (grant_bank),
    .grant_id      (const_ack_id),
    .preload_valid (preload_valid),
    .preload_tile  (preload_tile),
    .preload_reg   (preload_reg),
    .bank_data     (bank_data),
    .preload_data  (preload_data),
    .load_valid    (load_valid),
    .load_const    (load_const),
    .load_id       (load_id),
    .load_data     (load_data)
  );

  // ---------------------------------------------------------------------------
  // Drain and vertex output
  // ---------------------------------------------------------------------------
  vsp_drain u_drain (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .draw_start        (draw_start),
    .out_base          (out_base),
    .out_count         (out_count),
    .finished          (finished),
    .finished_slot     (finished_slot),
    .drained           (drained),
    .vertex_dispatched (vertex_dispatched),
    .output_slot_free  (output_slot_free),
    .drain_req         (drain_req),
    .drain_reg         (drain_reg),
    .drain_valid       (drain_valid),
    .drain_data        (drain_data),
    .vout_valid        (vout_valid),
    .vout_ready        (vout_ready),
    .vout_data         (vout_data),
    .vertex_done       (vertex_done)
  );

endmodule
