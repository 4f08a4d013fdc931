{
  "top": "vsp_tile",
  "files": [
    "rtl/vsp_pkg.sv",
    "rtl/vsp_clock_gate.sv",
    "rtl/vsp_fp24_csa.sv",
    "rtl/vsp_fp24_mul_array.sv",
    "rtl/vsp_fp24_prefix.sv",
    "rtl/vsp_fp24_compound_adder.sv",
    "rtl/vsp_fp24_adder.sv",
    "rtl/vsp_fp24_leading_zeros.sv",
    "rtl/vsp_fp24_round.sv",
    "rtl/vsp_fp24_compare.sv",
    "rtl/vsp_vec_unit.sv",
    "rtl/vsp_scalar_table_bit.sv",
    "rtl/vsp_scalar_unit.sv",
    "rtl/vsp_regfile.sv",
    "rtl/vsp_operand.sv",
    "rtl/vsp_dest_pipe.sv",
    "rtl/vsp_sequencer.sv",
    "rtl/vsp_fetch_queue.sv",
    "rtl/vsp_const_prefetch.sv",
    "rtl/vsp_tile.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vsp_tb",
    "files": [
      "rtl/vsp_sync.sv",
      "rtl/vsp_reset_sync.sv",
      "rtl/vsp_sram_256x64.sv",
      "rtl/vsp_sram_256x48.sv",
      "rtl/vsp_fp32_to_fp24.sv",
      "rtl/vsp_fp24_to_fp32.sv",
      "rtl/vsp_fetch_copy.sv",
      "rtl/vsp_const_arbiter.sv",
      "rtl/vsp_const_store.sv",
      "rtl/vsp_hub.sv",
      "rtl/vsp_vertex_in.sv",
      "rtl/vsp_feeder.sv",
      "rtl/vsp_drain.sv",
      "rtl/vsp_reg_front.sv",
      "rtl/vsp_reg_core.sv",
      "rtl/vsp_top.sv",
      "tb/vsp_model_pkg.sv",
      "tb/vsp_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=arith",
      "+test=conflicts",
      "+test=flow",
      "+test=regport",
      "+test=core_reset",
      "+test=periph_reset",
      "+test=backpressure",
      "+test=drain_overlap",
      "+test=latency"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vsp_model_pkg.sv",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vsp_tile.tcl",
    "sdc": [
      "constraints/vsp_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_vertex",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
