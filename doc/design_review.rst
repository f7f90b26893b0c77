.. ============================================================================
.. design_review.rst : review findings, fixes and covering runs
.. ============================================================================

##############################
Edasich-IOMMU design review
##############################

The architecture was reviewed three times, each time by reviewers who had no
part in it and who worked concrete cases through it by reading alone. The third
review covered the changes that the protocol models brought. Every finding
below came with a failing case, and the specification was corrected for each.

The last column names the testbench run or flow run that covers each finding,
and the sequence or check in it. The testbench runs are ``workload``,
``latency``, ``context_miss``, ``merge``, ``iotlb``, ``invalidate``,
``core_reset``, ``fabric_reset``, ``registers``, ``cold_start`` and
``random``. Where a run covers a finding only in part, or not yet, the column
says so, and such findings stay open until a directed case or run exists.

==============================
1. First review
==============================

The twelve findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The IOTLB tag held only page bits 47 to 10. Page 0x5 of domain 1 and
       page 0x6 of domain 2 fold onto one set with equal tags, so domain 2 hits
       the translation of domain 1, and a domain invalidation cannot find its
       entries.
     - high
     - The tag holds valid, view, domain and page bits 47 to 10 (58 bits), all
       compared (specification 6.1).
     - ``iotlb``: domains 1 and 2 on one set and two views of domain 3 on
       another, all with equal page bits 47 to 10, then a domain and a page
       invalidation among them
   * - 2
     - A tag or data row holds two ways and the SRAMs have no write mask. A
       fill of way 0 reads the row, a domain sweep then clears way 1, and the
       fill's write brings way 1 back.
     - high
     - Every row write is a read-modify-write in one pipeline slot, and the
       next slot to the same set stalls (specification 6.3).
     - ``invalidate`` sweeps a domain while fills of another domain reach the
       same sets, in the order of the sweep at four offsets (0 to 72 cycles)
       and against it at two. The fills then meet the sweep step of their set
       from 39 cycles before to 39 after, down to the 3-cycle spacing that the
       same-set stall leaves between two row writes. ``iotlb`` fills one set in
       four consecutive cycles
   * - 3
     - A fill of a line held for replays waited with ``fetch_rsp_ready`` low.
       A replay that missed the device-context cache needed a fetch queued
       behind that fill, so the fetch port, the miss table and all four
       device ports stopped.
     - high
     - Fetch responses are always accepted. The miss-table entry keeps the
       fetched entry until its replays have passed, and a replay that misses
       uses that copy. No line is held (specification 5.4).
     - ``cold_start`` and ``random``: requesters 0x0102, 0x0201 and 0x0300 (and
       0x1234 and 0x3412) on one device-context row under misses, with
       ``fetch_rsp_ready`` checked high whenever the core is ready
   * - 4
     - An invalidation marked a fetch in flight stale but left it in CAM
       matching. A request accepted after the invalidation merged onto it and
       received the old context, and replays of an uncached stale fill could
       merge back onto it forever.
     - high
     - Matching entries, and every entry of a requester whose device context
       is invalidated, leave CAM matching. A stale fill is neither cached nor
       forwarded, and its requests fetch again through a fresh entry
       (specification 5.6).
     - ``invalidate``: every invalidation kind at four points across a target's
       fetches, fills and walk, then new requests to the same context.
       ``cold_start`` adds context invalidations timed against a fetch request
       and its response
   * - 5
     - With synchronous reset, a ready flop still at 1 completes a device
       transfer in the cycle the reset arrives, and the request is lost. After
       the reset, a fetch or walk response from before it matches a reused ID
       and installs another requester's context.
     - high
     - Every valid and ready leaving a domain is gated by the asynchronously
       asserted reset. Fetch and walk IDs carry an epoch, and old responses
       are accepted and dropped (specification 2.2 and 2.4).
     - ``core_reset`` applies ten resets in random traffic, one during the
       sweep and one within a fetch, delivers late fetch and walk responses
       into reused IDs and checks every port idle from the first edge in reset.
       Requests, a fetch response and an invalidation held through a reset are
       taken in the first cycle that each port is ready, and a reset in each
       of ten cycles around a slice fill leaves no row behind the sweep. A
       reset after a page invalidation in set 254 must still sweep from set 0,
       so pages filled in each slice before it walk again. A reset also lands
       in each of 16 cycles of a hit's pipeline, from the cycle after its
       acceptance to past its completion, and in each of eight cycles around
       a fetch response and around a walk response. The tables change during
       each of these resets, and the same request offered again must fetch
       and walk afresh. The start from unknown flops is covered by the
       four-state run (finding 28)
   * - 6
     - Admission to the replay buffer compared counts that reached the top a
       cycle late, and four misses per cycle met a buffer with one write per
       cycle. In a cold start 28 requests could be admitted against 20 free
       slots, and a miss without a slot has nowhere to go.
     - high
     - A counter of replay-slot reservations at the top, taken at admission
       and returned as requests leave the context, and a four-entry park queue
       before the replay buffer (specification 4.2 and 5.3).
     - ``cold_start`` runs full rate on four ports from reset and after a
       global invalidation, and every request is checked to complete. In every
       run the top's count of free reservations is asserted to stay within 64
       and the replay buffer to take a miss only into a free slot
   * - 7
     - Sixteen miss-table entries cannot sustain one miss per 20 cycles. An
       entry lives about 333 cycles, so sixteen give one miss per 20.8 cycles.
       Keying device-context misses by view also split one context over
       several entries.
     - medium
     - 18 entries from the measured entry life, replays of entries read ahead
       of retries of the no-entry list, and device-context entries keyed by
       requester ID alone (specification 5.4 and 13.1).
     - ``context_miss``: at most 20 cycles per miss with a new requester ID
       and PASID on every request from four ports and from one, and the
       single-fetch part. ``merge``: one context fetch for one requester under
       two views
   * - 8
     - With up to 40 reservations held in the context pipeline, about 24 of
       the 64 replay slots remain, so a burst of merges onto outstanding
       fetches stops admission on every port.
     - medium
     - None. The stall is bounded by the fetch time, and the specification
       states the merge budget (specification 4.2).
     - ``merge``: merge-heavy workload on four ports, reported as
       ``merge_lookups_per_cycle``
   * - 9
     - The top has no horizontal layer below M8 over the context partition, so
       every east-west top signal passes through a strip. A 20 um north strip
       gave about 690 tracks against about 1,100 wires.
     - high
     - A 30 um north strip, with the slice queues, crossbar and walker arbiter
       above the context partition so that one lane per slice runs out from
       the centre, and descriptors routed through the south strip
       (specification 9.6).
     - Global route of the top on the build of b06b5f0, with no overflow
       (run record "Top level: leaf padding, the first detailed route and
       sign-off runs", section 4). A 30 um strip had overflowed by 23,983
       after three extra iterations, so the north strip is 34.56 um (run
       record "Top level: north strip routing and clock gates")
   * - 10
     - A split of 200, 540 and 200 ps left 60 ps for 30 ps of uncertainty,
       about 40 ps of clock OCV and 50 ps of latency tolerance. A latency
       published only at the slow corner cannot be held to 25 ps at the fast
       corner, where trees run about 1.9 times faster.
     - medium
     - A split of 150, 530 and 150 ps with 170 ps for uncertainty, OCV,
       tolerance and margin, and latencies published at both corners
       (specification 10 and 11).
     - ``make flat-timing`` at SS and FF with the sign-off parasitics, on the
       trial top-s11-trial with the partitions eco-slice-s9-trim and
       eco-context-s10: every partition lands within 9.5 ps of its published
       latency at SS and 5.7 ps at FF, and the core domain's skew is 72.8 ps
       at SS and 77.2 ps at FF (run record "Top level: the ECO stage's global
       router settings", section 5). The check failed with each latency moved
       60 ps on the build of b06b5f0. Setup through ``u_slice3``'s pins and
       hold through ``u_context``'s pins are missed and stay open items
   * - 11
     - IOTLB misses were not merged. A device streaming into a new page takes
       all 8 walk entries for one page and stalls its slice, then every port,
       for a whole walk, and the fills write the page into several ways.
     - medium
     - Walk entries merge by domain, view and page, each with a list of
       waiting requests, and a fill reuses the way that already holds its tag
       (specification 6.3).
     - ``iotlb``: page crossings streamed on four ports with one walk per page,
       then 24 of the pages changed and invalidated one at a time, so that a
       second copy of a tag would show
   * - 12
     - The top's queues, about 6,800 flops with multi-write selects, take it
       to about 15,000 to 20,000 cells against the 12,000 estimated.
     - medium
     - The page-request queue is cut to 8 entries, and the top's size is
       corrected from the trial synthesis, neither padded nor cut
       (specification 1).
     - Trial synthesis cell count per level (``runs/first_synthesis.rst``)

==============================
2. Second review
==============================

The six cases of the second review are listed below. Each held for the
architecture as it stood then and is fixed in the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 13
     - A request that read an old root before an invalidation starts its walk
       afterwards, and the walk's fill puts the old translation back into the
       IOTLB after the invalidation has finished.
     - high
     - Markers on every output lane order the invalidation against the
       requests. Walks started before the markers are marked no-fill, and no
       later request merges onto them (specification 5.6 and 6.4).
     - ``invalidate`` issues PASID, context and domain invalidations while two
       walks with the old root are outstanding, then new requests must walk
       with the new root. It also holds 14 old-root lookups of one lane in each
       slice between their root read and their walk start while the markers
       pass, and every page whose old-root walk is answered after the
       invalidation must walk again. In one round per slice those walks are
       answered two cycles apart, so a fill and a drain issue between the
       last old-root lookup and the fourth marker. That lookup then takes its
       walk entry one edge before the marking, and its walk must not fill
   * - 14
     - A miss that finds the walk queue full waits in the pipeline, fills
       queue behind it, and the slice deadlocks.
     - high
     - Admission takes a walk entry, a waiting place and a completion credit
       before the SRAM read, and fills enter ahead of requests (specification
       6.2).
     - ``workload`` warm-up (64 new pages per slice queued at once against
       48-cycle walks), ``cold_start`` and ``random``, each checked to drain
   * - 15
     - Two core resets within one fetch bring a one-bit epoch back to its old
       value, so an old response looks current.
     - high
     - A 7-bit epoch and a response bound of 2,048 cycles, shorter than 128
       resets at the minimum length (specification 2.4).
     - ``cold_start`` applies 78 core resets at the minimum length within one
       held fetch, as many as fit in the 2,048-cycle response bound, and the
       response must then be dropped. ``core_reset`` applies two resets within
       one fetch. 127 resets cannot occur within the bound, so that case has
       no legal stimulus
   * - 16
     - The port budgets had no clock reference, so a port delay could be met
       against one clock arrival and missed against another.
     - medium
     - Port delays count from the mean clock arrival at the port registers,
       the constraints use that reference, and the port flops' latency at
       each corner is published as a requirement on the neighbouring clocks
       (specification 11).
     - Sign-off's clocks check on the trial top-s11-trial passes with 32.3 ps
       of port skew at SS, in a run limited to the timing checks (run record
       "Top level: the ECO stage's global router settings", section 5). The
       top's last whole run, on the build of b06b5f0, missed it with 65.6 ps.
       A whole run of a routed top with these clocks is still open
   * - 17
     - The hit pipeline took 14 cycles against the 13 required.
     - high
     - The device-context compare and the crossbar write into the
       PASID-and-view bank queue share one cycle, which gives 13 registers
       (specification 3).
     - ``latency``: every warm hit on each port completes in exactly 13 cycles
   * - 18
     - With the miss table full, a request replayed without an entry misses
       its device context again, finds the table full again, and can refetch
       forever.
     - high
     - A CONTEXT entry is converted in place into the PASID entry of its last
       replay, and a freed entry is reserved for the oldest request parked
       without one. The message model then showed that this still starves a
       request (case 19), and an age token with private entries was added
       (specification 5.5).
     - ``context_miss``: a new PASID on every request from all four ports.
       ``cold_start``: the message-model refetch sequence with one free entry
       and two requesters on one device-context row

==============================
3. Protocol model findings
==============================

The Murphi models of the context partition (specification section 14) found
the four further cases below after both reviews. Each changed the
specification.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 19
     - With the table full, the oldest waiting request takes the reserved entry
       with a CONTEXT miss, and a newer request of the same requester merges
       onto it. The older request's replay is then not the last one, misses
       the PASID-and-view cache, finds the table full, and the reservation
       moves on. The pattern repeats without bound.
     - high
     - An age token for requests that have found the table full. The holder
       gets the next freed entry as a private entry that takes no merges
       (specification 5.5).
     - ``cold_start``: the message-model starvation sequence with one free
       entry, and the older request checked to complete while merges arrive
       every 25 cycles
   * - 20
     - An invalidation is applied while a request that read its device context
       earlier is still in a bank queue, or while a PASID miss with the old fpd
       and dir waits in the park queue. The first leaves after the marker with
       old fields, and the second allocates a fresh entry whose old fields are
       used after the invalidation has finished.
     - high
     - Only device-context reads stop, and the apply waits until every stage
       from the device-context read to the park queue is empty (specification
       5.6).
     - ``cold_start``: context invalidations timed 0 to 9 cycles after the fetch
       response, with the context present and not present, then new requests
   * - 21
     - A fetch response is captured, and in the next cycle the invalidation is
       applied while the fill write, which trusted the stale bit captured with
       the response, writes the old entry into the cache.
     - high
     - The fill write reads the stale bit again in its own cycle and goes
       ahead of the invalidation's SRAM slot (specification 5.4).
     - ``cold_start``: context invalidations timed 0 to 2 cycles after the fetch
       request against 1- to 4-cycle fetches, so the apply meets the response
       capture. Context and PASID invalidations of another requester are also
       started in each of 19 cycles across a device-context fill and across a
       PASID-and-view fill, so the row clear meets the fill write and waits
   * - 22
     - An entry becomes stale after its fill while its replays are queued with
       ``copy_valid`` set, and a replay then uses the old copy after the
       invalidation has finished.
     - high
     - The copy is qualified by the entry's stale bit where it is read, at
       edge 5 through the shared copy port (specification 5.4).
     - ``cold_start``: 40 requests parked on one context that is invalidated as
       its fill returns, checked not to complete from the old copy

==============================
4. Third review
==============================

The findings of the third review, which read the specification after the
protocol model changes, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 23
     - Completion credits were taken at admission and returned after the port
       popped the completion, a loop of about six cycles. With two credits per
       slice and port, three requests of one port in a row stall a slice's in-
       order admission, and a slice carries about 0.65 completions a cycle
       against the 0.75 needed for 3.0 lookups a cycle.
     - high
     - Four credits per slice and port, held in one four-entry bank per port
       and slice at the top, and a miss returns its credit at once
       (specification 4.1 and 6.2).
     - ``workload``: ``hit_lookups_per_cycle``, 3.06 against at least 3.0 with
       the eight-entry bank queues of specification 13.2
   * - 24
     - A request merges onto a device-context entry in the cycle in which the
       entry's last replay reaches the output lane and converts it into a PASID
       entry. The merged request later replays with the copy of another PASID
       and completes with a wrong translation, or is lost when the entry frees.
     - high
     - A merge written in a cycle counts at that cycle's last-replay and free
       decisions (specification 5.4).
     - ``merge`` sends requests to one PASID-and-view key every 3 cycles while
       its response and replays arrive. It then times a request of the same
       requester with another PASID from another port in each of 32 cycles up
       to and past the replay that converts the requester's device-context
       entry, so the merge lands before, in and after the conversion cycle
   * - 25
     - The holder of the age token cannot be recognized when its miss returns,
       because the replay and lane formats carry no identity, so the reserved
       entry cannot be given to it.
     - high
     - The holder is recognized by its place in the age order, which travels
       beside each replay and stays in step with its port's replays, because
       a port's replays stay in order (specification 5.5).
     - ``cold_start``: the message-model starvation sequence, in which the token
       holder must receive the reserved entry, and the flood against a full
       table, with the waiting request keyed to each PASID-and-view bank in
       turn, so that its repeated miss passes every output lane and must keep
       its age place there
   * - 26
     - A miss kept its completion credit until its walk returned, so two misses
       from one port held both credits and the slice admitted nothing for the
       length of a walk.
     - medium
     - A miss returns its credit, and a waiting request takes a fresh one when
       it drains (specification 6.2).
     - ``merge``: the merge-heavy workload mixes misses and hits of each port on
       every slice. ``latency``: each port holds four misses to one slice on
       300-cycle walks, one more than its credits there, while its hits to
       that slice must still complete in 13 cycles
   * - 27
     - Four-entry slice queues shared by four lanes and three-entry output
       lanes leave about one credit free at 0.75 requests a cycle per slice, so
       a lane head waiting for a busy slice blocks the items behind it.
     - medium
     - Sixteen single-writer sub-queues, one per output lane and slice, with
       their own credits, and each output lane offers its two oldest items
       (specification 4.1 and 7).
     - ``workload``: ``hit_lookups_per_cycle``, 3.06 against at least 3.0 with
       the eight-entry bank queues of specification 13.2
   * - 28
     - The epoch has no reset, so four-state simulation starts it unknown and
       never accepts a fetch or walk response.
     - medium
     - Accepted. The epoch must be arbitrary at power-up. The four-state
       simulation gives it a start value, and the two-state bench and gate
       simulations start it at random.
     - ``make four-state`` at 2d84ee7: Icarus from both minimum-length resets,
       with the epoch registers and their reset-edge flops given start
       values, found no unknown among 24,355 checked control output values
   * - 29
     - The top's queues hold about 9,150 flops, not 6,800, so the top is about
       20,000 to 27,000 cells.
     - medium
     - The top's size is taken from synthesis (runs/first_synthesis.rst) and
       its queues are circular with a clock gate per entry.
     - Trial synthesis cell counts per level (``runs/first_synthesis.rst`` and
       ``runs/flow_640a6f0.rst``)
   * - 30
     - A CONTEXT or PASID invalidation clears the indexed row whatever key it
       holds, while the interface said that nothing else is removed.
     - low
     - The interface states that other entries sharing the row may also be
       removed (interface 4).
     - ``invalidate``: a context invalidation of requester 0x125C and a PASID
       invalidation of a key that share their rows with a cached requester and
       key, which are then asked for again on every port
   * - 31
     - The rules for the age-token holder conflicted, and a reservation could
       outlive the holder's allocation of another entry.
     - low
     - The holder's reservation ends as soon as it allocates any entry
       (specification 5.5).
     - ``cold_start``: the usable miss-table depth is measured with held fetches
       before the starvation sequences, after them and after the flood against
       a full table, and must not fall below 17 or change
   * - 32
     - With fewer free replay slots than waiting ports, a fixed port order
       starves the last port.
     - low
     - Reservations are granted in rotating port order that restarts after
       the last port granted (specification 4.2).
     - The ``merge`` merge-heavy workload and the saturated phase of
       ``context_miss`` leave fewer free replay slots than waiting ports, and
       no port may accept fewer than half the requests of the busiest one
   * - 33
     - A slice fill judged at response time could write after a PAGE step on
       its set when the fourth marker arrives in the same cycle.
     - low
     - A fill pending when the walks are marked no-fill is cancelled, and only
       a fill that has taken its pipeline slot writes (specification 6.4).
     - ``invalidate`` returns 4-cycle walks of another domain around the
       markers of a domain sweep, and lands domain and page invalidations at
       four points in a target's walk. It also moves two walks to one set
       across the cycle in which the slice counts the fourth marker of a page
       invalidation, so that a walk answer arrives in that cycle and the
       second fill is pending in it, and the invalidated page must then walk
       again
   * - 34
     - ``CTRL_BUSY`` stays set for the whole of a long core reset, beyond its
       stated 32-cycle bound.
     - low
     - The bound holds while the core domain is out of reset (interface 5).
     - ``core_reset`` and ``fabric_reset``: CTRL transfers that meet a core
       reset, with CTRL_BUSY checked to clear within 32 fabric cycles of the
       core becoming ready
   * - 35
     - A lookup issued in the cycle before the fourth marker leaves the slice
       input allocates its walk entry one cycle after the walks are marked
       no-fill, and allocation cleared the mark. The request may carry the
       old root, so its walk could fill the IOTLB after the invalidation.
       Found by reading the slice against the specification.
     - high
     - An entry allocated in the cycle after the marking is marked no-fill as
       well (specification 6.4).
     - ``invalidate``: in each slice, the last old-root lookup of lane 3 waits
       for a walk entry with lane 3's marker, the fourth, right behind it, so
       it takes its entry in the cycle after the marking. Every page whose
       old-root walk is answered after the invalidation must walk again

==============================
5. Review of the replay order
==============================

The change that reads entry replays ahead of retries, restarts the grant
order after the last port granted and sets 18 miss-table entries
(specification 4.2, 5.4 and 13.1) was reviewed in the same way, by reading
the requirements and the specification alone. The six findings are listed
below. None loses, duplicates or misdirects a request.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 36
     - The interface promised that a waiting request's fetch is sent before a
       fifth entry frees. A new request that reaches M2 before the released
       retries takes each freed entry, and while the previous token holder's
       private entry lives no entry is reserved, so the oldest waiting request
       can wait for about 18 frees at depth 18.
     - medium
     - The row states the bound that the token gives: the oldest request that
       has found the table full is given the next entry that frees after the
       previous holder's entry has freed (interface 9).
     - ``cold_start``: the starvation rounds with a full table and a flood
       behind the waiting request, and the reservation rounds, in which an
       entry freed under a stream of new misses must go to the waiting
       request on the highest free entry
   * - 37
     - Under the scaled interval of 20 x 18 / D, depths below 17 would also
       pass, so the accepted range had no stated basis, and the reading of
       "scales with depth" was not given.
     - medium
     - The reading and the range that the RTL accepts are stated, and the
       smaller depths are named as not run (specification 13.1).
     - ``context_miss`` at depths 17, 18 and 24
       (``runs/context_miss_interval.rst``)
   * - 38
     - The models did not say whether they follow the two-list read order. With
       three requests no retry can wait behind three replays, so the rule that
       keeps the retry list from starving is unchecked.
     - medium
     - The message model lets either list go next. The unchecked rule is
       listed among what the models leave out (specification 14).
     - ``merge``, its retry rounds: a waiter released onto the retry list behind a
       36-request replay list of port 0 must be fetched within 13 cycles of
       its time with no list ahead
   * - 39
     - The note on port replay rates said that retries do not lengthen an
       entry's life, but a retry goes ahead of an entry's remaining replays
       once three replays have passed it.
     - low
     - The note is restated (specification 4.1).
     - ``context_miss``: interval at four ports and one
   * - 40
     - A free whose release falls in a cycle with a fetch response could seem
       to pass with the waiting requests left parked.
     - low
     - A free keeps its release pending until it is made, and a response
       defers it by one cycle (specification 5.4).
     - ``context_miss``: table full with responses every few cycles
   * - 41
     - Retries wait while the head of the replay list waits for its port's
       replay credit, so a long list of replays for one port slows retries for
       the other ports.
     - low
     - None. The channel holds one read item in list order, and retries for
       other ports still go one read in four (specification 5.4).
     - ``merge``: the merge-heavy throughput, 1.674 lookups per cycle at
       a780227 against 1.633 at cbea2c6
