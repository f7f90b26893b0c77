Complete flow at 640a6f0
========================

1. Run
------

``make flow`` built all three levels from RTL commit 640a6f0, with two jobs at a time and three
threads each, in 32 minutes after the partitions' synthesis: both partitions through
placement and abstracts, then the top on those abstracts. Timing is at the slow corner with
ideal clocks, 30 ps of setup uncertainty, 5% derates and the scan flops in. The top's figures
rest on the partitions' abstracts and are estimates.

The levels came out as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (synthesis)
     - Outline (um)
     - Utilization
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - SLVT
   * - IOTLB slice
     - 22,492
     - core 77.166 x 222.48
     - 53.4%
     - -61.3
     - -1.38
     - 152
     - 14.8%
   * - Context partition
     - 76,635
     - core 176.418 x 222.48
     - 51.5%
     - -120.0
     - -1.84
     - 84
     - 12.9%
   * - Top
     - 32,734
     - die 560.3 x 291.6
     - 73.6%
     - -32.0
     - -0.38
     - 22
     - 13.8%

Failing endpoints are counted by STA on the final database, after the last legalization.
``check_floorplan.tcl`` passed on all three placed databases, and the CI checks passed on the
context partition's global placement. The top's scan chains hold 2,909 to 2,912 core_clk flops
each and 34 fabric_clk flops.

2. Remaining failures
---------------------

The worst paths at each level are listed below.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst (ps)
     - From, to
   * - Slice
     - -61.3
     - ``u_port_reset_sync`` to the six gated outputs on both edges
   * - Slice
     - -33.2
     - ``u_walk_queue.walk_req_data`` register to its pins
   * - Context partition
     - -120.0
     - ``u_output_reset`` to 15 gated outputs on both edges
   * - Context partition
     - -31.1
     - ``u_fetch`` to the ``fetch_req_data`` pins
   * - Top
     - -32.0
     - ``pagereq_ready`` pin into the page-request banks
   * - Top
     - -26.3
     - ``u_output_reset_sync`` to ``pagereq_valid``

In both partitions one synchronizer drives port gates on the north and the south edge, 226 um
apart. A synchronizer for each edge, or for each group of pins, puts each one next to its
pins.

3. Not checked
--------------

Clock trees, hold, routing, DRC and IR drop were not run. The top's aspect is 1.92, since the
context partition shrank after the partition height was chosen; the height is derived again
when the RTL is frozen.
