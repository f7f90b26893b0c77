Power grid at the outline edges
===============================

1. Rails on the south edge of a partition
-----------------------------------------

The first slice grid had its core equal to its die. ``check_power_grid`` then failed on VSS:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VSS at (18.738um, -0.009um) - (67.284um, 0.009um), layer: M1.
   [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_0_2_1969/VSS at location (43.740um, 0.000um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The lowest rail lies on the die edge, and the signal pins there sit on the M5 tracks every
0.38 um, so no M5 strap reached that rail with a via. The core was inset 2.16 um from the
north and south die edges. The straps now end 2 um short of the pins, and both nets pass.

2. Supply pins on M1 and M2
---------------------------

With the core still flush with the east and west die edges, the floorplan check of the slice
found supply pins on three layers instead of one:

.. code-block:: text

   FAIL: pins: supply pins on M6 M2 M1, expected M6

The followpin rails ended on the die boundary and became pins. The core was inset 0.432 um
(eight sites, nine M5 tracks) from the east and west edges, and the check passes.

3. Strip grid of the top
------------------------

The first top grid had M5 and M6 straps in the strips and the M8 and M9 mesh above, joined
by an M6 to M8 connection. ``pdngen`` stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (0.0000, 2.1510) - (528.7680, 35.2170) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

M6 and M8 are both horizontal, so they never cross. The top's core grid now has M7 straps
(0.544 um at a 10.8 um pitch), which join M6 to M8 in the strips and cross the slices to meet
their M6 pins. Over the context partition they are cut at its M7 pins and obstruction.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Slice VSS connectivity
     - PSM-0069
     - clean
   * - Slice supply pin layers
     - M1, M2, M6
     - M6
   * - Top grid generation
     - PDN-0179
     - VDD and VSS connected

4. Not checked
--------------

Static IR drop was not run at any level.
