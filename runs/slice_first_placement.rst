First placements of the IOTLB slice
===================================

1. Runs
-------

The slice was taken through ``make place-iotlb_slice`` five times on the committed RTL, with its
functional SDC, at the slow corner with 5% derates and 30 ps of setup uncertainty. Clocks are
ideal, since no tree is built yet.
Failing endpoints are repair_timing's count at its end, except for the 640a6f0 run, which
STA counted on the final database.

.. list-table::
   :header-rows: 1

   * - RTL
     - Core (um)
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - 37f1c89
     - 84.834 x 200.88
     - 53%
     - -142.1
     - -1,775
     - 150
   * - 8ba035a
     - 86.454 x 200.88
     - 53%
     - -104.9
     - -1,871
     - 127
   * - 8ba035a
     - 77.598 x 222.48
     - 53%
     - -142.5
     - -2,115
     - 196
   * - dfe7f3f
     - 77.220 x 222.48
     - 53%
     - -74.7
     - -3,551
     - 177
   * - 640a6f0
     - 77.166 x 222.48
     - 53%
     - -61.3
     - -1,380
     - 152

2. Reset gating of the output valids
------------------------------------

In every run the worst paths end at the valid and credit outputs:

.. code-block:: text

   Startpoint: u_reset_sync.rst_n$_DFF_PN0_
   Endpoint: in_credit (output port clocked by core_clk)
   ...
   -104.9   slack (VIOLATED)

Each output valid is the AND of its register and the synchronized reset, and that reset is
also the synchronous reset of all 4,370 flops. Its buffer tree takes about 220 ps before the
AND, against 150 ps inside the partition. Repair cloned and resized along the tree but cannot
separate the port gates from the rest of the fanout. The third run, on the taller 2:1 outline,
lost another 38 ps here, since the gated outputs stand on both the north and the south edge,
226 um apart. The fix belongs in the RTL: a reset synchronizer for each edge, released with
the first, that drives only that edge's port gates.

The third run also shows ``in_valid`` enabling the 160 flops of ``u_input.arrival`` straight
from its pin (-35 ps). Capturing the request every cycle and qualifying it with a registered
valid removes the enable tree from the pin.

The RTL then gave the port gates a synchronizer of their own, but synthesis merged it with the
main one, since both have the same inputs. The flow now keeps every asynchronous-reset flop,
and the fifth run has the two synchronizers apart. The port gates' synchronizer still serves
pins on both edges, so its worst path (``walk_req_valid``) misses by 61 ps, and the rest of
the failures are the ``walk_req_data`` output register (-33 ps) and the ``in_valid`` enable
(-17 ps).

3. Scan outputs
---------------

The second run also failed at ``scan_out[0]`` to ``scan_out[3]`` by up to 95 ps. Each chain
was a single snake from its scan pins to the far end of the slice, so its last flop sat up to
200 um from ``scan_out``. The chains now climb one half of their strip and come back down the
other, and both ends stay at the pins.

4. Not checked
--------------

Hold, clock tree, routing and DRC were not run. Utilization is 53% rather than 52% because
repair and the port buffers add about a point after the floorplan. The third run also buffered
the scan enable, whose 4,400 pins had been left at 50 ns of slew while the functional mode held
it constant.
