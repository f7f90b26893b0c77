Context partition: clock-gate enables after the tree
====================================================

1. Run
------

The first clock tree of the context partition was built on its placement at RTL b57d9ed with
``flow/cts.tcl``: the tree builder's default topology with sink clustering, LVT buffers
(``BUFx24`` root, ``BUFx8`` and ``BUFx12f``), clock wires estimated on M5, and the twelve SRAM
and register-file clock pins hung on the register tree after it. Timing was read with the
slow and fast corners in one session, clocks propagated and the port budgets counted from
the registers' mean arrival.

The tree itself came out as follows, before any repair.

.. list-table::
   :header-rows: 1

   * - Corner
     - Register mean (ps)
     - Earliest pin (ps)
     - Latest pin (ps)
     - Spread (ps)
   * - SS
     - 384.7
     - 340.2
     - 440.6
     - 100.4
   * - FF
     - 232.6
     - 201.0
     - 272.8
     - 71.8

The latest pin is the replay buffer's ``u_low`` read clock. Its clock buffer stands beside the
pin, 66 um from the nearest leaf buffer, and the wire to it adds about 55 ps at SS.

2. Failing clock-gate enables
-----------------------------

Setup at SS was 321 ps short on 6,923 endpoints (TNS -361 ns), against -89 ps at placement
with ideal clocks. The worst endpoints are the enables of the per-entry clock gates:

.. code-block:: text

   Startpoint: g_lane[0].u_lane.input_data[95]$_DFF_P_
   Endpoint: g_lane[0].u_lane.g_skid[1].u_gate.u_icg
             (rising clock gating-check end-point clocked by core_clk)
                   439.45  439.45   clock network delay (propagated)
                          1341.72   data arrival time
                   220.76 1220.76   clock network delay (propagated)
                   -67.55 1123.20   library setup time
                          -218.52   slack (VIOLATED)

Each gate is a sink of the top of the tree, and the tree builder gives the 48 to 125
registers behind it a subtree of three levels and a leaf buffer. The gate is then clocked
110 to 180 ps before the registers that launch its enable. The enable of a lane's skid entry
is decoded from the lane input register through the bank hash, about 900 ps of logic at SS,
and the gate's own setup is 68 ps. No sizing or buffering recovers that.

Setup repair on all failing endpoints had not finished its first pass after ten minutes, and
a pass over a fifth of them after twenty, so both were stopped. The context partition now
repairs its worst endpoint alone (``setup_repair_context_partition`` in ``flow/backend.mk``),
which lets the layout reach GDS while the cause is fixed in the RTL.

3. What would close it
----------------------

The gate enables must leave most of the cycle to the tree. Either each enable comes from a
register (decoded one cycle earlier, as the lane input register already holds the key), or
the gates move behind the registers whose state they hold, with a shorter subtree. A
shallower subtree alone (one buffer level behind a larger gate cell) would return about
70 ps and is not enough.

Hold at SS was also 87 ps short before repair (TNS -90 ns), which follows from the same
spread of 100 ps between gated and free branches. Hold repair after the tree inserted
13,225 buffers and left -78 ps at SS and -65 ps at FF, all on paths from input ports with a
minimum delay of 0.

4. Global route
---------------

Global route met zero overflow (M2 45%, M3 53%, M4 28%, M5 23%, M6 15% of the derated
resources). On its parasitics the tree fell apart at the gated leaf nets of the output
lanes:

.. code-block:: text

     15   58.8   10.2   16.9  243.3 ^ clkbuf_4_13_0_u_output.g_lane[1].g_slot[0].gated_clk/Y (BUFx12f_ASAP7_75t_L)
                849.0  282.1  525.4 ^ u_output.g_lane[1].g_slot[0].held[150]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             -275.8   slack (VIOLATED)

The registers of one output slot stand beside their pins along the 176 um north edge, and
the leaf nets of its gate span most of it. On the M5 wire estimate these nets looked
harmless; routed, one leaf wire took 282 ps and 849 ps of slew. The figures at global route,
before repair, are below.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Register mean (ps)
     - Spread (ps)
   * - SS
     - -1,251.5
     - -284.5
     - 417.2
     - 268.4
   * - FF
     - -478.2
     - -275.8
     - 258.3
     - 267.6

The run was stopped at global route, without detailed routing, since no repair mends a
clock that the leaf wires break. The tree needs a leaf cluster diameter bound for the
gated nets (or the output-slot gates removed, as section 3 asks), and the clock wire
estimate must follow the layers that the router gives the leaf nets.

5. Not run
----------

Detailed route, fill, extraction, GDS and the routed views of the context partition were
not reached. The top's clock feeds therefore have no routed latency for this level.

RTL ba0d1ab, committed while this run was going, loads the late-decided entries through
enable multiplexers in place of clock gates and cuts the partition to 54,571 logic cells.
The next context run starts from it. Its output-slot registers along the north edge still
need the leaf-diameter bound of section 4 if they stay behind clock gates.
