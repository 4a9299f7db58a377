{
  "top": "silkmoth_hpm",
  "files": [
    "rtl/hpm_levels_pkg.sv",
    "rtl/hpm_sync.sv",
    "rtl/hpm_reset_sync.sv",
    "rtl/hpm_clock_gate.sv",
    "rtl/hpm_sram.sv",
    "rtl/hpm_point_fifo.sv",
    "rtl/hpm_reciprocal.sv",
    "rtl/hpm_propagate.sv",
    "rtl/hpm_bin.sv",
    "rtl/hpm_scatter_lane.sv",
    "rtl/hpm_bank.sv",
    "rtl/hpm_normalize.sv",
    "rtl/hpm_serpentine.sv",
    "rtl/hpm_window.sv",
    "rtl/hpm_plane_sums.sv",
    "rtl/hpm_cell_margins.sv",
    "rtl/hpm_level.sv",
    "rtl/hpm_isqrt.sv",
    "rtl/hpm_slope.sv",
    "rtl/hpm_map_buffer.sv",
    "rtl/hpm_evaluate.sv",
    "rtl/hpm_control.sv",
    "rtl/hpm_regs.sv",
    "rtl/silkmoth_hpm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "cfg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "pt_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "silkmoth_hpm_tb",
    "files": [
      "tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "tb/silkmoth_hpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_alone",
      "+test=reset_min +sweep=point +verilator+rand+reset+2 +verilator+seed+1",
      "+test=reset_min +sweep=config +verilator+rand+reset+2 +verilator+seed+2",
      "+test=axi",
      "+test=backpressure",
      "+test=out_of_grid",
      "+test=markers",
      "+test=overflow",
      "+test=hazards",
      "+test=test_mode",
      "+test=terrain"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hpm_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/silkmoth_hpm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_footprint",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
