Top level: strip taps for the core clock
========================================

1. Runs
-------

The top at RTL d293f55 was placed with flow 9b39f44 (density 0.38,
routability-driven) on the partitions' views, and its clock tree was built
again in a scratch folder with the tree stage only, up to the partition
feeds, to compare structures. Figures are at SS from the flow's placement
estimate, over the 15,659 register clock pins of the top. The views used
there were written from the partitions' clock-tree databases of the earlier
pass, so the figures are estimates.

2. Diagnosis
------------

With the stock tree, the top's registers spread from 356 to 994 ps. Sorting
them by strip and by 70 um of x showed one cause: the south-east quarter of
the south strip was clocked 350 to 400 ps after the rest.

.. code-block:: text

   BIN S3 n  1216 min  358 mean  451 max  529
   BIN S6 n  1409 min  509 mean  750 max  898
   BIN S7 n   560 min  745 mean  848 max  866

The clock paths showed why. The tree builder draws an H-tree over the whole
die, while the top's registers lie only in the two 30 um strips, and its
branches ran 250 to 300 um long over the partitions. Three such branches,
each a ``BUFx12f`` driving about 42 fF of wire, took 115 to 120 ps apiece.
Each clock gate, an ``ICGx1`` from synthesis, then drove its subtree's root
with 193 ps of slew and took 91 ps.

.. code-block:: text

     1   40.8   38.1  120.7 1272.1 ^ clkbuf_2_2_0_core_clk_root_net21996/Y (BUFx12f_ASAP7_75t_L)
     2   42.5   39.6  115.2 1387.4 ^ clkbuf_2_2_1_core_clk_root_net21996/Y (BUFx12f_ASAP7_75t_L)
     1   12.4  193.3   90.8 1809.0 ^ g_completion[3]...u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)

Larger tree buffers and an M7 wire estimate made the tree worse, and
``-balance_levels`` changed nothing.

3. Fix
------

* The top's clock gates are ``ICGx4_ASAP7_75t_L`` (``clock_gate_cell``).
* Each strip is cut into 70 um spans. A tap buffer at the centre of each
  span takes the span's clock sinks, and the tree builder builds trees only
  below the taps and the clock gates (``-clk_nets``).
* Each tap gets a chain of its own from the port, like a partition feed,
  with a buffer every 60 um and one long wire where it crosses a partition,
  and is then padded until its registers reach the latest tap.
* The last buffer of every chain stands at the port. In the first trial the
  chains began along the strip, and the port buffer drove 224 fF and took
  175 to 226 ps.
* The run below also marked every clock driver do-not-touch before repair,
  against clones of tap buffers. Those clones turned out to exist before any
  repair (section 5), so the marking served nothing, and it was taken out of
  the flow again with the step that released it before ``global_connect``.

4. Results
----------

The table gives the tree-only trials, registers of the top at SS.

.. list-table::
   :header-rows: 1

   * - Tree
     - 10% (ps)
     - Median (ps)
     - 90% (ps)
     - Max (ps)
   * - Stock H-tree, ``ICGx1``
     - 497
     - 621
     - 721
     - 994
   * - Stock H-tree, ``ICGx4_L``
     - 461
     - 570
     - 846
     - 899
   * - Taps, before padding (register means per tap)
     - 225 (lowest tap)
     -
     -
     - 551 (highest tap)

The whole clock-tree stage on the routed partition views (``make
cts-edasich_iommu`` on eight threads, with the flow of 2d84ee7 less the
supply connection of the kept clock cells, which that commit added) gave the figures below, at
SS with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Top registers, mean
     - 605.3 ps
   * - Top registers, earliest and latest
     - 461.6 ps (``u_invalidation.start_q``), 669.0 ps (``u_walk_arbiter``)
   * - Partition registers, published latency added at each pin
     - 595.4 to 608.8 ps
   * - Setup after repair, SS
     - -340.3 ps
   * - Hold after repair, SS and FF
     - -175.2 ps and -157.4 ps
   * - Hold buffers
     - 9,589, when repair stopped at the buffer limit (RSZ-0060)

5. What is left
---------------

The tree misses both limits: 669 ps of insertion against 600, and 207 ps of
spread against 100. The worst hold paths show why. Registers that hang
directly on a tap are clocked up to 190 ps before the registers behind a
clock gate of the same tap, since the tree builder does not balance gated
branches against the others when it builds listed nets only:

.. code-block:: text

      312.9  312.9   clock network delay (propagated)     u_fetch_path.rsp_valid_q/CLK
      505.0  505.0   clock network delay (propagated)     u_walk_arbiter.u_select.out_data_q[29]/CLK
     -157.4   slack (VIOLATED)                             (scan path, FF)

Most of the hold buffers sit on such scan and data paths between gated and
ungated registers. The taps' trees must be built with the gates' delay
balanced (``tree_without_insertion_delay`` off at the top), which was not
done in this run.

The 1.25 ns of clock slew comes from copies that exist before any repair
of the stage, while none is in the placed database. Six clock gates of the
completion queues were copied into the north strip, 240 um from their
originals in the south strip, and the south taps that fed them were copied
beside them, with their inputs on the port's net:

.. code-block:: text

   clone_1_clktap_south_6 BUFx16f_ASAP7_75t_L at 463.428 255.42 A=core_clk_root_net23318
     load clone_1_g_completion[3]...g_entry[1].u_gate.u_icg/CLK at 463.373 255.036

Some registers behind these gates were placed in the north strip, and the
tree builder appears to copy a gate and its driver towards such sinks. Keeping
the gates from repair as well (a scratch run) changed nothing, which fits
that.

A scratch run on the same placement with the taps' trees built with the
gates' delay balanced (``tree_without_insertion_delay`` off, now the top's
setting) gave 440.5 to 601.1 ps at SS (mean 564.1 ps, spread 160.6 ps)
against 461.6 to 669.0 ps, and 287.1 to 479.4 ps at FF (spread 192.3 ps).
At FF the padded south taps, whose delay is in cells, are early against the
north taps, whose delay is more in wire. Hold repair still found 15,235
endpoints within its 15 ps margin, almost every one of the top's 15,659
registers, and stopped at 9,623 buffers. Which paths they are was not read.

The top's global route on this clock tree was still removing overflow after
41 of its 50 extra iterations, about seven minutes each, when the session
ended. Its congestion was not read.
