Fifth release build: the partitions at 5b4f24b
==============================================

1. Run
------

``make -j2 final-iotlb_slice final-context_partition`` was started at
5b4f24b with an empty build folder, the slice on four threads and the
context partition on eight. The synthesized netlists of all three levels
and the context partition's databases up to global placement were taken
from a CI clone of the same commit, whose content stamps matched, so make
started with the context partition's placement. The slice's RTL is that of
73bfdfd and the context partition's that of 7e55f01. The flow includes
3e751b2, c1a6db0 and dda479c, none of which had run in a whole ECO stage
before.

Every stage up to the slice's ECO repair and the context partition's global
route gave the same figures as the fourth build, so the flow still repeats
exactly at these thread counts. The trim is the first stage whose script
changed. The stages took about twice as long as in the fourth build:

.. code-block:: text

   level    stage            setup at SS   hold at FF   overflow   DRT    minutes
   slice    global route     -26.1 ps      -18.6 ps     19                10
   slice    route            -27.6 ps      -12.0 ps                0      105
   slice    ECO repair       -14.3 ps      +3.8 ps                 0      138
   slice    trim             -1.3 ps       +3.8 ps                 0      5
   context  clock stage      -53.2 ps      +3.5 ps                        73
   context  global route     -29.8 ps      -18.5 ps     0                 153
   context  route            -36.3 ps      -20.6 ps                0      163

The context partition's detailed route was held for about 7 minutes in its
first iteration, during the slice's ECO reroute, since the two together were
near the machine's memory. Beside the slice's first round the route later
held 31,349 MiB and the round 12,932 MiB, and 2,434 MiB of 48,327 MiB were
free.

2. Slice trim and first round
-----------------------------

The trim now swaps the clock buffers a level at a time. The leaves gave
-1.6 ps, the next level -7.1 ps and went back, and the trim ended at -1.3 ps
on ``walk_req_data[60]`` alone (``trim_after.rpt``):

.. code-block:: text

   trim: clock level 0, 7 buffers, worst setup -1.6 ps
   trim: clock level 1 restored, worst setup -7.1 ps against -1.6 ps
   trim: round 1, 2 failing endpoints, 2 cells swapped

The first round read -1.7 ps on the trimmed extraction and sized the
output's driver for the first time in a whole round. It gave 17 routed
hold misses and scan inputs a delay cell and changed 44 nets:

.. code-block:: text

   fix: walk_req_data[60] INVx3_ASAP7_75t_SL to INVx5_ASAP7_75t_SL, setup -1.7 to 1.8 ps
   fix: 17 routed hold misses and scan inputs of late capture registers get a delay cell
   fix: 44 nets changed, 21 cells added

3. Slice second round and summary
---------------------------------

The first round routed with no violation, and the second round read the
first one's extraction with every check met, so it copied its input:

.. code-block:: text

   slow    setup WNS     0.0 ps  TNS     0.0 ps
   slow    hold  WNS     5.2 ps  TNS     0.0 ps
   fast    setup WNS    57.8 ps  TNS     0.0 ps
   fast    hold  WNS     5.0 ps  TNS     0.0 ps
   fix: no miss, the database stays as it is

The four final reports ran, and then the stage's summary failed. Its grep for
the router's count found none in a round that routes nothing, and make
deleted the stage's outputs. The summary now takes the no-miss line in
that case (flow/backend.mk). When the stage was started again, make also ran the trim again, since the trim's SPEF is a copy of the repair's
and keeps its older date. The run was stopped there, so the slice has no
GDS, views or sign-off run from this build.

4. Not finished
---------------

The context partition's detailed route ended with no violation and the
fourth build's figures. Its ECO stage was not started. No level of this build has had a sign-off run.
