# Murphi counterexamples as top-level test cases

The cases below come from the Murphi models of the context partition, run with one of their fix switches turned off. Each names the switch it came from and is written as a sequence that the top-level testbench can drive. Requesters A and B sit behind port 0 and use requester IDs that give the same `context_index`, and PASIDs chosen so that their PASID-and-view keys fall in one bank row, so every fill of one evicts the other. "Miss table depth 1" means that the testbench first holds all other entries busy with slow fetches to unrelated requester IDs. The fetch agent is driven by the testbench, so response order and latency are chosen per case.

1. **Device-context refetch livelock with the table full** (messages.m, `FIX_CONVERT`, `FIX_RESERVE` and `FIX_TOKEN` false).
   Initial state: caches empty, one free miss-table entry.
   Events: A (PASID 1) misses and allocates a CONTEXT entry. A's fill is written and A replays from it. The replay misses the PASID-and-view cache while B's miss is waiting, so A's PASID miss finds the table full and A parks without an entry. B's device-context fill then evicts A's row. A is replayed, misses the device context again and parks without an entry again, and the pattern repeats with A and B swapping roles.
   Wrong outcome: A finds the table full without bound and never completes.
   Right outcome: A completes after at most three table-full parks. Its CONTEXT entry is converted in place to a PASID entry when its last replay misses, and it holds the age token described in case 2.

2. **Starvation that remains under convert and reserve** (messages.m, `FIX_TOKEN` false).
   Initial state: one free entry. Requests A0 (A, PASID 0), A1 (A, PASID 1) and B0 are live.
   Events: A1 is the oldest request without an entry and receives the freed entry's reservation. Its device-context miss allocates that entry. A new A0 request misses the device context and merges onto the same CONTEXT entry. After the fill, A1 replays first. Its replay is not the last one outstanding, so it is not converted. It misses the PASID-and-view cache, finds the table full (the entry is held for A0's replay) and parks without an entry. A0's replay is the last one, so it converts and completes. The entry is reserved for the oldest waiting request, which is B0 because A1's new miss is still in the park queue. A0 is issued again with the same tag and the cycle repeats.
   Wrong outcome: A1 finds the table full at least 9 times and never completes.
   Right outcome: A1 holds the age token from its first table-full park until it completes. Its entry takes no merges, so A1 completes.

3. **Epoch collision after two resets in one fetch** (messages.m, `EPOCHS` 2 with `RESETS_PER_FETCH` 2).
   Initial state: after reset, epoch E.
   Events: A misses and a fetch is sent with id {entry 0, E}. The testbench holds the response. Core reset is applied twice, each at the minimum length. The held response is then returned with id {entry 0, E}.
   Wrong outcome: the epoch has wrapped back to E, so the response is taken as current for an entry that is free (or, had B allocated entry 0 meanwhile, installed as B's context).
   Right outcome: with the 7-bit epoch and every response returned within 2,048 cycles, the response is dropped. The bench should return a response after 127 resets (must be dropped) and check that 128 resets cannot fit in 2,048 cycles.

4. **Replay uses a copy after the entry was invalidated** (messages.m and pipeline.m, `FIX_STALE_COPY` false).
   Initial state: caches empty.
   Events: A misses and allocates a CONTEXT entry. The fill returns with the device context not present. A's replay is queued at the top (copy_valid 1). A CONTEXT invalidation for A is then sent and completes before the replay reaches edge 2. The table is changed so that A's device context is present.
   Wrong outcome: the replay takes the entry's kept copy and completes with STATUS_CONTEXT after inval_done.
   Right outcome: the entry is stale, so its copy is ignored. The replay misses, fetches again and completes with the new context.

5. **PASID miss in the park queue carries old device-context fields** (messages.m, `FIX_DRAIN` false).
   Initial state: caches empty.
   Events: A misses, its CONTEXT entry fills and A's last replay misses the PASID-and-view cache, so its miss (with the old fpd and dir) is in the park queue. A CONTEXT invalidation for A arrives in that cycle and is applied before the park queue drains. The entry is marked stale, so the miss allocates a fresh PASID entry that keeps the old device-context fields. inval_done is pulsed. A's replay then misses the cleared device-context row and uses the kept fields.
   Wrong outcome: a request completes after inval_done with the pre-invalidation device context. A request accepted after inval_done that merges onto the fresh PASID entry gets the same old fields.
   Right outcome: the apply waits until the park queue is empty, so the PASID entry is marked stale and the request fetches the new device context.

6. **Request in the PASID-and-view bank queue leaves after the marker** (pipeline.m, `FIX_DRAIN` false).
   Initial state: caches empty.
   Events: cycle 0, A is accepted. A misses, its CONTEXT fill returns not present in cycle 9 and is written in cycle 10. A's replay reads the device-context row in cycle 12 and enters the bank queue in cycle 13, the cycle in which a CONTEXT invalidation for A starts. PASID-and-view reads stop, the apply happens in cycle 14 and the marker and inval_done in cycle 15. A's replay is read in cycle 15 and leaves the output lane in cycle 18.
   Wrong outcome: A's fault completion, built from the old device context, leaves after the marker.
   Right outcome: items in the bank queue keep flowing during the stop, and the apply waits for the bank queue, output lane and park queue to empty. The replay leaves before the marker.

7. **Fill written after the apply that made it stale** (pipeline.m, `FIX_RECHECK` false).
   Initial state: caches empty.
   Events: cycle 0, A is accepted. A's CONTEXT fetch is sent in cycle 8 and a CONTEXT invalidation for A starts in cycle 8. The response arrives in cycle 9 and the apply is in cycle 9 too, so the response flop captured the entry as not stale. The fill is written in cycle 10.
   Wrong outcome: the old device context is in the cache after inval_done (cycle 10), and A's replay hits it in cycle 12.
   Right outcome: the fill write reads the entry's stale bit again in its own cycle and drops the write.
