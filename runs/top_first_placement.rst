First placement of the top
==========================

1. Run
------

The top was placed on its synthesis at RTL commit 8ba035a, with the partitions as hardened
blocks read from their placed abstracts (slice at 8ba035a, context partition at ac75494). The
stage scripts were run one after another from a scratch folder rather than by ``make``, since
the two abstracts come from different commits. Partition timing rests on these abstracts, with
ideal clocks inside and outside, so every figure below is an estimate.

The outline came out as derived (``outline_derivation.rst``), with the figures below.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 578.016 x 291.6 um, aspect 1.98
   * - Channels between partitions and at the ends
     - 11.8 to 12.0 um, without rows
   * - Strips
     - 30.24 um north and south
   * - Utilization, partitions included
     - 74%
   * - Scan chains
     - four of 2,516 or 2,517 core_clk flops, one of 34 fabric_clk flops

The grid joined the M8 and M9 mesh, the strip grid and every partition's supply pins, and
``check_power_grid`` passed on VDD and VSS.

2. Timing
---------

The figures after each stage are below.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Minutes
   * - Global placement and chains
     - -437.1
     - -293.4
     -
     - 12
   * - Repair and legalization
     - -232.1
     - -211.4
     - 1,186
     - 9

The failing paths fall into four groups.

.. list-table::
   :header-rows: 1

   * - Worst (ps)
     - Endpoints
     - From, to
   * - -232.1
     - 944
     - ``pagereq_ready`` pin straight into the shift and clock-gate enables of ``u_pagereq_queue``
   * - -170.3
     - about 40
     - ``u_core_reset_sync`` to the gated output valids and readies and to the partitions' valids
   * - -157.0
     - 117
     - ``u_pagereq_queue`` entries to the ``pagereq_data`` pins, with no register at the pins
   * - -144.6
     - 2
     - ``u_core_control`` to ``walk_rsp_ready`` and ``fetch_rsp_ready``

All four are RTL or constraint changes: a register at the ``pagereq_ready`` and
``pagereq_data`` pins, reset gates fed by their own synchronizers near each strip, and the
ready outputs taken from a flop. The global placement also showed a chain end 437 ps from
``scan_out[3]``, because all of the top's scan pins stand at the south-west corner while chain 3
covers the east quarter. Repair shortened it. Placing each chain's scan pins at its own end of
the die is still to be done.

3. Run with make
----------------

``make flow`` then built every level from RTL commit dfe7f3f in one pass, the top on the
partitions' new abstracts (slice core 77.22 um wide, context partition 187.54 um), with each
top chain's scan pins at its own end of the die. The die came out 571.1 x 291.6 um (aspect
1.96), and only the M9 mesh makes supply pins.

.. list-table::
   :header-rows: 1

   * - RTL
     - Top cells
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - 8ba035a, scratch run
     - 46,384
     - -232.1
     - -211.4
     - 1,186
   * - dfe7f3f, make flow
     - 46,493
     - -260.4
     - -235.0
     - 1,102

The ``pagereq_ready`` pin now accounts for 952 of the 1,105 failing endpoints and the worst slack,
then the reset gates (``pagereq_valid`` -154 ps, ``inval_ready`` -146 ps) and the page-request
head to ``pagereq_data`` (-98 ps). No scan output fails any more.

4. Not checked
--------------

Clock trees, hold, routing, DRC and IR drop were not run. The supply pins of this run were also
on M1, M2, M6 and M8, where the grid met the die edge; the top's core has since been inset from
every edge, as the partitions' were.
