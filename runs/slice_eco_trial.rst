Slice: first ECO trial on the routed database
=============================================

1. Run
------

The routed slice of flow 9b39f44 was taken through one ECO round in a
scratch folder, with a script that is not part of the flow: the sign-off
run's SS and FF parasitics read per corner, fillers removed,
``global_route -start_incremental``, ``repair_design``, hold repair with a
5 ps margin, ``detailed_placement``, the wires of every net whose pins had
changed or moved destroyed, ``global_route -end_incremental`` and
``detailed_route``. The aim was the slice's open slew (382 ps against
320 ps on 12 pins) and hold (-25.9 ps at FF) items.

2. Result
---------

``repair_design`` buffered the 5 nets that broke the slew limit at the slow
corner. Hold repair found 307 endpoints and left them (RSZ-0064), since the
inputs concerned have no setup slack to give. Fifteen routed nets had
changed. Detailed routing then stopped 70% through its first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_walk_queue.response\[8\]$_DFFE_PP_/SE does not have access point

A second try destroyed the wires of every net on a cell within 2 um of a
changed net's cells (5,026 nets, since the scan-enable net reaches most
cells) and stopped on the same pin. The pin's cell was not inspected, and
the question of why its access fails after legalization is open. The
slew items at FF (18 pins, worst 337 ps) were not addressed by this round,
and no ECO stage is in the flow yet.
