Fourth release build: the partitions at cfa71d2
===============================================

1. Run
------

``make -j2 final-iotlb_slice final-context_partition`` was started in a clean
clone of cfa71d2 with an empty build folder, the slice on four threads and
the context partition on eight, with the top's synthesis beside them. The
ECO stage ran in its four steps (repair, trim, first and second round). The
clone took 3e751b2 before the context partition's trim and c1a6db0 during
its first round (section 3). The first round's session had read its script
before the change and kept it open, so it ran the script of cfa71d2.

Every stage up to the repair gave the same figures as the second and third
release builds, so the flow repeats exactly at these thread counts:

.. code-block:: text

   level    stage            setup at SS   hold at FF   overflow   DRT    minutes
   slice    clock stage      -10.7 ps      +5.0 ps
   slice    global route     -26.1 ps      -18.6 ps     19                4
   slice    route            -27.6 ps      -12.0 ps                0      47
   slice    ECO repair       -14.3 ps      +3.8 ps                 0      57
   slice    trim             -8.0 ps       +3.8 ps                 0      1
   slice    first round      -7.5 ps       +5.0 ps                 0      27
   slice    second round     -6.8 ps       +4.9 ps                 0      27
   context  clock stage      -53.2 ps      +3.5 ps
   context  global route     -29.8 ps      -18.5 ps     0                 71
   context  route            -36.3 ps      -20.6 ps                0      62
   context  ECO repair       -23.9 ps      -3.2 ps                 0      79
   context  trim             -19.4 ps      -3.2 ps                 0      11

2. Slice
--------

The slice's stage ended with no routing violation and 2 outputs missing
setup at SS (eco-slice-rel4, flow reports):

.. code-block:: text

   slow    func  setup WNS     -6.8 ps  TNS       -7.3 ps  endpoints      2
   slow    func  hold  WNS      4.8 ps  TNS        0.0 ps  endpoints      0
   fast    func  hold  WNS      4.9 ps  TNS        0.0 ps  endpoints      0
   fast    shift hold  WNS      5.1 ps  TNS        0.0 ps  endpoints      0

The misses are ``walk_req_data[60]`` and ``[45]``. The output copy is
clocked from a leaf 16 ps after the register that the output budget counts
from, and its QN drives the next copy's scan input and an ``INVx3`` at the
pin:

.. code-block:: text

   port_copy_275/CLK (SDFHx1_ASAP7_75t_SL)          343.9
   port_copy_275/QN                          85.6   429.5
   port_copy_inverter_275/Y (INVx3)          39.9   477.6
   walk_req_data[60] (out)                    8.3   485.9   required 477.9   slack -8.0

The trim swapped the three clock levels above the late copies together, the
worst setup went to -12.0 ps on other registers below those buffers, and
the guard put all of them back. Neither round acts on an output, so both
left the miss. In the second release build, without the guard, the trim had
closed the same outputs.

3. Changes
----------

- 3e751b2: the trim swaps the clock buffers a level at a time from the
  leaves, and a level that worsens the worst setup slack goes back and ends
  the climb. On a copy of the slice's repaired database the leaves gave
  -1.6 ps, the next level -7.1 ps and went back, and the trim ended at
  -1.3 ps on ``walk_req_data[60]`` alone.
- c1a6db0: a round tries every size of the same function and flavour for the
  driver of an output that misses setup, and keeps the best one that leaves
  the port 10 ps of hold. On that trimmed copy it took ``INVx3`` to ``INVx5``,
  -1.7 ps to +1.8 ps on the extraction before legalization. dda479c keeps a
  size only where the other loads of the driver's input net get no new or
  deeper setup miss. The step with that guard has not run inside a whole
  round.

4. Context partition's first round
----------------------------------

The trim left -19.4 ps on 200 or more endpoints (TNS -801.6 ps) and the
scan input of the earlier builds at -3.2 ps at FF. The first round, on the
script of cfa71d2, removed 4 input port delay cells, delayed the capture
clock of registers on 68 leaf nets, buffered one slew miss, gave 139
endpoints a delay cell and changed 427 nets. Its route ended with no
violation in 55 minutes, and the second round's session read on it
(fix-context-rel4):

.. code-block:: text

   slow  setup WNS     -8.8 ps  TNS      -67.0 ps
   slow  hold  WNS      7.7 ps  TNS        0.0 ps
   fast  setup WNS     54.1 ps  TNS        0.0 ps
   fast  hold  WNS      2.9 ps  TNS        0.0 ps

with no slew, capacitance or fanout miss. The worst endpoints are lane 0's
skid entries ``held[0]`` and ``held[1]`` (-8.8 and -8.6 ps) and outputs
(``fetch_req_data[24]`` -7.4 ps, ``replay_data[64]`` -6.9 ps,
``out_data[284]`` -5.8 ps). The second round, on the script of c1a6db0,
sized ten output drivers (``fetch_req_data[24]`` ``BUFx6f`` to
``BUFx12f``, -7.3 to -6.2 ps on the extraction before its route).

5. Not finished
---------------

The session ended during the context partition's second round. The
slice's ECO steps repeat on the next build, since the trim and the round
changed. No level of this build has had a sign-off run, and the top was
not started.
