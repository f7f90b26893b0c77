{
  "top": "iotlb_slice",
  "files": [
    "rtl/edasich_pkg.sv",
    "rtl/slice_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/fifo.sv",
    "rtl/iotlb_slice.sv",
    "rtl/reset_sync.sv",
    "rtl/slice_complete.sv",
    "rtl/slice_credits.sv",
    "rtl/slice_input.sv",
    "rtl/slice_issue.sv",
    "rtl/slice_sweep.sv",
    "rtl/slice_wait_pool.sv",
    "rtl/slice_walk_queue.sv",
    "rtl/slice_ways.sv",
    "rtl/sram_256x128.sv"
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
      "rtl/context_pkg.sv",
      "rtl/context_copy_port.sv",
      "rtl/context_crossbar.sv",
      "rtl/context_device_bank.sv",
      "rtl/context_epoch.sv",
      "rtl/context_fetch.sv",
      "rtl/context_inval.sv",
      "rtl/context_lane.sv",
      "rtl/context_miss_table.sv",
      "rtl/context_output.sv",
      "rtl/context_park_queue.sv",
      "rtl/context_partition.sv",
      "rtl/context_pasid_bank.sv",
      "rtl/context_replay_buffer.sv",
      "rtl/context_replay_channel.sv",
      "rtl/edasich_iommu.sv",
      "rtl/regfile_64x64.sv",
      "rtl/sram_256x64.sv",
      "rtl/sync_2ff.sv",
      "rtl/top_ahb_registers.sv",
      "rtl/top_completion_queue.sv",
      "rtl/top_core_control.sv",
      "rtl/top_fetch_path.sv",
      "rtl/top_invalidation.sv",
      "rtl/top_pagereq_queue.sv",
      "rtl/top_port_arbiter.sv",
      "rtl/top_port_queue.sv",
      "rtl/top_shift_queue.sv",
      "rtl/top_slice_queue.sv",
      "rtl/top_walk_arbiter.sv",
      "tb/edasich_reference.sv",
      "tb/edasich_tb.sv",
      "models/fakeram_256x64.sv",
      "models/fakeram_256x128.sv",
      "models/fakeregfile_64x64.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/iotlb_slice.func.sdc"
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
