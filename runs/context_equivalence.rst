Context partition: equivalence of the routed netlist
====================================================

1. Open items
-------------

The whole sign-off run of the routed context partition (RTL d293f55, flow 9b39f44, clean
build of 40f6ef6) left two logic checks open. The check ``equiv`` compares the final netlist
with the synthesized one, and ``rtl`` compares it with the RTL.

.. code-block:: text

   error registers: 8 of 15219 registers' next states are undecided: port_copy_155,
         port_copy_333, port_copy_512, port_copy_575, u_output.g_out[0].held[59] and 3 more
   fail outputs: 664 of 827 outputs differ from the RTL: fetch_req_data[35], ... and 659 more
   fail registers: 6442 of 14697 registers' next states differ from the RTL
   fail macros: 584 of 1144 macro inputs differ from the RTL
   note: 43 registers of the RTL have no partner
   note: 660 registers of the final netlist have no partner: g_lane[0].u_lane.lane_credit,
         ..., port_copy_100 and 655 more

The ``rtl`` check ran no random cycles, because its proof had already found differences, and
its logs name no first cycle. Each difference is a single step from a state in which the
paired registers agree. The first output that it lists as different is
``fetch_req_data[35]``, bit 0 of the requester ID in the table fetch request. The bench
passes on both netlists.

2. Output registers merged in synthesis
---------------------------------------

``flow/synth.tcl`` sets ``keep`` on every register that drives an output port, so that it is
not merged with an internal register of the same input. Yosys still merges them:
``opt_merge`` keeps the cell that has the attribute and folds its twin into it. A two-register
case shows it:

.. code-block:: text

   Cell `$driver$stage' is identical to cell `$driver$credit'.
     Redirecting output \Q: \stage = \credit

In the partition, 37 internal registers were folded into 21 output registers. The device
banks' ``stage_valid`` went into the lane credits, and the fetch unit's ``fill_kind`` and both
fill copies of the requester ID went into ``fetch_req_data``:

.. code-block:: text

   BUFx2_ASAP7_75t_L _100630_ (.A(\g_lane[0].u_device_bank.result_valid ), .Y(lane_credit[0]));
   Add context_partition/$auto$insbuf.cc:97:execute$214938: \u_fetch.fill_kind -> \fetch_req_data [63]

The 17 bits of ``fetch_req_data`` among them are the outputs that the ``rtl`` check lists as
different. Because the merged registers are also read inside, ``flow/gplace.tcl`` copies
them to their pins, and the port name moves to the copy. At the end of scan stitching the
dead port buffers of the originals are removed, and with them the last net that tied an
original to its port name. The check's reading of the RTL names these registers by their
ports, so the originals have no partner by name. Its pairing by behaviour then leaves 660
registers of the final netlist without partner, most of them port copies, and whatever they
reach differs. The pending row's explanation is reversed. The check's reading keeps
``lane_credit`` and ``stage_valid`` apart, and synthesis merged them.

The ``rtl`` check was run on the build's own databases and on copies of them, with each step
of ``flow/gplace.tcl`` applied alone. Each run used ``signoff run --only`` on a copy of the
partition's configuration whose ``[files]`` name that netlist. The following table gives the
result for each netlist.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Outputs that differ
     - Registers that differ
     - Final-netlist registers without partner
   * - Synthesized
     - 0
     - 8
     - 0
   * - Scan inserted (``pdn.odb``)
     - 0
     - 8
     - 0
   * - Global placement (``gplace.odb``)
     - 664
     - 6,442
     - 660
   * - Clock tree (``cts.odb``)
     - 665
     - 6,442
     - 660
   * - Scan inserted, port copies only
     - 0
     - 8
     - 0
   * - Scan inserted, stitching only
     - 0
     - 8
     - 0
   * - Scan inserted, copies and stitching
     - 664
     - 6,450
     - 660
   * - Scan inserted, copies and dead cells removed
     - 665
     - 6,450
     - 660
   * - Synthesized with twins kept apart, copies and dead cells removed, no scan
     - 0
     - 8
     - 0

3. Registers that hold one value
--------------------------------

The eight registers left on the synthesized netlist are bits 124 and 125 of each
PASID-and-view bank's ``stage``. They read the crossbar entries' port field, which holds
only the lane number and has no reset. Synthesis replaces those 32 registers by constants,
which is correct for an unreset register. The check starts each unreset register at 0.
The RTL's register therefore changes once, and no constant matches it.

The eight undecided points of ``equiv`` are bit 59 of the four output lane registers
(``u_output.g_out[0-3].held[59]``) and their port copies. Bit 59 is bit 2 of the status,
which this partition never sets, since it sends no status above ``STATUS_PASID``. The
register has no reset, so it keeps its power-up value until the lane's first request. In
the final netlist the copy and the original load the same net:

.. code-block:: text

   OR3x1_ASAP7_75t_R _098157_ (.A(_000833_), .B(net11361), .C(net12613), .Y(_054212_));
   INVx1_ASAP7_75t_R _098158_ (.A(_054212_), .Y(_022284_));
   SDFHx1_ASAP7_75t_L port_copy_155 (..., .D(_022284_), ...);
   SDFHx1_ASAP7_75t_L \u_output.g_out[1].held[59]$_SDFFCE_PP0P_ (..., .D(_022284_), ...);

The check sees the register stay at 0 from reset and can call it constant only if it also
starts at 0, which no reset ensures. Synthesis kept it because the multiplexer in front of
it still had an undefined input when ``opt_dff`` ran, and undefined bits are set to 0 only
after flop mapping. The copies are equal to their originals, and every other copy is proved.

4. Proposed fix
---------------

Synthesis needs two changes, and sign-off needs two entries. The layout is frozen, so they
wait for the next build.

* ``flow/synth.tcl`` gives ``keep`` to both twins of every output register. The twins are
  found after a merge of everything but flip-flops, once on words before generic synthesis
  and again on bits after techmap. The ``fine`` step of ``synth`` is written out for this.
* ``flow/synth.tcl`` runs ``opt_dff -sat`` before ``dfflibmap``. It turns the four status
  bits into constants and also the four ``u_crossbar.granted_last`` bits that cannot be set.
* ``signoff/context_partition.toml`` lists the crossbar port fields under ``[[retimed]]``.
  What they feed then rests on the random runs.
* ``signoff/context_partition.toml`` allows the four status outputs (``out_data[59]``,
  ``[220]``, ``[381]`` and ``[542]``) as constant outputs.

Twins of one output bit are all kept, so the device and PASID fill copies of the requester
ID no longer merge with each other either. This costs 16 flops.

5. Results
----------

The proposed script synthesized the partition, and the gplace copies and dead-cell
removal were applied to the linked netlist without placement. The following table compares
this with the same steps on the build's synthesis.

.. list-table::
   :header-rows: 1

   * - Figure
     - Build synthesis
     - Proposed synthesis
   * - Flops
     - 14,545
     - 14,574
   * - Synthesized area (um2)
     - 17,488.4
     - 17,494.9
   * - Port copies
     - 666
     - 641
   * - ``equiv``
     - 8 of 15,219 undecided (the points of section 1)
     - pass, 15,215 registers proved
   * - ``rtl`` outputs
     - 665 of 827 differ
     - 827 of 827 proved
   * - ``rtl`` registers
     - 6,450 of 14,681 differ
     - 15,335 of 15,345 proved, 10 on random runs
   * - ``rtl`` random runs
     - not run
     - 0 differences in 64 runs of 20,000 cycles

With the twins kept apart and without ``[[retimed]]``, ``rtl`` still failed on the eight
``stage`` bits. The ``structure`` check found the four status outputs constant and accepted
them under the new entry.

6. Not run
----------

The layout was not rebuilt, and both pending rows stand for the routed database. The copies
were made without placement, and the scan chains were not stitched in the emulated netlist.
Its ``structure`` check therefore fails on the unread ``scan_in`` and constant ``scan_out``
ports. The bench, gate simulation and the rest of sign-off were not run on the new
synthesis. The slice was synthesized with the proposed script and kept the same 4,375 flops,
but its checks were not run, and the top was not synthesized.

An original whose port net is also read inside keeps that net when its port moves to the
copy, and the net keeps the port's name. In the emulation of the proposed synthesis this
gave 341 nets with two drivers under one name in the written netlist, and the ``equiv`` and
``rtl`` figures above come from a rerun in which such a net was renamed. The routed netlist
of the build has no such net, but ``flow/gplace.tcl`` should rename it when it moves the
port.
