First placement of the context partition
========================================

1. Run
------

The context partition was taken through ``make place-context_partition`` on RTL commit
ac75494, the first with a complete context partition, with its functional SDC at the slow
corner. Clocks are ideal. The run also served for ``make ci-flow`` and
``make check-floorplan``, which both passed on its global placement, and the checker rejected
the deliberately bad settings.

The figures after each stage are below.
Failing endpoints are repair_timing's count at its end.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - WNS (ps)
     - TNS (ns)
     - Minutes
   * - Synthesis
     - 95,521
     -
     -
     -
     - 3.5
   * - Floorplan, scan swap, grid
     -
     - 50.0%
     -
     -
     - 3
   * - Global placement and chains
     -
     - 51.2%
     - -253.3
     - -628.4
     - 22
   * - Repair and legalization
     - 98,101 nets
     - 52%
     - -124.3
     - -332.6
     - 9

The four chains hold 3,205 to 3,208 flops each.

2. Failing paths
----------------

Repair stopped with 5,293 failing endpoints:

.. code-block:: text

   final |  1 | 922 | 65 | 23 | 45 | +0.1% | -122.343 | -133313.5 | -318948.9 | 5293 | out_valid[1]
   [WARNING RSZ-0062] Unable to repair all setup violations.

Grouped by start and end, the worst groups are these.

.. list-table::
   :header-rows: 1

   * - Worst (ps)
     - Endpoints
     - From, to
   * - -124.3
     - 14
     - ``u_reset.rst_n`` to the gated output valids and credits
   * - -116.1
     - 1,808
     - ``u_fetch.fill_entry`` to the four lanes' skid queues
   * - -110.2
     - 490
     - ``u_fetch.fill_entry`` to the device-context bank stage and SRAM address
   * - -109.6
     - 53
     - ``u_fetch.fetch_req_data`` to the ``fetch_req_data`` pins
   * - -102.2
     - 718
     - ``u_miss_table.age_head`` to the miss table and the replay buffer
   * - -94.7
     - 43
     - ``inval_valid`` pin into ``u_inval`` without a register
   * - -90.4
     - 84
     - ``fetch_rsp_valid`` pin into ``u_fetch`` without a register

The fill decision reaches every lane and bank in the same cycle, about 25 gates deep, and
sets most of the negative slack. As in the slice, the port valids are ANDed with a reset that
also drives all 12,800 flops. These are RTL changes, and later commits have started on them.

3. Second run
-------------

The same flow on RTL commit dfe7f3f, after the RTL changes that these findings asked for, gave
the figures below.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Core (um)
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - ac75494
     - 95,521
     - 192.348 x 222.48
     - -124.3
     - -332.6
     - 5,293
   * - dfe7f3f
     - 90,332
     - 187.542 x 222.48
     - -127.3
     - -1.6
     - 19

Every remaining failure starts at ``u_output_reset.rst_n``, a synchronizer that now serves the
port gates alone. Its gates still stand at pins spread over both 188 um edges, 222 um apart, so
the wires from one flop take more than the 150 ps inside the partition. One synchronizer for
each group of pins (each output lane, each lane credit, fetch and invalidation, replays) would
let placement put each next to its pins.

4. Not checked
--------------

Hold, clock tree, routing and DRC were not run. The partition is 4.8 times its planned cell
count, so its outline (192.3 x 222.48 um core) is not the plan's.
