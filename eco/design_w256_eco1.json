{
  "top": "fantail_l1d",
  "files": [
    "build/w256_eco1/tree/rtl/l1d_pkg.sv",
    "build/w256_eco1/tree/rtl/l1d_sram_data.sv",
    "build/w256_eco1/tree/rtl/l1d_sram_tag.sv",
    "build/w256_eco1/tree/rtl/l1d_clock_gate.sv",
    "build/w256_eco1/tree/rtl/l1d_sync.sv",
    "build/w256_eco1/tree/rtl/l1d_reset_sync.sv",
    "build/w256_eco1/tree/rtl/l1d_segment_buffer.sv",
    "build/w256_eco1/tree/rtl/l1d_tag_array.sv",
    "build/w256_eco1/tree/rtl/l1d_data_way.sv",
    "build/w256_eco1/tree/rtl/l1d_plru.sv",
    "build/w256_eco1/tree/rtl/l1d_store_queue.sv",
    "build/w256_eco1/tree/rtl/l1d_miss_unit.sv",
    "build/w256_eco1/tree/rtl/l1d_maint.sv",
    "build/w256_eco1/tree/rtl/fantail_l1d.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_mnt",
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
      "port": "rst_mnt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fantail_l1d_tb",
    "files": [
      "build/w256_eco1/tree/model/l1d_ref_pkg.sv",
      "build/w256_eco1/tree/tb/fantail_l1d_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=store_chunk",
      "+test=refill_race",
      "+test=ordering",
      "+test=invalidate",
      "+test=segments",
      "+test=maint",
      "+test=reset_core",
      "+test=reset_mnt",
      "+test=random +seed=1",
      "+test=random +seed=2 +alloc_off=1",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/w256_eco1/tree/model/l1d_ref_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "build/w256_eco1/tree/flow/config.mk",
    "sdc": [
      "w256/constraints/fantail_l1d_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_access_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
