Skew schedule
=============

Saltator-SCPA clocks some register groups and macros early or late on
purpose. This guide gives each group its offset from its domain's reference,
its target latency at SS (0.63 V, 100 C) and the reason. The flow and the
latency check read the same figures from ``constraints/scpa_lane_skew.csv``
and ``constraints/scpa_top_skew.csv``.

Latency is the arrival of the rising clock edge at a register's clock pin,
counted from the clock's pin on the die edge, with propagated clocks at SS. A
group's latency is the mean over its registers. The lane's targets are the
latencies of its first routed build (run ``lane-final-2``), rounded to 5 ps,
and hold every later build and each lane copy in the top to them, so a group
that moves more than 25 ps is a miss.

Limits
------

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
   * - Group latency against its target
     - within 25 ps
   * - Insertion delay
     - 350 ps per domain, 600 ps for ``core_clk`` to the lane FIFO write
       registers
   * - Skew beyond the schedule, the spread of each register's latency less
       its group's target
     - 80 ps per domain, 100 ps for ``core_clk`` across lanes

Lane
----

Latencies count from the lane's own clock pins.

.. list-table::
   :header-rows: 1

   * - Domain
     - Group
     - Offset
     - Target
     - Reason
   * - ``core_clk``
     - every register, the FIFO write side (reference)
     - 0
     - 190 ps
     - The top clocks the lane's ``core_clk`` pin so that these registers
       sit 100 ps after the top's registers.
   * - ``seg_clk``
     - pipeline: FIFO read side, pool decoder, rotators, repair mask
       (reference)
     - 0
     - 295 ps
     - One buffer at the root pads the pipeline, so that the cell-word
       registers can lead it.
   * - ``seg_clk``
     - cell-word output registers (``encoder.cell_word``)
     - -60 ps
     - 235 ps
     - The 450 ps output budget counts from the ``seg_clk`` pin, and these
       registers' latency is paid from it. Their clock gate sits on the root
       net of the tree, which is as early as the 640-register branch can be.
   * - ``ring_clk``
     - every register
     - 0
     - 190 ps
     -

Top
---
