First synthesis cell counts
===========================

1. Result
---------

Each level was synthesized by ``make synth-<level>`` at the slow corner with LVT, RVT and SLVT
cells, flops mapped to DFFHQNx1 and clock gates mapped to ICGx1. The counts below are Yosys
figures before the scan swap, taps and placement. Areas are standard cells only, from the
Liberty areas, without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Level
     - RTL commit
     - Cells
     - Flops
     - Clock gates
     - Cell area (um2)
     - Planned cells
   * - ``iotlb_slice``
     - 37f1c89
     - 22,145
     - 4,331
     - 32
     - 2,860
     - 22,000
   * - ``iotlb_slice``
     - 8ba035a
     - 22,798
     - 4,368
     - 32
     - 2,921
     - 22,000
   * - ``context_partition``
     - ac75494
     - 95,521
     - 12,829
     - 20
     - 11,389
     - 20,000
   * - ``edasich_iommu``
     - 37f1c89
     - 58,288
     - 10,094
     - 0
     - 7,523
     - 12,000
   * - ``edasich_iommu``
     - 8ba035a
     - 46,384
     - 10,101
     - 85
     - 6,328
     - 12,000

2. Findings
-----------

The slice lands on its planned size. The top is about four times its planned 12,000 cells. Its
10,100 flops are the queues that the plan lists (port, slice, completion, walk and page-request
queues), and the rest is their multi-write selection. Gating the queue entries through
``clock_gate`` cut 11,900 cells between the two commits. The top's planned size is therefore
taken from this synthesis, and its strips still hold it at about 25% utilization
(see ``outline_derivation.rst``).

The context partition is 4.8 times its planned size. Its first complete RTL gives 95,500
cells, of which 12,800 are flops. A synthesis that keeps the hierarchy puts 23% of the generic
gates in the crossbar and its PASID-and-view bank queues, 17% in the miss table, 8% in the
replay buffer, 5% in the park queue and 5% in the fetch unit. The miss table's 20 entries hold
2,260 flops, so its depth alone cannot bring the partition back to plan. The outline follows
the netlist until the RTL is frozen (see ``outline_derivation.rst``).

3. Not covered
--------------

At the two earlier commits the context partition's top module was the port list alone
(832 cells of port buffers and ties), so its count starts at ac75494.
