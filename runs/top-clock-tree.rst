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
