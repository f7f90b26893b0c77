ECO stage: a last-violation round on the routed ECO database
=============================================================

1. Problem
----------

The context partition's whole sign-off run on eco-context-rel2 (RTL
7e55f01, flow cbea2c6) failed on one slew pin and left slack open
(``runs/release_build.rst``):

.. code-block:: text

   SIGNOFF FAIL context_partition (not signed off): 26 passed; failed: electrical; open: slack

- setup -22.8 ps at SS on 145 endpoints, the worst from input ports through
  delay cells of the input port step, the rest mostly in lane 0's skid;
- output setup -7.1 ps on 12 outputs;
- hold -3.2 ps at FF on one scan input (a flop's QN straight to the next
  flop's SI, with 30 ps of clock skew against it);
- slew 320.3 ps against 320 ps on ``_089769_/A``.

The ECO stage's own reports gave the same figures (-22.8 ps, -3.2 ps), so
its session agrees with sign-off on this layout. The stage repairs once on
the route's extraction, routes every signal net again, and then only swaps
threshold voltages, which keep every wire. Nothing in it acts on the misses
that the reroute itself leaves, and the clock-tree and ECO stages only ever
add input port delay cells.

2. Round added to the stage
---------------------------

``flow/eco_fix.tcl`` runs between ``flow/eco.tcl`` and the trim, on the
ECO database and its own extraction. A level without a miss is left as it
is. The steps, in order:

1. Input port delay cells (``hold_port*``) on setup misses are taken out
   where their worst hold slack less their own delay leaves 10 ps; of a chain
   only the first goes.
2. Late capture: the capture registers of setup misses whose outgoing setup
   slack has 25 ps and whose data inputs have 15 ps of hold get a
   ``BUFx4f_ASAP7_75t_L`` ahead of their clock pins, one for each leaf net.
3. ``repair_design`` with 5% slew and capacitance margins; a slew miss whose
   driver has no larger size gets a buffer beside the driver.
4. A port delay cell still on a setup miss becomes a ``BUFx2`` where hold
   keeps 5 ps.
5. Hold: the input port step, ``repair_timing -hold`` with a 5 ps margin,
   and a delay cell at each endpoint still under 2 ps that has 50 ps of
   setup room. Since 1314c56 a delay cell also goes, ahead of the repair,
   at each endpoint under 5 ps on the routed extraction with that setup
   room and at the scan input of each late capture register under 15 ps
   (section 5).
6. Legalization of new and resized cells only, an incremental global route
   of the changed nets, and a detailed route of those nets alone (unchanged
   nets keep their wires). A level whose settings give ``eco_fix_route`` as
   ``all`` (the top) routes every signal net again instead.

The snapshot, legalization, reroute and write-out are shared with the ECO
stage in ``flow/eco_util.tcl``.

3. Trials
---------

Each trial ran ``flow/eco_fix.tcl`` (eight threads for the context
partition, six for the top) on a copy of a level's ECO database outside the
build folder, with the flow's own reports run on the result; the flow then
ran the trim where noted. The context partition's copy is eco-context-rel2,
whose ECO database is the same file in the third clone. The top's copy is
the third clone's top at a780227 after its ECO stage and trim (setup
-66.1 ps at SS on 117 endpoints, hold -4.3 ps at SS and -0.8 ps at FF, 79
electrical misses at SS).

Trial 1, context partition (the first version: steps 1, 3 without its slew
buffers, 5 without its delay cells at the pin, 6, and
``repair_timing -setup`` on 20% of the failing endpoints): 13 delay cells
removed, 137 nets changed, 57 cells added, detailed route 353 violations
after the first iteration and 0 at the end, 62 minutes and 36.3 GB at most.
The flow's reports on the result:

.. code-block:: text

   slow    func  setup WNS    -10.3 ps  TNS     -298.7 ps  endpoints     94
   fast    func  hold  WNS     -2.2 ps  TNS       -2.2 ps  endpoints      1

and after the trim (23 and 2 cells swapped):

.. code-block:: text

   slow    func  setup WNS     -8.4 ps  TNS     -170.6 ps  endpoints     61
   fast    func  hold  WNS     -2.2 ps  TNS       -2.2 ps  endpoints      1

The slew pin was still at 320.31 ps: its driver is the scan flop
``u_fetch.response_root[1]`` (``SDFHx1``, the only scan flop), whose QN runs
115 um, mostly on M5, so ``repair_design`` had no size to take. The scan
input was still at -2.2 ps: ``repair_timing -hold`` left it. Of the 61
remaining setup endpoints, 55 were lane 0's skid registers behind one lane
register (``g_lane[1].u_lane.input_data[94]``) through 15 and more cells, at
up to -6.5 ps; the rest started at ports.

Trial 2, context partition, the repair steps alone with
``repair_timing -setup`` on every failing endpoint, read before any route on
the mixed extraction and placement estimates: the resizer's own table went
from -13.9 ps to -24.2 ps, and the failing endpoints from 145 to 377. Every
net that it changed took the placement estimate. Setup repair was taken out
of the round.

Trial 3, top, the round of trial 1 with incremental routing: 1 delay cell
removed, 57 slew misses found by ``repair_design`` and 44 buffers inserted,
180 hold buffers, 838 nets changed and 401 cells added. The detailed route
stopped twice on DRT-1231 (two nets routed again) and then stayed at 6,478
to 6,483 violations from the 5th to the 40th iteration, 1,547 nets in its
report. The run was stopped there. The top's settings now route every signal
net again in this round (``eco_fix_route``), as its ECO stage does, which
ended with 0 violations on the same layout.

Three of the first versions of the late-capture step stopped OpenSTA on an
assertion in its edge table (``TableBlock<sta::Edge>``, index out of range).
In the first, the step walked ``find_timing_paths`` objects and then called
``insert_buffer`` on clock nets, and stopped before its first buffer was
reported, so which of the two stopped it was not found. In the other two it
stopped while walking the path objects, the last time before any edit, just
after an endpoint on a cell's output pin. The step now reads the endpoints
from the text of ``report_checks -format end`` and makes its buffers in the
database ahead of the estimates.

4. Result
---------

Trial 4, context partition, the round as committed in d96f294 (flow
``eco_fix.tcl`` of that commit, eight threads): 13 delay cells removed, 140
capture registers on 65 leaf nets given a clock buffer, 4 buffers from
``repair_design`` and one slew buffer (on the scan flop's QN), no port delay
cell made a plain buffer, 20 hold buffers for 104 endpoints under the 5 ps
margin, and no endpoint left under the 2 ps floor. 349 nets changed and 170
cells were added. The detailed route of the changed nets went from 640
violations after its first iteration to 0 after its sixth; the round took 53
minutes and 35.5 GB at most. The flow's reports on the result:

.. code-block:: text

   slow    func  setup WNS     -7.0 ps  TNS      -44.0 ps  endpoints     20
   fast    func  hold  WNS     -2.2 ps  TNS       -2.2 ps  endpoints      1

and after the trim (5 cells on late output copies, then 20 and 0 cells):

.. code-block:: text

   fast    func  setup WNS     56.5 ps  TNS        0.0 ps  endpoints      0
   fast    func  hold  WNS     -2.2 ps  TNS       -2.2 ps  endpoints      1
   slow    func  setup WNS     -8.6 ps  TNS      -30.4 ps  endpoints     10
   slow    func  hold  WNS      4.6 ps  TNS        0.0 ps  endpoints      0
   fast    shift hold  WNS      0.9 ps  TNS        0.0 ps  endpoints      0
   slow    shift hold  WNS      5.4 ps  TNS        0.0 ps  endpoints      0

No pin misses its slew or capacitance limit at either corner. The ten
setup endpoints left:

.. code-block:: text

   -8.6 lane_data[216] -> g_lane[2].u_lane.input_data[10]/D
   -7.0 u_crossbar.used[5]/QN -> g_lane[0].u_lane.g_skid[0].held[0]/D
   -6.8 u_crossbar.used[5]/QN -> g_lane[0].u_lane.g_skid[0].held[1]/D
   -2.6 u_fetch.fetch_req_data[24]/QN -> fetch_req_data[24]
   -1.8 u_fetch.fetch_req_data[60]/QN -> fetch_req_data[60]
   -1.7 u_crossbar.used[5]/QN -> g_lane[0].u_lane.g_skid[2].held[1]/D
   -1.5 u_crossbar.used[5]/QN -> g_lane[0].u_lane.g_skid[2].held[0]/D
   -0.4 slice_credit[14] -> u_output.credit_in[14]/D
   -0.0 slice_credit[13] -> u_output.credit_in[13]/D
   -0.0 u_crossbar.used[5]/QN -> g_lane[0].u_lane.g_skid[2].held[16]/D

The first was met before the trim: the trim's step for late output copies
swaps clock buffers to SLVT, which moved that register's capture earlier.
The scan input at -2.2 ps reads the same in a session of the flow on the
result (-2.17 ps). Read again at the end of the round's repairs, before its
route, it stood at +5.4 ps: the launching flop's QN took 48.4 ps there
against 42.0 ps after the route, since its net had changed and was estimated
from placement. The hold step therefore gave it no delay cell. Both are
open; the round does not measure again after its own route.

The slew pin and 135 of the 145 setup endpoints are closed in this trial,
against -22.8 ps on 145 endpoints before. The trial is not a sign-off run:
the figures are the flow's reports, which agreed with sign-off's on the
ECO database that the trial started from.

5. Second round and the trim's clock buffers
-------------------------------------------

Trial 4 left two causes open: the round never measured after its own
route, and the trim's step for late output copies swapped clock buffers
that other registers hang from. Three more trials ran on copies of trial
4's databases, with the flow as in 4fe903b (``FIX_INPUT`` and
``FIX_OUTPUT`` name the stages).

Trial 5 ran the round again, eight threads, on trial 4's trimmed database
and its extraction. It read setup -8.3 ps and hold -2.2 ps, removed one
delay cell (``hold_port18548``, hold 29.0 ps, delay 12.9 ps), gave 5
registers on 3 leaf nets a late clock, and ``repair_timing -hold`` found 31
endpoints under its 5 ps margin and added 9 buffers, after which it read
+5.0 ps. 65 nets changed and 32 cells were added; the detailed route went
from 119 violations to 0, and the round took 47 minutes and 36.1 GB. The
flow's reports on the result:

.. code-block:: text

   slow    func  setup WNS     -7.9 ps  TNS      -13.2 ps  endpoints      6
   fast    func  hold  WNS     -3.4 ps  TNS       -3.4 ps  endpoints      1

Setup is left on ``held[1]`` of lane 0's skid (-7.9 ps; its outgoing setup
slack of 19.0 ps is under the late-capture room), on two table fetch
outputs (-2.6 and -1.9 ps) and on two paths under 0.5 ps. The hold miss is
the same scan input as before, now at -3.4 ps, with no cell between the
launching flop's QN and the SI pin: the repair's estimate had it met. The
round therefore gives every endpoint under 5 ps of hold on the routed
extraction, with 50 ps of setup room, a delay cell before its repair (and
the scan input of a late capture register under the 15 ps hold room as
well), since only those figures come from the route.

Trial 6 ran the trim alone on trial 4's round database (before its trim).
The step for late output copies swapped two cells and three clock buffers;
with the buffers the worst setup read -9.3 ps against -7.3 ps, so the trim
now puts the buffers back in that case, as it did here. Its rounds then
swapped 10 cells (20 failing endpoints) and none (15):

.. code-block:: text

                            trim of trial 4    trim with the buffers put back
   setup at SS, WNS         -8.3 ps            -7.3 ps
   setup at SS, TNS         -30.4 ps           -43.4 ps

Trial 7 ran the round as in 1314c56 on trial 4's round database, up to its
reroute (no route, four threads), as the check of the second round's
code. It found 30 endpoints under 5 ps of hold on the routed extraction
(26 scan inputs, two flop data inputs and two SRAM write-data pins, the
worst the scan input at -2.17 ps), gave the 28 with 50 ps of setup room a
delay cell, and ``repair_timing -hold`` then found no miss on the
estimates.

A setup repair of only resizing, pin swaps and buffering
(``repair_timing -setup -sequence sizeup,swap,buffer``) was tried on trial
4's trimmed database for the fetch outputs and the skid, in a session
without a route. It stopped on a segmentation fault in
``grt::GlobalRouter::addDirtyNet`` on its first resize, twice, the second
time with the global router's layers and adjustments set as in the round,
so the round still has no setup repair.

The ECO stage now keeps a database after each step, and a second round
runs on the first's extraction; a round without a miss copies its input.

6. Context partition's ECO stage at 6a9917b
-------------------------------------------

The third clone (release build folder of a780227, with the partitions of
the second) took 6a9917b, and ``make final-context_partition`` ran the
context partition's ECO stage in its new steps on eight threads, from the
route of eco-context-rel2. The repair step (``repair``) ended with no
route violation after 88 minutes. The first round (``fix``) read the
repair's extraction:

.. code-block:: text

   fix: setup -23.9 ps at SS, hold -3.2 ps, 1 electrical misses
   fix: 9 input port delay cells removed
   fix: slew buffer on _013873_ for 1 loads
   fix: 89 routed hold misses and scan inputs of late capture registers get a delay cell
   fix: 423 nets changed, 211 cells added

105 leaf nets got a late-capture buffer. Its detailed route went from 844
violations to 0 in 58 minutes in all. The flow's reports on its database,
before the trim (run in a scratch folder on links to it):

.. code-block:: text

   slow    func  setup WNS    -55.3 ps  TNS    -3332.9 ps  endpoints    464
   fast    func  hold  WNS      1.1 ps  TNS        0.0 ps  endpoints      0
   slow    shift hold  WNS      4.5 ps  TNS        0.0 ps  endpoints      0
   fast    shift hold  WNS      3.3 ps  TNS        0.0 ps  endpoints      0

Hold is met in both modes at both corners, and the register endpoints
that miss setup went from 261 to 25. Of the 464, 433 are outputs, as
before the round (439), since their copies and drivers take the faster
threshold voltage only in the trim. The three worst are new: SRAM
write-data pins of the PASID-and-view banks, where the routed-hold step
had put its delay cell at the SRAM instance's origin, so that the
``HB1xp67`` drove the wire to ``wd_in[51]`` in 164 ps with 258 ps of slew.
The cell now goes to the pin's own position, and a later round treats
these cells as it treats input port delay cells (removed, or made plain
buffers, where hold allows). Run as a second round on this database, up
to its route (four threads), that code removed the three cells (setup
-55.3, -49.2 and -47.1 ps, hold 70.7, 64.5 and 65.5 ps, delays 56.8, 52.1
and 48.0 ps) and gave 27 routed hold misses a delay cell at the pin. The
top's round, run the same way on eco-top-rel3, removed one input port
delay cell, gave 385 endpoints a delay cell and changed 966 nets with 509
new cells (966 nets and 509 cells up to its route with the code before
this change). The ECO stage has not run with this code.

The trim now runs ahead of the rounds: ``repair``, ``trim``, ``fix``, then
the second round, which writes ``eco``. The trim keeps every wire and
measures its own swaps exactly, and it closes the slice alone (setup
-14.3 ps before it and +0.3 ps after it in eco-slice-rel2), which the
rounds would otherwise have rerouted. On the context partition it takes
the outputs that the rounds leave, as it did for the 433 here, and the
rounds then see only what it leaves, as in trial 5.

The second round (``refix``) of 6a9917b started on the first round's
database and read setup -55.3 ps and hold +2.1 ps. It was still in its
detailed route when the clone's runs were stopped, so the stage has no
result at 6a9917b.

7. Open
-------

The context partition's ECO stage runs again from its ``repair`` database
with the code above (the trim and two rounds, about two hours on eight
threads), and then its whole sign-off. The top is rebuilt from its
floorplan on the context partition's new views; its rounds route every
signal net again and have not run through their detailed route. The
slice's ECO stage runs again in its new steps; if the trim closes it as
before, its rounds copy their input. The first round's late capture leaves a register
whose own outgoing setup slack is under 25 ps (lane 0 skid's
``held[1]`` at -7.9 ps in trial 5), and nothing in the stage repairs an
output that the trim leaves.
