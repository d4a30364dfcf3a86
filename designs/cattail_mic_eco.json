{
  "top": "cattail_mic",
  "files": [
    "build/eco/src/rtl/mic_pkg.sv",
    "build/eco/src/rtl/mic_clock_gate.sv",
    "build/eco/src/rtl/mic_sram.sv",
    "build/eco/src/rtl/mic_stream.sv",
    "build/eco/src/rtl/mic_slot.sv",
    "build/eco/src/rtl/mic_bank.sv",
    "build/eco/src/rtl/mic_quad_cfg.sv",
    "build/eco/src/rtl/mic_quad.sv",
    "build/eco/src/rtl/mic_sync.sv",
    "build/eco/src/rtl/mic_async_fifo.sv",
    "build/eco/src/rtl/mic_reset.sv",
    "build/eco/src/rtl/mic_edge_station.sv",
    "build/eco/src/rtl/mic_return_select.sv",
    "build/eco/src/rtl/mic_dma_lane.sv",
    "build/eco/src/rtl/mic_dma_burst.sv",
    "build/eco/src/rtl/mic_dma_engine.sv",
    "build/eco/src/rtl/mic_dma_front.sv",
    "build/eco/src/rtl/mic_dma.sv",
    "build/eco/src/rtl/mic_ahb_fabric.sv",
    "build/eco/src/rtl/mic_ahb_config.sv",
    "build/eco/src/rtl/mic_ahb.sv",
    "build/eco/src/rtl/cattail_mic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "array_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "array_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cattail_mic_tb",
    "files": [
      "build/eco/src/tb/cattail_mic_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=streams",
      "+test=conflicts",
      "+test=dma",
      "+test=ahb",
      "+test=array_reset",
      "+test=fabric_reset",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_sweep",
      "+test=dma_rate",
      "+test=conflict_stamp"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/mic_model.py",
  "macros": [
    "fakeram7_256x32",
    "mic_quad"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/cattail_mic.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accesses_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
