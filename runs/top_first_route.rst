Top level: leaf padding, the first detailed route and sign-off runs
===================================================================

1. Runs
-------

Every level was built again from an empty build folder at RTL d293f55: the
slice on four threads, the context partition on eleven beside it, and the
top on twelve once both partitions had their routed views (flow 40f6ef6 up
to the top's placement, b06b5f0 from the top's clock tree on). A scratch top
on the partitions' placed views, on three threads, served to try the clock
stage ahead of the build.

Both partitions came out of placement, clock tree and routing with the
figures of their earlier build (``runs/routability_placement.rst``): the
slice at -44.6 ps of setup at SS and -24.5 ps of hold at FF after routing,
the context partition at -98.3 ps and -59.6 ps, both with no routing
violation. The slice's whole sign-off run repeated its earlier result item
for item. The top's placement also repeated (42,084 cells, -7.4 ps on ideal
clocks).

2. Diagnosis
------------

The scratch run of the clock stage stopped while it padded early leaves:

.. code-block:: text

   [WARNING STA-0363] pin 'u_invalidation.done_seen_q\\[2\\]$_SDFFE_PP0P_/CLK' not found.
   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR STA-2204] get_property NULL is not an object.

The names are right, but they were handed to ``get_pins`` as one Tcl list,
whose string form escapes the bracket escapes again. A first run with the
same fault had stopped on a tree buffer named after a bracketed clock gate.

The same scratch stage spent over 40 minutes in leaf padding. A stack
trace of the running process showed STA in ``Search::wnsTnsPreamble``:
every clock arrival that the stage reads was preceded by a worst-slack query,
which searches all endpoints of the design again after each buffer.

The earlier build's earliest registers, heads of the slice queues at
449.3 ps at SS, hang on nets shared with clock gates. Padding only treated
nets whose loads are all register clock pins, so those registers stayed
117 ps before the latest.

3. Fix
------

* Load pins are found one name at a time before ``insert_buffer``.
* A clock arrival is brought up to date by an arrival query on its own pin,
  which searches only up to the pin's level. The arrivals read the same as
  before to 0.1 ps on the scratch placement.
* Registers that share a net with clock gates or buffers and are more than
  the 30 ps tolerance early get a buffer of their own, padded like any other
  leaf.

4. Results
----------

The table compares the top's clock tree and slack with the earlier build
(flow 175dda9, ``runs/top_strip_routing.rst``) on the same placement and
the same partition views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow 175dda9
     - Flow b06b5f0
   * - Clock stage, minutes
     - 49 (eight threads)
     - 19 (twelve threads)
   * - Leaves padded, buffers
     - not read
     - 67, 233
   * - Register spread at SS and FF, before repair (ps)
     - 117.4, 100.4
     - 50.2, 56.8
   * - Latest register at SS, before repair (ps)
     - 566.7
     - 566.7
   * - Hold buffers in the clock stage
     - 9,771 (limit)
     - 9,801 (limit)
   * - After the clock stage: setup SS, hold SS, hold FF (ps)
     - -101.1, -82.8, -69.2
     - -101.0, -36.4, -41.6
   * - Global route: setup SS, hold SS, hold FF (ps)
     - -284.6, -125.2, -124.5
     - -106.3, -51.8, -73.0
   * - Global route: register spread SS and FF (ps)
     - 126.6, 113.8
     - 59.2, 72.7
   * - Global route: latest register at SS (ps)
     - 589.4
     - 589.1
   * - Global route overflow
     - 0
     - 0

After the clock stage 1,096 endpoints still missed hold at FF with scan
enable free. About 850 are device-port data inputs at about -16 ps, which
had had the four rounds of port delay that the stage gives; ``walk_rsp_data``
missed by up to 63.7 ps, and 99 scan inputs of registers by up to 41.6 ps,
where a chain passes from one queue to another. The repair had stopped at
its buffer limit.

5. Detailed route and GDS
-------------------------

Detailed routing of the top took about 30 minutes on twelve threads and
ended with no violation. The routed top, with the flow's own extraction,
reads as follows against the global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Routed
   * - Setup at SS (ps)
     - -106.3
     - -137.3
   * - Hold at SS and FF (ps)
     - -51.8, -73.0
     - -45.5, -50.0
   * - Registers at SS (ps)
     - 529.9 to 589.1
     - 478.1 to 598.2
   * - Registers at FF (ps)
     - 328.3 to 401.1
     - 310.6 to 378.9
   * - Clock slew, worst pin (ps)
     - 351.2
     - 206.9
   * - Routing violations
     - not routed
     - 0

The earliest routed register, ``g_slice_queue[2].u_slice_queue.in_count[2]``,
came 51 ps earlier than any register at global route, so the spread at SS
doubled once the wires were extracted. It was not traced in this pass.

6. Sign-off runs
----------------

Each level had a whole ``signoff run`` on this build: the slice and the
context partition on three cores each, the top on six.

.. list-table::
   :header-rows: 1

   * - Level
     - Result
     - Open or failed checks
   * - ``iotlb_slice``
     - OPEN
     - slack (setup -34.2 ps at SS, hold -25.9 ps at FF), electrical (slew
       382 ps on 12 pins); 26 checks pass, drc among them
   * - ``context_partition``
     - OPEN
     - slack (setup -69.4 ps, output setup -75.4 ps at SS, hold -40.4 ps at
       FF), electrical (slew 388 ps on 37 pins), ir (2.47% against 1.0%),
       equiv (8 registers undecided), rtl; 23 checks pass, drc and mutants
       (27 of 30) among them
   * - ``edasich_iommu``
     - FAIL
     - crossings, electrical (slew 588 ps on 359 pins at SS, 8 capacitance
       pins), slack (setup -137.3 ps at SS, hold -50.0 ps at FF), ir (3.66%
       on VDD and 4.94% on VSS against 2.0%), clocks (port skew 65.6 ps
       against 50 ps at SS), routing (a stale pending row only), levels (both
       partitions OPEN), record (the run was made without ``--record``, so
       the run table of sign-off has no row for the top); 22 checks pass,
       drc (331 of 1,653 windows, 99 minutes) and mutants (28 of 30) among
       them

At the top, crossings failed because the raw reset reaches the partitions'
reset pins, which are no flip-flops:

.. code-block:: text

   fail reset/core_rst_n: core_rst_n reaches u_context.core_rst_n, which is no flip-flop,
        core_rst_n reaches u_slice0.core_rst_n, which is no flip-flop, ...

Each partition releases that reset through its own synchronizer, which its
own run checks, so the top's configuration lists those five pins as a
crossing of their own (d0549b7). The crossings check alone then passed; the
whole run was not repeated. The top's IR drop peaks over the context
partition; the map was not read in this pass.

The scan flush of the three routed netlists linked together passed with
49,663 flops on 25 chains (``make scan-flush-edasich_iommu``, 443 s). The
own targets on the final databases (``make check-targets``) gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells
     - Hold buffers, share of cell area
     - SLVT share of cells
   * - ``iotlb_slice``
     - 28,810
     - 5,357, 9.59%
     - 9.8%
   * - ``context_partition``
     - 81,224
     - 12,954, 7.58%
     - 12.7%
   * - ``edasich_iommu``
     - 56,040
     - 12,383, 8.59%
     - 9.4%

Over all levels, each slice counted four times, that is 252,504 placed cells
against about 120,000, which fails.

Flat timing linked the three routed netlists with the sign-off run's
parasitics of each level, each slice copy by its own path (``make
flat-timing``, about eight minutes a case on three threads). Arrivals are
taken midway between early and late, as sign-off takes them; a first run
that took the late arrival against the early one read 200.4 ps of skew at
SS, most of it the 5% derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS, functional
     - FF, functional
   * - Partition latency against published (ps)
     - context 272.3 / 263.4, slices 258.0 / 251.0
     - context 179.5 / 174.2, slices 167.5 / 163.5
   * - Core domain, earliest to latest (ps)
     - 478.1 to 598.2 (skew 120.2)
     - 310.6 to 391.2 (skew 80.6)
   * - Worst setup through partition pins (ps)
     - -124.6 (``u_slice3``)
     - 109.3
   * - Worst hold through partition pins (ps)
     - -35.8 (``u_slice3``)
     - -25.2 (``u_slice2``)

Every partition lands within 25 ps of its published latency at both corners.
With each published latency moved 60 ps later (``make flat-timing-bad``) the
latency items of all five partitions fail, as they must.
The skew at SS and every cross-partition miss fail. In shift mode setup
passes at both corners, and hold through the slices' pins misses by up to
15.8 ps at FF.

7. What is left
---------------

* The top's hold: 303 endpoints at FF, mostly scan inputs where a chain
  passes from one queue to another, and device-port inputs that need more
  than the stage's four rounds of port delay.
* The top's setup on the long wires from ``u_slice3`` to the completion
  queues, and the slew of 359 pins at SS.
* The top's IR drop over the context partition.
* The early register of the routed top, and the port skew that it causes.
