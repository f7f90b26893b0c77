Partitions: routability-driven placement and the first clean routes
===================================================================

1. Runs
-------

Both partitions at RTL d293f55 were built again from the floorplan with flow
9b39f44: the slice on four threads and the context partition on eight. The
runs before were those of ``runs/port_registers.rst`` (flow f50dcc1 and the
global-route changes of 83aeeee).

2. Diagnosis
------------

The placed pictures of the earlier runs showed the cells packed in the middle
of each partition, with empty space along the SRAM edges and in the south
channel of the slice. The placer had a target density of 0.60 in both, while
the cells need 0.41 of the free area in the slice and 0.48 in the context
partition:

.. code-block:: text

   [INFO GPL-1004] Minimum Feasible Density        0.4100 (cell_area / free_area)
   [INFO GPL-1007]     - For 90% usage of free space: 0.4531

Global routing then overflowed in the packed middle. In the slice 95
overflows were left to the detailed router, which took 43 passes and 2.4
hours to reach one violation and was stopped. In the context partition the
router's extra iterations removed the overflow by long detours, and a
``BUFx2`` placement buffer ended up driving 56 fF with 273 ps of slew, so
setup fell from -52 ps after the tree to -600 ps.

3. Fix
------

Placement is routability-driven, at a density a little above each level's
cell share: 0.50 in the slice, 0.56 in the context partition and 0.38 at the
top (``flow/gplace.tcl``, ``flow/settings_*.tcl``). Detailed routing stops
at pass 40, since the slice's last passes took up to 25 minutes each on a
single marker.

4. Results
----------

The table gives the figures of each stage, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Before (f50dcc1)
     - After (9b39f44)
   * - Slice, placed WNS / TNS (ideal clocks)
     - -2.1 ps / -17 ps
     - -3.2 ps / -12.7 ps
   * - Slice, first global route
     - 95 overflows, kept
     - 0
   * - Slice, global route setup / hold
     - -90.0 ps / -0.5 ps
     - -42.4 ps / -28.0 ps
   * - Slice, detailed route
     - 1 violation after 43 passes, stopped
     - 0 after 8 passes, 56 minutes
   * - Slice, routed setup / hold (flow's extraction)
     - not reached
     - -44.6 ps / -24.5 ps
   * - Context, placed WNS / TNS (ideal clocks)
     - -77.1 ps / -5.55 ns
     - -32.2 ps / -9.33 ns
   * - Context, clock tree mean / spread at SS
     - 322.5 ps / 73.9 ps
     - 327.6 ps / 66.9 ps
   * - Context, global route setup / hold
     - -600.1 ps / -125.4 ps
     - -103.5 ps / -71.1 ps
   * - Context, detailed route
     - 37,517 violations after the first pass, stopped
     - 0 after 17 passes, 79 minutes on eight threads (31.9 GB)
   * - Context, routed setup / hold (flow's extraction)
     - not reached
     - -98.3 ps / -59.6 ps
   * - Context, routed clock mean / spread at SS
     - not reached
     - 302.0 ps / 60.9 ps

The slice's whole sign-off run on this layout (``signoff run --record``,
figures in ``runs/signoff.csv`` as committed in 452cfc2) passed every check but slack and
electrical: setup -34.2 ps at SS on ``walk_rsp_valid``, hold -25.9 ps at FF
on inputs whose minimum input delay is 0, and slew of 382 ps on the data
inputs of two port-register copies. Its clocks check passed.

The hold misses at the partitions' inputs come from input registers clocked
up to 94 ps after the reference pin at FF in the context partition and 30 ps
in the slice. Repair cannot delay those inputs without breaking their setup,
so most of them stay open here. Flat timing judges the same paths with the
top's wires in them.
