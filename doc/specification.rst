.. ============================================================================
.. specification.rst : design specification, floorplan and clocking
.. ============================================================================

##############################
Edasich-IOMMU specification
##############################

Edasich-IOMMU is the alternate-view IOMMU translation front end of a server
root complex, built in ASAP7 at 1.0 GHz. Four device ports each offer one
96-bit translation request per cycle. The context partition resolves the
device context and the PASID-and-view entry of a request, which give the domain
and second-stage root of the selected view, and one of four IOTLB slices
translates the IOVA page. Hits return as 80-bit completions on the port that
issued the request. Context misses go to an external table fetch agent,
translation misses to an external page walker, and faults leave as page-request
descriptors. Four copies ship on each processor die.

What is seen at the ports and registers is specified in the interface
document. This document gives the structure, timing, floorplan and clocking
that produce it.

==============================
1. Levels
==============================

The design has three levels. Their names are used by the RTL, the constraints,
the flow and the sign-off configuration, as listed below.

===================== ======================= ========== ============= ==========================================
Level                 Module                  Instances  Planned cells SRAMs
===================== ======================= ========== ============= ==========================================
Top                   ``edasich_iommu``       1          12,000        none
Context partition     ``context_partition``   1          20,000        4 x 256x64, 4 x 256x128, 2 x 64x64
IOTLB slice           ``iotlb_slice``         4          22,000 each   4 x 256x128
Total                                                    120,000       26
===================== ======================= ========== ============= ==========================================

The context partition is ``u_context`` and the slices are ``u_slice0`` to
``u_slice3``. The SRAMs are the kit's ``fakeram_256x64``, ``fakeram_256x128``
and ``fakeregfile_64x64``, each used through its wrapper (``sram_256x64``,
``sram_256x128``, ``regfile_64x64``). The kit's simulation models OR the write
data into the row and the register file's model has the wrong ports, so the
project keeps its own models in ``models/``. The SRAM liberty files are
abstract and typical-only, so every timing figure below that rests on them is
an estimate.

The planned sizes are those of the requirement. The synthesized counts of
every level are kept in the first synthesis record under ``runs/``, and the
planned sizes are corrected from synthesis as listed below (commit ba0d1ab,
buffers and ties included, logic cells alone in parentheses). The context
partition holds the lane, bank and output queues and the whole miss table,
and the top its port, slice, completion and page-request queues.

===================== ================= =====================
Level                 Requirement       Corrected (synthesis)
===================== ================= =====================
Top                   12,000            32,654
Context partition     20,000            59,354 (54,571)
IOTLB slice           22,000 each       22,082 each
Total                 120,000           180,336
===================== ================= =====================

The top's
queues are built as circular banks, each written by one source, with one clock
gate per entry and a read multiplexer (section 7), because shifting queues
with several writes per cycle took the top far over its plan.

==============================
2. Clocks, resets and modes
==============================

2.1 Clocks and modes
--------------------

The clocks and modes are listed below.

============== ============== =========== ==============================================
Name           Port           Period      Use
============== ============== =========== ==============================================
``core_clk``   ``core_clk``   1.0 ns      Every partition and the top except the registers
``fabric_clk`` ``fabric_clk`` 2.0 ns      AHB-Lite registers, asynchronous to ``core_clk``
mode ``func``                             Both clocks at speed, ``scan_en`` held at 0
mode ``shift``                5.0 ns      Both clock ports, ``scan_en`` held at 1
============== ============== =========== ==============================================

Timing is closed at the slow corner (SS, 0.63 V, 100 C) with OCV for setup and
at the slow and fast corners for hold. Setup uncertainty is 30 ps and hold
uncertainty 10 ps.

2.2 Resets
----------

Each domain has its own reset. ``core_rst_n`` and ``fabric_rst_n`` are
asserted asynchronously and released through ``reset_sync`` (two stages) in
their own domain. Each partition takes ``core_rst_n`` from the top's pin on its own
``core_rst_n`` pin and synchronizes it with its own ``reset_sync``, so the
partitions and the top leave reset in the same cycle, or one cycle apart
where a synchronizer resolves late. The assertion reaches every synchronizer
without waiting for a clock edge. A partition's synchronizer is not chained
behind the top's, because a chained synchronizer whose input starts low sees
no falling edge in simulation and keeps its random start value until the
first clock edge, while the assertions of the first cycle already run.

Functional flops use the synchronized reset synchronously, because no ASAP7
scan flop has an asynchronous reset. Only the ``reset_sync`` flops have an
asynchronous reset, and they are kept off the scan chains. Every valid and
ready at the top's pins, and every request and acknowledge of a clock-domain
crossing, is ANDed with the synchronized reset of its domain. This reset is
asserted asynchronously, so no transfer with the outside completes in the
cycle in which a reset arrives. Clock gates drive only storage that needs no
reset value. A gated flop that needs one must have its gate forced open while
the reset is active.

The channels between the top and the partitions are not gated. Both ends
belong to the core domain, and every synchronizer of the domain is asserted
from the same pin without waiting for an edge, so the sending and the
receiving flops are cleared at the same edge, or the receiver one edge later
with anything that it took. Every partition output is a flop with a reset
value of 0, and no port is ready before the reset sweep ends, so a level that
leaves reset a cycle before the other is offered nothing in between.

The gates at the top's pins are driven by four more ``reset_sync`` copies
(``u_south_reset_sync``, ``u_north_reset_sync``, ``u_inval_reset_sync`` and
``u_pagereq_reset_sync``), one for each group of pins and released with
``u_core_reset_sync``. Each drives a few gates instead of every flop, so the
gated outputs neither wait behind the buffer tree of the synchronous reset nor
cross the die, and stay within the port budgets. Synthesis must keep the
copies apart, although they are identical. On a crossing the gate sits on the
sending side of each request and acknowledge.

The registers reach the core through two four-phase request and acknowledge
crossings with their data held stable (``CTRL`` to the core, overflow events to
the registers), and the core readiness level reaches the registers through a
two-stage synchronizer. The core side raises a level that means that it has
taken no ``CTRL`` since its reset, and it is ready only after one ``CTRL``
transfer has completed. The fabric side starts a transfer whenever its crossing
is idle and a send is owed or asked for by that level. A send is owed after a
fabric reset, which sends the reset value, and after every ``CTRL`` write.

The behaviour of each reset at the ports is given in the interface document
(section 6).

2.3 Minimum reset lengths
-------------------------

A reset must be long enough that every flop of its domain sees one reset edge
and that every crossing has returned to idle, with the other domain's
synchronizers holding the idle level, before the reset is released. The
steps are counted below with the worst-case sampling of a two-stage
synchronizer, which is three edges of its own clock (one edge that may just
miss the change, then two stages).

The core reset is derived in ``core_clk`` cycles (1 ns) as follows.

.. list-table::
   :header-rows: 1
   :widths: 85 15

   * - Step
     - Cycles
   * - Assertion reaches every core flop through its reset synchronizer
     - 0
   * - A gate forced open in the low phase passes one reset edge to its flops
     - 2
   * - The fabric synchronizers capture the core's request and acknowledge
       outputs, forced low at assertion (3 ``fabric_clk`` edges)
     - 6
   * - The fabric side drops its own request or acknowledge (1 ``fabric_clk``
       cycle)
     - 2
   * - The core synchronizers capture the idle level (3 ``core_clk`` edges)
     - 3
   * - Needed, with the crossing steps in series and the clock gate step in
       parallel
     - 11
   * - Specified minimum
     - 16

The specified 16 cycles leave 5 cycles of margin. The same length bounds the
epoch (section 2.4).

The fabric reset is derived in ``fabric_clk`` cycles (2 ns) as follows.

.. list-table::
   :header-rows: 1
   :widths: 85 15

   * - Step
     - Cycles
   * - Assertion reaches every fabric flop through the reset synchronizer
     - 0
   * - A gate forced open in the low phase passes one reset edge to its flops
     - 2
   * - The core synchronizers capture the fabric's request and acknowledge
       outputs, forced low at assertion (3 ``core_clk`` edges)
     - 1.5
   * - The core side drops its acknowledge or request (1 ``core_clk`` cycle)
     - 0.5
   * - The fabric synchronizers capture the idle level (3 ``fabric_clk`` edges)
     - 3
   * - Needed, with the crossing steps in series and the clock gate step in
       parallel
     - 5
   * - Specified minimum
     - 8

The specified 8 cycles leave 3 cycles of margin. Both figures assume that each
crossing reacts in the first cycle after its synchronizer output changes. The
partitions' second reset synchronizer adds latency to the release only, not to
the assertion, so it does not lengthen either reset.

2.4 Epoch
---------

Fetch IDs and walk IDs carry a 7-bit epoch. The epoch is a counter without
reset in the context partition and in each slice. It advances once at each
core reset, detected as a cycle in which the partition's synchronized reset is
active and was inactive in the previous cycle. The detecting flop has no
reset either. A fetch or walk response whose epoch differs from the current
one is accepted and dropped. A core reset asserted again one or two cycles
after a release takes no epoch step of its own, because the two-stage
synchronizer lets no partition see its reset inactive before the second edge
after the release.

The epoch could return to the value of a live ID only after 128 core resets.
Each reset holds the synchronized reset active for at least 16 cycles and
needs at least one inactive cycle before the next detection, so 128 resets
take at least 128 x 17 = 2,176 cycles. The fetch agent and the page walker
must answer within 2,048 cycles, so the epoch never wraps onto a live ID.

2.5 Readiness
-------------

After a core reset the eight cache SRAMs of the context partition and the four
SRAMs of each slice are swept for 256 cycles, and each partition raises its
``ready`` flop when its sweep has ended. The replay buffer's register files
are not swept (section 5.7). The partitions' ``ready`` outputs feed the top's
core-ready flop directly. The top is ready when it sees every partition ready
and the core copy of ``CTRL`` has been loaded once since the reset. Until then
no device or invalidation port is ready. The release takes 2 cycles at the top
and 2 more in the partitions, the sweep 256 up to the partition's ``ready``
flop, and the core-ready flop and the port ready flop 2 more, so the ports are
ready about 262 cycles after the release. The ``CTRL`` transfer (about 12
``fabric_clk`` cycles) runs during the sweep. The interface requires readiness
within 300 cycles, which leaves 38 cycles of margin.

==============================
3. Hit pipeline
==============================

A hit passes the 13 registers below. Latency is counted from the cycle in
which a request is accepted at its port (cycle 0) to the first cycle in which
its completion is valid at the port, which is cycle 13. Without contention
every queue is bypassed, and the queue register itself is the stage.

====== ========= =============================================================================
Edge   Level     Register
====== ========= =============================================================================
0      top       Port input queue (3 entries, ready is a flop)
1      context   Lane input register, a flop at the pin. The top's port arbiter is
                 combinational before it.
2      context   Device-context SRAM read, indexed from the lane input register or the
                 lane skid queue
3      context   Device-context tag compare and crossbar into the PASID-and-view bank queue,
                 in one cycle
4      context   PASID-and-view SRAM read, from the bank queue head or bypassed
5      context   PASID-and-view compare and view select, written into a place of the output
                 lane queue, which is the stage register
6      context   Output register holding the slice request. A miss leaves the output lane
                 queue for the park queue instead.
7      top       Slice sub-queue (k, s), written by output lane k only
8      slice     Slice input register, a flop at the pin
9      slice     Tag and data SRAM read, indexed from the input register or the skid queue
10     slice     Tag compare and way select, in the cycle after the SRAM clock edge
11     slice     Completion output register
12     top       Completion pin register of the port, which drives ``devK_cpl_*``. It is
                 loaded from the slice's completion bank, or straight from the slice when
                 that bank is empty.
====== ========= =============================================================================

The pipeline has 13 registers because the requirement allows 13 cycles. A
version with a separate register after the device-context compare and another
for the bank queue after the crossbar needed 14 registers and so 14 cycles.
The device-context compare (valid and a 16-bit requester ID) and the crossbar
select are therefore done in one cycle and written straight into the bank
queue. The cycle holds the SRAM clock-to-output time (218 ps in the abstract
model), a 17-bit compare, a four-way select and the queue write, which is
estimated at about 500 ps against the 970 ps left after uncertainty. Tag
compare and way select in the slice likewise stay in the SRAM read cycle.

Both halves of the hit path cross the top. Edges 6 to 7 and 11 to 12 launch in
a partition and land in a top queue, and edges 7 to 8 launch at the top and
land in a slice. Each of these paths has exactly one cycle and no spare stage,
so they are held to the port budgets of section 11.

==============================
4. Partition channels
==============================

4.1 Credit flow control
-----------------------

Every partition input and output is a flop next to its pin. Every channel
between the top and a partition is valid and data from a sender flop, with a
credit pulse from a receiver flop. The sender keeps a counter that starts at
the receiver's depth D, sends only while the counter is non-zero, and adds one
for each credit pulse. A partition receiver captures the item in a transient
input flop, and in the next cycle the item either moves on or enters a queue
of D entries. A top receiver writes the item straight into its queue. The
receiver pulses one credit for each item that leaves that queue or bypasses
it. Credits never exceed D, every counter resets to D and every queue to
empty.

The credit round trip is 4 cycles: the sender's flop (edge 0), the receiver's
input flop or queue entry (edge 1), the credit flop as the item moves on
(edge 2), and the sender's credit input flop (edge 3), after which the credit
can be spent at edge 4. A channel that must carry one item every cycle
therefore needs D = 4, and D = 2 carries at most one item every other cycle.
The channels and their depths are listed below.

=========================== ================================ ============= ====================================================
Channel                     Sender to receiver               D             Reason for the depth
=========================== ================================ ============= ====================================================
Lane k                      top arbiter k, context skid k    4             One request per cycle per port
Output lane k to slice s    context, top sub-queue (k, s)    2 per (k, s)  A lane spreads 0.75 per cycle over four slices
Slice input s               top sub-queues of s, slice s     4             One request per cycle per slice
Replay                      context, top replay queue p      2 per port    One replay per cycle in total
Completion                  slice s, top bank (p, s)         4 per (s, p)  Six-cycle loop, derived below
Walk request                slice s, top walk queue s        2             Walks are rare, one per miss
Fetch request               context, top fetch queue         2             Fetches are rare, one per miss
Walk response               top to slice by ID               none          Always accepted
Fetch response              top to context                   none          Always accepted
Page request                slice s, top page-request bank s none          Dropped at the top when full
=========================== ================================ ============= ====================================================

The context holds one credit counter per output lane and slice, 16 in all,
and ``slice_credit`` is 16 bits wide, with bit 4k + s pulsed when sub-queue
(k, s) pops. At 3.0 lookups per cycle an output lane carries 0.75 items per
cycle, about 0.19 per slice on average. Two credits carry 0.5 per cycle on one
lane and slice, and a lane whose oldest item waits for a credit can send its
second-oldest item to another slice (section 5.1).

A completion credit is taken when a request or a waiting request issues into
the slice's SRAM read cycle (edge 9). The completion passes the slice's output
register (edge 11) and the top's pin register, which returns the credit from
a flop (edge 12), and the slice counts it through its credit input flop
(edge 13) into the counter (edge 14), so it can be spent again for the issue
at edge 15. The loop is 6 cycles, and D credits carry D / 6 completions per
cycle for one slice and port, against about 0.19 on average at the required
rate. A slice admits requests in order, so a head request whose port has no
credit stops it. Hashed keys send short runs from one slice to one port. With
two credits a third request of one port within six cycles stops the slice, and
the ``workload`` run gave 2.12 lookups per cycle with two credits and 2.54 with
three (commit 0b7efbd). Four credits are used (section 13.2).

Replays to a single port run at one every other cycle, because their channel
has D = 2. A long list of requests parked on one context therefore replays at
half rate. This lengthens the life of a miss-table entry by one cycle for each
parked request beyond the first two, and it is accepted because the miss
interval of section 13 is measured on unmerged misses. Retries of the no-entry
list wait behind the replays of entries (section 5.4). A retry can still go
ahead of an entry's remaining replays once three replays have passed it, and
retries that miss again take park-queue and M2 slots. Each port holds one four-entry bank per slice, so a bank can
never overflow.

4.2 Replay-slot reservations
----------------------------

The top holds a counter of free replay slots, 64 at reset. A new request
leaves its port queue only when it can take one reservation, and the counter
must cover every grant of the cycle (up to four). A replay needs no new
reservation and goes ahead of the port's new requests. The context reports on
``slot_release`` (0 to 4) how many items left its output lanes for the slices
in the cycle, and each returns one reservation. Markers and misses return
none. The top counts ``slot_release`` through a flop of its own, one cycle
late, to keep the partition output out of the counter's adder. The requests
inside the context (lanes, pipelines, park queue, replay buffer and replays
waiting at the top) therefore never exceed 64, and every miss finds a
replay-buffer slot.

When fewer slots are free than ports ask for, the grants go in rotating port
order among the ports that offer a new request, have no replay waiting and
hold a lane credit. The order restarts after the last port granted, so a
refused port comes first within three grants. An order that moved on by one port in every
cycle with a refusal let slots that return in a steady rhythm favour one port.

A reservation is held from the arbiter (edge 1) to the output register
(edge 6), and its return reaches the counter three edges later, about
9 cycles in all, so a full-rate hit stream holds about 4 x 9 = 36
reservations. The merge budget is the remainder, about 28 parked requests at
full rate. A burst of misses merging onto outstanding fetches stops admission
on every port once the parked requests reach it, and admission resumes as the
fetches return. The ``merge`` run reports the throughput under this load.

==============================
5. Context partition
==============================

5.1 Caches and request flow
---------------------------

The two caches hold present entries only. Their rows are laid out as follows,
from the most significant bit down, with the unused low bits at zero.

.. list-table::
   :header-rows: 1
   :widths: 16 16 30 38

   * - Cache
     - SRAM
     - Bank and row
     - Row and hit rule
   * - Device context
     - 256x64, one per lane
     - bank = lane, row ``context_index(rid)``
     - {valid, rid[15:0], fpd, dir[11:0]}, hit when valid and rid equal
   * - PASID and view
     - 256x128, one per bank
     - bank ``pasid_hash[1:0]``, row ``pasid_hash[9:2]``
     - {valid, rid, pasid, view, domain[15:0], root[39:0]}, hit when valid and
       the whole key equal

Each lane has an input register at the pin and a four-entry skid queue, and
it offers the crossbar its two oldest requests. The second-oldest goes first
when its PASID-and-view bank has more room than the bank of the oldest, but
never twice in a row, so the oldest is passed at most once. A request enters
the device-context SRAM only with a place in the bank queue of its target bank.
Each bank queue holds 8 places as four two-entry sub-queues, one for each
lane and written only by it, and the bank keeps its grant order as a list of
lane numbers, so the head is read from the eight entries by one-hot selects.
A lane is granted a bank when its rank among that cycle's requests is below
the bank's free places and its own sub-queue has room. A refused lane keeps
its rank, so a lane behind it can be refused while a place of the bank is
free. A place is held from its grant until its PASID-and-view read, and a
place read in a cycle can be granted again in that cycle, unless that read
waits for the copy port (section 5.4). The lane's choice of its second-oldest
request compares the room of each lane, the smaller of the bank's room and
its own sub-queue's, counted without the read of the cycle. Output lane b
takes the results of PASID-and-view bank b. A request enters the
PASID-and-view SRAM only with a place in its output lane queue (3 entries),
held from that read until the item leaves the lane. No stage
after an SRAM read ever stalls.

Each output lane offers its two oldest items as well. The second leaves first
when the oldest has no credit for its slice, or no park-queue place for a
miss, and the second has one. A marker is sent only when the drain of
section 5.6 has emptied every output lane, so it is always the oldest item and
nothing passes it. Each marker takes one credit from each of its lane's four
slice counters, because the top copies it into that lane's sub-queue of every
slice.

The crossbar into the bank queues, the park queue and the copy port use
rotating priority. One free-running 2-bit counter names the lane or bank that
goes first in each cycle. It counts up, so the lane that goes first advances
by one lane in every cycle, and its phase after reset is not specified. The output lanes need no arbiter for the slices,
because each lane holds its own credits for every slice. Fills, sweep steps and invalidation clears take one SRAM slot in the
bank they write, and the lane or bank queue waits for one cycle. A fill goes
ahead of lookups and clears.

5.2 Lookup outcome
------------------

Each request has one of the outcomes below when its compare result enters the
output lane queue (edge 5). A replay with ``copy_valid`` set uses the kept
copy of its miss-table entry for a lookup that missed in the cache
(section 5.4).

======================================================= =====================================================
Lookup                                                  Outcome
======================================================= =====================================================
Device context unresolved (miss, no copy)               Miss of kind CONTEXT, key rid
Device context resolved, not present (from a copy)      Complete with ``STATUS_CONTEXT``
Device context present, PASID-and-view unresolved       Miss of kind PASID, key (rid, pasid, view), the
                                                        entry records the fpd and dir that the request saw
PASID-and-view resolved, not present (from a copy)      Complete with ``STATUS_PASID``
Both present                                            Slice request with status OK, fpd, domain and root,
                                                        to slice ``iotlb_hash(page, domain, view)[1:0]``
======================================================= =====================================================

A completion with a fault status leaves as a slice request with that status to
slice ``iotlb_hash(page, 0, view)[1:0]``, with fpd, domain and root at zero,
and the slice passes it straight to its completion output.

5.3 Miss table
--------------

Up to four misses per cycle enter the four-entry park queue, and an output
lane holds its miss while the park queue is full. The miss table takes the
head of the park queue in every cycle. It is a CAM of ``MISS_TABLE_DEPTH``
entries (section 13.1) in two stages: M1 compares the miss with every
matchable entry, and M2 decides and updates the table. An entry is matchable
while it waits for its fetch or replays and is neither stale nor private.
CONTEXT entries are keyed by requester ID alone and PASID entries by
requester ID, PASID and view. An entry that M2 creates is forwarded to a miss
in M1 with the same key, because it is not yet in the CAM. A match whose entry
has closed or freed between M1 and M2 is dropped, and the miss goes on as if
it had not matched. M2 handles a miss as follows:

* A match merges the request onto the entry's parked list, or straight onto
  the replay list when the entry is already replaying.
* With no match and a free entry, the lowest free entry is allocated, its
  fetch is queued and the request is parked on it.
* With no match and the table full, the request is parked on the no-entry
  list, in arrival order.

A merge written in the cycle in which the entry's last replay leaves its
output lane counts in that cycle's last-replay decision, so the entry stays
open for the merged request and neither closes nor frees.

Every parked request is written into the replay buffer, which has 64 slots of
128 bits made of two ``fakeregfile_64x64`` with one write and one read per
cycle. A slot holds the request, its port, its entry number and its age place
(section 5.5). The lists are linked through a next pointer per slot, held in
flops, and the free slots form a stack. A request merged in the cycle in which
its list is released goes with the list.

5.4 Fetch response and replay
-----------------------------

Fetch requests leave lowest pending entry first. A request carries the kind,
the ID (entry number and epoch) and the requester ID, and for kind PASID also
the PASID, view and directory. A CONTEXT request sends PASID, view and
directory as zero. A response and a request share one read of the entry keys,
so a request waits one cycle when a response is taken.

A fetch response is always accepted at the pin. It is taken only when its
epoch is current and its entry is waiting for a fetch of the same kind that
has gone out, and a repeat of the response taken in the previous cycle is
dropped. Any other response is dropped. For a stale entry the response is
neither cached nor kept. The entry goes to replaying without a copy, and its
parked requests replay with ``copy_valid`` at 0 and take the normal miss path.
Otherwise a present entry is written into its cache (a CONTEXT fill into the
device-context bank of the port whose request created the entry, a PASID fill
into its bank), and in every case the response is kept in the entry with its
present bit. A PASID entry also keeps the fpd and dir that its miss saw. The
entry's list then joins the replay list, and the replays leave one per cycle
through the replay channel to the arbiter of their own port.

Every replay of an entry carries the entry number, with or without a copy, so
that the entry can count the replay as it leaves its output lane. Its
``copy_valid`` bit means that the copy was usable when the replay was sent. A
replay from the no-entry list carries entry 31, which no entry uses because
the depth is at most 24.

The fill takes its SRAM slot in the cycle after the response is taken, ahead
of lookups and clears. The write reads the entry's stale bit again in that
cycle, because an invalidation can be applied between the response and the
write, and it writes nothing if the entry has become stale. The slot is used
either way. A clear or sweep step waits in every cycle in which a fill holds a
bank.

A replay that no longer finds its line in the cache takes the entry's copy,
so a replay never misses again on data that its own fetch brought, and fills
never wait for one another. No cache line is held for a replay, which is what
keeps ``fetch_rsp_ready`` high. The copy is used only for a lookup that missed
in its cache, and only while the entry is replaying, holds a copy and is not
stale. Both parts of the copy are read beside the PASID-and-view compare
(edge 5) through one read port shared by the four banks, one replay per
cycle, which keeps up because replays leave the replay channel one per cycle.
A bank head with ``copy_valid`` set asks for the port before its SRAM read,
and a head that loses waits in its bank queue. The entry's stale bit is
checked where the copy is read, so a replay queued before its entry became
stale never uses the old copy.

The output lanes report each replay of an entry that leaves them one cycle
later. Every entry, stale or not, frees when its parked list is empty and no
replay of it is still before edge 6. Freeing earlier would let a queued
replay read the entry after it was allocated again.

The replay buffer is read from two lists, each in order. The replay list
takes the parked list of an entry whose response is taken and every request
merged onto an entry that is already replaying. The retry list takes the
no-entry list, which is released after any entry frees and in any cycle in
which a free entry exists, unless a fetch response releases its own entry's
list in that cycle. A free that finds the no-entry list empty or a response
taken keeps its release pending until it is made, and a response defers it
by one cycle because both releases use one link write. A request parked on the
no-entry list in the cycle of a release starts a new no-entry list. A request
merged onto a replaying entry in the cycle of a response goes behind the list
that the response releases.

The replay list is read first, because an entry is held until its replays
pass edge 6, and a released no-entry list can fill most of the buffer. Reads
from the replay list are counted while the retry list is not empty, and after
three such reads the next read takes the retry list. The count restarts when
a retry is read or the retry list empties, so the retry list is never starved.
The replay channel holds one read item, and an item that waits for its port's
replay credit holds both lists. A list of replays for one port can therefore
hold retries for the other ports to one read in four while it lasts.

5.5 Conversion and the full table
---------------------------------

When the last outstanding replay of a CONTEXT entry misses in the
PASID-and-view cache, the entry leaves CAM matching at edge 6 and waits as a
closing entry until that replay's PASID miss reaches the miss table. There the
miss is looked up in the CAM like any other. If a matchable entry holds the
same PASID key, the miss merges onto it and the closing entry frees. If the
closing entry was made stale in the meantime, it frees and the miss takes the
normal path. Otherwise the entry is converted in place into a PASID entry for
that key, takes the fpd and dir that the converting replay saw and sends its
fetch. A replay that is not the last one takes the normal miss path. The CAM
lookup comes first so that no key is held by two matchable entries.

Conversion alone does not keep a request from starving while the table is
full, because a request that merges onto an entry can make another request's
replay not the last one. An age order over the requests that have found the
table full therefore decides who gets a freed entry:

* The age order is a circular queue of 64 places. A request takes the next
  place the first time it finds the table full, unless all 64 places are
  taken, and it leaves when it is sent to a slice, with a translation or a
  fault status. The head place holds the token, and the places of requests
  that have left are skipped at the head, one per cycle.
* While a holder exists, no entry is reserved and no private entry is live,
  the highest free entry is reserved for the holder. No other miss may
  allocate it, and other misses take the lowest free entry. At most one entry
  is reserved.
* The holder's miss never merges. It takes its reserved entry, or the lowest
  free entry when none is reserved, as a private entry. A private entry is out
  of CAM matching, so no other request can make the holder's replay not the
  last one. A conversion by the holder, or of a private entry, gives a private
  entry.
* The reservation ends when the holder takes it, when the holder converts its
  closing entry instead, when the holder leaves, or whenever there is no
  holder. A released entry is free again.

The holder is recognized by its age place, which travels beside the request
instead of in the lane and replay formats. The place is kept in the
replay-buffer slot and in every pipeline item. The top keeps the replays of
one port in order from the replay channel to the lane, so a three-entry FIFO
per lane in the context partition returns to each arriving replay the place
that was sent with it. Three places cover the two replays that the port's
credits allow and one more in the lane input register.

Requests without the token that find the table full again are parked again
without an entry. With conversion and the token, a request finds the table
full a bounded number of times. The bound is three in the message model of
section 14, which holds three requests, and it is much larger at full size
under a sustained overload.

5.6 Invalidation
----------------

An invalidation starts with a one-cycle ``inval_valid`` pulse, and
``inval_data`` stays stable until ``inval_done``. The context partition applies
it in four steps:

1. It stops issuing device-context reads. Requests already in the
   PASID-and-view bank queues keep flowing, and the apply waits until the
   device-context read stage, the bank queues, the PASID-and-view read and
   compare stages, the output lanes, the park queue and both miss-table stages
   are all empty, so that every miss has been entered in the miss table. The wait is bounded, because the
   miss table always takes the head of the park queue.
2. GLOBAL (and kinds 5 to 7) marks every live miss-table entry stale and
   sweeps all eight SRAMs in step, one row per cycle (256 cycles, and one more
   for each cycle in which a fill holds a bank). CONTEXT marks stale every
   live entry of that requester ID, of both kinds, and clears row
   ``context_index(rid)`` in all four device-context banks. PASID marks stale
   the PASID entries of that key and clears the key's row in its bank. A
   cleared row is cleared whatever key it holds. DOMAIN and PAGE change
   nothing in the context partition and only drain and send markers.
3. It sends one marker on each output lane, lanes 0 to 3 in turn
   (section 5.1). Markers are not counted in ``slot_release``.
4. It pulses ``inval_done`` and resumes.

A stale entry is out of CAM matching, its fill is neither cached nor
forwarded, and its parked requests fetch again through a fresh entry. A stale
entry keeps its ID until its response arrives.

The drain in step 1 is needed for two reasons. A request that read its device
context before the apply would otherwise leave its output lane after the
marker with the old fields. A PASID miss waiting in the park queue with the
old fpd and dir would otherwise allocate a fresh entry after the apply, and
those kept fields would be used after ``inval_done``, also by requests
accepted later that merge onto it.

5.7 Reset sweep
---------------

After the partition's reset is released, the sequencer of the GLOBAL sweep
writes the eight cache SRAMs to zero row by row (256 cycles), and ``ready``
rises when the sweep has ended. The replay buffer's register files are not
swept, because its lists and free slots live in flops and no slot is read
before it is written. The epoch steps on the first cycle of each partition
reset (section 2.4).

==============================
6. IOTLB slice
==============================

6.1 SRAMs and formats
---------------------

Each slice holds 1,024 entries, four ways by 256 sets, of 4 KiB translations.
Tag RAM 0 and data RAM 0 hold ways 0 and 1 in the south band, and tag RAM 1
and data RAM 1 hold ways 2 and 3 in the north band. Way w of a row occupies
bits ``64*(w%2)+63`` down to ``64*(w%2)``. The set is
``iotlb_hash(page, domain, view)[9:2]``. The way formats are listed below.

=========== ===================================================== ==============================
Way         Fields, from bit 63 down                              Used bits
=========== ===================================================== ==============================
Tag         {valid, view[2:0], domain[15:0], page[47:10], 6'b0}   58, compared whole
Data        {ppn[47:0], perm[2:0], attr[2:0], 10'b0}              54
=========== ===================================================== ==============================

The tag holds domain and view as well as the page, so that two domains or
views whose pages fold onto one set never hit each other's entries, and a
domain invalidation can find its entries.

6.2 Admission and pipeline
--------------------------

The slice issues one item per cycle into its SRAM read cycle (edge 9), in the
priority order fill, invalidation sweep step, waiting-list drain, input. The
input is taken in order from the input register or the skid queue. A lookup
issues only when it holds a reserved walk entry, a reserved waiting-list
place and a completion credit for its port. A fault passed through from the
context needs only a completion credit. A marker reserves nothing, takes an
issue slot without an SRAM read and returns its input credit. A hit returns
the walk entry and the waiting place (the credit is spent on the
completion), a merge returns the walk entry, and every miss gives its
completion credit back, because each waiting request takes a fresh credit
when it drains. Returns reach the counters one cycle late. A miss therefore
always finds a walk entry and a waiting place, and the pipeline never stalls
after the SRAM read.

Note that with all 8 walk entries or all 16 waiting places in use, the slice
admits no lookup, hits included, until a walk returns. Requests to the other
slices can then wait behind it in the output lanes, so translation on every
port can wait for that walk. The workload runs report how often this happens.

The pipeline is edge 8 (input register), edge 9 (read of all four RAMs at the
set), edge 10 (compare and way select) and edge 11 (completion output
register). A hit completes with {rid, tag, status, perm, attr, ppn}. A read
needs R, a write W, an execute X and an atomic R and W. A failed check gives
``STATUS_PERMISSION`` with perm, attr and ppn still returned, and, when fpd is
0, a page-request descriptor in the same cycle. A request that arrives with a
fault status completes with that status, with perm, attr and ppn at zero, no
lookup and no descriptor.

Fills and sweep steps are read-modify-writes of a set's rows. Only one is in
flight at a time. It reads in its own slot and writes two edges later, and no
other read-modify-write issues in between. A lookup to the same set may not
issue in the cycle after the read-modify-write, and nothing reads the SRAMs
in the write slot, although drains, markers and faults, which read nothing,
may issue there. A fill writes the tag and data rows of its own band only. A
DOMAIN or PAGE step writes a tag row only if it clears a way in it. A GLOBAL
step writes zero into both tag rows without reading them, but still holds a
read-modify-write slot. A step that writes its row holds three cycles (read,
the cycle after it, write), and a DOMAIN step that clears nothing holds two,
since no write follows. While a sweep runs, requests therefore get one SRAM
read slot in three cycles, or one in two beside steps that clear nothing. A
GLOBAL sweep takes at least 3 x 256 = 768 cycles and a DOMAIN sweep at least
2 x 256 = 512, and fills, which go first, lengthen both.

6.3 Misses and walks
--------------------

A miss searches the walk queue (8 entries) by domain, view and page among the
entries that are not marked no-fill, including entries whose walk has
returned and that are filling or draining. The key is compared in the SRAM
read cycle and the match is registered beside the compare result, so a miss
with the same key as the miss one cycle ahead follows it onto the same entry.
A match appends the request to that entry's waiting list (16 places shared by
all entries). A merge onto a list whose last waiter leaves in the same cycle
starts that list afresh and keeps the entry. Otherwise the reserved entry is
allocated and the request appended.

Walk requests leave lowest unsent entry first, one per cycle, with their ID
(slot and epoch, the top adds the slice number), domain, view, page, and the
root and access of the request that allocated the entry. A walk response is
always accepted, and it is dropped when its epoch is old or its slot is not
waiting. Any status other than ``WALK_OK`` is taken as not present. An OK
response to an entry that is not no-fill becomes a fill. The fill writes the
way that already holds the tag if there is one, rewriting it, else the lowest
invalid way, else the way named by the slice's 2-bit round-robin counter,
which advances only when it is used. A tag is therefore never held twice in a
set. A not-present response writes nothing.

In every case the entry then drains. Entries drain one at a time, and each
waiting request issues as a drain with a completion credit of its own port. A
drain whose port has no credit waits, and the input may issue meanwhile. A
drained request completes with the walk's result: OK or PERMISSION after its
own permission check, or ``STATUS_PAGE`` with perm, attr and ppn at zero for a
page that is not present. Each request completing with ``STATUS_PAGE`` or
``STATUS_PERMISSION`` whose fpd is 0 also sends one page-request descriptor.
The entry frees when its last waiting request issues.

6.4 Invalidation
----------------

The slice captures ``inval_valid`` at the pin and latches the kind and the
IOTLB key of the descriptor. It counts the markers as they leave its input.
At the edge at which the fourth marker leaves, every walk entry is marked
no-fill, so it neither merges nor fills. An entry allocated at that edge or at
the next one is marked too, and a fill still waiting for its slot at that edge
is cancelled.
Then GLOBAL (and kinds 5 to 7) clears all 256 sets, DOMAIN reads and rewrites
every set with the ways of that domain cleared, and PAGE rewrites set
``iotlb_hash(page, domain, view)[9:2]`` with the matching way cleared. A slice
does not know its own number, so every slice does the PAGE step. CONTEXT and
PASID do nothing more. ``inval_done`` rises at the edge of the last row write,
or one cycle after the marking for CONTEXT and PASID. Requests keep flowing
between the sweep steps.

The markers order the invalidation against the requests. Every request that
left the context before the markers is ahead of its lane's marker in its slice
sub-queue, so it issues in its slice before the fourth marker. A lookup
allocates its walk two edges after it issues, so the lookup issued in the cycle
just before the fourth marker allocates one edge after the marking, and that
entry is marked as well. Every walk of a request that left the context before
the markers is therefore marked no-fill. A marked walk never refills the IOTLB
after the invalidation, and no later request merges onto it.

6.5 Reset sweep
---------------

After the slice's reset is released, all 256 rows of the four RAMs are
written to zero, one set per cycle, and ``ready`` rises after set 255.

==============================
7. Top
==============================

7.1 Units
---------

The top holds the port queues and arbiters, the crossbars to and from the
slices, the walker and fetch paths, the invalidation control, the
page-request banks and the registers. Every queue is a circular queue written
by one source, with one clock gate per entry and a read multiplexer. Where a
top-level pin needs an output register, that register is a separate flop.
The units are listed below.

========================= =====================================================================
Unit                      Behaviour
========================= =====================================================================
Port input queue k        3 entries, written from the request pins. ``devK_req_ready`` is a
                          flop, high when the queue will have room next cycle, the core copy of
                          ``PORT_EN[k]`` is set and the core is ready.
Port arbiter k            Takes the head of replay queue k (2 entries) first, otherwise the
                          head of port queue k when it is granted a reservation in rotating
                          port order (section 4.2). Both need a lane credit. A new request goes
                          to the context with ``replay``, ``copy_valid`` and ``entry`` at 0.
Slice sub-queue (k, s)    2 entries, written only by context output lane k, first in first
                          out. A marker on lane k is written into sub-queue (k, s) of all four
                          slices. Slice s takes its four sub-queue heads in round-robin order
                          while the top holds an input credit for it, and each pop pulses
                          ``slice_credit[4k+s]`` to the context.
Completion bank (p, s)    4 entries per port and slice, written only by slice s. The port's pin
                          register takes the slices in round-robin order and drives
                          ``devK_cpl_*`` for one cycle. A completion whose bank is empty
                          bypasses it into the pin register, which keeps the hit latency at 13
                          cycles. The credit returns as a completion moves into the pin
                          register. Completions of one slice to one port stay in order.
Walk path                 A 2-entry walk queue per slice and a round-robin arbiter into the
                          ``walk_req`` output register, which writes the slice number into
                          ``id[11:10]``. ``walk_rsp`` passes an input flop and goes to the
                          slice named by ``id[11:10]``.
Fetch path                A 2-entry fetch queue into the ``fetch_req`` output register.
                          ``fetch_rsp`` passes an input flop to the context.
Invalidation control      On a transfer it latches ``inval_data`` and pulses ``inval_valid``
                          to the context and every slice. ``inval_ready`` stays low until all
                          five ``inval_done`` pulses have been seen and rises in the cycle
                          after the cycle in which the last one is seen.
Page-request bank s       2 entries per slice, written only by slice s, behind the
                          ``pagereq_*`` pin register, which takes the banks in round-robin
                          order. A descriptor that finds its bank full is dropped, and the
                          drops of one cycle give one overflow event. With ``PR_EN`` at 0
                          descriptors are discarded without an event. A bank's room is taken
                          from its state at the start of the cycle, so a place freed by a pop
                          is used from the next cycle on.
Registers                 AHB-Lite slave on ``fabric_clk`` (section 7.2).
========================= =====================================================================

``fetch_req_ready``, ``walk_req_ready`` and ``pagereq_ready`` drive the load
enable of the output register next to their pin directly, so each of these
channels runs at full rate. The path from the pin to that enable lies inside
the north and east budgets of section 11, and no ready reaches a queue's
write enable. ``fetch_rsp_ready`` and ``walk_rsp_ready`` are the core-ready
flop ANDed with the reset, so responses are never held and a fill can never
block the fetch port.

The reserved bits of every input format are dropped at the top's inputs and
are not held in its queues, and every output format drives them as zero.
Clock gates (``clock_gate``, with ``scan_en`` as test enable) drive the top's
queue entries, the completion and page-request pin data, the walk and fetch
output and response data, the held invalidation descriptor and the context
partition's bank sub-queues. None drives storage that needs a reset value.
The tree clocks a gate 110 to 180 ps ahead of the registers behind it, so
storage whose write is decided late in the cycle loads through an enable
multiplexer instead: the context partition's lane skid entries, output lane
places and registers, park queue entries, miss-table keys and copies and the
replay buffer's next pointers.

7.2 Registers and crossings
---------------------------

The AHB-Lite slave registers its read data at the end of the address phase,
from the values that the registers will hold, so a read right after a write
returns the written value. ``hrdata`` is 0 outside the data phase of a read.
``hreadyout`` is forced high and ``hresp`` low while the fabric reset is
active. A transfer with a size other than word, or whose address bits 11:0
are not exactly 0x000, 0x004 or 0x008, gets the ERROR response, so an
unaligned address does too. Upper address bits are ignored, and writes to
``ID`` are ignored.

``CTRL_BUSY`` reads 1 while a ``CTRL`` send is owed, while a ``CTRL`` write is
in its data phase, while the request or the synchronized acknowledge of the
crossing is up, and while the core asks for ``CTRL`` after its reset. After
the last write it falls within about 14 ``fabric_clk`` cycles (derived: 3 for
the write and the send, 2 for the core to see the request and acknowledge,
3 to synchronize the acknowledge, 1 to drop the request, 2 for the core to
drop its acknowledge and 3 to synchronize that), against the 32 cycles of the
interface.

Overflow events that arrive while an overflow crossing is in progress are
merged into one more crossing, because ``PR_OVERFLOW`` is sticky. An event
during a core reset is lost. An event during a fabric reset, or shortly
before it, may set ``PR_OVERFLOW`` after the release.

==============================
8. Test
==============================

Each partition has four scan chains, and the top has four in ``core_clk`` and
one in ``fabric_clk``, 25 chains in all. Every chain reaches the top's scan pins
unchanged, and no chain mixes clocks. The chain numbering is given in the
interface document (section 8). Clock gates are ICG cells whose test enable is
``scan_en``, and the ``reset_sync`` flops are not scanned.

In the RTL the partition scan ports are connected to their top-level bits and
every ``scan_out`` is tied low. The chains are stitched by the scan step of
the flow, and a shift simulation through every chain runs on the netlist.
The first stage of every ``sync_2ff`` stays a plain flop, off the chains, so
that no chain can end on a synchronizer's first stage.

The four-state simulation starts every flop unknown except the epoch
registers and their reset-edge flops (section 2.4), which no reset clears by
design. These take arbitrary start values, as silicon does, and no control
output at the top may then be unknown after both resets.

The mutants that the testbench does not catch are listed below, each with the
reason that no port can show it. They were read from the RTL, not proved.

================================================ =========================================================
Mutant                                           Reason it is not seen at the ports
================================================ =========================================================
``slice_credits``: ``returned - 1`` bit 2 at 0   At a credit use the bit is 1 only when the returned count
                                                 is 0 or above 4. A credit is used only while the count is
                                                 above 0. Every credit taken comes back once, from the top
                                                 as its completion enters the pin register or from the
                                                 compare when the lookup misses, so the count and the
                                                 credits in flight add up to 4. Only a credit that the top
                                                 does not owe, which section 4.1 excludes, could show it.
``slice_wait_pool``: place 0 never freed         The lowest-free search falls back to place 0 when no
                                                 other is free, and the place counter admits at most 16
                                                 waiters, so place 0 becomes the last place used. Lists,
                                                 order and contents are unchanged.
``context_pasid_bank``: bank 1 rows all valid    Fills write valid rows and a cleared row is all zero. A
                                                 zero row matches only requester 0, PASID 0, view 0, which
                                                 hashes to bank 0.
``context_fetch``: repeat guard of a response    It matters only for a second response to one entry in the
                                                 next cycle, which the fetch agent must never send.
``slice_issue``: slot register always loads      An idle slot is never used, since the ways and the walk
                                                 queue act on it only through its valid bits.
``context_copy_port``: holder bit 2 at 1         Bank 2 reads the holder only for a replay that holds a
                                                 copy in its stage, and that stage is loaded only with the
                                                 copy grant of bank 2, in the same edge that sets the bit.
``context_miss_table``: ``closing_stale`` at 0   A closing entry cannot be stale at M2. Its last replay's
                                                 miss is counted by the drain in every stage from the
                                                 output lane to M2, and an invalidation marks entries only
                                                 after a drained cycle.
``context_miss_table``: reserve ignores          It acts only when the holder leaves with no reservation
``holder_done``                                  while an entry is free, and then reserves that entry for
                                                 one cycle. A miss that finds no other entry parks and
                                                 replays later, so only the timing of a fetch changes,
                                                 which the specification leaves free. This one is not
                                                 equivalent and is still counted as a survivor.
================================================ =========================================================

==============================
9. Floorplan
==============================

9.1 Top
-------

The top is a 2:1 rectangle of about 520 x 260 um, long side east-west, fixed
at RTL freeze from the trial synthesis. The five partitions stand in one row
across the middle, each about 200 um tall, from west to east ``u_slice0``,
``u_slice1``, ``u_context``, ``u_slice2``, ``u_slice3``, with plain channels
of at most 12 um between them. The row takes 4 x 86 + 118 + 4 x 12 = 510 um,
which leaves 5 um at the west and east edges. A strip of about 30 um runs
along the north and the south edges, so 30 + 200 + 30 = 260 um. In the frozen
outline the north strip is 34.56 um and the south strip 30.24 um tall, because
the north strip's wires overflowed global routing at 30 um (section 9.6).

Requests flow from the south edge up through the context partition, along the
north strip to the slices, and down through the slices to the completion
banks on the south edge. The two strips hold the top's logic as follows.

=============== ========================================================================
Strip           Contents
=============== ========================================================================
North           Slice sub-queues and the round-robin pick into each slice, the walk
                queues and walker arbiter, and the fetch queue, all above the context
                partition, so that
                each slice's single request lane runs out from the centre. The
                invalidation input register and control sit at the east end, and the
                broadcast runs west along the strip.
South           Port queues and arbiters under the context partition, completion banks
                and pin registers near the completion pins, core reset synchronizers and core
                control at the centre. Registers and crossings at the west end,
                page-request banks at the east end. Page-request descriptors from the
                slices run along it.
=============== ========================================================================

Over the context partition the top has no horizontal layer below M8, so every
east-west top signal passes the context partition through one of the strips.

9.2 Pins
--------

The top-level pins are placed by edge as follows.

====== ======================================================================= =======
Edge   Pins                                                                    Count
====== ======================================================================= =======
South  ``core_clk`` and ``core_rst_n`` at the centre. The completion pins of
       ``dev0`` to ``dev3`` together east of them, west to east, the request
       pins of ``dev0`` and ``dev1`` west of the centre and those of ``dev2``
       and ``dev3`` east of the completion pins. The scan pins further west.   769
North  ``fetch_req_*``, ``fetch_rsp_*``, ``walk_req_*``, ``walk_rsp_*`` above
       the context partition                                                   456
East   ``inval_*`` level with the north strip, ``pagereq_*`` level with the
       south strip                                                             260
West   AHB-Lite, ``fabric_clk`` and ``fabric_rst_n``, level with the south
       strip                                                                   115
====== ======================================================================= =======

The device pins take M5 at a 0.144 um pitch (every third track). Every port's
pin registers collect from all four slices, so the 320 completion pins sit
together in 100 um east of the clock pin, near the middle of the slices'
completion pins, and the farthest slice is about 260 um from every completion
pin register. In 50 um they crowded the horizontal layers at the block's east
end, where global routing left 486 overflows. With each
port's pins together, the port 0 completion banks had been placed under
``u_slice0`` and ``u_slice1``, 450 um from ``u_slice3``, and those paths missed
setup by 137 ps at SS (``runs/top_completion_floorplan.rst``). The request pins
take 36 um for each port.

Each channel between partitions holds three bands of rows, 4.32 um tall, at a
quarter, half and three quarters of the row's height, with a tap at each end
of every row, for the repeaters of wires that cross the partition row there.
A clock feed that crosses the row has a buffer on each band and just above
and below the row, so that no leg is longer than about 55 um.

9.3 IOTLB slice
---------------

Each slice is about 86 x 200 um. Its SRAMs form two bands, ways 0 and 1 in the
south and ways 2 and 3 in the north. In each band the tag SRAM (16.72 x 84 um)
is flush with the west edge with its pins facing east, and the data SRAM is
flush with the east edge with its pins facing west, so the compare and way
select sit in the 86 - 2 x 16.72 = 52.6 um channel between them. The two bands
take 168 um of the 200 um height. The input, walker and invalidation pins are
on the north edge, and the completion and page-request pins and the clock pin
on the south edge.

9.4 Context partition
---------------------

The context partition is about 118 x 200 um. The four device-context SRAMs
(``fakeram_256x64``, 16.72 x 42 um) form the south band and the four
PASID-and-view SRAMs (``fakeram_256x128``, 16.72 x 84 um) the north band,
each band as two pins-facing pairs. The crossbar, the miss table and the two
replay-buffer register files (``fakeregfile_64x64``, 8.36 x 28 um) sit in the
middle band, which is 200 - 42 - 84 = 74 um tall. Request lanes and replays
enter and leave on the south edge, and slice requests, fetches and the
invalidation broadcast on the north edge.

9.5 Utilization
---------------

Utilization is taken as standard-cell area over the partition area left after
the SRAMs. The average placed ASAP7 cell is assumed to be 0.15 um². This
assumes that about one cell in five is a scan flop of about 0.36 um² (1.35 x
0.27 um) and that the other cells average about 0.1 um². The planned cell
counts then give the figures below.

=================================== =============== ===============
Figure                              Slice           Context
=================================== =============== ===============
Outline                             86 x 200 um     118 x 200 um
Outline area                        17,200 um²      23,600 um²
SRAM area                           5,618 um²       8,895 um²
Area for cells                      11,582 um²      14,705 um²
Planned cells                       22,000          20,000
Cell area at 0.15 um²               3,300 um²       3,000 um²
Utilization in the outline          28%             20%
Target                              52%             50%
Average cell that meets the target  0.27 um²        0.37 um²
Width that meets the target         60 um           75 um
=================================== =============== ===============

The SRAM area is 4 x 16.72 x 84 um for a slice, and 4 x 16.72 x 84 + 4 x 16.72
x 42 + 2 x 8.36 x 28 um for the context partition. The width that meets the
target is (SRAM area + cell area / target) / 200 um.

At the assumed cell size both outlines are larger than the targets need. The
outlines are fixed at RTL freeze from the trial synthesis by the formula
above, so the slices can be expected to narrow to about 60 um. The context
partition cannot narrow below about 90 um, because each band holds four
SRAMs (67 um) and two pin channels. If the partitions narrow, the top outline,
which must stay 2:1, and the strip wiring of section 9.6 are derived again.

9.6 Strip wiring
----------------

The wires that cross each strip at the context partition's west and east edges
are counted below. Only the used bits of each format are counted, because
reserved bits are constant and are not routed. The walk response and the
invalidation are single buses that branch to their slices after the cut.

=============================================== ============ ============ ============ ============
Signal group                                    North, west  North, east  South, west  South, east
=============================================== ============ ============ ============ ============
Slice input lanes, 2 x (1 + 159 + 1)            322          322
Walk requests, 2 x (1 + 119 + 1)                242          242
Walk response bus, 66 + 2 valids                68           68
Invalidation bus 107, done pulses               109          110
Completions, 2 x (1 + 82 + 4 credits)                                     174          174
Descriptors of slices 0 and 1, 2 x (1 + 117)                                              236          236
Register crossings, ``PR_EN``, overflow                                   11           2
Slice resets, ready, ``scan_en``                                          5            5
Total                                           741          742          426          417
=============================================== ============ ============ ============ ============

A 30 um strip offers 30 / 0.048 = 625 horizontal M4 tracks and 30 / 0.064 =
468 horizontal M6 tracks, 1,093 in all, at the pitches of the technology LEF.
The north strip cut uses 742 / 1,093 = 68% of them, or 90% of the 820 tracks
left after the 25% capacity reduction of global routing. The south strip cut
uses 39%. The north strip is therefore the tightest routing resource of the
top, and the top's global route must show it without overflow.

The placed top showed more than the cut. Above the context partition every
context output lane fans out to the sub-queues of all four slices, and 910
nets of the north strip alone cross its middle, against 755 at its west edge.
Global routing with two 30 um strips did not converge there. The north strip
was therefore raised to 34.56 um (720 M4 and 540 M6 tracks), and the die grew
by 4.32 um to 564.192 x 289.440 um (aspect 1.95). A trial that kept the die
and cut the south strip to 25.92 um instead spread the completion banks along
the thinner strip, and the worst placed path from a slice to a completion bank
went from -210 to -692 ps. The top also reserves only 10% of M4 and
M6 at global routing, against 25% on the other layers, because these layers
carry the strips' long straight wires and few pin connections.

9.7 Routing layers
------------------

Each level routes on the layers below, and M8 and M9 carry only power.

=================== ============== ============================================================
Level               Signal layers  Power
=================== ============== ============================================================
IOTLB slice         M1 to M5       M1 and M2 rails, M5 and M6 straps, power pins on M6
Context partition   M1 to M6       As the slice, with M7 straps and power pins on M7
Top                 M1 to M7       M8 and M9 mesh over the die, M7 straps over the slices to
                                   their M6 pins, stock grid in the top's own cell areas
=================== ============== ============================================================

Partition signal pins are on M5 on their north and south edges. Over a slice
the top can still route east-west on M6 between the slice's straps.

==============================
10. Clock distribution
==============================

``core_clk`` enters at the south centre. The top's tree runs along the south
strip with a branch to the north strip, and it drives each partition's clock
pin at the centre of the partition's south edge. Each partition has its own
tree with a latency published at the slow and fast corners. The top delivers
each partition's clock early by that latency, so that every flop and SRAM clock
pin lands near 450 ps at the slow corner. The SRAM clock pins hang on the
register tree and have no macro tree of their own.

The planned latencies are listed below. The fast-corner figures assume trees
about 1.9 times faster and are published from the clock-tree run.

============ ================= =================== ================= ===================
Tree         Slow, partition   Slow, top delivery  Fast, partition   Fast, top delivery
============ ================= =================== ================= ===================
Slice        200 ps            250 ps              about 105 ps      about 130 ps
Context      280 ps            170 ps              about 147 ps      about 90 ps
Top flops                      450 ps                                about 237 ps
============ ================= =================== ================= ===================

The limits are 600 ps of insertion delay to any flop or SRAM clock pin and
100 ps of skew across the whole core domain, partitions included. In flat
timing with extracted parasitics every instance must land within 25 ps of its
published latency at both corners, and cross-partition hold must be clean at
both corners. ``fabric_clk`` enters on the west edge and drives only the
register area at the west end of the south strip.

At the top a BUFx16f at the clock port drives one chain of BUFx12f buffers
for each tap and for each partition, every chain starting at the port. Each
strip is cut into 70 um spans, and a tap buffer at the centre of a span takes
the clock gates and registers of that span. Ahead of that, a clock gate
whose registers lie in more than one span is split into one gate per span,
the copies sharing its enables, and each gate is placed at the middle of its
own registers. The tree builder builds trees only below the taps and below the
clock gates, which are ICGx4 cells at the top. A chain places a buffer every 60 um along the south strip and up to its
tap or pin. Where it crosses a partition it is one wire from a buffer just
below the partition's south edge. Each tap is padded until its registers'
mean arrival reaches that of the latest tap. A leaf of a tap's tree whose
registers are more than 30 ps early against the mean of the top's registers
then gets buffers ahead of its driver, because the tree builder balances
registers on a tap against those behind its gates only coarsely. Registers
that share a net with clock gates or buffers get a buffer of their own
first, so that the rest of the net keeps its delay. Each
partition clock pin is then
padded until the pin's arrival plus the partition's published latency meets
the mean arrival of the top's registers at the slow corner.

==============================
11. Port budgets
==============================

Port delays are counted from the mean clock arrival at the port registers of
their interface, and the constraints use that reference. The latency of the
port flops at each corner is published in the integration notes as a
requirement on the neighbouring clocks. The device-port, north, east and
AHB-Lite budgets are listed below.

=================== ================ =============== ================
Interface           Period           Outside         Inside
=================== ================ =============== ================
Device ports        1,000 ps         650 ps          350 ps
North (fetch, walk) 1,000 ps         450 ps (45%)    550 ps
East (inval, page)  1,000 ps         500 ps (50%)    500 ps
AHB-Lite            2,000 ps         1,000 ps (50%)  1,000 ps
=================== ================ =============== ================

Each partition-to-partition path is budgeted as 150 ps in the launching
partition, 530 ps across the top and 150 ps in the capturing partition. The
remaining 170 ps of the 1,000 ps period is made up as follows.

=================================================== ===========
Item                                                ps
=================================================== ===========
Setup uncertainty                                   30
Clock OCV, 5% of about 400 ps unshared on each side 40
Latency tolerance, 25 ps at each end                50
Margin                                              50
Total                                               170
=================================================== ===========

These budgets are published for each partition with its clock latency. Hold
across partitions is met by the partition output flop, the wire across the top
and the input flop, and hold buffers are kept under 10% of cell area. A
partition input counts on a minimum delay of 40 ps after the mean clock
reference, since the earliest change reaching it comes through a launching
flop's clock-to-output (about 28 ps at the fast corner) and a driver at the
top. With a minimum of 0, the 5% clock derates on about 175 ps of partition
latency at the fast corner and 285 ps at the slow one, which the reference
register does not share with the input register, left some inputs no delay
that met hold at the fast corner and setup at the slow one. The scan inputs
count on the same 40 ps in both modes, since the functional mode times them
against the 820 ps channel budget as well. The top meets the 40 ps on every
path into a partition, and flat timing checks it.

Each partition output register is placed at its pin and drives it through its
own inverter (the scan flop has an inverted output only), with no port buffer.
Register, inverter and a port buffer took about 190 ps of the 150 ps at the
slow corner. Synthesis keeps an output register apart from any internal
register with the same input. A register that is also read inside the
partition, if only by its own enable multiplexer, is copied after global
placement: the copy shares its clock, data and scan inputs, stands at the pin
and drives the port, and the original keeps the inside loads. An input port
has a minimum delay of 40 ps against the mean clock reference, and its
register can be clocked up to 30 ps after that reference. Where hold at the fast corner
needs it, delay buffers are added behind the data port's input buffer, which
leaves the channel's valid, the enable of the wide input registers, undelayed.

==============================
12. Power
==============================

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The top takes 2.0% from the bumps to the partition pins, and
each partition takes 1.0% from its pins to its cells, which is 6.3 mV at
0.63 V.

The power estimate below uses the SRAM figures of the requirement and rough
figures for the logic at 0.7 V and 1.0 GHz. It is an estimate, to be measured
on the routed design with the workload activity.

=========================== ============================================== ==========
Part                        Basis                                          mW
=========================== ============================================== ==========
Slice SRAMs                 16 x 256x128 at 4.5 mW                         72
Context SRAMs               4 x 4.5 + 4 x 3.0 (256x64) + 2 x 1.5 (64x64)   33
Clock                       about 24,000 flops at about 2 fF each           24
Logic                       120,000 cells, 1.5 fF, activity 0.1             9
Leakage                     up to 32% SLVT cells                            3
Total                                                                      about 140
=========================== ============================================== ==========

A slice then draws about 24 mW and the context partition about 40 mW. At
0.63 V this is about 38 mA and 63 mA, so the grid from a partition's pins to
its cells must stay under about 0.17 ohm and 0.10 ohm of effective
resistance.

==============================
13. Sizing and throughput
==============================

13.1 Miss-table depth
---------------------

A miss-table entry is held for about 340 cycles per fetch. That is the
320-cycle table fetch, about 5 cycles through the boundary registers and
queues on the way out and back, a few cycles before its fetch request leaves,
about 11 cycles until its replays have passed edge 6, and a few cycles before
it is allocated again. By Little's law one miss per 20 cycles needs 340 / 20 =
17 entries with no margin, and 17 entries give 19.7 to 20.2 cycles in the
``context_miss`` run, so 18 are used. The sustained rate scales with the
depth: the interval times the depth stays between 336 and 344 cycles at depths
17, 18 and 24, and at depth D the interval is at most 20 x 18 / D cycles.
The requirement is read as one miss per 20 cycles at the delivered depth,
and as the same entry life per fetch at any other depth. The RTL accepts
``MISS_TABLE_DEPTH`` from 17 to 24; the smaller depths that the requirement
allows are not run. Every accepted depth leaves
the partition far above its planned 20,000 cells (76,635 at depth 20,
``runs/first_synthesis.rst``). A request whose device context and PASID entry
both miss uses its entry for two fetches, because the entry is converted in
place, and counts as two misses.

The ``context_miss`` run measures the interval on the workload of the
interface (section 3.4) in two parts, each after both resets: a new requester
ID and a random PASID on every request, from all four ports in the first part
and from port 0 alone in the second, with the fetch agent answering in 320
cycles and the walker in 10. The interval is
taken from cycle 3,000 to cycle 15,000 after the release, as the cycles from
the first to the last fetch request in that window divided by their number
less one, and the figure is the worse of the two. A third part, after its own
resets, warms one requester per port and gives each request a new PASID, so
that every request takes one fetch. Offered one miss per 20 cycles, it must
give at least 99 fetches in 2,000 cycles, and its saturated interval is
reported as an additional figure. The table gives the intervals in cycles over bench seeds 1
to 8, at commit a780227 with only the depth changed (``runs/context_miss_interval.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14

   * - Workload
     - Depth 17
     - Depth 18
     - Depth 24
   * - New requester ID and PASID, four ports
     - 19.74 to 20.11
     - 18.66 to 18.97
     - 13.98 to 14.05
   * - New requester ID and PASID, port 0 alone
     - 19.81 to 19.99
     - 18.78 to 19.01
     - 14.08 to 14.23
   * - New PASID on warm requesters, four ports
     - 19.61 to 19.87
     - 18.52 to 18.75
     - 13.95 to 14.02
   * - Limit, 20 x 18 / D
     - 21.18
     - 20.00
     - 15.00

13.2 Throughput
---------------

At least 3.0 lookups per cycle are required on an all-hit workload in which
each port's keys are hashed evenly over the banks and slices, against a peak
of 4. Each PASID-and-view bank is reached through a crossbar that ends in an
8-place queue made of one two-entry sub-queue per lane, and each slice through
sixteen 2-entry sub-queues, one per output lane and slice. Requests are
therefore queued at the bank or slice they need and not at their lane.
Queueing at the lanes alone would be limited by head-of-line blocking to about
0.66 per port, or 2.6 per cycle. The lanes and output lanes also offer their
two oldest items (section 5.1), so one waiting item does not hold up the next.

The ``workload`` run measured 2.12 lookups per cycle with two completion
credits and 2.54 with three (commit 0b7efbd), both with four-entry slice
queues shared by the four output lanes. With the sixteen sub-queues and a
credit counter per output lane and slice it measures 2.83 (commit 6b3a780).
Counters in the testbench then showed the ports waiting for lane credits in
about 30% of cycles, because the four-entry bank queues were full in 29% to
41% of cycles (a place is held for at least two cycles of pipeline, so only
about two of four buffer), and the slices stalling on completion credits in 5%
to 6%. Bank queues of 8 entries and four completion credits per slice and port
give 3.06 lookups per cycle, which meets the requirement. Neither change reaches
3.0 alone. The deeper bank queues hold more replay-slot reservations, and the
merge-heavy run falls from 1.65 to 1.56 lookups per cycle. With the bank
queues built from one sub-queue per lane (commit 834ad65), which took the
context partition from 81,972 to 42,177 logic cells, a lane holds at most two
places of a bank, and the ``workload`` run measures 3.04 lookups per cycle and
the merge-heavy run 1.62.

==============================
14. Protocol models
==============================

The miss, merge, fetch, fill, replay, invalidation and reset rules of the
context partition are model-checked in Murphi (``model/murphi``), because they
are a main job of the block. The message model treats any message that a state
does not expect as an error. The pipeline model follows edges 1 to 6 cycle by
cycle with their tables and only the stalls and bypasses stated in section 5.
``make model`` runs both outside CI and fails on any violation or deadlock.
The shipped configuration gave the results below on two threads, 3 min 17 s
in all.

=============== ============================================================ ========= ====== ========
Model           Size                                                         States    Time   Result
=============== ============================================================ ========= ====== ========
``messages.m``  3 requests (A with PASIDs 0 and 1, B with PASID 0) sharing   9.07 M    146 s  no error
                one device-context row and one PASID-and-view row, depth 1,
                1 invalidation (CONTEXT, PASID or GLOBAL), 2 core resets,
                epoch modulo 2 with at most 1 reset per fetch
``pipeline.m``  2 requests on one lane, 2 lane slots, bank queue 1, output   0.57 M    23 s   no error
                lane queue 3, park queue 1, depth 1, replay buffer 2, top
                replay queue 2, 2 invalidations
=============== ============================================================ ========= ====== ========

Both models check ownership (every context datum carries its key, and a fill
or copy must belong to the request that uses it), data (data used at a compare
stage is never older than the last completed invalidation of its key, and a
completion is never older than what was complete when its request was
accepted), order (nothing leaves an output lane after the marker with data
from before the invalidation), deadlock, and that every request can drain.
They also bound the number of table-full parks per request at 3, the largest
count the fixed design reaches at this size.

Each fix was checked by turning it off. The failures that this gave are
listed below. Each is written as a top-level test case in ``tests/cases`` and
is to be built into the testbench run named in the last column.

======================================================= ======================================== ==============
Rule turned off                                         Failure                                  Test run
======================================================= ======================================== ==============
Conversion, reservation and token (section 5.5)         Device-context refetch livelock          ``context_miss``
Token only                                              Starvation of a request whose entry      ``merge``
                                                        took a merge
Conversion only, token kept                             Table-full bound exceeded                ``context_miss``
Epoch that wraps within one fetch (section 2.4)         A fill accepted for an entry that is     ``core_reset``
                                                        not fetching
Stale bit on the copy (section 5.4)                     Data check, old copy used after the      ``invalidate``
                                                        invalidation
Drain before the apply (section 5.6), message model     Data check, old fields in a fresh entry  ``invalidate``
Drain before the apply, pipeline model                  Order check, old data after the marker   ``invalidate``
Stale bit read again at the fill write (section 5.4)    Data check, old data written after the   ``invalidate``
                                                        apply
Stale entries out of CAM matching (section 5.6)         No failure (see below)                   ``invalidate``
======================================================= ======================================== ==============

The models leave the following out:

* The top's reservation counter and ``slot_release``, because two or three
  requests never fill the 64-slot replay buffer. Credit counters are reduced
  to queue capacities.
* In the pipeline model, more than one lane and one bank of each kind, resets
  and the epoch. A GLOBAL invalidation there clears its single row in one cycle
  instead of 256, and the model has too few requests to show the livelock.
* In the message model, the timing of edges 1 to 6, which run as one step. It
  also assumes that no fetch response arrives while a miss waits in the park
  queue, because a fetch takes 320 cycles and the park queue drains one miss
  per cycle.
* A loop of merges onto a stale entry. The table-full bound counts table-full
  parks only, so turning off the stale-CAM rule fails no check, and because a
  stale fill is never forwarded no data check fails either. The rule is kept
  in the RTL, and the ``invalidate`` run covers it.
* Depth 2, more PASIDs and two invalidations in the message model, which did
  not finish within five minutes.
* The read order of the replay buffer's two lists (section 5.4). The message
  model lets either list go next, which covers every order for its checks,
  but with three requests no retry can wait behind three replays, so the rule
  that keeps the retry list from starving is not checked there. The retry
  rounds of the ``merge`` run check it at the ports.

The RTL differs from the pipeline model in two places that do not weaken its
checks. It reads the device-context part of the copy at edge 5 with the
PASID-and-view part, where the model reads it at edge 3. Both check the stale
bit where the copy is read, and a later read can only see a newer stale bit.
It also recognizes the token holder by an age place carried beside the
request (section 5.5), where the model keeps a slot number per request.
