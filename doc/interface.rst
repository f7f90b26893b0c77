.. ============================================================================
.. interface.rst : ports, formats, registers and ordering rules
.. ============================================================================

#########################
Edasich-IOMMU interface
#########################

Edasich-IOMMU translates device requests in two steps. The device context and
the PASID-and-view entry of a request give the domain and the second-stage root
of the selected view, and an IOTLB slice then translates the IOVA page. Four
device ports on the south edge take requests and return completions. Table
fetches and page walks leave on the north edge to two external agents.
Invalidations arrive and page-request descriptors leave on the east edge. An
AHB-Lite register slave sits on the west edge.

Every port except the AHB-Lite slave is synchronous to ``core_clk`` (1.0 GHz).
The AHB-Lite slave is synchronous to ``fabric_clk`` (500 MHz), which is
asynchronous to ``core_clk``. All ports are sampled and driven at the rising
edge of their clock.

==========================
1. Ports
==========================

The top-level ports of ``edasich_iommu`` are listed below. ``K`` stands for
the device port number 0 to 3, and each of the four ports has its own copy of
the five ``devK_*`` signals.

=================== ===== ===== ============ ====== ================================================
Port                Dir   Width Clock        Edge   Meaning
=================== ===== ===== ============ ====== ================================================
``core_clk``        in    1                  south  Core clock, 1.0 GHz (200 MHz in scan shift)
``core_rst_n``      in    1     async        south  Core reset, active low
``fabric_clk``      in    1                  west   Register clock, 500 MHz (200 MHz in scan shift)
``fabric_rst_n``    in    1     async        west   Register reset, active low
``devK_req_valid``  in    1     core_clk     south  Translation request offered
``devK_req_ready``  out   1     core_clk     south  Request accepted when valid is also high
``devK_req_data``   in    96    core_clk     south  Translation request (section 2.1)
``devK_cpl_valid``  out   1     core_clk     south  Completion present, for one cycle, no ready
``devK_cpl_data``   out   80    core_clk     south  Completion (section 2.2)
``fetch_req_valid`` out   1     core_clk     north  Table fetch request offered
``fetch_req_ready`` in    1     core_clk     north  Fetch agent accepts the request
``fetch_req_data``  out   64    core_clk     north  Table fetch request (section 2.3)
``fetch_rsp_valid`` in    1     core_clk     north  Table fetch response offered
``fetch_rsp_ready`` out   1     core_clk     north  Response accepted
``fetch_rsp_data``  in    128   core_clk     north  Table fetch response (section 2.4)
``walk_req_valid``  out   1     core_clk     north  Walk request offered
``walk_req_ready``  in    1     core_clk     north  Page walker accepts the request
``walk_req_data``   out   128   core_clk     north  Walk request (section 2.5)
``walk_rsp_valid``  in    1     core_clk     north  Walk response offered
``walk_rsp_ready``  out   1     core_clk     north  Response accepted
``walk_rsp_data``   in    128   core_clk     north  Walk response (section 2.6)
``inval_valid``     in    1     core_clk     east   Invalidation offered
``inval_ready``     out   1     core_clk     east   Invalidation accepted, previous one finished
``inval_data``      in    128   core_clk     east   Invalidation descriptor (section 2.7)
``pagereq_valid``   out   1     core_clk     east   Page-request descriptor offered
``pagereq_ready``   in    1     core_clk     east   Consumer accepts the descriptor
``pagereq_data``    out   128   core_clk     east   Page-request descriptor (section 2.8)
``hsel``            in    1     fabric_clk   west   AHB-Lite slave select
``haddr``           in    32    fabric_clk   west   Address, bits 11:0 decoded
``htrans``          in    2     fabric_clk   west   Transfer type
``hwrite``          in    1     fabric_clk   west   Write when high
``hsize``           in    3     fabric_clk   west   Transfer size, only word (2) is legal
``hburst``          in    3     fabric_clk   west   Burst type, not decoded
``hprot``           in    4     fabric_clk   west   Protection, not decoded
``hwdata``          in    32    fabric_clk   west   Write data
``hready``          in    1     fabric_clk   west   Previous transfer finished on the bus
``hreadyout``       out   1     fabric_clk   west   Slave ready
``hrdata``          out   32    fabric_clk   west   Read data
``hresp``           out   1     fabric_clk   west   Response, 0 OKAY, 1 ERROR
``scan_en``         in    1     async        south  Scan shift enable, 0 in mode ``func``
``scan_in``         in    25    shift        south  Scan chain inputs (section 8)
``scan_out``        out   25    shift        south  Scan chain outputs (section 8)
=================== ===== ===== ============ ====== ================================================

Device ports are ordered ``dev0`` to ``dev3`` from west to east, and each
port's request and completion pins are placed together.

1.1 Transfers
-------------

A transfer takes place at a rising clock edge at which both valid and ready of
the port are high. The sender holds valid and data stable from the cycle it
raises valid until the transfer, and it may not withdraw an offer. This binds
the block on ``fetch_req``, ``walk_req`` and ``pagereq``, and the outside
agents on ``devK_req``, ``fetch_rsp``, ``walk_rsp`` and ``inval``.

Every ready driven by the block comes from a flop and never depends on the
valid of the same cycle. An agent's ready may depend on the block's valid.
Completions have no ready. ``devK_cpl_valid`` is high for exactly one cycle per
completion, and the device must take it in that cycle.

Every valid and ready that the block drives on a ``core_clk`` port is forced
low as soon as ``core_rst_n`` is asserted, without waiting for a clock edge, so
no transfer completes at an edge if ``core_rst_n`` was low at any time since
the previous edge.

==========================
2. Formats
==========================

Each format is a packed structure of ``edasich_pkg``. Fields are listed from
the most significant bit down. Bits marked reserved are driven as zero by the
block and must be driven as zero by the agents, and the receiver ignores them.

2.1 Translation request
-----------------------

A device sends the 96-bit request below on ``devK_req_data``.

=========== ======= ======================================================
Field       Bits    Meaning
=========== ======= ======================================================
``rid``     95:80   Requester ID
``pasid``   79:60   Process address space ID
``view``    59:57   View selector
``access``  56:55   Access type (section 2.9)
``tag``     54:48   Tag, returned in the completion
``page``    47:0    IOVA page number (4 KiB pages)
=========== ======= ======================================================

2.2 Completion
--------------

The block returns the 80-bit completion below on ``devK_cpl_data`` of the port
that accepted the request.

=========== ======= ======================================================
Field       Bits    Meaning
=========== ======= ======================================================
``rid``     79:64   Requester ID of the request
``tag``     63:57   Tag of the request
``status``  56:54   Result (section 2.9)
``perm``    53:51   Permissions of the translation, bit 0 read, 1 write, 2 execute
``attr``    50:48   Attributes of the translation, passed through from the walker
``ppn``     47:0    Physical page number
=========== ======= ======================================================

The fields ``perm``, ``attr`` and ``ppn`` are meaningful for ``STATUS_OK`` and
``STATUS_PERMISSION``. For the other statuses their value is not defined and
must not be checked.

2.3 Table fetch request
-----------------------

The block sends the 64-bit fetch request below to the table fetch agent.

=========== ======= ======================================================
Field       Bits    Meaning
=========== ======= ======================================================
``kind``    63      ``FETCH_KIND_CONTEXT`` (0) or ``FETCH_KIND_PASID`` (1)
``id``      62:51   Request ID, echoed in the response
``rid``     50:35   Requester ID
``pasid``   34:15   PASID, for kind PASID only
``view``    14:12   View, for kind PASID only
``dir``     11:0    PASID directory of the device context, for kind PASID only
=========== ======= ======================================================

For kind CONTEXT the agent returns the device context of ``rid`` and ignores
``pasid``, ``view`` and ``dir``, which the block sends as zero. For kind PASID it returns the PASID-and-view
entry of (``rid``, ``pasid``, ``view``) found through ``dir``. The ID is opaque
to the agent. It is made of a miss-table entry number in ``id[11:7]``
(``fetch_req_data[62:58]``) and the core-reset epoch in ``id[6:0]``
(``fetch_req_data[57:51]``). No two outstanding fetch requests carry the same
ID.

2.4 Table fetch response
------------------------

The agent answers with the 128-bit response below.

============ ======== =====================================================
Field        Bits     Meaning
============ ======== =====================================================
reserved     127:83   Zero
``kind``     82       Kind of the request, echoed
``id``       81:70    ID of the request, echoed
``present``  69       Entry is present
``fpd``      68       Fault processing disabled, kind CONTEXT only
``dir``      67:56    PASID directory, kind CONTEXT only
``domain``   55:40    Domain of the view, kind PASID only
``root``     39:0     Second-stage root of the view, kind PASID only
============ ======== =====================================================

A CONTEXT response uses ``present``, ``fpd`` and ``dir``. A PASID response
uses ``present``, ``domain`` and ``root``. The block ignores the other fields,
and all fields but ``kind`` and ``id`` when ``present`` is 0.

2.5 Walk request
----------------

The block sends the 128-bit walk request below to the page walker.

============ ======== =====================================================
Field        Bits     Meaning
============ ======== =====================================================
reserved     127:121  Zero
``id``       120:109  Request ID, echoed in the response
``domain``   108:93   Domain
``view``     92:90    View
``root``     89:50    Second-stage root
``page``     49:2     IOVA page number
``access``   1:0      Access of the request that started the walk
============ ======== =====================================================

The ID is opaque to the walker. It is made of the slice number in ``id[11:10]``
(``walk_req_data[120:119]``), the walk-queue slot in ``id[9:7]``
(``walk_req_data[118:116]``) and the core-reset epoch in ``id[6:0]``
(``walk_req_data[115:109]``). No two outstanding walk requests carry the same
ID.

2.6 Walk response
-----------------

The walker answers with the 128-bit response below.

============ ======== =====================================================
Field        Bits     Meaning
============ ======== =====================================================
reserved     127:68   Zero
``id``       67:56    ID of the request, echoed
``status``   55:54    ``WALK_OK`` (0) or ``WALK_NOT_PRESENT`` (1)
``perm``     53:51    Permissions of the leaf, bit 0 read, 1 write, 2 execute
``attr``     50:48    Attributes of the leaf
``ppn``      47:0     Physical page number
============ ======== =====================================================

The walker reports the permissions of the leaf and does not check them against
``access``. Status values 2 and 3 are reserved and must not be sent. For
``WALK_NOT_PRESENT`` the fields ``perm``, ``attr`` and ``ppn`` are ignored.

2.7 Invalidation
----------------

An invalidation is the 128-bit descriptor below.

============ ======== =====================================================
Field        Bits     Meaning
============ ======== =====================================================
reserved     127:106  Zero
``kind``     105:103  Invalidation kind (section 2.9)
``rid``      102:87   Requester ID, kinds CONTEXT and PASID
``pasid``    86:67    PASID, kind PASID
``view``     66:64    View, kinds PASID and PAGE
``domain``   63:48    Domain, kinds DOMAIN and PAGE
``page``     47:0     IOVA page number, kind PAGE
============ ======== =====================================================

2.8 Page-request descriptor
---------------------------

A fault that is reported to the guest leaves as the 128-bit descriptor below.

============ ======== =====================================================
Field        Bits     Meaning
============ ======== =====================================================
reserved     127:117  Zero
``port``     116:115  Device port that accepted the request
``rid``      114:99   Requester ID
``pasid``    98:79    PASID
``view``     78:76    View
``access``   75:74    Access type
``tag``      73:67    Tag
``page``     66:19    IOVA page number
``status``   18:16    ``STATUS_PAGE`` or ``STATUS_PERMISSION``
``domain``   15:0     Domain of the view
============ ======== =====================================================

2.9 Encodings
-------------

The access types, completion statuses and invalidation kinds are encoded as
follows. The fetch kinds and walk statuses are given with their formats above.

======================= ===== ================================================
Name                    Value Meaning
======================= ===== ================================================
``ACCESS_READ``         0     Needs permission R
``ACCESS_WRITE``        1     Needs permission W
``ACCESS_EXECUTE``      2     Needs permission X
``ACCESS_ATOMIC``       3     Needs permissions R and W
``STATUS_OK``           0     Translated
``STATUS_CONTEXT``      1     Device context not present
``STATUS_PASID``        2     PASID-and-view entry not present
``STATUS_PAGE``         3     Page not present
``STATUS_PERMISSION``   4     Page present, access not permitted
``INVAL_GLOBAL``        0     Everything
``INVAL_CONTEXT``       1     Device context of ``rid``
``INVAL_PASID``         2     PASID-and-view entry of (``rid``, ``pasid``, ``view``)
``INVAL_DOMAIN``        3     Translations of ``domain``
``INVAL_PAGE``          4     Translation of (``domain``, ``view``, ``page``)
(kinds 5 to 7)          5..7  Treated as ``INVAL_GLOBAL``
======================= ===== ================================================

Status values 5 to 7 are never returned.

==========================
3. Translation
==========================

3.1 Result
----------

For a request (``rid``, ``pasid``, ``view``, ``access``, ``page``) the block
returns the result that the following walk of the tables would give, where the
tables are those held by the fetch agent and the page walker:

1. The device context of ``rid`` is fetched (kind CONTEXT). If it is not
   present, the status is ``STATUS_CONTEXT``.
2. The PASID-and-view entry of (``rid``, ``pasid``, ``view``) is fetched
   through the context's ``dir`` (kind PASID). If it is not present, the status
   is ``STATUS_PASID``.
3. The page is walked with the entry's ``domain`` and ``root``. If the walk
   returns ``WALK_NOT_PRESENT``, the status is ``STATUS_PAGE``.
4. Otherwise ``perm``, ``attr`` and ``ppn`` of the leaf are returned, with
   ``STATUS_OK`` when the access is permitted and ``STATUS_PERMISSION`` when it
   is not. A read needs R, a write W, an execute X and an atomic both R and W.

Cached entries stand in for these fetches and walks until they are
invalidated. The IOTLB is tagged by domain, view and page and not by root, so
every (``domain``, ``view``) pair must be given one second-stage root. A change
to a table must be followed by the matching invalidation (section 4).

3.2 Faults and page-request descriptors
---------------------------------------

A request that completes with ``STATUS_PAGE`` or ``STATUS_PERMISSION`` also
produces one page-request descriptor when the ``fpd`` bit of its device context
is 0 and ``CTRL.PR_EN`` is 1. Requests completing with ``STATUS_CONTEXT`` or
``STATUS_PASID`` never produce a descriptor, and neither does a request whose
device context has ``fpd`` set. Each request produces its own descriptor, also
when several requests share one walk.

The page-request queue at the top holds eight descriptors, two for each
slice, behind the ``pagereq_*`` output register. Descriptors of one slice
leave in the order that slice produced them, and the output register takes the
slices in rotating order, so descriptors of different slices may leave in any
order. A descriptor that finds its slice's two places taken is dropped and sets
``STATUS.PR_OVERFLOW``, so a stalled consumer never stalls translation. With
``CTRL.PR_EN`` at 0, descriptors are discarded without setting
``PR_OVERFLOW``.

3.3 Index functions
-------------------

The caches are indexed by the three functions below, where ``^`` is bitwise
exclusive OR and ``{}`` is concatenation. They decide which requests share a
bank, a set or a slice, and so which requests can meet in the block.

========================================= =====================================================
Function                                  Definition
========================================= =====================================================
``context_index(rid)``                    ``rid[7:0] ^ rid[15:8]``
``pasid_hash(rid, pasid, view)``          ``key[9:0] ^ key[19:10] ^ key[29:20] ^ {1'b0, key[38:30]}``
                                          with ``key = {rid, pasid, view}`` (39 bits)
``iotlb_hash(page, domain, view)``        ``page[9:0] ^ page[19:10] ^ domain[9:0] ^ {1'b0, domain[15:10], view}``
========================================= =====================================================

They are used as follows.

=========================== ========================================================
Structure                   Index
=========================== ========================================================
Device-context cache        bank ``K`` (the request's port), row ``context_index(rid)``
PASID-and-view cache        bank ``pasid_hash[1:0]``, row ``pasid_hash[9:2]``
IOTLB                       slice ``iotlb_hash[1:0]``, set ``iotlb_hash[9:2]``, four ways
Fault completion            slice ``iotlb_hash(page, 0, view)[1:0]``
=========================== ========================================================

A device context is cached only in the bank of the port whose request fetched
it, so requests of one ``rid`` arriving on two ports fetch it once for each
port. Both context caches hold only present entries, so a request to a context
or PASID that is not present fetches it again.

3.4 Latency and throughput
--------------------------

Latency is counted from the cycle in which ``devK_req_valid`` and
``devK_req_ready`` are both high (cycle 0) to the first cycle in which
``devK_cpl_valid`` is high with that completion. A request that hits both
context caches and the IOTLB, with no other request in the block and no fill,
sweep or invalidation in progress, completes in exactly 13 cycles.

The throughput figures that the testbench measures are listed below.

=========================== =========== ==================================================
Figure                      Requirement Workload
=========================== =========== ==================================================
Hit throughput              >= 3.0      Four ports offering a request every cycle, all hits,
                                        each port's keys spread evenly over the
                                        PASID-and-view banks and the slices (the same
                                        number in each). Accepted requests per cycle in
                                        steady state.
Context miss interval       <= 20       Every request on an uncached context (a new
                                        requester ID and PASID on each), from one port or
                                        from all four offering every cycle, fetch agent
                                        answering in 320 cycles. Mean cycles between fetch
                                        requests of either kind in steady state.
=========================== =========== ==================================================

A request whose device context and PASID entry both miss takes two fetches
and counts as two misses. The miss interval is given for the delivered
miss-table depth of 18 entries. ``MISS_TABLE_DEPTH`` is accepted from 17 to
24, and at depth D the interval is at most 20 x 18 / D cycles.

==========================
4. Invalidation
==========================

The invalidation source offers one descriptor at a time on ``inval_*``. After
an invalidation is accepted, ``inval_ready`` stays low until it has been
applied everywhere, and it rises again in the cycle after the last unit has
finished. An invalidation is complete when ``inval_ready`` is seen high again.

Each kind removes the cached entries listed below. A CONTEXT or PASID
invalidation clears the whole cache row that its key indexes, so another entry
sharing that row may be removed as well and is fetched again when next used.
The IOTLB kinds remove nothing else. In-flight table fetches that match are
dropped when they return, and every page walk in flight when an invalidation of
any kind is applied is completed without filling the IOTLB.

=================== ==========================================================================
Kind                Removes
=================== ==========================================================================
``INVAL_GLOBAL``    Every device context, PASID-and-view entry and IOTLB translation
``INVAL_CONTEXT``   Device context of ``rid`` in every bank, and every fetch of ``rid`` in flight
``INVAL_PASID``     PASID-and-view entry of (``rid``, ``pasid``, ``view``), and its fetch in flight
``INVAL_DOMAIN``    Every IOTLB translation of ``domain``, all views
``INVAL_PAGE``      IOTLB translation of (``domain``, ``view``, ``page``)
=================== ==========================================================================

A CONTEXT or PASID invalidation leaves the IOTLB as it is, so software that
changes a second-stage root must also invalidate its domain.

==========================
5. Registers
==========================

5.1 Register map
----------------

The AHB-Lite slave holds the three 32-bit registers below. Bits not listed read
as 0 and ignore writes.

========= =========== ============ ============== ===============================================
Offset    Name        Access       Reset          Fields
========= =========== ============ ============== ===============================================
0x000     ``ID``      RO           0xED5A0001     Constant
0x004     ``CTRL``    RW           0x000000F1     [0] ``PR_EN``, [7:4] ``PORT_EN[3:0]``
0x008     ``STATUS``  RO, W1C      0x00000000     [0] ``PR_OVERFLOW`` (W1C), [1] ``CORE_READY`` (RO),
                                                  [2] ``CTRL_BUSY`` (RO)
========= =========== ============ ============== ===============================================

The fields have the meanings below.

================= ==========================================================================
Field             Meaning
================= ==========================================================================
``PR_EN``         1 queues page-request descriptors, 0 discards them
``PORT_EN[K]``    1 lets device port K accept requests, 0 holds ``devK_req_ready`` low
``PR_OVERFLOW``   Sticky, set when a descriptor was dropped for a full queue
``CORE_READY``    The core side is out of reset, swept and holds its copy of ``CTRL``
``CTRL_BUSY``     A transfer of ``CTRL`` to the core is in progress or pending
================= ==========================================================================

5.2 Bus behaviour
-----------------

A transfer is sampled at a rising edge of ``fabric_clk`` at which ``hsel``,
``hready`` and ``htrans[1]`` are high (NONSEQ or SEQ). Bits 31:12 of ``haddr``
are ignored, and ``hburst`` and ``hprot`` are not decoded. Legal transfers take
no wait states. ``hreadyout`` is high and ``hresp`` is OKAY in the data phase,
and for a read ``hrdata`` holds the register in the data phase. Outside the
data phase of a read ``hrdata`` is 0. A read that follows a write to the same
register returns the written value.

A transfer with ``hsize`` other than 2, or whose ``haddr[11:0]`` is not
exactly 0x000, 0x004 or 0x008 (an unaligned address included), receives a
two-cycle ERROR response (``hresp`` high with
``hreadyout`` low, then ``hresp`` high with ``hreadyout`` high), and a write
has no effect. A write to ``ID``, or to a read-only bit of ``STATUS``, is
ignored with an OKAY response.

5.3 Effect in the core
----------------------

``CTRL`` is used by the core through a copy that is updated by a handshake
across the clock domains. A write to ``CTRL`` sets ``CTRL_BUSY``, and a write
during a transfer is sent after it, so the core copy always ends at the last
value written. While the core domain is out of reset, ``CTRL_BUSY`` reads 0
again within 32 ``fabric_clk`` cycles of the last write. When a read returns ``CTRL_BUSY`` at 0, the core copy holds the
value read from ``CTRL``, and a port whose ``PORT_EN`` bit is 0 already holds
its ready low. Requests accepted on a port before it was disabled still
complete.

A dropped descriptor sets ``PR_OVERFLOW`` within 16 ``fabric_clk`` cycles. A
write of 1 to ``PR_OVERFLOW`` clears it at the edge that ends its data phase,
and a drop that sets the bit at that edge leaves it set. ``CORE_READY`` is the core readiness (section 6.3) passed
through a two-stage synchronizer, so it follows the core by up to three
``fabric_clk`` cycles.

==========================
6. Resets
==========================

``core_rst_n`` and ``fabric_rst_n`` are asserted asynchronously and released
through a two-stage synchronizer in their own domain. Both clocks run during a
reset. Each reset must be held low at least for the length below, which is
derived in the specification (section 2).

================= ================================ ============================
Reset             Minimum low time                 Clears
================= ================================ ============================
``core_rst_n``    16 ``core_clk`` cycles           Every ``core_clk`` flop, caches by sweep
``fabric_rst_n``  8 ``fabric_clk`` cycles          The registers and the fabric side of the crossings
================= ================================ ============================

6.1 Core reset
--------------

A core reset alone does the following:

* Every ``core_clk`` port stops in the cycle in which ``core_rst_n`` is
  asserted (section 1). Requests accepted before the reset are lost and never
  complete. Descriptors waiting in the page-request queue are lost.
* Fetch and walk responses to requests sent before the reset are accepted and
  dropped. Fetch and walk IDs carry a 7-bit epoch that advances at every core
  reset that follows the previous release by at least 8 ``core_clk`` cycles. A
  reset asserted sooner may share one epoch step with the one before it. Such a
  reset can send no request in between, so no response can be confused.
* After the release, every cache SRAM is swept for 256 cycles, so every cache
  starts empty. An invalidation accepted before the reset needs no repeat.
* The registers keep their values. The core copy of ``CTRL`` returns to
  0x000000F1 and is then loaded from ``CTRL`` by one transfer before the core
  becomes ready, so no request is accepted under the reset value.
  ``STATUS.CORE_READY`` reads 0 until the core is ready again.

6.2 Fabric reset
----------------

A fabric reset alone returns ``ID``, ``CTRL`` and ``STATUS`` to their reset
values. Translation continues throughout. After the release ``CTRL`` is sent
to the core, so the core copy becomes 0x000000F1 (all ports enabled, page
requests enabled). While ``fabric_rst_n`` is low, and in the first two
``fabric_clk`` cycles after it is sampled high, ``hreadyout`` is high,
``hresp`` is OKAY and a transfer is ignored (the read data is not defined). The
first transfer performed is the one sampled at the third rising edge at which
``fabric_rst_n`` is high. ``CORE_READY`` restarts at 0 and follows the core
from the fifth rising edge at which ``fabric_rst_n`` is high. A descriptor dropped during the fabric reset, or
shortly before it while its crossing is in progress, may set ``PR_OVERFLOW``
after the reset.

6.3 Readiness
-------------

The core is ready when every partition has finished its sweep and the core
copy of ``CTRL`` has been loaded after the last core reset. Until then
``devK_req_ready`` and ``inval_ready`` are low. The core is ready within 300
``core_clk`` cycles after the later of the two releases. ``fetch_rsp_ready``
and ``walk_rsp_ready`` are low during a core reset, rise no later than the
core becomes ready, and then stay high until the next core reset. Responses
are always accepted, and one accepted before the core is ready is dropped.

After both resets together the registers and the core start from their reset
values, and readiness follows as above.

==========================
7. External agents
==========================

The block relies on the outside agents for the obligations below.

=================== ===========================================================================
Agent               Obligation
=================== ===========================================================================
Device              Holds a request stable until accepted. Takes every completion in the cycle
                    it is valid. Reuses a tag only after the completion of its previous use
                    (the block does not check).
Table fetch agent   Answers every accepted fetch request exactly once, echoing ``kind`` and
                    ``id``, with ``fetch_rsp_valid`` raised within 2,048 ``core_clk`` cycles of
                    the request's transfer. Answers in any order. A request accepted before a
                    core reset may go unanswered, but if it is answered the bound still holds.
Page walker         Answers every accepted walk request exactly once, echoing ``id``, within
                    2,048 ``core_clk`` cycles, in any order, under the same rule for resets.
Invalidation source Holds a descriptor stable until accepted and offers the next only after
                    ``inval_ready`` has risen again.
Page-request sink   None. It may hold ``pagereq_ready`` low at any time.
=================== ===========================================================================

The 2,048-cycle bound keeps the 7-bit epoch from wrapping onto a live ID,
because 128 core resets at the minimum length take longer.

==========================
8. Scan
==========================

Scan shift uses mode ``shift``, with ``scan_en`` high and both clocks at
200 MHz. In mode ``func`` ``scan_en`` is held low and ``scan_in`` is
ignored. The 25 chains are assigned as follows, and no chain mixes clocks.

================== ==================================================
Bits               Chains
================== ==================================================
``[3:0]``          Top, ``core_clk``
``[4]``            Top, ``fabric_clk``
``[8:5]``          ``u_context``
``[12:9]``         ``u_slice0``
``[16:13]``        ``u_slice1``
``[20:17]``        ``u_slice2``
``[24:21]``        ``u_slice3``
================== ==================================================

In the RTL the chains are not yet stitched and ``scan_out`` is held low.
The chains are stitched in the layout, and the shift simulation runs on the
netlist.

==========================
9. Ordering and outcomes
==========================

The table below gives, for every place where two requests or events can meet
on one address or resource, the outcome that the testbench checks, or states
that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Completions on one port
     - Free order. The tag identifies the completion. At most one completion per
       port per cycle.
   * - Requests on different ports
     - Independent. No order between ports.
   * - Tag reuse
     - A device reuses a tag only after its completion. The block does not
       check this, and completions of a reused tag cannot be told apart.
   * - Two requests to one context while it is fetched
     - They merge onto one fetch. Both complete with the fetched data. No two
       fetch requests of one kind and key (``rid`` for CONTEXT, ``rid``,
       ``pasid`` and ``view`` for PASID) are outstanding at once, unless an
       invalidation was in progress at any time between the acceptance of the
       oldest request that the first one serves and the sending of the second,
       a core reset came between them, or the miss table was full while the
       first was outstanding or while any request now in flight was in flight. The oldest request that found the table
       full is given an entry of its own that takes no merges, and that entry
       stays private until the request completes, so it can fetch a key that is
       already being fetched.
   * - Request to a context whose fetch has returned and whose parked
       requests are replaying
     - It hits the filled line or merges onto the entry. It completes with the
       fetched data and sends no new fetch.
   * - Miss table full
     - The request waits without an entry and is replayed when an entry
       frees, in the order in which the waiting requests found the table full.
       A new request can take a freed entry first. It is never starved: the
       oldest request that has found the table full is given the next entry
       that frees after the entry of the previous such request has freed, and
       it never merges.
   * - Two IOTLB misses to one (``domain``, ``view``, ``page``)
     - They merge onto one walk and complete with its result, each with its
       own permission check. No two walk requests for one (``domain``,
       ``view``, ``page``) are outstanding at once, unless an invalidation was
       in progress at any time between the acceptance of the oldest request
       that the first one serves and the sending of the second, or a core reset
       came between them.
   * - Two fills to one IOTLB set
     - Serialized. A set never holds one tag in two ways.
   * - Fetch responses, walk responses
     - Free order. Matched by ID.
   * - Invalidation against fetch, fill, replay, walk and hit
     - A request accepted after ``inval_ready`` has risen again never uses an
       invalidated entry. A request accepted before may return the old or the
       new result.
   * - Invalidation against a fetch in flight for its key
     - The response is dropped when it arrives, and the waiting requests fetch
       again, so a second fetch with the same key is seen.
   * - Invalidation against a walk in flight
     - The walk's response completes its waiting requests but is not written
       into the IOTLB. A later request to the page walks again.
   * - Two invalidations
     - One at a time. The second is accepted only after the first is complete.
   * - Core reset against any core transfer
     - No transfer in the cycle the reset arrives. Requests inside are lost.
       Fetch and walk responses from before the reset are dropped.
   * - Fabric reset against core traffic
     - Translation continues. The core copy of ``CTRL`` becomes the reset
       value after the release.
   * - Write to ``CTRL`` against the core's use of it
     - Takes effect some cycles later, shown by ``CTRL_BUSY``. Requests already
       accepted on a disabled port complete.
   * - Write of 1 to ``PR_OVERFLOW`` against a dropped descriptor
     - The bit ends set.
   * - Descriptors against a full page-request queue
     - Dropped, ``PR_OVERFLOW`` set. Translation never waits.
