Top level: completion pins, channel islands and the north clock feeds
====================================================================

1. Runs
-------

The routed top of b06b5f0 (``runs/top_first_route.rst``) was read with its
extraction at SS, one corner a session, and its global-route database with
the estimates that the flow had balanced the tree on. A scratch top then took
the changes below from floorplan to global route on six threads, on the
partition views of that build, before the top was built again.

2. Diagnosis
------------

Setup. Of the 557 endpoints that missed setup at SS, 495 sit in the four
completion queues: all 320 ``pin_data_q`` bits, 148 bank clock-gate enables
and 27 pointer and credit registers. The worst path starts at
``u_slice3/cpl_data[81]`` (x 548 um) and ends at the port 0 pin register
near x 198 um, by way of the port 0 pick logic at x 62 to 76 um:

.. code-block:: text

   place17146 (x 548) to place17144 (x 360)   229 um   94.7 ps of wire
   to the decode _39009_ (x 188)              169 um   50.8 ps
   west to the pick logic (x 62 to 76)        127 um   45.6 ps
   _45771_ OR3x4 back to the register (x 198) 151 um   53.9 ps, 187 ps slew at D

The top's share of that path was 844 ps against the 530 ps of the
specification's budget: 272 ps of wire, 251 ps in nine buffers and 321 ps of
logic over 753 um, against 351 um direct. The placer had spread the south
strip evenly at a density of 0.38 (36% full), and each port's completion
banks went to its own quarter of the strip: port 0 at x 50 to 130 um,
port 3 at x 390 to 510 um, while the slices' completion pins lie between
x 100 and 550 um.

Slew. 359 pins on 240 nets broke the 320 ps limit at SS. The worst two are
the core-reset feeds up the channel at x 370 um (588 ps and 463 ps over
225 um of M3, driven by BUFx16f with no buffer site for 220 um). 143 nets
are broadcasts to partition pins over about 190 um of M6 from BUFx2 and
BUFx3, the rest long wires in the strips. The partitions' timing models had
no transition limit, so 769 partition inputs above 320 ps (966 ps at most)
were neither checked nor repaired.

Clock. Every north strip tap is fed by one 234 to 248 um M5 wire up a
channel. Global routing estimated that wire at 0.172 fF/um, the platform's
figure for dense neighbours, while the isolated channel wire extracts at
about 0.09 fF/um. After extraction the nine north taps (7,833 registers)
came 41 to 57 ps earlier than the estimate that they were balanced on, and
the south taps within 8 ps. Skew grew from 59.2 ps at global route to
120.2 ps routed, and the early register ``g_slice_queue[2].u_slice_queue.in_count[2]``
(478.1 ps, 51 ps earlier than at global route) hangs on such a tap, as does
the port register that missed port skew.

3. Fix
------

* All completion pins sit together east of the clock pin, dev0 to dev3 west
  to east, about the middle of the slices' completion pins, with the request
  pins on either side; the placement density of the top rises from 0.38 to
  0.60 so that the banks and their pick logic gather between the slices and
  the pins.
* Each channel holds a 4.32 um band of rows at the row's mid-height, with a
  tap at both ends of each row.
* Each clock feed that crosses the partition row takes one buffer on the
  channel's island and one just below the row, so that no single clock wire
  is long enough for the estimate to miss by tens of ps.
* Global routing routes the most critical tenth of the nets first.
* The partitions' timing models carry the kit's 320 ps default transition
  limit.

4. Results
----------

The scratch top, on the partition views of b06b5f0, after placement and
after the clock stage, against the build of b06b5f0:

.. code-block:: text

                                 b06b5f0            scratch
   place, setup at SS (ideal)    -7.4 ps            -3.3 ps
   clock stage, setup at SS      -101.0 ps          -20.2 ps
   clock stage, hold at FF       -41.6 ps           +3.2 ps
   register mean at SS           549.4 ps           522.8 ps
   skew at SS / FF               50.2 / 56.8 ps     54.0 / 43.8 ps
   clock slew at SS              336.4 ps           128.4 ps
   hold buffers                  9,801              2 (and 2,511 HB1xp67 port steps)

The scratch top also carried the flow changes of
``runs/flow_signoff_correlation.rst`` (the reference register picked on
estimated wires, the kit's hold cells, a 5 ps hold margin), so its clock
stage figures do not separate the floorplan's share from the flow's.

Its global route at a density of 0.60 ran the router's extra iterations for
over two hours and was stopped at the 47th of 50, where the build of b06b5f0
had ended after 26 (29 minutes) with no overflow. The top is therefore built
at 0.50, between the two, which no run had tried before it.

The top built at 0.50 on the partition views of this session (the slice of
b17142e and the context partition after its ECO stage), from floorplan to
global route at 0ab4272, on twelve threads:

.. code-block:: text

                                 b06b5f0            0ab4272 at 0.50
   place, setup at SS (ideal)    -7.4 ps            -5.1 ps
   clock stage, setup at SS      -101.0 ps          -26.7 ps
   clock stage, hold at FF       -41.6 ps           +3.7 ps
   register mean at SS           549.4 ps           532.3 ps
   skew at SS / FF               50.2 / 56.8 ps     57.3 / 46.1 ps
   clock slew at SS              336.4 ps           123.1 ps
   partition pins at SS          within 8.3 ps      within 4.4 ps of the top's mean
   hold buffers                  9,801              6,135 (and 2,455 HB1xp67 port steps)
   global route                  26 extra iterations, 0 overflow
                                                    50 extra iterations (56 minutes),
                                                    486 overflows

The clock stage kept its gains with the new partition views. The partitions'
inputs now count on 40 ps of minimum delay, so the top's clock stage gave
6,135 hold cells to its side of those paths, where the scratch top, on the
earlier views, needed 2.

Global routing did not converge. Its congestion report puts 456 of the 465
reported overflows between x 320 and 340 um in the south strip, on the
horizontal layers (M2 144, M4 178, M6 147), where the east end of the
50 um completion pin block (286 to 336 um) meets the dev2 request pins and
the completion queues of ports 2 and 3 gathered:

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion.
   violation type: Horizontal congestion
   comment: capacity:21 usage:34 overflow:13
   bbox = (335.1600, 7.4100) - (335.7300, 7.9800)

The top was therefore not routed in this run, and its routed layout and
sign-off remain those of b06b5f0. The completion pins need a wider span than
50 um, or the queues a lower density at that end, before the next route.

A second scratch top then spread the completion pins over 100 um (286 to
386 um) and placed at 0.45, on the same partition views, on six threads:

.. code-block:: text

                                 0ab4272 at 0.50     100 um pins at 0.45
   place, setup at SS (ideal)    -5.1 ps             -5.3 ps
   clock stage, setup at SS      -26.7 ps            -71.7 ps
   clock stage, hold at FF       +3.7 ps             +3.9 ps
   register mean at SS           532.3 ps            527.3 ps
   skew at SS / FF               57.3 / 46.1 ps      49.9 / 48.1 ps
   global route                  486 overflows       0 overflows, 15 extra iterations

Its global route converged, so the flow takes these settings (7b356cb). Its
setup after the clock stage is 45 ps worse than with the narrower block, and
after repair on the global-route parasitics it is -365.6 ps at SS, against
-106.3 ps for the build of b06b5f0 at the same stage:

.. code-block:: text

   slow  setup WNS   -365.6 ps  TNS   -96582.3 ps
   slow  hold  WNS     -4.8 ps  TNS       -4.8 ps
   fast  setup WNS    -21.8 ps  TNS      -21.8 ps
   fast  hold  WNS    -26.6 ps  TNS     -600.3 ps
   Startpoint: u_slice3   Endpoint: g_completion[0].u_completion_queue.pin_data_q[62]$_DFF_P_   -365.6

The worst paths are again ``u_slice3`` to the port 0 pin registers, whose
pins now sit at the west end of the 100 um block, about 200 um from
``u_slice3``'s completion pins. Those paths were not read further, so it is
open whether the pin order, the density, the hold cells on the paths or the
repair left them so long. This floorplan routes but times worse than that of
b06b5f0 at global route, and the completion pin block has to be reworked
(for example port 0 nearest the western slices) before the top is routed.
