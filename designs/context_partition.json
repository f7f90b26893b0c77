{
  "top": "context_partition",
  "files": [
    "rtl/edasich_pkg.sv",
    "rtl/context_pkg.sv",
    "rtl/context_*.sv",
    "rtl/clock_gate.sv",
    "rtl/fifo.sv",
    "rtl/regfile_64x64.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "edasich_tb",
    "files": [
      "rtl/slice_pkg.sv",
      "rtl/slice_*.sv",
      "rtl/top_*.sv",
      "rtl/edasich_iommu.sv",
      "rtl/iotlb_slice.sv",
      "rtl/sync_2ff.sv",
      "tb/edasich_reference.sv",
      "tb/edasich_tb.sv",
      "models/fakeram_256x64.sv",
      "models/fakeram_256x128.sv",
      "models/fakeregfile_64x64.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_context",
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
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/context_partition.func.sdc"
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
