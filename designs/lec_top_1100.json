{
  "top": "lec_top",
  "files": [
    "build/grade_src/rtl/lec_pkg.sv",
    "build/grade_src/rtl/lec_clock_gate.sv",
    "build/grade_src/rtl/lec_density.sv",
    "build/grade_src/rtl/lec_density_bin.sv",
    "build/grade_src/rtl/lec_density_boxsum.sv",
    "build/grade_src/rtl/lec_density_broadcast.sv",
    "build/grade_src/rtl/lec_density_buffers.sv",
    "build/grade_src/rtl/lec_density_normalize.sv",
    "build/grade_src/rtl/lec_density_port.sv",
    "build/grade_src/rtl/lec_density_recip.sv",
    "build/grade_src/rtl/lec_density_regs.sv",
    "build/grade_src/rtl/lec_density_sequencer.sv",
    "build/grade_src/rtl/lec_lane.sv",
    "build/grade_src/rtl/lec_lane_address.sv",
    "build/grade_src/rtl/lec_lane_bias.sv",
    "build/grade_src/rtl/lec_lane_buffer.sv",
    "build/grade_src/rtl/lec_lane_conflict.sv",
    "build/grade_src/rtl/lec_lane_edge.sv",
    "build/grade_src/rtl/lec_lane_input.sv",
    "build/grade_src/rtl/lec_lane_interpolate.sv",
    "build/grade_src/rtl/lec_lane_limit.sv",
    "build/grade_src/rtl/lec_lane_maps.sv",
    "build/grade_src/rtl/lec_lane_output.sv",
    "build/grade_src/rtl/lec_lane_registers.sv",
    "build/grade_src/rtl/lec_lane_split.sv",
    "build/grade_src/rtl/lec_lane_table.sv",
    "build/grade_src/rtl/lec_ram_256x64.sv",
    "build/grade_src/rtl/lec_ram_64x28.sv",
    "build/grade_src/rtl/lec_regfile_128x64.sv",
    "build/grade_src/rtl/lec_reset_sync.sv",
    "build/grade_src/rtl/lec_top.sv",
    "build/grade_src/rtl/lec_top_axi_slave.sv",
    "build/grade_src/rtl/lec_top_broadcast.sv",
    "build/grade_src/rtl/lec_top_bus_master.sv",
    "build/grade_src/rtl/lec_top_dealer.sv",
    "build/grade_src/rtl/lec_top_ingress.sv",
    "build/grade_src/rtl/lec_top_irq.sv",
    "build/grade_src/rtl/lec_top_queue.sv",
    "build/grade_src/rtl/lec_top_registers.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "axi_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lec_tb",
    "files": [
      "build/grade_src/tb/cells/ICGx1_ASAP7_75t_R.sv",
      "build/grade_src/model/lec_model_pkg.sv",
      "build/grade_src/tb/lec_tb_pkg.sv",
      "build/grade_src/tb/lec_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=registers",
      "+test=shapes",
      "+test=maps",
      "+test=idle",
      "+test=density",
      "+test=random",
      "+test=limit",
      "+test=gating"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/grade_src/model/lec_model_pkg.sv",
  "macros": [
    "lec_density",
    "lec_lane",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lec_top.tcl",
    "sdc": [
      "constraints/lec_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass2_shots_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
