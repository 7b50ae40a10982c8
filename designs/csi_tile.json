{
  "top": "csi_tile",
  "files": [
    "rtl/csi_tile_pkg.sv",
    "rtl/csi_clock_gate.sv",
    "rtl/csi_scalar_mul.sv",
    "rtl/csi_cmul.sv",
    "rtl/csi_corr.sv",
    "rtl/csi_cordic.sv",
    "rtl/csi_rotate.sv",
    "rtl/csi_norm.sv",
    "rtl/csi_beam.sv",
    "rtl/csi_pass.sv",
    "rtl/csi_chain.sv",
    "rtl/csi_tile_mem.sv",
    "rtl/csi_tile_ctrl.sv",
    "rtl/csi_tile.sv"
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
    "top": "csi_top_tb",
    "files": [
      "rtl/csi_sram_rf128x64.sv",
      "rtl/csi_sram_256x64.sv",
      "rtl/csi_sram_64x28.sv",
      "rtl/csi_mem_port.sv",
      "rtl/csi_loader.sv",
      "rtl/csi_chain_hop.sv",
      "rtl/csi_wideband.sv",
      "rtl/csi_select.sv",
      "rtl/csi_quant.sv",
      "rtl/csi_report.sv",
      "rtl/csi_axil.sv",
      "rtl/csi_seq.sv",
      "rtl/csi_top.sv",
      "tb/csi_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=report_stall",
      "+test=resets",
      "+test=reset_cycles",
      "+test=config_writes",
      "+test=extremes",
      "+test=line_of_sight",
      "+test=skip_edge",
      "+test=single_pair",
      "+test=reset_last_word"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/csi_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/csi_tile/config.mk",
    "sdc": [
      "constraints/csi_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
