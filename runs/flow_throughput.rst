Placement after the throughput and reset-gate changes
=====================================================

1. Runs
-------

Three ``make flow`` passes followed the RTL changes of this round, each at the slow corner with
ideal clocks, 30 ps of setup uncertainty, 5% derates and the scan flops in, two jobs of four
threads. The top's figures rest on the partitions' placed abstracts and are estimates.

* Run A, RTL ac83d43: sixteen slice sub-queues, and one output-gate reset synchronizer per pin
  edge in each partition (one for the whole top).
* Run B, RTL 5b56f03: the top only, with one output-gate synchronizer per pin group.
* Run C, RTL 8c6aeef: eight-place PASID-and-view bank queues and four completion credits per
  slice and port, which took the ``workload`` run from 2.83 to 3.06 lookups per cycle.

The figures are below. Cells are those of the synthesized netlist, buffers and ties included.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Cells
     - Utilization
     - WNS (ps)
     - TNS (ns)
     - SLVT
   * - IOTLB slice
     - A
     - 22,041
     - 53%
     - -28.6
     - -0.85
     - 12.9%
   * - IOTLB slice
     - C
     - 22,638
     - 53%
     - -43.0
     - -1.29
     - 11.4%
   * - Context partition
     - A
     - 70,884
     - 51%
     - -83.2
     - -1.13
     - 11.4%
   * - Context partition
     - C
     - 92,209
     - 51%
     - -89.4
     - -3.24
     - 8.7%
   * - Top
     - A
     - 29,492
     - 74%
     - -110.7
     - -0.88
     - 7.5%
   * - Top
     - B
     - 29,492
     - 74%
     - -77.8
     - -1.04
     - 6.9%
   * - Top
     - C
     - 32,586
     - 74%
     - -95.7
     - -1.11
     - 6.6%

2. Output gates behind one synchronizer
---------------------------------------

Before run A, each partition's valid and credit outputs were gated by one synchronizer for the
whole partition, so a gate on the north edge waited for a flop near the south edge (slice 61 ps
and context partition 120 ps short). With one synchronizer per pin edge the slice met its target.
The top's single output synchronizer then placed the page-request gate 314 ps of wire from its
pin:

.. code-block:: text

   Startpoint: u_output_reset_sync.rst_n$_DFF_PN0_
   Endpoint: pagereq_valid (output port clocked by core_clk)
     1   57.2   26.0   38.5  226.3 v place13820/Y (BUFx16f_ASAP7_75t_SL)
     1    8.7   47.5  314.9  541.2 v place13818/Y (BUFx12f_ASAP7_75t_SL)
                            -110.7   slack (VIOLATED)

Run B gave each pin group of the top its own synchronizer, and the worst path moved to the
page-request ready input.

3. What is still short
----------------------

The context partition's north outputs (``out_valid``, ``inval_done``) spread over its whole
176 um edge, and one synchronizer cannot reach every gate within the 150 ps inside the
partition:

.. code-block:: text

   Startpoint: u_north_reset.rst_n$_DFF_PN0_
   Endpoint: out_valid[0] (output port clocked by core_clk)
     2    3.8   19.5   90.1  172.8 v place17114/Y (BUFx6f_ASAP7_75t_SL)
                             -89.4   slack (VIOLATED)

The channels between the top and a partition stay inside the core domain, and both ends are
reset together, so the next change is to drop the asynchronous gate from those channels and keep
it on the top-level ports, which leave the domain. The top's worst path runs from the
``pagereq_ready`` pin (500 ps budget) across the die into the page-request banks, whose pops it
enables directly. A register at that pin with a two-entry skid, or the banks placed at the east
edge, would remove it.

Run C also shows the cost of the throughput fix: the bank queues are written by four lanes, and
eight places took the context partition from 70,884 to 92,209 cells (81,706 without buffers and
ties, against at most 60,000), listed in ``signoff/pending``. Single-writer sub-queues, one per
lane and bank, would remove the write selects as they did at the top.

Clock trees, hold, routing and the power grid's drop were not run.
