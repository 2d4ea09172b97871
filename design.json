{
  "top": "mocoa_fie",
  "files": [
    "rtl/top/fie_config_pkg.sv",
    "rtl/lib/fie_sync.sv",
    "rtl/lib/fie_reset_sync.sv",
    "rtl/lib/fie_clock_gate.sv",
    "rtl/lib/fie_sram_256x64.sv",
    "rtl/lib/fie_sram_64x256.sv",
    "rtl/tile/fie_tile_in_reg.sv",
    "rtl/tile/fie_tile_scale.sv",
    "rtl/tile/fie_tile_store.sv",
    "rtl/tile/fie_tile_blend.sv",
    "rtl/tile/fie_tile_out_reg.sv",
    "rtl/tile/fie_tile.sv",
    "rtl/top/fie_apb_regs.sv",
    "rtl/top/fie_cfg_cdc.sv",
    "rtl/top/fie_fifo.sv",
    "rtl/top/fie_seq.sv",
    "rtl/top/fie_fill_stage.sv",
    "rtl/top/fie_rd_mgr.sv",
    "rtl/top/fie_window.sv",
    "rtl/top/fie_bcast.sv",
    "rtl/top/fie_out_collect.sv",
    "rtl/top/fie_output.sv",
    "rtl/top/fie_wr_mgr.sv",
    "rtl/top/mocoa_fie.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "mocoa_fie_tb",
    "files": [
      "tb/fie_tb_memory.sv",
      "tb/mocoa_fie_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=borders",
      "+test=narrow",
      "+test=resets",
      "+test=errors",
      "+test=earliest",
      "+test=commit",
      "+test=starts",
      "+test=reset_random +verilator+rand+reset+2 +verilator+seed+5"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/fie_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fie_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mocoa_fie/rules.mk",
    "sdc": [
      "constraints/mocoa_fie.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_region_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
