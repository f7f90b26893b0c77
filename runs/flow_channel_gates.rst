Placement without the channel reset gates
=========================================

1. Cause
--------

After the throughput round (``flow_throughput.rst``, run C) two levels missed the
placed-timing target of -50 ps. In the context partition every failing path
started at the north output-gate synchronizer::

    Startpoint: u_north_reset.rst_n$_DFF_PN0_
    Endpoint: out_valid[0] (output port clocked by core_clk)
       90.1  172.8 v place17114/Y (BUFx6f_ASAP7_75t_SL)
      -89.4   slack (VIOLATED)

One synchronizer served pins spread along the 176 um north edge, so its wire
alone used most of the 150 ps that the partition keeps of an output path. At
the top, ``pagereq_ready`` enabled the pops of the page-request banks::

    Startpoint: pagereq_ready (input port clocked by core_clk)
    Endpoint: u_pagereq_queue.g_bank[3].u_bank.head[0]$_SDFFE_PN1P_
        1    1.6  123.4  226.9  878.0 ^ _39186_/Y (NAND2x2_ASAP7_75t_SL)
      -95.7   slack (VIOLATED)

The pins sat at the north-east corner, while the bank control had been
placed in the south strip next to the slices' descriptor outputs, 265 um away.

2. Fix
------

* RTL 6022a87 removes the reset gates and their synchronizers from every
  channel between the top and a partition. Both ends of such a channel are in
  the core domain and are cleared at the same edge, and every partition output
  is a flop with a reset value of 0 (specification, section 2.2). Only the
  gates at the top's pins remain.
* The page-request pins move to the east edge level with the south strip, as
  the floorplan section of the specification places them, beside the banks
  that ``pagereq_ready`` pops.
* The walk arbiter and the page-request queue now share one bank, pick and
  output-register module (``top_bank_select``), with the same behaviour.

All twelve bench runs passed on 6022a87 with unchanged figures.

3. Results
----------

The run is ``make flow`` on 6022a87, two jobs of four threads, at the slow
corner with ideal clocks, 30 ps of setup uncertainty, 5% derates and the scan
flops in. The top's figures rest on the partitions' placed abstracts and are
estimates. Cells are those of the synthesized netlist, buffers and ties
included.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Cells
     - WNS (ps)
     - TNS (ns)
     - SLVT
   * - IOTLB slice
     - before (8c6aeef)
     - 22,638
     - -43.0
     - -1.29
     - 11.4%
   * - IOTLB slice
     - after (6022a87)
     - 22,336
     - -31.1
     - -0.71
     - 15.6%
   * - Context partition
     - before
     - 92,209
     - -89.4
     - -3.24
     - 8.7%
   * - Context partition
     - after
     - 92,067
     - -48.5
     - -0.62
     - 10.2%
   * - Top
     - before
     - 32,586
     - -95.7
     - -1.11
     - 6.6%
   * - Top
     - after
     - 32,654
     - +29.8
     - 0.0
     - 7.6%

Every level now meets the placed target. The worst paths left are output
registers placed away from their pins: in the slice
``u_walk_queue.walk_req_data`` to the north pins (-31.1 ps), in the context
partition ``u_inval.ready`` to the south ``ready`` pin (-48.5 ps) and the
device-bank stage valid to ``lane_credit`` (-32.1 ps). Hold, clock trees and
routing were not run here.
