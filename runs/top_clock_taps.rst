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
* Setup repair cloned a tap buffer and left the copy with 1.25 ns of slew,
  so every clock driver is kept from repair once the feeds are built.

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
