.. ============================================================================
.. integration.rst : notes for chip integration
.. ============================================================================

##############################
Edasich-IOMMU integration
##############################

Edasich-IOMMU is delivered as one hard block, ``edasich_iommu``, placed once
per root complex and so four times per die. It contains five hardened
partitions, which are ``u_context`` (``context_partition``) and ``u_slice0`` to
``u_slice3`` (``iotlb_slice``). The outline, fixed at the RTL freeze and later
made 4.32 um taller for the north strip's wiring, is
564.192 x 289.440 um (aspect 1.95), long side east-west, and the block routes
up to M7 with its power grid on M8 and M9. Ports, formats and registers are specified in the
interface document.

==============================
1. Clocks and resets
==============================

The block has two clocks and two resets, listed below. Both resets are
asserted asynchronously and released through synchronizers inside the block,
and both clocks must run while a reset is asserted.

================= ============== =============================================
Pin               Edge           Requirement
================= ============== =============================================
``core_clk``      south, centre  1.0 GHz, 200 MHz in scan shift
``fabric_clk``    west           500 MHz, asynchronous, 200 MHz in scan shift
``core_rst_n``    south, centre  Low for at least 16 ``core_clk`` cycles
``fabric_rst_n``  west           Low for at least 8 ``fabric_clk`` cycles
================= ============== =============================================

After the later of the two releases the block is ready within 300
``core_clk`` cycles. A core reset alone leaves the registers as they are, and a
fabric reset alone lets translation continue.

==============================
2. Port groups and budgets
==============================

The ports are grouped by edge as listed below. The budget is the share of the
clock period that the block leaves to the logic outside it.

======== ====================================================== ============== ==============
Edge     Ports                                                  Clock          Outside budget
======== ====================================================== ============== ==============
South    ``dev0_*`` to ``dev3_*`` requests and completions      ``core_clk``   650 ps
North    ``fetch_req_*``, ``fetch_rsp_*``                       ``core_clk``   450 ps (45%)
North    ``walk_req_*``, ``walk_rsp_*``                         ``core_clk``   450 ps (45%)
East     ``inval_*``, ``pagereq_*``                             ``core_clk``   500 ps (50%)
West     AHB-Lite slave (``h*``)                                ``fabric_clk`` 1,000 ps (50%)
South    ``scan_en``, ``scan_in[24:0]``, ``scan_out[24:0]``     shift mode     not timed in ``func``
======== ====================================================== ============== ==============

Port delays count from the mean clock arrival at the block's port registers of
each group. The neighbouring logic must therefore clock its own registers at
the same arrival for the budget to hold. The port-register latency of each
group, at the slow and the fast corner, is published in this note from the
clock-tree run, and integration builds the neighbouring clocks to it.

==============================
3. External agents
==============================

The block relies on the agents at its ports for the response times below.

=================== ====================================================================
Agent               Obligation
=================== ====================================================================
Table fetch agent   Answers each fetch request once, echoing ``kind`` and ``id``, within
                    2,048 ``core_clk`` cycles of accepting it, in any order
Page walker         Answers each walk request once, echoing ``id``, within 2,048
                    ``core_clk`` cycles of accepting it, in any order
Device              Takes every completion in the cycle it is valid, because completions
                    have no ready
Page-request sink   None. Descriptors are dropped and counted in a sticky status bit when
                    it stalls.
=================== ====================================================================

The 2,048-cycle bound protects the 7-bit epoch that tells responses from
before a core reset apart from current ones.

==============================
4. Scan
==============================

The block has 25 scan chains on ``scan_in[24:0]`` and ``scan_out[24:0]``, four
per partition and five at the top (four in ``core_clk``, one in
``fabric_clk``). No chain mixes clocks. Shift runs at 200 MHz on both clocks
with ``scan_en`` high, and ``scan_en`` must be held low in functional mode.

================================
5. Partition latency and budgets
================================

Each partition publishes its clock latency, the mean arrival at its
registers and SRAM clock pins counted from its ``core_clk`` pin, on the
extracted layout and without a driving cell on that pin, because the top's
own buffer drives it. The top delivers each partition's clock early by that
figure. The figures below come from the routed layouts of flow 9b39f44
(``runs/routability_placement.rst``), each corner's view written in a
session of its own.

===================== ======== ======= ======= ======= ======================================
Partition             RTL      SS (ps) TT (ps) FF (ps) Source
===================== ======== ======= ======= ======= ======================================
``iotlb_slice``       d293f55  251.0   195.2   163.5   routed views (``make views-iotlb_slice``)
``context_partition`` d293f55  263.4   206.8   174.2   routed views (``make views-context_partition``)
===================== ======== ======= ======= ======= ======================================

The plan assumed about 200 ps in a slice and 280 ps in the context
partition at SS. Both partition trees are LVT, so the top's register tree
must be built to at least the larger figure plus the top's own feed.

Every path between partitions is budgeted as 150 ps inside the launching
partition, 530 ps across the top and 150 ps inside the capturing partition,
counted from the mean clock arrival at each partition's registers. Inside a
partition these are the ``0.82`` ns input and output delays of its
constraints (1,000 ps less 150 ps and the 30 ps setup uncertainty). The
published figures are replaced by those of the routed layouts, and flat
timing then holds every instance within 25 ps of them.
