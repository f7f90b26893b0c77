Slot grant order and the four-state run
=======================================

1. Failure
----------

``make four-state`` on the RTL of 7e55f01, in the second release build's
clone, failed where it had passed at 523fd84:

.. code-block:: text

   four-state: unknown dev0_cpl_valid = ...X in cycle 615 after its reset
   four-state: unknown fetch_req_valid = ...X in cycle 615 after its reset
   four-state: unknown walk_req_valid = ...X in cycle 617 after its reset
   four-state: 0 completions, 1 fetches and 0 walks answered
   four-state: checked 24324 values in 1521 core cycles, 6339 unknown
   four-state: FAIL (6339 unknown values) in 18 s

A dump of the converted netlist over core cycles 600 to 640 of the run gave
the first signals that went from known to unknown. All of them sit in the
port arbiter, in the cycle that followed the first four new requests
(``candidate`` 1111 with every ``slots_for`` bit set): ``new_grant``,
``first_port`` and each port's ``ahead_count``, and from them the lanes'
valids and the port queues' pops.

2. Cause
--------

7e55f01 restarts the grant order after the last port granted. Its loop reads
``new_grant[2'(int'(first_port) + step)]``. A size cast keeps the signedness
of its operand, and an ``int`` sum is signed, so the index of ports 2 and 3
is -2 and -1. Both lie outside ``new_grant[3:0]``, the bit select is unknown,
and ``first_port`` loads it. The converted netlist shows the bounds check
that the front end made of it:

.. code-block:: text

   assign _01698_ = _01673_[1] ? 1'hx : _01689_;

The older compare in the same module, ``2'(other - int'(first_port)) <
2'(port - int'(first_port))``, has the same cast. It was signed, so it ranked
places 2 and 3 below 0 and 1, and the order started two ports after
``first_port``. That gave no unknown value, and the four-state run passed
with it, but it is not the order of the specification (section 4.2).

The bench and the sign-off tool's runs are two-state, so neither saw the
unknown. An out-of-range read is also free for synthesis, which may give it
any value.

3. Fix
------

The places are unsigned 2-bit differences from ``first_port`` (a780227), in
the compare and in the restart loop.

4. Results
----------

The bench runs at the top, ``signoff run --only lock,design,bench``, and
``make four-state``, before and after:

.. code-block:: text

                                              7e55f01        a780227
   four-state, unknown values                 6,339 (FAIL)   0 of 24,355 (PASS)
   hit lookups per cycle                      3.045          3.006
   context miss interval, four ports          18.68          18.84
   context miss interval, one port            18.79          18.89
   single fetch interval                      18.52          18.63
   merge-heavy lookups per cycle              1.587          1.674

Every bench run passes at a780227. The hit figure keeps 0.2% above its limit
of 3.0. The top is laid out again from synthesis, since only it holds the
arbiter. The partitions' synthesized netlists do not change.
