IOTLB slice: clock tree and first route
=======================================

1. Runs
-------

The slice was built from RTL 0e0ba5f through ``make final-iotlb_slice`` with four threads: the
placement of ``flow/flow.mk``, then the stages of ``flow/backend.mk``. Clock tree, repair and
global route read the slow and fast corners in one session, with clocks propagated and the
port budgets counted from the registers' mean clock arrival. The figures after routing come
from the extracted parasitics of ``flow/route.tcl``.

2. SRAM clock pins
------------------

The tree builder puts the four SRAM clock pins on a macro tree of their own, so they are
taken off the clock net before the tree and joined to the register tree after it. A trial on
the placement at RTL 3a6d047 joined each pin to the net of the nearest leaf buffer. The
nearest leaves were 64 to 77 um from the south pins, so the tag SRAM was clocked last, at
396 ps, with 161 ps of slew at its pin. Its write data then needed 50 ps of hold beyond a
clock 140 ps late, and hold repair stopped at its buffer limit:

.. code-block:: text

   [INFO RSZ-0046] Found 3800 endpoints with hold violations.
       final |       0 |    5311 |            0 |    +4.1% | -35.988 | -4758.528 | u_sweep.sweep_key[58]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 5311 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Each SRAM clock pin now has a buffer of its own beside the pin, with the leaf buffer's cell,
driven from the net above that leaf. The SRAMs are then clocked with their neighbours, and the
long wire is on the stronger net above. The two trials compare as follows, before repair.

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - Latest SRAM pin at SS (ps)
     - Hold WNS at FF (ps)
     - Hold TNS at FF (ns)
   * - On the nearest leaf net
     - 395.8
     - -64.8
     - -22.3
   * - Own buffer from the net above
     - 340.1
     - -31.0
     - -15.1

3. Clock tree
-------------

Latency is read at every register and SRAM clock pin, midway between early and late, as
sign-off reads it. The tree at RTL 0e0ba5f came out as below.

.. list-table::
   :header-rows: 1

   * - Corner
     - Register mean (ps)
     - Earliest pin (ps)
     - Latest pin (ps)
     - Spread (ps)
   * - SS
     - 313.7
     - 301.3
     - 336.8
     - 35.5
   * - FF
     - 188.9
     - 179.1
     - 205.0
     - 25.8

The latest pin at both corners is the SRAM ``u_data_ram1``. The plan expected about 200 ps at
SS. The LVT tree over 4,347 registers and 32 clock gates gives 314 ps, so the top must deliver
the slice's clock 314 ps early, not 200.

4. Timing through the stages
----------------------------

Repair after the tree inserted 4,608 hold buffers and 35 setup buffers, and global route
repair 298 more. Every stage met zero overflow. Slack at each stage is listed below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ns)
     - Hold WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Hold TNS at FF (ns)
   * - Placement, ideal clocks
     - -43.0
     - -1.29
     - not timed
     - not timed
     - not timed
   * - Tree, before repair
     - -55.1
     - -10.49
     - -34.7
     - -30.7
     - -13.63
   * - Tree, after repair
     - -48.3
     - -8.37
     - -27.2
     - -29.1
     - -6.09
   * - Global route
     - -58.5
     - -10.44
     - -25.1
     - -31.0
     - -6.54
   * - Detailed route, extracted
     - -57.6
     - -10.25
     - -18.2
     - -27.2
     - -5.22

5. Global and detailed route
----------------------------

Global route needed its extra iterations and ended with zero overflow. Usage against the
derated resources was M2 33%, M3 58%, M4 16% and M5 35%. The congestion picture
(``reports/groute.png``) shows the load in the compare channel between the north SRAMs and
the middle band, where the SRAM read data meet the way select. The router's first pass left
9,207 violations, mostly end-of-line keep-out and shorts on M2, and converged in about 40
minutes on four threads to one:

.. code-block:: text

   violation type: Short
     srcs: inst:u_ways.u_data_ram1.u_macro net:u_ways.u_data_ram1.read_data\[46\]
     bbox = (60.8480, 153.9360) - (60.8990, 153.9600) on Layer M4

It is a read-data wire touching its own SRAM's M4 pin area and was not repaired here.

6. What is still short
----------------------

Every failing setup path starts at ``in_valid``, which enables the 160 flops of
``u_input.arrival`` from its pin. Against the mean clock reference the port leaves 150 ps
inside the partition, and the 5% clock derates take another 50 ps of it between the
reference register (late) and the capture register (early). Every failing hold path starts at
an input port with a minimum delay of 0 (``walk_rsp_data``, ``inval_data``, ``in_data``),
whose register is clocked up to 30 ps after the reference. Repair cannot add delay there,
since the same ports have no setup slack to give.

The routed clock, read from the extracted parasitics with the SDC's driving cell on the
clock port, is below. The published latency is the registers' mean from the views' SDC,
which has no driving cell, as the top's own buffer drives the pin.

.. list-table::
   :header-rows: 1

   * - Corner
     - Register mean (ps)
     - Spread (ps)
     - Published latency (ps)
   * - SS
     - 290.9
     - 43.5
     - 254.4
   * - TT
     - not read
     - not read
     - 198.5
   * - FF
     - 178.5
     - 29.5
     - 166.4

The largest clock-network slew at SS is 102.5 ps, at the root buffer's input behind the
clock port's driving cell. Register clock-pin slew at the typical corner was not measured
here. The layout was streamed to GDS with the kit's cell layouts. The fakeram cells stay
empty, since the kit ships no layout for them.

7. Sign-off run
---------------

A whole ``signoff run signoff/iotlb_slice.toml`` on this layout, from a checkout at the same
RTL, ended in SIGNOFF FAIL with 21 checks passed. Its slack agrees with the flow's own
extracted figures within 5 ps. The failing checks are listed below.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -52.9 ps (SS), 232 endpoints; output setup -47.1 ps (SS) at ``walk_req_data[19]``;
       hold -27.1 ps (FF), -23.9 ps (TT), -22.5 ps (SS), in both modes
     - section 6
   * - electrical
     - slew 322 ps against 320 ps at FF on 11 pins (``_36537_/B``)
     - not repaired after routing
   * - routing
     - one M4 short at ``u_data_ram1`` pin ``read_data[46]``
     - section 5
   * - structure
     - 20 constant outputs (``pagereq_data``), 120 unread inputs (``inval_data``)
     - not listed under ``[[allow]]``
   * - gatesim
     - 0 of 24; the context partition's assertion at ``context_inval.sv:212`` fires at 1 ns
     - not examined here
   * - mutants
     - 25 of 30 caught, 83.3% against 85%
     - bench
   * - record
     - no row in ``runs/signoff.csv``
     - the run was made without ``--record``

Clocks, crossings, equivalence, LVS, DRC, placement, grid, IR drop and power passed.
