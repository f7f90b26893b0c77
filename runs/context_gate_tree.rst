Context partition: clock tree after the enable change
=====================================================

1. Run
------

The context partition at RTL 4089112 (the late-decided entries load through
enable multiplexers, ``context_area.rst``) was taken through ``make
route-context_partition`` with four threads. Its clock tree is the one of
``context_clock_gates.rst``: sink clustering, LVT buffers, clock wires
estimated on M5, and the SRAM clock pins hung on the register tree.

2. Results
----------

The tree and the timing after it, with placement parasitics, compare with the
first tree (RTL b57d9ed) as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - b57d9ed
     - 4089112
   * - Register mean insertion at SS (ps)
     - 384.7
     - 322.5
   * - Insertion spread at SS (ps)
     - 100.4
     - 85.6
   * - Register mean insertion at FF (ps)
     - 232.6
     - 196.9
   * - Setup WNS at SS after repair (ps)
     - -320.7
     - -57.7
   * - Setup TNS at SS (ns)
     - -357.6
     - -96.8
   * - Hold WNS at FF after repair (ps)
     - -64.6
     - -43.2

The enables no longer limit the partition. The worst paths are now output
registers away from their pins (``slot_release``, ``fetch_req_data``,
-57.7 to -49.2 ps) and the invalidation row select into the lane skid entries
(``u_inval.mark_pasid`` to ``g_lane[2].u_lane.g_skid``, -49.7 ps). The TNS
comes from many endpoints a few picoseconds short: setup repair ran on a fifth
of the failing endpoints. Hold at FF is 43 ps short on paths from input ports,
whose minimum input delay is 0.

Global routing of the same run ended with no overflow (M2 38%, M3 51%, M4 24%
of the resources used, 873,449 um of wire). With global-route parasitics the
setup WNS at SS read -210.2 ps before the repair of that stage, against -57.7
ps after the tree with placement parasitics, so the wires along the partition
cost about 150 ps on the worst paths. The repair and the detailed route had
not ended when these figures were recorded.
