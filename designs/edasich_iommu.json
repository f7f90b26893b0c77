{
  "top": "edasich_iommu",
  "files": [
    "rtl/edasich_pkg.sv",
    "rtl/context_pkg.sv",
    "rtl/slice_pkg.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "edasich_tb",
    "files": [
      "tb/edasich_reference.sv",
      "tb/edasich_tb.sv",
      "models/fakeram_256x64.sv",
      "models/fakeram_256x128.sv",
      "models/fakeregfile_64x64.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=context_miss",
      "+test=merge",
      "+test=iotlb",
      "+test=invalidate",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers",
      "+test=cold_start",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "context_partition",
    "iotlb_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/edasich_iommu.func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
