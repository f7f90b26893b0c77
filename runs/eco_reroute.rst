ECO stage: guides, reroute and the parasitics of changed nets
=============================================================

1. Problem
----------

On the release build the top's ECO stage took setup at SS from -115.1 ps
after the route to -233.8 ps, and slew misses from 141 to 357 pins
(``runs/release_build.rst``). The worst path's nets came out 28 to 64%
longer, moved from M6 to M2, M4 and M7, and the worst slew pins hung on
hold cells that the stage had added. The trim that follows the stage closed
with a report of -1,220.1 ps, which the final reports did not show.

2. Diagnosis
------------

The runs below were made on copies of the release build's routed databases
(7395700, slice and top), with the ECO stage's script changed in the copy.

The routed database keeps guides, but not the global router's. The detailed
router trims the guides that it follows and writes the trimmed ones back.
Estimating every net from them gave a thousand warnings at the top, and a
repair on them stopped at once in the slice:

.. code-block:: text

   [WARNING EST-0026] Missing route to pin g_completion\[1\].u_completion_queue.g_bank\[0\]...entry_q\[10\]$_DFF_P_/SE in net net25906.
   [WARNING EST-0026] message limit (1000) reached. This message will no longer print.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew4554/Y' and net 'net4554' at grid (29925, 210045): found route to 19 pins, expected 20

The stage of 7395700 destroyed every signal wire and routed each net again
from these guides. That is the route on which the worst path's nets grew.

The repair ran with no parasitics source, so the nets that it made or
changed were timed with wire-load models (EST-0027), while every other net
kept the extraction. The hold cells were sized on those estimates.

The trim swaps cells to the faster threshold voltage with ``replace_cell``
and then reads the timing again. On the release top's ECO database a round
of 8 swaps took the session's setup at SS from -233.8 to -1,288.7 ps, and
reading the same extraction again gave -233.8 ps. A swap therefore drops
the extraction of some nets around the cell, and the trim's later rounds
and hold checks worked on that timing.

3. Attempts
-----------

Three forms of the stage were tried, in this order:

.. code-block:: text

   form  guides of unchanged nets        reroute               changed nets estimated from
   A     kept with their wires           changed nets only     placement
   B     fresh global route of all nets  every signal net      global routes
   C     global-route stage's, restored  every signal net      placement

A kept the extraction for every untouched net: the setup repair started at
-115.135 ps at the top, the route's figure. On the slice it routed the 357
changed nets in 47 minutes on three threads with no violation left. On the
top its detailed route stopped on DRT-1231 at four starts, on five scan
enable and scan input pins, the last two in the third pass. Whether
those nets were among the changed ones was not recorded:

.. code-block:: text

   [ERROR DRT-1231] Pin g_slice_queue\[2\]...g_entry\[0\].entry_q\[88\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin g_slice_queue\[3\]...g_entry\[0\].entry_q\[44\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_pagereq_queue...g_entry\[1\].entry_q\[51\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_fetch_path.rsp_body_q\[12\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin g_port\[3\].u_port_queue.u_queue.g_entry\[0\].entry_q\[43\]$_DFF_P_/SI does not have access point

The partitions had stopped on the same error in the ECO trials of earlier
layouts (``runs/partition_eco_s10.rst``).

B's global route of the routed top took 50 minutes on six threads and
ended with overflow. Its setup repair, with each move's nets routed again
incrementally, had not ended 25 minutes later, and the run was stopped.

C routes every signal net again, as the route stage does, from the
global-route stage's guides (``groute.odb``, whose placement and nets the
route stage did not change) wherever the repair left a net alone. A net
counts as changed when its cells or its pins changed. Changed nets are
estimated from placement during the repair, and every other net keeps the
extraction. The first two runs of C on the top stopped at the first setup
repair move that removed a buffer, because the incremental global route
had been opened before the repair:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 83 GRT-0703

The route now opens after the repair, as in A. Since the global router
then learns of no change made by the repair, one pin of every changed net
is connected again while the incremental route is open, so that those nets
get new guides.

The trim reads the extraction again after each batch of swaps, and it
reads the hold slack of every candidate before the first swap of a round.

4. Results
----------

The release build's slice took form C at 0ddb1c5 (eco-slice-rel1b). Its
setup repair worked on 6 of 32 failing endpoints, and the repair added 178
cells and changed 357 nets. The guides of the global-route stage went back on
25,552 nets, and the detailed route of all 24,946 signal nets ended with no
violation after 1 h 24 min on four threads, beside the top's trial. The
flow's final reports, one corner and mode a session:

.. code-block:: text

   slice                   route          ECO of 7395700      form C (0ddb1c5)
   setup at SS             -27.6 ps       -1.4 ps (1)         -0.4 ps (2 endpoints)
   hold at FF              -12.0 ps       +3.8 ps             +4.0 ps
   hold at SS              (not kept)     +4.3 ps             +7.4 ps
   shift hold at FF        (not kept)     +4.1 ps             +4.1 ps
   slew over the limit     (not kept)     1 pin in sign-off   0 pins in the flow's report

Sign-off's whole run of that layout found 67 nets open, every one the
output net of a hold cell that the repair had added:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 94 s
         fail opens: 67 of 26031 nets open: net6557 (hold6558/Y on M1 at 31.817 94.734 um does not reach _20931_/A), ...
   FAIL  routing      5 of 6 items passed, 549 s
         fail opens: 67 of 26029 signal nets open: ...

The 67 nets had neither guides nor wires, and no other net lacked either.
Each joins a hold cell to the load beside it, with both pins in one tile of
the global route. The incremental global route gives such a net no guide,
and the detailed router leaves a net without guides unrouted and reports no
violation for it. The stage now gives such a net guides over its cells on
the two lowest signal layers, and it stops when any net with two or more
pins is left without wires after the detailed route. That check's
condition, evaluated on this layout's database, selects the 67 nets. A
detailed route of that layout, with the 67 nets guided in that way and
every other wire kept, ended after 31 minutes on four threads with no
violation and no net left without wires. The stage as a whole has not
been run with this change.

Form C at 0ddb1c5 was also run on a copy of the release top's route
(eco-top-s13-c, ten threads). Its repair, on the route's extraction with
changed nets estimated from placement, started at -115.135 ps, the route's
figure, and estimated the result as:

.. code-block:: text

   top, repair's own estimates      ECO of 7395700     form C (0ddb1c5)
   setup at SS before repair        -115.1 ps          -115.135 ps (381 endpoints)
   setup at SS after setup repair   -42.5 ps (178)     -107.6 ps (310 endpoints)
   hold after hold repair           -5.3 ps (28 cells) -3.8 ps (381 hold cells)
   cells added                      3,090              3,089
   nets changed                     7,419              6,041

The stage of 7395700 read its changed nets from wire-load models, so its
repair saw -42.5 ps where its route then gave -233.8 ps. The guides of the
global-route stage went back on 49,806 nets, and its
detailed route of 46,389 signal nets went from 55,535 violations after the
first pass to 81 after the seventh, where it still was when this record
was written. Its routed timing is therefore not known yet.

5. Not checked
--------------

The cause of DRT-1231 inside the router was not found. A fresh pin access
reaches every pin (``runs/flow_signoff_correlation.rst``), and form C avoids
the error only by routing as the route stage does. Form B was not taken to
its route.
