Top level: clock tree and global route on trial views
=====================================================

1. Runs
-------

The top at RTL d293f55 was placed with the flow of this pass and taken
through the clock-tree and global-route stages in a scratch folder, on the
slice's routed views of 0e0ba5f and the context partition's placed views of
4089112. The placed views have no clock tree inside, so their clock pin
carried 5.25 pF and their outputs no latency. For the trial only, that pin
was given 20 fF. Hold and cross-partition timing from these runs mean
nothing, and the trial is not a result of the project. It was run to find
faults in the top's back-end stages before the routed partition views exist.

2. Clock tree
-------------

The first tree put the top's registers at 996.7 ps at SS, against the 600 ps
insertion limit. The clock paths showed three causes:

.. code-block:: text

     7  197.21  813.98  664.04  664.04 ^ core_clk (in)
     2   11.17   64.26  455.63 1490.77 ^ clkbuf_0_core_clk_root_net/Y (BUFx24_ASAP7_75t_L)
     1    2.48   11.26   22.97 1428.36 ^ delaybuf_38_core_clk/Y (BUFx24_ASAP7_75t_L)

* The port drove the partition feeds and the tree's root, in the middle of
  the die, through one long wire (664 ps with the context view's pin load,
  245 ps without it). A BUFx24 at the port now drives them.
* The tree builder leaves the wire from its source to the root unbuffered
  (455 ps). ``repair_clock_nets`` now runs before the partition feeds are
  matched to the top's registers, not after.
* The tree builder counts each clock gate's subtree as insertion delay and
  balances the other branches to it with chains of up to nine delay buffers.
  The top has 144 gates. ``-delay_buffer_derate 0`` left the chains in place;
  ``-no_insertion_delay`` removed most of them.

.. list-table::
   :header-rows: 1

   * - Tree
     - Register median at SS (ps)
     - 10% to 90% (ps)
   * - Stock, root at the middle, repair after the feeds
     - 1,440
     - 1,287 to 1,492
   * - Root buffer at the port
     - 1,220
     - 1,092 to 1,292
   * - And clock-net repair before the feeds
     - 834
     - 708 to 929
   * - And ``-no_insertion_delay``
     - 664
     - 600 to 759
   * - Whole stage, mean of the top's registers
     - 623
     - not read

With the last tree the feeds, padded with BUFx12f cells at each partition pin,
landed the partitions' registers at 621 to 629 ps against the top's 623 ps.
The insertion is still about 25 ps over the limit at the mean, and the spread
of the top's own registers is over 100 ps. The clock gates' subtrees (the gate
and two buffer levels, about 140 ps) and six H-tree levels (about 150 ps) make
most of it.

3. Global route
---------------

Global routing of the trial placement did not converge. After 79 extra
iterations it was still rerouting, and it had taken the non-default rules off
clock nets of the slice queues in the north strip (56 nets), the completion
queues in the south strip (21) and the replay queues of the port arbiter (5).
The strips are too full for their 30 um. The run was stopped.

4. What follows
---------------

The top's tree settings above are in ``flow/cts.tcl`` and
``flow/settings_edasich_iommu.tcl``. The strip congestion needs a floorplan
change (strip height or the queues' placement) before the top can route, and
was not addressed here.

5. Placement at the frozen outline
----------------------------------

The top was placed again at the frozen outline (564.192 x 285.120 um), on the
slice's placed views of this pass and a LEF of the context partition written
from its clock-tree database, in a scratch folder. Placed WNS at SS was
+45.9 ps with ideal clocks, an estimate on views without clock latency. The
standard cells take about 8,300 um2 of the strips and channels, but the placer
gathered them in the middle 300 um of each strip, which the picture
(``runs/images/edasich_iommu_place.png``) shows packed solid. That matches the
strip congestion of section 3. Spreading the queues along the strips, or a
density target that holds there, comes before the top's next global route.
