{
  "top": "zomba_srf",
  "files": [
    "rtl/srf_sync.sv",
    "rtl/srf_reset_sync.sv",
    "rtl/srf_clock_gate.sv",
    "rtl/srf_sram_512x32.sv",
    "rtl/srf_apb_bridge.sv",
    "rtl/srf_fp16_to_fp24.sv",
    "rtl/srf_fp24_to_fp16.sv",
    "rtl/srf_operand_path.sv",
    "rtl/srf_pixel_bank.sv",
    "rtl/srf_pixel_half.sv",
    "rtl/srf_pixel_out_buffer.sv",
    "rtl/srf_pixel_out_lane.sv",
    "rtl/srf_pixel_seq.sv",
    "rtl/srf_pixel_slice.sv",
    "rtl/srf_program_mem.sv",
    "rtl/srf_quad_in.sv",
    "rtl/srf_quad_group.sv",
    "rtl/srf_quad_header_queue.sv",
    "rtl/srf_quad_table.sv",
    "rtl/srf_regs.sv",
    "rtl/srf_rop_out.sv",
    "rtl/srf_tex_edge.sv",
    "rtl/srf_tex_path.sv",
    "rtl/srf_vertex_const.sv",
    "rtl/srf_vertex_half.sv",
    "rtl/srf_vertex_out_fifo.sv",
    "rtl/srf_vertex_regs.sv",
    "rtl/srf_vertex_fetch_in.sv",
    "rtl/srf_vertex_seq.sv",
    "rtl/srf_write_arb.sv",
    "rtl/zomba_srf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.615,
      "target_ns": 9.615
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zomba_srf_tb",
    "files": [
      "tb/srf_model.sv",
      "tb/zomba_srf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=texture +seed=3",
      "+test=export +seed=4",
      "+test=regs +seed=5",
      "+test=vertex +seed=6",
      "+test=apb +seed=7",
      "+test=drops +seed=8",
      "+test=reset_clk +seed=9 +verilator+rand+reset+2",
      "+test=reset_pclk +seed=10 +verilator+rand+reset+2",
      "+test=reset_both +seed=11 +verilator+rand+reset+2",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/srf_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/zomba_srf_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
