Top level: north strip routing and clock gates
==============================================

1. Runs
-------

The top at RTL d293f55 on the partitions' routed views of flow 9b39f44. The
first runs read the clock-tree database of the previous pass (flow 2d84ee7,
30 um strips) in scratch sessions: global route alone, with and without the
tree's non-default rule, and the clock-tree stage again with the clock gates
split. The build then went from the floorplan with the flows named below,
on eight threads.

2. Diagnosis
------------

Global route of the previous pass was still in its extra iterations after
41 of 50, about seven minutes each. Read again, the router was turning off the
tree's non-default rule (double spacing) one clock net at a time, with two
iterations for each net:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clktap_south_2_net
   [INFO GRT-0102] Start extra iteration 1/2

Without the rule the same database routed globally in 1 min 55 s, with 23,983
overflows after three extra iterations and 38,729 after thirty, so the
overflow did not converge. Binned by 40 x 15 um, nearly all of it lay in the
north strip above the context partition (x 200 to 360 um), mostly horizontal
(16,261 of 20,961 in the binned report), on M2, M4 and M6, while M7 carried
0.5% of its capacity.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1443827        573065           39.69%             4 /  1 / 24001
   M4             1398327        608949           43.55%             6 /  0 / 9536
   M6              875071        338962           38.74%             5 /  0 / 1578
   M7              864312         18444            2.13%             0 /  1 / 218

Counting the placed nets that lie wholly in the north strip showed why. The
specification's cut estimate (742 wires at the context partition's edges)
held, with 755 at the west edge and 652 at the east, but every context output
lane fans out to the sub-queues of all four slices, and 910 nets cross the
middle of the strip. With the 25% reserve of global routing a 30 um strip
offers about 820 tracks on M4 and M6, and M2 is taken by the cells' own wires.

The clock gates were the other cause of trouble. The tree builder moves a gate
to the middle of its registers and copies a gate whose registers lie far
apart, after the strip taps have taken their sinks. One walker gate moved
150 um from its tap, and its wire took 113 ps at the fast corner; copies of
completion-bank gates in the north strip were driven from south taps, and one
tap copy saw 1.25 ns of slew.

3. Fix
------

* The tree has no non-default rule at the top (``clock_ndr``).
* The north strip is 34.56 um tall and the die 4.32 um taller. A first try
  that kept the die and cut the south strip to 25.92 um spread the completion
  banks, and the worst placed path went from -210.4 to -692.2 ps, so the
  south strip stays at 30 um.
* Global routing reserves 10% of M4 and M6 at the top, 25% elsewhere.
* Before the taps take their sinks, each clock gate whose registers lie in
  more than one strip span is split into one gate per span, placed at the
  middle of its registers (144 gates became 388).
* After the taps are padded, every leaf of their trees that is more than
  30 ps early against the top's register mean gets buffers ahead of its
  driver.
* At the first global route of the new floorplan (flow 37eb752) the chain
  to tap ``north_4`` ran straight up over the context partition, detoured,
  and took 479 ps at SS with 1.18 ns of slew; the top's registers spread
  over 448 ps and hold stood at -442 ps. Chains to north-strip taps now run
  along the strip to the nearest channel and down it (f73426a).
* Hold repair on global-route parasitics at the top ran single-threaded for
  over 25 minutes without ending its first iteration (10,825 endpoints,
  -124.5 ps), so the top leaves hold to the clock-tree stage's repair.

4. Results
----------

The table gives the clock-tree stage at SS and FF with placement parasitics,
before repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Spread SS (ps)
     - Spread FF (ps)
     - Latest SS (ps)
     - Hold buffers
   * - Previous pass, 2d84ee7
     - 207.3
     - not read
     - 669.0
     - 9,589 (limit)
   * - Gates split, scratch on the old placement
     - 152.6
     - 109.6
     - 579.6
     - 9,691 (limit)
   * - Build, flow 37eb752
     - 144.6
     - 113.2
     - 562.1
     - 9,762 (limit)
   * - Build, flow f73426a
     - 117.4
     - 100.4
     - 566.7
     - 9,771 (limit)
