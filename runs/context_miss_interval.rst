Context miss interval on new device contexts
============================================

1. Measurement
--------------

The ``context_miss`` run measures the interval on the workload that the
interface defines: both resets at their minimum length, then on every cycle a
request with a requester ID never used before and a random PASID, one view and
one page, from all four ports and then from port 0 alone. The fetch agent
answers 320 cycles after each request's transfer and the walker in 10. The
interval is the span from the first to the last fetch request between cycles
3,000 and 15,000 after the release, divided by the number of requests less
one. Every request takes a CONTEXT and then a PASID fetch on one entry. The
earlier run warmed one requester per port and gave every request a new PASID,
so each request took one fetch from four ports; it stays as the single-fetch
part of the run.

On cbea2c6 (depth 17) the run failed:

.. code-block:: text

   four ports: 590 fetch requests, 302 of them CONTEXT, from cycle 3020 to 14970 after the release, one per 20.29 cycles
   one port: 539 fetch requests, 272 of them CONTEXT, from cycle 3026 to 14998 after the release, one per 22.25 cycles
   ERROR cycle 46151: one context miss per 20.29 cycles on four ports, above 20
   ERROR cycle 46151: one context miss per 22.25 cycles on one port, above 20

Bench seeds 1 to 6 gave 20.19 to 20.61 on four ports and 22.07 to 22.67 on one.

2. Diagnosis
------------

A copy of the bench that counted the miss-table entry states in every cycle
of the window (not committed) gave the entry-cycles per fetch request:

.. code-block:: text

                         free   reserved  waiting (before send)  replaying  closing
   cbea2c6, four ports    3.2     2.2       324.7 (1.4)           17.6       1.0
   cbea2c6, one port      3.4     0.9       326.9 (1.6)           46.3       1.0

With the table full, every entry that freed released the whole no-entry list,
about 30 requests, onto the one replay list. The replays of an entry whose
fetch returned then waited behind those retries, which leave one per cycle
and, for one port, one every other cycle (replay channel, D = 2). The entry
stayed held that much longer, and the interval follows the entry's life
divided by the depth.

3. Fixes
--------

* The replay buffer reads two lists. Entry replays (released entry lists and
  requests merged onto a replaying entry) go first, and retries of the
  no-entry list go when no replay waits or after three replays have passed a
  waiting retry (specification, section 5.4). The message model reads either
  list next and passes: 9,068,496 states in 141 s on two threads, against
  8.8 M before.
* The replaying time per fetch fell to 10.4 cycles on four ports and 11.9 on
  one, and the entry life to about 343 cycles per fetch (same counting copy):

  .. code-block:: text

                            free   reserved  waiting (before send)  replaying  closing
     depth 17, four ports    1.9     0.8       328.7 (3.6)           10.4       1.0
     depth 17, one port      2.6     1.5       327.0 (2.1)           11.9       1.0

  At 17 entries that is 20.2 cycles per fetch, and the run gave 19.8 to 20.1
  over six seeds, failing on seed 1 (20.09 on one port). The depth is 18
  (specification, section 13.1).
* At depth 18 the single-fetch part's check that no port accepts fewer than
  half the requests of the busiest failed on seeds 1 and 4 (40 57 41 24). The
  same copy counted the allocations: about a quarter went to the port of the
  entry's previous owner, so entries do not stay with a port. The slot grant
  order moved on by one port in every cycle with a refusal, and with the
  steadier entry lives the freed slots came back in a rhythm that favoured one
  port. The order now restarts after the last port granted (specification,
  section 4.2). Two other variants were tried at depth 18 and dropped: strict
  priority for entry replays, which failed the same check on seed 6
  (49 54 35 24), and letting only requests that had found the table full
  allocate while others waited, which gave 19.4 to 20.9 cycles and failed the
  check as well.

4. Results
----------

Bench seeds as listed. The fourth row is 7e55f01, and the last three are
a780227, whose grant order uses unsigned places (``runs/top_arbiter_order.rst``):

.. code-block:: text

                                          seeds  four ports     one port       single fetch   accepted per port, saturated part
   cbea2c6, depth 17                      1-6    20.19-20.61    22.07-22.67    19.87          least 32, most 42
   two lists, depth 17                    1-6    19.79-19.90    19.89-20.09    19.74-20.00    least 24, most 48
   two lists, depth 18                    1-9    18.66-18.82    18.71-18.90    18.52-18.75    40 57 41 24 on seeds 1 and 4 (fail)
   two lists, depth 18, new grant order   1-8    18.65-18.94    18.75-18.87    18.52-18.63    least 35, most 46
   a780227, unsigned grant order, 18      1-8    18.66-18.97    18.78-19.01    18.52-18.75    least 36, most 45
   a780227, depth 17                      1-8    19.74-20.11    19.81-19.99    19.61-19.87    least 33, most 39
   a780227, depth 24                      1-8    13.98-14.05    14.08-14.23    13.95-14.02    least 49, most 59

The bench runs of the design file all pass at 7e55f01 and at a780227 in
``signoff run --only lock,design,bench``. The figure
``bench_context_miss_interval_cycles`` is now the worse of the four-port and
one-port intervals (18.79 at 7e55f01 and 18.89 at a780227, seed 1). At depth
17, seed 6 gives 20.11 cycles on four ports. That is over the run's own check
of 20 cycles, which holds for the delivered depth of 18, and under the scaled
limit of 21.18 for 17 entries (specification, section 13.1).

5. Bench at 18 entries
----------------------

The unchanged bench passed every run at depth 18, but a trace of its
``cold_start`` flood rounds showed the waiter fetched on entry 17, the last
one, before any filler's response: the rounds filled 17 entries, so the waiter
never found the table full. The bench now measures the depth at the ports (it
may not read the design's parameter), gives it to the reference model, fills
the table to that depth in each round and checks that the waiter found it
full, so the rounds test what they say at any accepted depth. The same runs
pass at depth 17 (cold_start, merge and random). The other runs still check
the model's duplicate-fetch exception against the smallest accepted depth,
17, which is looser at 18.

The top's mutant draw at 7e55f01 left three survivors beyond those listed in
specification section 8: a bit of the highest-free-entry search, the age
order's head place read for the holder, and ``single_free`` inverted. A
``cold_start`` sequence now fills the table, frees entries 9, 4 and 17 one at
a time under a stream of new misses, and checks that the next fetch is the
waiting request's on the freed entry. It fails on a hand-made copy of each
mutant and passes on the design.

Not run: the layout of the changed context partition and top, which the
release build repeats from synthesis.
