Context partition size and clock-gate enables
=============================================

1. Size
-------

The context partition synthesized to 81,972 logic cells (buffers and ties
aside, as the sign-off size check counts them) at RTL 6022a87, against at most
60,000. A synthesis with the hierarchy kept split the cells as below.

.. list-table::
   :header-rows: 1

   * - Module
     - Cells, 6022a87
     - Cells, 834ad65
   * - ``context_crossbar``
     - 35,989
     - 9,997
   * - ``context_miss_table``
     - 14,217
     - 10,121
   * - ``context_output``
     - 13,122
     - 6,961
   * - ``context_lane`` (four)
     - 10,300
     - 5,632
   * - ``context_replay_buffer``
     - 6,194
     - 4,412
   * - ``context_park_queue``
     - 4,051
     - 3,184
   * - the rest
     - 11,150
     - 9,053

Most of the crossbar's cells were the 4:1 write multiplexers of its 32 bank
places, since any lane could write any place, and priority chains where at
most one writer exists. Eight changes (a5985af to 834ad65) write and read
every queue through one-hot AND-OR selects, build each bank queue from one
two-entry sub-queue per lane, and keep the skid and output items in fixed
places with a list of place numbers in age order. Seven of them leave the
ports cycle for cycle as they were (a shadow copy of the previous RTL ran
beside each in the bench with no mismatch). The sub-queues change the
grant rule (specification, section 5.1): the ``workload`` run went from 3.062
to 3.043 lookups per cycle, and the merge-heavy run from 1.555 to 1.620. The
size fell to 42,177 logic cells.

2. Clock-gate enables
---------------------

The first clock tree of the context partition (``context_clock_gates.rst``)
clocked each gate 110 to 180 ps ahead of the registers behind it, and the
gates whose enables are decoded in the same cycle failed by up to 321 ps. On
the placement of 834ad65 with ideal clocks, 151 of the 183 gates had less than
250 ps of slack on their enable:

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - Enable slack, ideal clocks (ps)
   * - Lane skid entries
     - 16
     - 6.8 to 66.5
   * - Miss-table key and copies
     - 51
     - 2.7 to 136.9
   * - Output places and registers
     - 16
     - 32.7 to 174.8
   * - Park queue entries
     - 4
     - 61.2 to 80.8
   * - Replay next pointers
     - 64
     - 16.6 to 80.6
   * - Crossbar sub-queues
     - 32
     - 599.7 to 697.2

RTL ba0d1ab loads all but the crossbar's through enable multiplexers. Its
registers then capture on their own clock, so the enables keep the whole
cycle.

3. Results
----------

Both placements are ``make place-context_partition`` at the slow corner with
ideal clocks, 30 ps of setup uncertainty, 5% derates and the scan flops in.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells (logic)
     - Utilization
     - WNS (ps)
     - TNS (ns)
     - SLVT
   * - 6022a87
     - 92,067 (81,972)
     - 51%
     - -48.5
     - -0.62
     - 10.2%
   * - ba0d1ab
     - 59,354 (54,571)
     - 52%
     - -41.9
     - -2.30
     - 13.6%

The worst paths left at ba0d1ab are output registers away from their pins
(``fetch_req_data``, ``slot_release``). Synthesis merges some output
registers with equal internal ones (``lane_credit`` is the device bank's
``stage_valid``), so the pin flop is not always next to its pin. The clock
tree of ba0d1ab has not been built yet, so the gain on the gate enables is
not yet measured after the tree.
