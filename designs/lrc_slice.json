{
  "top": "lrc_slice",
  "files": [
    "rtl/lrc_slice.sv",
    "rtl/lrc_lane_fifo.sv",
    "rtl/lrc_mac_array.sv",
    "rtl/lrc_accum_store.sv",
    "rtl/lrc_accum_ram.sv",
    "rtl/lrc_slice_drain.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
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
    "top": "lrc_slice_bench",
    "files": [
      "tests/partition/lrc_slice_bench.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=fills",
      "+test=banks",
      "+test=stall",
      "+test=fifo",
      "+test=reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lrc_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lrc_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
