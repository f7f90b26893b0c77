Release build from a clean clone
================================

1. Run
------

``make -j2 signoff`` was started in a clean clone of a9f8557 with an empty
build folder, the slice on four threads and the context partition on eight.
After the slice's route the build was stopped, the clone took a296f23 (the
ECO stage's global router settings, ``runs/top_eco_s11.rst``), and the same
command was started again in the same folder. Every finished stage was kept,
since the stamps of synthesis to route did not change. The clone took
1f05769 later, which makes each level's sign-off run a target of its own,
and the slice's whole run was made with ``make
build/signoff/iotlb_slice.status`` while the context partition routed.

The context partition's route was held for 33 minutes while a trial top's
ECO route ran on the same machine, so that the two detailed routes did not
run out of memory together. The build was stopped again at the start of the
context partition's ECO stage, which would not have ended inside the
session. Its folder keeps every finished stage, and the same command goes on
from there.

In the next session the clone took c8e2ac4 and the same command was started
again. The slice's whole run repeated, since the pending list had changed,
and the context partition's ECO stage, trim and views followed. Before the
top's floorplan the clone took 7395700, which gives every output port of the
top that a gate or a partition's scan output drives a buffer at the
floorplan stage. That file is read by the top alone, so no partition stage
repeated.

In the session after that the clone took the reworked ECO stage
(``runs/eco_reroute.rst``). Its stamp changed at every level, so the
slice's ECO stage and whole run repeated first, with the context
partition's ECO stage and every stage of the top after it to follow.

2. Results so far
-----------------

Synthesis, the clock stage, global route and the route repeated the builds of
slice-s9 and context-s9 (``runs/partition_rebuild_s9.rst``) to the figure:

.. code-block:: text

   stage                 slice (setup at SS, hold at FF)     context partition
   clock stage           -10.7 ps, +5.0 ps                   -36.5 ps, +1.0 ps
   global route          -26.1 ps, -18.6 ps                  -21.2 ps, -34.5 ps
   route                 -27.6 ps, -12.0 ps, 0 violations    -24.9 ps, -33.0 ps, 0 violations
   ECO stage and trim    -1.4 ps, +3.8 ps, 0 violations      -8.4 ps, +1.5 ps, 0 violations

The slice's ECO stage rerouted 466 nets of changed cells and the other
24,847 signal nets from their guides, and its trim swapped 7 cells of the
late output copies. Against eco-slice-s9-trim (-6.0 ps) the output setup
miss fell to 1.4 ps on the same output.

The slice's whole ``signoff run --record`` ended FAIL:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst port_copy_244/D 0.3214 ns (at most 0.32)
   OPEN  slack        41 of 42 items passed
         fail output_setup/func/SS: -0.001391 ns (at least 0), port_copy_264/QN to walk_req_data[50]
   SIGNOFF FAIL iotlb_slice (not signed off): 26 passed; failed: electrical; open: slack

The slice's whole run after the pending list's change ended OPEN on the same
two items, slack and electrical, which pending then listed.

Every other check of the slice passed, with IR drop at 0.68%, 28 of 30 mutants caught,
55.1 ps of clock skew and 15.4 ps of port skew. The slew pin stood in no
pending row at the time of the run and now does. Its driver
``_35994_`` is SLVT already, and the ECO stage's ``repair_design`` runs
before the route with the tool's warning that it estimates wires from
wire-load models (EST-0027).

The context partition's ECO stage rerouted 1,085 nets of changed cells (262
cells added) and the other 68,899 signal nets from their guides, with no
violation left after its detailed route. Its trim swapped 37 cells of the
late output copies and 168 on late paths. The final reports read setup
-8.4 ps at SS (34 endpoints) and hold +1.5 ps at FF. Its whole ``signoff run
--record`` ended OPEN on slack alone:

.. code-block:: text

   OPEN  slack        40 of 42 items passed
         fail output_setup/func/SS: -0.008352 ns (at least 0), u_replay_channel.replay_data[36]$_DFF_P_/QN to replay_data[36]; 9 of 827 endpoints miss
         fail setup/func/SS: -0.00824 ns (at least 0), fetch_rsp_data[69] to u_fetch.input_present$_DFF_P_/D; 25 of 31181 endpoints miss
   SIGNOFF OPEN context_partition (not signed off): 27 passed; open: slack

Every other check passed: hold at every corner, IR drop 0.67% on VDD and
0.62% on VSS, 49.8 ps of clock skew and 31.0 ps of port skew at SS, 27 of
30 mutants and 18 of 20 of the control draw, equivalence, the RTL check, DRC
and LVS. Against eco-context-s10 (setup -14.7 ps) the input miss is 6.5 ps
smaller on the same class of path, fetch response inputs through two
HB1xp67 cells to an early capture flop.

The top's placement and clock stage, on these partitions' views:

.. code-block:: text

                                top-s10-trial          release build
   place, setup at SS (ideal)   -40.8 ps               -71.7 ps
   clock stage, setup at SS     -105.2 ps              -120.1 ps
   clock stage, hold at FF      +1.4 ps                -4.1 ps
   register mean at SS          (not kept)             534.4 ps
   skew at SS / FF              52.9 ps / (not kept)   51.1 / 36.4 ps
   clock slew                   61.5 ps                68.9 ps

Global route ended with no overflow after 27 extra iterations (the trial
took 19). The setup repair that follows it ran for about 90 minutes, where the
trial's whole stage took 61. Stack samples of the running tool showed it
inside the incremental global route that ``repair_timing`` calls after each
move (``EstimateParasitics::updateParasitics`` into ``FastRouteCore::run``,
with overflow and congestion history recomputed over the whole grid). It
made progress and ended by itself:

.. code-block:: text

                                top-s10-trial          release build
   global route, setup at SS    -116.7 ps              -112.0 ps (TNS -5,146.3 ps)
   global route, hold at FF     -12.7 ps               -17.5 ps
   register mean, skew at SS    (not kept), 60.1 ps    556.2 ps, 58.9 ps
   clock slew                   71.0 ps                73.8 ps
   overflow                     0                      0

The route ended with no violation after its detailed route, two hours after
the global route:

.. code-block:: text

                                top-s10-trial          release build
   route, setup at SS           -134.5 ps              -115.1 ps (TNS -12,154.8 ps)
   route, hold at FF            -15.5 ps               -13.5 ps
   register mean, skew at SS    556.0 ps, 65.5 ps      552.9 ps, 69.0 ps
   insertion at SS              519.4 to 584.9 ps      512.1 to 581.2 ps
   clock slew                   86.6 ps                92.7 ps
   detailed-route violations    0                      0

The worst paths at every stage are the completion crossbar's, from
``u_slice3`` to port 0's pin registers, as in the trial. After the route a
second class ties with it: ``dev0_req_valid`` to the enables of port 0's
queue entry clock gates (-115.1 ps), through an OR2x6 that takes 126 ps to
drive 7.4 fF. The route stage's report reads it with both corners in one
session, and its port budget counts from a reference register at 596.8 ps.
The ECO stage's reports read each corner in a session of its own, as
sign-off does. At placement the
top's share of the worst one is 877 ps against the trial's 824 ps.

The top's ECO stage then made the top worse. It rerouted 7,419 nets of
changed cells (3,090 cells added) and the other 44,687 signal nets from
their guides, and ended with no route violation. Its final reports, one
corner a session:

.. code-block:: text

                                route              ECO stage and trim
   setup at SS                  -115.1 ps          -233.8 ps (515 endpoints, TNS -32,748.8 ps)
   hold at FF, functional       -13.5 ps           -3.5 ps (6 endpoints)
   hold at FF, shift            (not reported)     -18.0 ps (15 endpoints)
   slew over 320 ps at SS       141 pins, 608.6 ps  357 pins, 871.0 ps at most

The worst path is the same completion path (``u_slice3/cpl_data[81]`` to
``g_completion[0].u_completion_queue.pin_data_q[62]``, 21 cells). Three of
its nets were rerouted longer and lower:

.. code-block:: text

   net (um)    M2     M3    M4     M5    M6     M7     total
   net26442    0      0.3   0.1    0.3   102.0  0      102.7   route
               31.4   4.6   33.3   9.7   37.2   52.2   168.4   ECO stage
   net20356    0.3    0.2   5.1    2.4   98.4   1.2    107.6   route
               3.3    1.2   34.2   7.2   67.0   40.1   153.0   ECO stage
   net18471    0.8    0.8   1.9    3.4   86.4   8.6    101.9   route
               2.4    0.7   37.2   12.5  51.1   26.6   130.5   ECO stage

The drivers of net20356 and net18471 kept their cell and place, and that of
net26442 was resized from BUFx6f to BUFx12f and moved 2.2 um. Every
signal net loses its wires in the stage and is routed again from the guides
in the routed database, which are the ones that the detailed router had
trimmed and no longer reach every pin (``runs/eco_reroute.rst``), so nets
far from any change take new, longer paths. The worst slew pins are
driven by cells that the stage added (``hold36712/Y``, 857.3 ps), whose
wires the repair estimated from wire-load models (EST-0027). On
top-s11-trial the same stage cost 28.8 ps on its worst path, and here
118.7 ps, while on both partitions it gained (slice -27.6 to -1.4 ps,
context partition -24.9 to -8.4 ps). The trim's own closing report read
-1,220.1 ps, which the final reports, read afresh from the database and its
extraction, do not show. Its swaps drop part of the extraction in the
session (``runs/eco_reroute.rst``).

A sign-off run limited to parasitics, slack, corners, clocks and
electrical on this database agrees:

.. code-block:: text

   OPEN  electrical   1 of 13 items passed
         fail slew/func/SS: 350 pins over; worst g_slice_queue[1]...g_entry[1].entry_q[133]$_DFF_P_/D 0.871 ns (at most 0.32), hold36712/Y 0.8573 ns
         fail capacitance/func/SS: 7 pins over; worst hold35812/Y 37.08 fF (at most 23.04)
   OPEN  slack        31 of 36 items passed
         fail setup/func/SS: -0.23377 ns (at least 0), u_slice3/cpl_data[81] to g_completion[0].u_completion_queue.pin_data_q[62]$_DFF_P_/D; 514 of 33658 endpoints miss
         fail hold/func/FF: -0.003489 ns (at least 0), dev3_req_valid to g_port[3].u_port_queue.u_queue.tail[1]$_SDFFE_PN0P_/D; 6 of 33653 endpoints miss

The port-buffer item of the electrical check passes, so every output port
of the top now has a buffer. The clocks check passes, with 67.6 ps of skew
and 35.9 ps of port skew at SS, a register mean of 553.9 ps and 52.2 ps of
clock slew at TT.

The release top is therefore the ECO stage's database, whose setup is about
twice the route's. The fix belongs in the ECO stage, which every level
reads, and needs the ECO stage of every level again. The forms tried and
the one taken are in ``runs/eco_reroute.rst``.

3. Slice at 0ddb1c5
-------------------

The slice's ECO stage repeated at 0ddb1c5 (eco-slice-rel1b), and its whole
``signoff run --record`` ended FAIL on routing, LVS and parasitics, all from
67 hold cells' nets that the stage left unrouted, and OPEN on slack with
output setup -0.36 ps at SS on 2 outputs (``runs/eco_reroute.rst``):

.. code-block:: text

   SIGNOFF FAIL iotlb_slice (not signed off): 23 passed; failed: routing, lvs, parasitics, electrical; open: slack

The electrical check fails only on its pending row, since no slew pin is
left, and the row is removed. Every other check passes.

4. Second release build at 7e55f01
----------------------------------

The context miss interval's change (7e55f01, ``runs/context_miss_interval.rst``)
altered the context partition and the top, so a second release build was
started in a clean clone with an empty build folder on a new machine. Its
slice was started at cbea2c6 with ``make final-iotlb_slice`` (four threads)
and taken on at 57399fb; the slice's RTL did not change, and its synthesized
netlist at 7e55f01 is identical to that of cbea2c6, so no slice stage
repeated. The context partition was started at 7e55f01 with ``make
final-context_partition`` (eight threads).

The slice's stages, from the flow's reports (route-slice-rel2 and
eco-slice-rel2):

.. code-block:: text

   stage                 setup at SS   hold at FF   detailed-route violations
   route                 -27.6 ps      -12.0 ps     0
   ECO stage and trim    +0.6 ps       +3.7 ps      0 (6 after the first pass)

The ECO stage added 178 cells (174 hold buffers), changed 357 nets, restored
the global route's guides on 25,552 nets, made guides for 67 nets inside one
tile and routed every signal net again. It took 66 minutes; the route took 55.

The slice's whole ``signoff run --record`` (``make
build/signoff/iotlb_slice.status``) gave SIGNOFF PASS, the first level to
sign off:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS iotlb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +0.59 ps at SS, hold +3.7 ps at FF, clock skew 55.3 ps,
port skew 17.1 ps, insertion 304.3 ps at SS, clock slew 32.5 ps, IR drop
0.68%, 25,421 placed cells, 28 of 30 mutants and 20 of 20 of the control
draw, DRC and router violations 0. A first whole run, made before the
slice's four pending rows were removed, failed only on those rows (nothing
failed under them) and was stopped.

The context partition's stages, from the flow's reports (place-context-rel2
to eco-context-rel2):

.. code-block:: text

   stage                 setup at SS   hold at FF   overflow   detailed-route violations
   place (ideal clocks)  -44.4 ps      (not timed)
   clock stage           -53.2 ps      +3.5 ps
   global route          -29.8 ps      -18.5 ps     0
   route                 -36.3 ps      -20.6 ps                0
   ECO stage and trim    -22.8 ps      -3.2 ps                 0 (1 after the first pass)

Its synthesized netlist has 60,652 cells (59,374 with 17 entries) and its
starting utilization after scan insertion is 50.9% of the frozen core, within
the 1% that ``scripts/check_targets.tcl`` allows. The worst paths at the clock
stage are the port-budget paths of the replay and fetch outputs and the lane
inputs, the same class as in the first build. After global route the worst
paths run from lane 0's order register into its skid entries (-29.8 ps). The
global route took 77 minutes, most of it in its setup repair, the detailed
route 59 minutes (peak 31.7 GB) and the ECO stage 80 minutes (peak 34.6 GB).
The ECO stage's setup repair started at -34.2 ps on 949 endpoints, and its
trim swapped 560 cells in three rounds.

The whole ``signoff run --record`` (``make
build/signoff/context_partition.status``, 3 cores, 98 minutes) on
eco-context-rel2:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst _089769_/A 0.3203 ns (at most 0.32)
   OPEN  slack        38 of 42 items passed
           fail setup/func/SS: -0.02276 ns (at least 0), fetch_rsp_data[69] to u_fetch.input_present$_DFF_P_/D; 145 of 31493 endpoints miss, by 0.556 ns in all
           fail output_setup/func/SS: -0.007066 ns (at least 0), u_replay_channel.replay_data[64]$_DFF_P_/QN to replay_data[64]; 12 of 827 endpoints miss
           fail hold/func/FF: -0.003246 ns (at least 0), g_bank[0].u_pasid_bank.stage[7]$_DFF_P_/QN to u_crossbar.g_sub_lane[3].g_sub_bank[0].g_entry[1].held[43]$_DFF_P_/SI; 1 of 31493 endpoints miss
   SIGNOFF FAIL context_partition (not signed off): 26 passed; failed: electrical; open: slack

Every other check passes: clock skew 65.9 ps, port skew 39.4 ps, register
mean 302.7 ps at SS, clock slew 33.1 ps at TT, IR drop 0.67% on VDD and
0.72% on VSS, 73,377 placed cells at 56.3%, equivalence, the RTL check,
DRC, LVS, the bench on the netlist, and 26 of 30 mutants with 20 of 20 of
the control draw. The survivors are the copy port's holder bit 2, the miss
table's closing_stale and reserve guard (specification, section 8), and a
new one in this draw: bit 3 of lane 1's device-context row, for a request
held in its second skid place.

The worst setup path comes in on ``fetch_rsp_data[69]`` through the input
buffer and two HB1xp67 cells (71.6 ps) that the input port delay step put
there for hold, and ends at a flop clocked at 275.8 ps, 49.1 ps before the
budget's reference of 324.9 ps:

.. code-block:: text

      1    1.7   16.7    4.0 1148.9 ^ fetch_rsp_data[69] (in)
      1    0.8    9.6   18.1 1167.0 ^ input68/Y (BUFx2_ASAP7_75t_SL)
      1    0.8   23.7   30.4 1197.3 ^ hold_port18505/Y (HB1xp67_ASAP7_75t_R)
      1    1.3   35.4   41.2 1238.6 ^ hold_port18176/Y (HB1xp67_ASAP7_75t_R)
                      275.8 1275.8   clock network delay (propagated)
                             -22.8   slack (VIOLATED)

The first release build's context partition (eco-context-rel1) missed by
8.2 ps on the same path. A read of eco-context-rel2 in OpenROAD with its
extraction at both corners shows that these delay cells are no longer
needed for hold. The capture flop is clocked 49 ps early at SS but 18.6 ps
late at FF (206.3 ps against a mean of 187.7 ps), and the path keeps 35.0 ps
of hold slack at FF with both cells in place. Of the 391 delay cells of the
input port step, 25 lie on setup misses at SS (-22.4 to -0.6 ps), each with
27.8 to 35.0 ps of hold slack at FF. The input port step only adds cells, so
the ECO stage never takes one out. The next round on this database removes
such cells where the hold slack at FF covers the cell's delay and the
margin, upsizes the one slow driver and mends the one scan-input hold miss.
It changes the partition's views, so the top must follow it.

The top was started at fc5e331 with ``make final-edasich_iommu`` (twelve
threads) on these partitions' views, while the context partition's whole run
went on. Its stages, from the flow's reports (place-top-rel2 to
eco-top-rel2), against the first release build:

.. code-block:: text

                                rel1 (73bfdfd)         rel2 (7e55f01)
   place, setup at SS (ideal)   -71.7 ps               -4.7 ps
   clock stage, setup at SS     -120.1 ps              -39.5 ps
   clock stage, hold at FF      -4.1 ps                -2.4 ps
   global route, setup at SS    -112.0 ps              -96.1 ps (0 overflow)
   route, setup at SS           -115.1 ps              -64.9 ps (0 violations)
   route, hold at FF            -13.5 ps               -17.8 ps
   ECO stage, setup at SS       -233.8 ps              -19.9 ps (47 endpoints)
   ECO stage, hold at FF        -3.5 ps                +1.5 ps

The clock stage's partition pins arrived within 1.9 ps of the top's register
mean at SS (533.9 ps) and within 16.2 ps at FF. The worst paths at the clock
stage are the completion crossbar's, from ``u_slice3`` to port 0's pin
registers, as before. After global route they were the reset and core-ready
fan-out from ``u_core_reset_sync`` into the completion banks of port 3
(-96.1 ps), where the repair had estimated -22.7 ps before its incremental
route. The global route took 31 minutes and the detailed route 42.

The ECO stage repaired from the extraction of the route: setup -64.9 ps to
-28.2 ps (estimate), 61 slew nets, 881 hold buffers and 429 input delay
cells, 3,013 cells in all, on 6,095 changed nets. Its detailed route needed
16 iterations, nine of them on guide or stubborn tiles, one of which ran
for 12 minutes on a single thread, and ended with no violation after 69
minutes. The trim swapped 118 cells. The stage took 81 minutes.

The top's whole run (``make build/signoff/edasich_iommu.status``, 3 cores)
was started in the release clone at fc5e331 on eco-top-rel2. It was still in
its DRC check, after 245 windows, when this record was written, and its
levels and record checks had not started. The checks that had ended:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 28 pins over; worst place20544/A 0.5024 ns (at most 0.32)
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.019899 ns (at least 0), u_slice3/cpl_valid to g_completion_1.u_completion_queue.g_bank_1.u_bank.g_entry_2.u_gate.u_icg_south_4/ENA; 47 of 33661 endpoints miss
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row edasich_iommu:ir: remove the row
   PASS  mutants      2 of 2 items passed

IR drop is 0.80% on VDD and 0.81% on VSS (5.6 and 5.7 mV) against the top's
2.0%, fed at the 52 M9 pin shapes of each supply, where the layout of
b06b5f0 dropped 3.66% and 4.94%. Its pending row is removed. Lock, design,
size, structure, equivalence, crossings, placement, the RTL check, bench,
coverage, grid, LVS, macros, parasitics, corners, power, gatesim,
exceptions, clocks, constrained, sdc and routing pass, and the mutants
are 29 of 30 with 18 of 20 in the control draw.

Flat timing (``make flat-timing``) on eco-top-rel2 with eco-slice-rel2 and
eco-context-rel2, each with its sign-off parasitics, meets every latency
(within 9.4 ps at SS and 5.6 ps at FF), the core domain's insertion (585.4 ps
at SS) and skew (85.8 ps at SS, 70.5 ps at FF) and shift mode. In functional
mode it misses setup through ``u_slice2`` (-33.8 ps) and ``u_slice3``
(-29.0 ps) at SS, and hold through ``u_context`` (-0.6 ps at SS, -3.2 ps at
FF) and ``u_slice3`` (-5.8 ps at SS, -1.0 ps at FF). The same check on
top-s11-trial missed setup by 144.5 ps and hold by 24.6 ps. ``make
scan-flush`` passed at every level: 4,692, 15,369 and, with both partitions
linked at the top, 49,823 flops on 25 chains.

The own targets were taken by running ``scripts/check_targets.tcl`` on each
level's scan and ECO databases: 229,332 placed cells over all levels, hold
cells 5.12%, 3.80% and 7.45% of cell area, SLVT 13.9%, 13.6% and 8.6%. A
first attempt through ``make check-targets THREADS=2`` in the release clone
reran the slice's floorplan to global route at two threads, since the
thread count is part of each stage's inputs. It was stopped before the
slice's route wrote anything, and the slice's earlier databases and stamps
were copied back from an untouched copy of the folder. Its route, ECO
stage, GDS and views were not touched.

5. Top at a780227
-----------------

``make four-state`` failed on the RTL of 7e55f01 (``runs/top_arbiter_order.rst``),
and a780227 changed the top's port arbiter. A third clone took a780227 with
copies of this build's partition folders, and ``make -j3
final-edasich_iommu`` synthesized every level again. The partitions'
netlists were identical, so none of their stages repeated, and the top ran
from synthesis:

.. code-block:: text

   stage                 setup at SS   hold at FF   overflow   detailed-route violations
   place (ideal clocks)  -3.8 ps       (not timed)
   clock stage           -35.3 ps      +3.4 ps
   global route          -174.2 ps     -16.2 ps     0
   route                 -100.9 ps     -17.7 ps                0

The global route's worst paths are the core-ready fan-out into the port
queues' ready registers and the reset fan-out into the slice queues, as at
7e55f01, and the route's are the completion crossbar from ``u_slice3``.

Its ECO stage ended with 0 violations in 87 minutes (eco-top-rel3), and the
trim swapped 333, 70 and 1 cells in its three rounds. The flow's reports:

.. code-block:: text

   slow    func  setup WNS    -66.1 ps  TNS    -1714.3 ps  endpoints    117
   slow    func  hold  WNS     -4.3 ps  TNS       -5.1 ps  endpoints      2
   fast    func  hold  WNS     -0.8 ps  TNS       -1.1 ps  endpoints      2
   slow    shift hold  WNS     -8.0 ps  TNS      -18.4 ps  endpoints      4
   fast    shift hold  WNS    -14.2 ps  TNS      -89.1 ps  endpoints     11

The worst path runs from ``u_slice3/cpl_data[80]`` (439 ps after the
slice's clock pin) through twelve cells of the completion queue's pin data
select, at 1,532.6 ps against 1,466.5 ps. 75 pins miss the slew limit at
SS, up to 586.5 ps; the worst hang on repair buffer chains in the south
strip whose nets, 106 um from pin to pin, were routed 197 to 245 um, mostly
on M2 and M3, and on the context partition's ``out_data`` pins that drive
eight slice queue entries over 200 um. This layout had no sign-off run.

6. Left
-------

The top's whole run at a780227, the context partition's next ECO round
(section 4, now the ECO stage's last-violation round of
``runs/eco_fix_trials.rst``), the top on the context partition's new views,
and flat timing, the scan flush and the own targets on that set.
