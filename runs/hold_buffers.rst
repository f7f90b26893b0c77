Hold buffers: causes and counts
===============================

1. Runs
-------

The hold buffers of the routed databases of b06b5f0 were traced to their
loads (each buffer chain followed to the pins it drives). The causes listed
below were then checked against those counts, against the kit's Liberty and
against a scratch clock stage of the slice on its placed database of the
same build, on two threads, with the flow of b17142e.

2. Diagnosis
------------

Most hold buffers fed scan inputs, where a flop's output drives the next
flop's SI pin with no logic between:

.. code-block:: text

   level              hold buffers   area      to SI    to D     other
   iotlb_slice        5,357          390.6 um2 4,708    226      423
   context_partition  12,954         944.3 um2 11,520   869      565
   edasich_iommu      12,383         902.7 um2 8,384    3,506    493

Each cause named by reading the flow, against the reports:

* The 15 ps hold margin on top of the 10 ps uncertainty. Confirmed. A scan
  hop between flops on one leaf has a few ps of slack at FF, so the margin
  alone put a buffer on most hops. The flow's slack now agrees with
  sign-off's (``runs/flow_signoff_correlation.rst``), so the margin is 5 ps,
  and the ECO stage repairs what routing leaves.
* The kit's hold cells barred by the ``*xp*`` dont-use pattern. Confirmed.
  HB4xp67 gives 33.8 ps at FF for 0.102 um2, where BUFx2 gives 12.8 ps for
  0.073 um2, so one hold cell replaces two or three buffers. Hold repair now
  may use HB1xp67 to HB4xp67.
* Chains ordered by placement but not by clock leaf. Not changed in this
  run. At the top, the worst flat hold paths are hops between queues whose
  leaves are 80 ps apart (``u_pagereq_queue`` bank 1 to bank 2, -50.0 ps);
  with the margin at 5 ps and the top's skew lower, the scratch top's clock
  stage needed 2 hold buffers.
* Inputs with a minimum delay of 0 that need more than four rounds of port
  delay. Confirmed for the partitions, for another reason than the rounds:
  with 5% derates the reference register's early arrival and the input
  register's late one differ by about 18 ps at FF without a common path
  credit, so some slice inputs needed 54 ps of delay at FF while their setup
  at SS allowed 27 ps more (``walk_req_credit`` to
  ``u_walk_queue.walk_credit_q``). The partitions' channel inputs now count
  on 40 ps after the reference (specification section 11), and the top meets
  that. At the top's device inputs, whose minimum of 0 is the
  specification's, port delay now goes in HB1xp67 steps.
* The top's skew. See ``runs/top_completion_floorplan.rst``.

3. Results
----------

Slice clock stage, same placed database, before and after:

.. code-block:: text

                          b06b5f0 flow    b17142e flow
   hold buffers           4,716           1,717
   port delay cells       281 (BUFx2)     73 (HB1xp67)
   hold at FF after       -22.2 ps        -11.2 ps
   setup at SS after      -36.7 ps        -49.2 ps

The slice built with this flow, after its ECO stage, against the build of
b06b5f0 (``make check-targets`` counts, the same trace as above):

.. code-block:: text

                          b06b5f0                 this flow
   hold buffers           5,357 (9.59% of area)   1,943 (5.03% of area)
   kinds                  5,074 BUFx2 R, 262 L    1,868 HB4xp67, 75 HB1xp67
   feeding SI pins        4,708                   1,735
   placed cells           28,810                  25,398
   hold at FF (final)     -25.9 ps (307 ends)     -14.5 ps (5 ends)

Most of the slice's hold cells still feed scan hops, one HB4xp67 for about
every third flop, which reordering the chains by clock leaf would reduce.
The context partition was not built again and keeps its 12,954 hold buffers
(7.58% of area); the top's figures are in ``runs/top_completion_floorplan.rst``.

The slice's last hold misses are the chains' first flops behind the scan
input pins. Commit 0ab4272 cut the setup check from those pins in the flow's
sessions, so that repair could delay them. Sign-off's functional mode times
the same paths for setup at the 820 ps channel budget, and one already
misses it (``scan_in[0]`` to ``port_copy_82/SI``, -26.0 ps at SS), so the cut
made the flow's view looser than sign-off's and was taken out again. The top
built at 0ab4272 carried it. These heads need a functional budget of their
own for the scan pins, set in the constraints and checked by sign-off.
