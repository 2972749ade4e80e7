{
  "top": "lec_lane",
  "files": [
    "rtl/lec_pkg.sv",
    "rtl/lec_clock_gate.sv",
    "rtl/lec_lane.sv",
    "rtl/lec_lane_address.sv",
    "rtl/lec_lane_bias.sv",
    "rtl/lec_lane_buffer.sv",
    "rtl/lec_lane_conflict.sv",
    "rtl/lec_lane_edge.sv",
    "rtl/lec_lane_input.sv",
    "rtl/lec_lane_interpolate.sv",
    "rtl/lec_lane_maps.sv",
    "rtl/lec_lane_output.sv",
    "rtl/lec_lane_registers.sv",
    "rtl/lec_lane_split.sv",
    "rtl/lec_lane_table.sv",
    "rtl/lec_ram_256x64.sv",
    "rtl/lec_ram_64x28.sv",
    "rtl/lec_regfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lec_tb",
    "files": [
      "rtl/lec_density.sv",
      "rtl/lec_density_bin.sv",
      "rtl/lec_density_boxsum.sv",
      "rtl/lec_density_broadcast.sv",
      "rtl/lec_density_buffers.sv",
      "rtl/lec_density_normalize.sv",
      "rtl/lec_density_port.sv",
      "rtl/lec_density_recip.sv",
      "rtl/lec_density_regs.sv",
      "rtl/lec_density_sequencer.sv",
      "rtl/lec_reset_sync.sv",
      "rtl/lec_top.sv",
      "rtl/lec_top_axi_slave.sv",
      "rtl/lec_top_broadcast.sv",
      "rtl/lec_top_bus_master.sv",
      "rtl/lec_top_dealer.sv",
      "rtl/lec_top_ingress.sv",
      "rtl/lec_top_irq.sv",
      "rtl/lec_top_queue.sv",
      "rtl/lec_top_registers.sv",
      "tb/cells/ICGx1_ASAP7_75t_R.sv",
      "model/lec_model_pkg.sv",
      "tb/lec_tb_pkg.sv",
      "tb/lec_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane0",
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
      "+test=gating"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lec_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lec_lane.tcl",
    "sdc": [
      "constraints/lec_lane.sdc"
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
