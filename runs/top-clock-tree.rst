Top clock tree trials
=====================

The top's clock tree was tried on the placed top with the placed lane's
views (``build/flow/scpa_top_trial``), before the lane was routed, to find
the trunk and schedule faults early. The trials ran the stock tree builder,
``flow/top/cts_split.tcl`` and ``flow/top/cts_trunks.tcl``. Figures are at SS
with parasitics estimated from placement.

Gate spread
-----------

In ``top-cts-trial-1`` the top's registers reached 495 ps on average. One
clock gate clocked the 256 lane-bus registers of each stage, spread along
the whole strip, and the tree builder padded every other branch to the depth
of that gate's tree with delay buffers:

.. code-block:: text

   skew schedule advance round 1: core_clk top_registers mean 495.1 ps, 2228 sinks

The lane words and both lane-bus stages now have one gate per lane
(``top-cts-trial-3``, 391.5 ps), and the interpolator, the parity swap and the
grid stage one per sample (``top-cts-trial-5``, 377.4 ps). The tree builder
also estimates clock wires on M5 there, where the trunks route.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Top registers, mean
     - Lane ``core_clk`` pins
   * - ``top-cts-trial-1``
     - one gate a stage
     - 495.1 ps
     - 264.7 ps
   * - ``top-cts-trial-3``
     - gates by lane
     - 391.5 ps
     - 218.9 ps
   * - ``top-cts-trial-5``
     - gates by sample, M5 clock wires
     - 377.4 ps
     - 295.2 ps (scheduled, -82 ps)

The top's registers stay above the plan's 280 ps reference and the 350 ps
insertion limit. The deepest branch still has the root mux, three buffer
levels, two of the tree builder's delay buffers, a clock gate and three
levels below it, about 35 ps each at SS.

Hold at the ring inputs
-----------------------

Hold repair of ``top-cts-trial-5`` ran out of buffers:

.. code-block:: text

   [INFO RSZ-0046] Found 960 endpoints with hold violations.
        0 | 0 |    0 | 0 | +0.0% | -1768.453 | -188690.344 | lane_slot[6].lane/ring_in_data[3]
     1500 | 0 | 4105 | 0 | +0.8% | -1369.996 | -111856.320 | scan_out[23]
   [INFO RSZ-0032] Inserted 4185 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The misses were at the lanes' ring inputs and the scan outputs, against the
placed lane's views, whose clocks are ideal. The cause was first taken to be
the lanes' ``scan_clk``, which comes straight from its port, and the lanes'
``scan_clk`` pins were put on the ``core_clk`` trunk (``top-final-2``). With
the routed lane's views that run repaired hold at the tree without trouble
(824 endpoints, worst +9.9 ps), but it caused the faults below, so the lanes
take ``scan_clk`` from its port again, as in the RTL before.

Shift clock of the lanes
------------------------

With the lanes' ``scan_clk`` pins on the ``core_clk`` trunk (``top-final-2``),
the workload ran the lanes' shift clock at the core period, which the lane's
sign-off refused (``clock/scan_clk: period_ns is 10; the runs applied
0.8929 ns``), and the flow timed the cell words from that pin against the
segment clocks (-299.6 ps after the tree, on 6,022 endpoints):

.. code-block:: text

   final | 0 | 0 | 0 | 0 | 0 | +0.0% | -299.557 | -10918.6 | -1586863.8 | 6022 | cell_word_0[643]

A clock gate per lane that opened on ``test_mode`` was tried next, with a
false path from ``core_clk`` to the segment clocks in the flow's constraints.
The first version of that exception named the 6,144 cell-word ports, and the
tree stage then spent 18 minutes in the timer before the schedule started (a
stack showed ``sta::ExceptionFromTo::to_string`` sorting the pins). Named by
clock, the tree stage (``top-final-5``) stopped while the constraints were
read again after the tree, in the mean clock arrival of ``at_mean_arrival``:

.. code-block:: text

   Error: cts.tcl, 90 domain error: argument not in valid range

That was not diagnosed, and the gate and the exception were removed. The
lanes' shift clock is therefore the ``scan_clk`` port, and the lanes' chains
shift on a tree apart from the top's.

Gate balance
------------

The balance of gated branches that was tried in the tree stage stopped on
``[ERROR EST-0104] inconsistent parasitics state`` after three rounds, having
moved the top's mean by 4 ps, and is left out.

Ring clock mux cloned by the tree builder
-----------------------------------------

On the 13.5 um band (``top-final-10``) the top's ring registers came out at
381.7 ps and the lanes' ``ring_clk`` pins at 382.4 ps, so the lanes' ring
registers sat near 570 ps. The clock path to a lane pin showed 257 ps ahead
of the trunk:

.. code-block:: text

     1   20.0   72.9   83.3   83.3 ^ ring_clk (in)
     2   10.6   25.0   57.2  140.5 ^ clkbuf_0_ring_clk/Y (BUFx24_ASAP7_75t_L)
     1   11.5   15.1   40.9  181.4 ^ clkbuf_1_1_0_ring_clk/Y (BUFx24_ASAP7_75t_L)
     3    9.7   79.1   76.3  257.6 ^ _43059_/Y (AO21x2_ASAP7_75t_L)
     2   40.7   34.3   42.6  300.2 ^ trunk_ring_clk_8/Y (BUFx12f_ASAP7_75t_L)
     2   22.6   31.9  103.6  403.8 ^ trunk_ring_clk_9/Y (BUFx12f_ASAP7_75t_L)
     2   20.4   31.4   53.1  456.9 ^ trunk_ring_clk_11/Y (BUFx12f_ASAP7_75t_L)

The mux sits at x = 240 um beside the port, but the port's root buffer was
at x = 132 um. ``clock_tree_synthesis`` had cloned the mux
(``clone_1__43059_``) for the eight ``ring_node.entry_data`` registers, which
drive lane 0's ring inputs from x = 25 to 39 um, and had built a tree from
the port to both copies. The clone is made inside the tree builder: it
appears with ``repair_clock_inverters`` alone skipped, with and without sink
clustering, and ``set_dont_touch`` on the mux only makes the tree builder
stop on ``ODB-0370``.

``flow/top/cts_split.tcl`` now also holds the clock pins of the registers
that drive a lane's ring inputs (nine, ``entry_valid`` included), and
``flow/top/cts_trunks.tcl`` hangs each on the ring trunk's nearest leaf. The
mux then has no distant sinks and is not cloned. These registers now launch
at the same time as lane 0's ``ring_clk`` pin, which the ring link into the
lane needs anyway.

Clock gate drive
----------------

The deepest branch of the top's ``core_clk`` tree, which sets every other
branch through the tree builder's delay buffers, ran through an x1 RVT clock
gate (42 to 58 ps) and two or three buffer levels below it. The top's 38
gates are now swapped to ``ICGx4_ASAP7_75t_L`` before the tree is built. The
swap is made in the flow, so the RTL wrapper keeps ``ICGx1_ASAP7_75t_R``.

With the faster ring tree, the lanes' ring pins were 27.6 ps later than the
top's ring registers, against a tree offset of +10 ps. The schedule then
delayed the 127 top ring registers, and one delay cell at the root of that
tree overshot by 67 ps. The offset is now +30 ps, the trunk's own delay.

.. list-table:: Trials on one placement, 4 threads, SS with placement parasitics
   :header-rows: 1

   * - Run
     - Change
     - Top registers
     - Top ring registers
     - Lane ``ring_clk`` pins
     - Hold buffers
   * - ``top-final-10``
     - as before
     - 393.2 ps
     - 381.7 ps
     - 382.4 ps
     - 1,174
   * - ``top-cts-trial-6``
     - x4 gates, BUFx24 trunks with four pins a leaf
     - 406.5 ps
     - 361.1 ps
     - 375.5 ps
     - 17, hold repair stopped at -81.8 ps
   * - ``top-cts-trial-7``
     - ring sources held
     - 391.0 ps
     - 220.1 ps
     - 226.6 ps
     - 1,179
   * - ``top-cts-trial-8``
     - ring sources held, x4 gates
     - 369.6 ps
     - 338.7 ps
     - 347.1 ps
     - 912
   * - ``top-cts-trial-9``
     - ring sources held, x4 gates, ring pin offset +30 ps
     - 369.6 ps
     - 199.6 ps
     - 227.2 ps
     - 985

``top-cts-trial-9`` is the flow now. Its setup after repair was +1.3 ps and
hold +10.0 ps, both estimated from placement. The top's registers stay
about 20 ps above the 350 ps insertion limit, and the lanes' ring registers,
190 ps inside the lane, about 70 ps above it.

In ``top-cts-trial-6`` hold repair stopped at
``ring_node.table_receive.req_sync.stage1`` with 17 buffers, on a tree that
still had the cloned mux. That was not diagnosed further.
