Outline derivation
==================

1. Rule
-------

Utilization is counted as sign-off counts it: standard cells, taps and macros over the core
area. The starting figure is taken after the scan swap, since every DFFHQNx1 becomes an
SDFHx1 (1.08 to 1.35 um wide) before placement. The targets are 52% for a slice and 50% for
the context partition.

Until the RTL is frozen, each partition's floorplan derives its core width from its netlist:
the LEF area of the cells and macros, with the scan swap, over the target utilization and
the core height. The core height is common to both partitions and is chosen so that the top
comes out as a 2:1 rectangle.

Core heights are whole multiples of 2.16 um (eight rows and 45 M4 tracks), so that an SRAM
flush with the south or north core edge keeps its M4 pins on track. Each partition core is
inset 2.16 um from its north and south die edges, where the signal pins stand clear of the
strap ends, and 0.432 um from its east and west edges, so the M1 and M2 rails make no pins.

2. Partition areas
------------------

The areas below are LEF areas at RTL commit 8ba035a for the slice and ac75494 for the context
partition, as the floorplan scripts print them.

.. list-table::
   :header-rows: 1

   * - Item
     - IOTLB slice
     - Context partition
   * - Cells after the scan swap
     - 3,353 um2
     - 12,505 um2
   * - Macros
     - 5,618 um2
     - 8,886 um2
   * - Target utilization
     - 52%
     - 50%
   * - Core area
     - 17,264 um2
     - 42,794 um2

3. Height for a 2:1 top
-----------------------

The top is the partition row, four channels between the partitions and one at each end (12 um
each), two 30.24 um strips and the 2.16 um insets of the top and of the partitions. With the
partition core height ``h``, the die is

* width: (4 x 17,264 + 42,794) / h + 5 x 0.864 + 6 x 12 = 111,850 / h + 76.3 um
* height: h + 4.32 + 2 x 30.24 + 4.32 = h + 69.1 um

A width of twice the height gives h = 221.4 um, rounded up to 222.48 um (103 x 2.16 um).

4. Result
---------

The outlines that follow are below. The plan's first guess was 86 x 200 um for a slice,
118 x 200 um for the context partition and 520 x 260 um for the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Die (um)
   * - IOTLB slice
     - 77.598 x 222.48
     - 78.462 x 226.8
   * - Context partition
     - 192.348 x 222.48
     - 193.212 x 226.8
   * - Top
     - 578.016 x 287.28
     - 578.016 x 291.6 (aspect 1.98)

In a slice, the compare channel between tag and data RAM is 44.2 um wide and the band between
the SRAM bands 54.5 um tall. In the context partition the two compare channels of each band
are 62.7 um wide. The top's channels are 11.8 to 12.0 um, since each partition origin is
rounded down to 0.432 um.

The context partition is 4.8 times its planned cell count, and it sets the top's size. Its
netlist and the floorplan derivation are rerun as its RTL changes, and the outlines are fixed
at RTL freeze. At RTL commit dfe7f3f the same rule gave a 77.22 um slice core, a 187.54 um
context core and a 571.1 x 291.6 um top (aspect 1.96), with the height left at 222.48 um, the
next multiple of 2.16 um above the 220.0 um that the new areas call for.

5. Frozen outlines
------------------

At the RTL freeze (d293f55) the netlists after the scan swap hold 8,883 um2 of
cells and macros in a slice and 18,729 um2 in the context partition, as the
floorplan scripts print them. At 52% and 50% the cores need 17,083 um2 and
37,458 um2. With the rule of section 3 the 2:1 top needs a core height of
215.0 um, and the nearest multiple of 2.16 um is 216.00 um (100 rows). The
heights around it give the aspects below.

.. list-table::
   :header-rows: 1

   * - Core height (um)
     - Slice core width (um)
     - Context core width (um)
     - Top die (um)
     - Aspect
   * - 213.84
     - 79.920
     - 175.176
     - 571.2 x 283.0
     - 2.02
   * - 216.00
     - 79.110
     - 173.448
     - 566.2 x 285.1
     - 1.99
   * - 222.48 (earlier outlines)
     - 76.788
     - 168.372
     - 551.8 x 291.6
     - 1.89

The outlines are fixed at 216.00 um in ``flow/settings_iotlb_slice.tcl`` and
``flow/settings_context_partition.tcl``, with the widths of that row. The top's
floorplan on those partitions gives a die of 564.192 x 285.120 um (aspect
1.98), since each partition's place in the row is rounded down to 0.432 um.
The top's north strip was later raised from 30 to 34.56 um, which gives
564.192 x 289.440 um (aspect 1.95), because its wiring overflowed global
routing (``runs/top_strip_routing.rst``).
