Static IR drop of the context partition and the top
===================================================

1. Runs
-------

The whole sign-off runs of the routed build at RTL d293f55 (flow 40f6ef6, and
b06b5f0 from the top's clock tree on) left the context partition at 2.47% on
``VDD`` and 2.32% on ``VSS`` against its share of 1.0%, and the top at 3.66%
and 4.94% against 2.0%. Their voltage and current files were read first.

The other runs were made in scratch sessions on copies of the routed
databases, one thread each. The supply nets were stripped, the grid was built
again by ``pdngen``, and sign-off's own IR script was run again with the
instance power of the whole run (101.7 mW for the context partition, 37.3 mW
for each slice). Rebuilt with the present scripts, both levels gave the
whole run's ``VDD`` drop exactly (17.3 mV and 25.6 mV), so the grid
variants below are compared on equal terms. A second set of runs set one
layer's resistance to 0.0001 ohm at a time. The proposed context grid was
finally judged by ``signoff run --only ir`` on its scratch database.

2. Diagnosis
------------

Sign-off feeds each level ideally along its own pin straps (M7 in the context
partition, M9 at the top) and draws the current of a macro or partition at the
middle of each of its pin shapes. The solver puts one node at the centre of a
pin shape and ties those nodes to the instance. At the top the context
partition's 145 mA therefore enters its 16 ``VDD`` straps at y = 142.56 um,
the middle of the partition row. On the strap at x = 272.5 um the current file
shows 8.95 mA leaving that node, 7.14 mA of it southwards:

.. code-block:: text

   M7,272.5360,139.7400,M7,272.5360,142.5600,7.136e-03
   M7,272.5360,142.5600,M7,272.5360,159.7800,1.817e-03

The top's M8 straps run at a 21.6 um pitch with ``VSS`` at y = 135.76 um and
``VDD`` at 138.96 um, so the nearest M7 to M8 cuts lie 2.8 um (``VDD``) and
6.0 um (``VSS``) from the pin middles, along a 0.544 um strap of 0.74 ohm/um.
The M9 straps, which are the feed, also lie up to 5.7 um east or west of the
pins, and M8 carries the current that distance. The path of the worst pin on
each rail is listed below, with currents from sign-off's current files and
resistances from the kit's sheet and cut values.

.. list-table::
   :header-rows: 1

   * - Top, path element
     - ``VDD`` (x = 272.5 um)
     - ``VSS`` (x = 282.7 um)
   * - V8, 196 cuts at the M9 feed
     - about 0.4 mV
     - about 0.4 mV
   * - M8, 1.6 um wide, from the M9 strap
     - 4.8 um at 6.4 mA, 7.8 mV
     - 1.6 um at 7.6 mA, 3.1 mV
   * - V7, 147 cuts
     - 0.4 mV
     - 0.4 mV
   * - M7 pin strap to its middle
     - 2.8 um at 7.1 mA, 14.8 mV
     - 6.0 um at 6.5 mA, 28.7 mV
   * - Rest, not traced
     - 2.2 mV
     - 2.0 mV
   * - Total at the partition
     - 25.6 mV (3.66%)
     - 34.6 mV (4.94%)

In the context partition the worst point is the replay buffer's ``u_high``
register file (82.98, 58.13 um), whose 7.0 mW (10 mA) enters the middle of
each of its 18 M4 rails. The core's M5 straps repeat every 5.4 um, so exactly
one ``VDD`` strap (x = 81.92 um) crosses this 8.36 um macro, 1.05 um west of
the rail middles, with one two-cut via on each rail. The current then climbs
to M6 at the 5.4 um crossings and runs at least 4.2 um along M6 to an M7
strap (10.8 um pitch). The path through the rail at y = 57.36 um is listed
below.

.. list-table::
   :header-rows: 1

   * - Context, path element
     - Current (mA)
     - Resistance (ohm)
     - Drop (mV)
   * - V6, 28 cuts at the M7 strap x = 77.70 um
     - 1.19
     - 0.29
     - 0.3
   * - M6, 0.288 um wide, 4.2 um
     - 1.21
     - 5.57
     - 6.7
   * - V5, two bar cuts (the rest of the total)
     - 1.81
     - 0.74
     - 1.3
   * - M5, 0.12 um wide, 0.3 um
     - 1.13
     - 1.17
     - 1.3
   * - V4, two cuts
     - 0.67
     - 5.9
     - 4.0
   * - M4 rail, 0.096 um wide, 1.05 um to its middle
     - 0.67
     - 5.34
     - 3.6
   * - Total at ``u_high``
     -
     -
     - 17.3 (2.47%)

The runs with one layer made ideal confirm where the drop lies. Their ``VDD``
figures are given below, against 25.6 mV at the top and 17.3 mV in the
partition. The savings add up to more than the total, because the current
takes other paths once a layer is ideal.

.. list-table::
   :header-rows: 1

   * - Layer made ideal
     - Top ``VDD`` (mV)
     - Context ``VDD`` (mV)
   * - M4
     - not run
     - 14.0
   * - V4
     - not run
     - 13.7
   * - M5
     - not run
     - 8.1
   * - V5
     - not run
     - 16.1
   * - M6
     - not run
     - 11.0
   * - V6
     - not run
     - 16.9
   * - M7
     - 6.6
     - 17.3 (the feed)
   * - V7
     - 23.5
     - not present
   * - M8
     - 18.6
     - not present
   * - V8
     - 25.1
     - not present
   * - M9
     - 25.6 (the feed)
     - not present

3. Fix
------

The changes below are proposed for the two grid scripts of the next build and
are not in the flow yet. They leave the signal layers of each level as they
are, and they use the via arrays of the present build (V6 and V7 at a 78 nm
cut pitch, V8 at 114 nm).

* The context partition's M7 straps go from a 10.8 um to a 5.4 um pitch, so
  the partition has 32 pins of each net. M7 carries no signal in the
  partition. The top then shares the partition's current over twice the pins,
  and inside the partition no M5 strap is more than 2.7 um of M6 from an M7
  strap.
* The register files get a macro grid of their own, with M5 straps 0.12 um
  wide every 1.08 um, connected to their M4 rails and to the core's M6. A
  pair of straps then lies within 0.2 um of every rail's middle. The two
  register files are placed side by side (16.7 x 28 um), and these straps
  take about a third of the M5 tracks over them, against 7% before.
* At the top, M8 and M9 go from a 21.6 um to a 10.8 um pitch. The M8 offset is
  derived from ``u_context`` so that a ``VSS`` and a ``VDD`` strap lie 1.6 um
  either side of the partition row's middle (offset 9.2 um). The M9 offset is
  derived from the partition's first pin pair, so that an M9 pair straddles
  every second pair of its M7 pins (offset 0.168 um). The top then has 52 M9
  pins of each net.

The steps were measured one at a time. The present grids' rows are the whole
runs' figures, the row marked ``signoff run`` is sign-off's own run on the
scratch database, and the other rows come from the scratch replays. The last
top row was built by the proposed script itself. Sign-off's run passed both
supplies and failed only on the pending row of this drop, which then matched
nothing.

.. list-table::
   :header-rows: 1

   * - Level and grid
     - ``VDD``
     - ``VSS``
   * - Context, present grid
     - 2.47%
     - 2.32%
   * - Context, M7 at 5.4 um
     - 1.90%
     - 1.74%
   * - Context, register file straps at 2.16 um
     - 1.61%
     - 1.56%
   * - Context, M7 at 5.4 um and register file straps at 2.16 um
     - 1.04%
     - 0.94%
   * - Context, M7 at 5.4 um and register file straps at 1.08 um
     - 0.67%
     - 0.62%
   * - Context, the same, ``signoff run --only ir``
     - 0.668% (4.68 mV)
     - 0.621% (4.35 mV)
   * - Top, present grid
     - 3.66%
     - 4.94%
   * - Top, M8 at 10.8 um about the row's middle
     - 1.92%
     - 1.85%
   * - Top, M9 at 10.8 um about the pin pairs as well
     - 1.02%
     - 1.17%
   * - Top, the same, on the partition with 32 pins of each net
     - 0.80%
     - 0.83%

On the strap at x = 272.5 um the M7 piece from the pin middle to the first
cut row is now 0.82 um long and carries 4.69 mA, which drops 2.8 mV against
14.8 mV before. With both changes the context partition's worst point moves
to the other register file (``u_low``, 91.34, 58.13 um), and the top's to
``u_slice0`` (5.6 mV on ``VDD``) and to clock feed buffers at the south edge
(5.8 mV on ``VSS``). The context partition itself then drops 4.3 mV on
``VDD`` and 4.8 mV on ``VSS`` at the top. The two levels add up to 1.47% on ``VDD`` and
1.45% on ``VSS``, against the specification's 3%.

4. Not checked
--------------

* No level was built again. The grids were rebuilt on copies of the routed
  databases, whose signal wires were routed around the present grid, so the
  new M5 straps over the register files overlap existing M5 wires there. The
  solver reads only the supply nets, so the figures stand, but routing, DRC
  and LVS of the new grids are open until the next build.
* The top's runs used the partition abstract of the present build, with the
  16 added M7 pin shapes of each net placed on its master in the scratch
  database. The partition's LEF was not written again.
* The power of every run is that of the present whole runs. A new build will
  move it slightly.
* Sign-off was run on the scratch context database for ``ir`` alone, and on no
  scratch top database. The top's figures are replays of its IR script.
* Sign-off feeds a partition at the middle of each pin, while its cells draw
  current along the whole strap. The top's figures are therefore bounds, and
  the M8 pair at the row's middle shortens sign-off's path more than the real
  one.
