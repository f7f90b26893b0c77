Partition port registers and the frozen outlines
================================================

1. Runs
-------

All runs here start from RTL d293f55 (the RTL freeze) and place the partitions
with ``make place-LEVEL`` on four threads, at the slow corner with ideal
clocks. Port paths have 150 ps inside a partition (section 11 of the
specification). Before these runs the output paths of the context
partition missed by 42 to 58 ps, and those of the slice by 47 ps after
routing.

2. Diagnosis
------------

Three things made an output path long.

* Synthesis merged an output register with an internal register of the same
  input (``lane_credit`` with the device bank's ``stage_valid``), so one flop
  served both and sat between them.
* Each output had a port buffer behind the register's inverter. The scan
  flop has an inverted output only, so the path was flop, inverter, port
  buffer and the pin's 10 fF load:

  .. code-block:: text

       73.8   73.8 v u_output.g_out[3].held[132]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
       28.9  102.7 ^ _056122_/Y (INVx1_ASAP7_75t_R)
       24.6  127.3 ^ place14775/Y (BUFx6f_ASAP7_75t_L)
       53.8  181.1 ^ output1208/Y (BUFx2_ASAP7_75t_L)
        9.6  190.6 ^ out_data[615] (out)
     -820.0  150.0   output external delay
              -40.6  slack (VIOLATED)

* Most output registers are also read inside the partition, if only by
  their own enable multiplexer, so the placer kept them near their readers.
  Moving such a register to its pin stretched its inside paths: with every
  output register moved, the context partition fell to -67.3 ps and a TNS of
  -57.1 ns, most of it on the lane skid registers fed by ``fetch_req_data``.

3. Fix
------

* Synthesis sets ``keep`` on every register that drives an output port
  (``flow/synth.tcl``), so it is not merged with an internal one.
* Outputs get no port buffer (``buffer_ports -inputs``).
* After global placement, a register that drives its port alone is moved to
  the pin. One that is also read inside is copied: the copy shares clock,
  data and scan inputs, stands at the pin and drives the port through its own
  inverter, and the original keeps the inside loads (``flow/gplace.tcl``).

4. Results
----------

Placed slack at SS, ideal clocks, at each step:

.. list-table::
   :header-rows: 1

   * - Flow
     - Slice WNS (ps)
     - Slice TNS (ps)
     - Context WNS (ps)
     - Context TNS (ps)
   * - Before (ba0d1ab, 4089112)
     - -17.9
     - not recorded
     - -42.4
     - -1,916
   * - Kept registers, port buffers, registers moved when driving the port alone
     - -21.5
     - -310
     - -40.6
     - -16,791
   * - No output buffers, every output register moved
     - -29.2
     - -430
     - -67.3
     - -57,125
   * - No output buffers, moved only when driving the port alone
     - -17.5
     - -143
     - -49.6
     - -18,715
   * - Copies at the pins (outline 222.48 um high)
     - -2.5
     - -15
     - not run
     - not run
   * - Copies at the pins, frozen outlines (f50dcc1)
     - -2.1
     - -17
     - -77.1
     - -5,552

The context partition's worst placed path at the frozen outline is a chain of
44 ``rebuffer`` cells that setup repair strung on one scan link
(``g_lane[0].u_lane.u_order.order[2]`` to the ``SI`` of a skid register),
1,027 ps long. Without it the worst path is a ``replay_data`` output at
-32.7 ps.

5. Clock tree
-------------

Both partitions then went through ``flow/cts.tcl`` (flow f50dcc1), with input
delay buffers behind the data ports' input buffers where hold at FF needed
them and the setup slack allowed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Context partition
   * - Register mean insertion, SS / FF (ps)
     - 318.7 / 192.5
     - 322.5 / 197.5
   * - Spread, SS / FF (ps)
     - 37.8 / 29.6
     - 73.9 / 67.8
   * - Setup WNS, TNS at SS after repair
     - -35.2 ps, -2.08 ns
     - -52.3 ps, -16.2 ns
   * - Hold WNS, TNS at FF after repair
     - -20.4 ps, -3.93 ns
     - -31.8 ps, -9.95 ns

6. What is still short
----------------------

Hold at the partition inputs cannot be met by delay alone. On the slice, the
invalidation data reach ``u_sweep.sweep_key`` with 26 ps of setup slack at SS,
while hold at FF misses by 31 ps, because those registers are clocked 33 ps
after the mean arrival that the port delays count from:

.. code-block:: text

   input220/Y min -31.300489 max 26.247671
   input186/Y min -29.729053 max 19.052759

The input registers need an earlier clock (a tap above their leaf buffer), or
the hold budget at the partition inputs must come from the top's wire. This
was not tried here. The slice's global route overflowed by 95 resources at the
pin edges between the SRAMs, where the copies stand. Global routing now keeps
such an overflow and leaves it to the detailed router.

7. Global and detailed route
----------------------------

The slice's global route kept its 95 overflows, and its repair left setup at
-90.0 ps at SS on ``walk_rsp_data`` to ``u_walk_queue.response``, paths that
the input delay buffers had already used up, with hold at -0.5 ps at FF. Its
detailed route fell from 12,270 violations after the first pass to one after
43 passes, about 15 minutes a pass at first and one to two minutes later. The
run was stopped before it ended.

The context partition's global route removed all overflow in 14 extra
iterations, but the detours cost timing. After that stage's repair, setup was
-600.1 ps at SS with a TNS of -588 ns, against -52.3 ps after the clock tree.
A BUFx2 from placement now drives 56.5 fF of routed wire:

.. code-block:: text

    28   89.2   61.4   84.0  752.5 v place13707/Y (BUFx5_ASAP7_75t_L)
    14   56.5  273.0  556.1 1308.6 v place13706/Y (BUFx2_ASAP7_75t_L)
     1    3.6  218.2  397.7 1706.3 ^ _062737_/Y (OAI22x1_ASAP7_75t_R)

Its detailed route had 37,517 violations after the first pass, which took 40
minutes, and was stopped. Repair at global route on one fifth of the failing
endpoints does not reach such nets. The partition needs a global route that
holds timing (layer adjustment, or repair of all failing endpoints) before it
is routed again.
