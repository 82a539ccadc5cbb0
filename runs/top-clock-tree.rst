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

Hold in shift mode
------------------

Hold repair of ``top-cts-trial-5`` ran out of buffers:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 4185 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The lanes took ``scan_clk`` straight from its port, while the top's registers
took it through the top's tree, about 350 ps later. The flow's constraints
leave ``scan_en`` free, so the lane bus into every lane FIFO was timed for
hold in shift mode across that gap. The lanes' ``scan_clk`` pins now take the
top's ``core_clk`` tree, which carries ``scan_clk`` in test mode, beside each
lane's ``core_clk`` pin on the same trunk tap. The lane's shift clock then
has the latency of its functional one.

Not checked in these trials: routing, and timing against the routed lane's
views, which carry the lane's own clock latency.

Shift clock of the lanes
------------------------

With the lanes' ``scan_clk`` pins on the ``core_clk`` trunk (``top-final-2``),
the workload ran the lanes' shift clock at the core period, which the lane's
sign-off refused (``clock/scan_clk: period_ns is 10; the runs applied
0.8929 ns``), and the flow timed the cell words from that pin against the
segment clocks (-299.6 ps after the tree, on 6,022 endpoints):

.. code-block:: text

   final | 0 | 0 | 0 | 0 | 0 | +0.0% | -299.557 | -10918.6 | -1586863.8 | 6022 | cell_word_0[643]

Each lane's shift clock now passes a clock gate that opens on ``test_mode``.
The flow's constraints leave ``test_mode`` free, so they drop ``core_clk`` to
the segment clocks, which only those paths join. The first version named the
6,144 cell-word ports in that exception, and the tree stage then spent
18 minutes in the timer before the schedule started (a stack showed
``sta::ExceptionFromTo::to_string`` sorting the pins), so it names the clocks.

The balance of gated branches that was tried in the same stage stopped on
``[ERROR EST-0104] inconsistent parasitics state`` after three rounds, having
moved the top's mean by 4 ps, and is left out.
